source [file dirname [info script]]/setup.tcl
open_design
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CLOCK GATES
# The placer leaves a gate where its enable logic pulls it, up to 900 um from its flops and SRAMs.
# Each gate is moved to the middle of its loads before the tree, so its branch starts where it fans out.
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$loads getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
}

# PORT BUFFERS
# Each switching port gets a buffer of its own at its pin, which sign-off asks for.
buffer_ports

# The scan outputs are constant in functional mode, so buffer_ports passes them by. They switch in
# shift mode and get their buffers here, held against the repairs that remove buffers.
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name scan_out_buffer -net_name scan_out_net]
  set_dont_touch $buffer
}
detailed_placement

# TRUNK AND SPINES
# clk_core enters on the south edge just east of the south row. The root buffer there drives the trunk
# north along the east end of the centre rows to a junction between them. From the junction one
# buffer drives the spine along each band and one the spine into the east region. The spine drivers
# sit on the trunk's line, so bands U and L lie the same distance from the junction.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / double($units)}]

# Spine heights lie midway between the SRAM rows, which are found by their wrappers.
proc row_box {pattern} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  dict for {wrapper inst} [find_srams] {
    if {[string match $pattern $wrapper]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "no SRAM matches $pattern"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($units)}}]
}
set south [row_box u_sram_a1_s1_*]
set lower [row_box u_sram_a1_s0_*]
set upper [row_box u_sram_a0_s0_*]
set north [row_box u_sram_a0_s1_*]
set band_l_y [expr {([lindex $south 3] + [lindex $lower 1]) / 2}]
set centre_y [expr {([lindex $lower 3] + [lindex $upper 1]) / 2}]
set band_u_y [expr {([lindex $upper 3] + [lindex $north 1]) / 2}]

# Taps: ten across the core along band U, the western eight of them along band L, whose cells end
# there, and four across the east region between the centre rows and the core edge. Each tap takes
# the sinks nearest to it.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set pitch [expr {($core_x1 - $core_x0) / 10}]
set taps {}
for {set i 0} {$i < 10} {incr i} {
  set x [expr {$core_x0 + ($i + 0.5) * $pitch}]
  lappend taps [list u_$i $x $band_u_y]
  if {$i < 8} {
    lappend taps [list l_$i $x $band_l_y]
  }
}
set east_x0 [lindex $lower 2]
set east_pitch [expr {($core_x1 - $east_x0) / 4}]
for {set i 0} {$i < 4} {incr i} {
  lappend taps [list e_$i [expr {$east_x0 + ($i + 0.5) * $east_pitch}] $centre_y]
}
puts [format "trunk at x %.1f, spines at y %.1f (band L), %.1f (centre), %.1f (band U)" $trunk_x $band_l_y $centre_y $band_u_y]

proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_$name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Every sink leaves the port net for its nearest tap. Clock gates and the profile SRAM are sinks here
# too, and the SRAMs behind the side gates stay on their gated branches.
set port_net [$block findNet clk_core]
set sinks [$port_net getITerms]
set trunk [add_clock_buffer root sg13g2_buf_16 $trunk_x 20.0 $port_net]
set junction [add_clock_buffer junction sg13g2_buf_16 [expr {$trunk_x + 5}] $centre_y $trunk]
set spines [dict create \
  u [add_clock_buffer spine_u sg13g2_buf_16 $trunk_x [expr {$band_u_y - 15}] $junction] \
  l [add_clock_buffer spine_l sg13g2_buf_16 $trunk_x [expr {$band_l_y + 15}] $junction] \
  e [add_clock_buffer spine_e sg13g2_buf_16 [expr {$trunk_x + 15}] $centre_y $junction]]
set tap_nets {}
foreach tap $taps {
  lassign $tap name x y
  set spine [dict get $spines [string index $name 0]]
  lappend tap_nets [add_clock_buffer tap_$name sg13g2_buf_8 $x $y $spine]
}
set moved 0
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach tap $taps tap_net $tap_nets {
    set distance [expr {abs($x / double($units) - [lindex $tap 1]) + abs($y / double($units) - [lindex $tap 2])}]
    if {$distance < $best_distance} {
      set best $tap_net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
}
puts "clk_core: $moved sinks on [llength $tap_nets] taps"
detailed_placement
global_connect
foreach name {root junction spine_u spine_l spine_e} {
  set_dont_touch [get_cells clock_$name]
}

# TREES BELOW THE TAPS
# Leaf clusters of six keep two spare loads under the fanout limit of 8. The levels are built from
# the bottom up: gated branches and pclk, then the taps, the spines and the junction. Each build
# sees the insertion delay of the trees below its sinks and balances them, which one build on the
# tap nets alone did not do (1.47 ns of skew at the slow corner).
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Each build sizes every cell below it by load, which took 1,400 tree cells to sg13g2_buf_16. The
# cells of each level are therefore held before the next level is built.
proc hold_clock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
clock_tree_synthesis -clk_nets [concat $gated_nets pclk] -sink_clustering_size 6 -max_skew 0.3 -buf_list $tree_cells
hold_clock_cells
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -sink_clustering_size 6 -max_skew 0.3 -buf_list $tree_cells
hold_clock_cells
clock_tree_synthesis -clk_nets [lmap net [dict values $spines] {$net getName}] -sink_clustering_size 6 -max_skew 0.3 -buf_list $tree_cells
hold_clock_cells
clock_tree_synthesis -clk_nets [$junction getName] -sink_clustering_size 6 -max_skew 0.3 -buf_list $tree_cells
hold_clock_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(SRCH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DESIGN REPAIR
repair_design
detailed_placement

# SETUP AND HOLD
# SRAM data and address pins need up to 1.05 ns of hold at the slow corner. Every corner is repaired
# with 0.1 ns in hand, because a smaller margin left misses at the SRAM inputs after extraction.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set out $::env(SRCH_OUT)
file mkdir $out
foreach scene [sta::scenes] {
  puts [format "%-5s setup WNS %7.3f TNS %9.3f, hold worst %7.3f ns" [$scene name] \
    [expr {min(0.0, [sta::worst_slack_scene $scene max] * 1e9)}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/cts_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -digits 3 > $out/cts_hold.rpt

save_stage
