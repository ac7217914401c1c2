set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
open_design
set_propagated_clock [all_clocks]
set out $::env(SRCH_OUT)
file mkdir $out
source $::env(SRCH_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# FROZEN CELLS
# Every cell that is already placed is locked, so that legalization moves only the new ones.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Of the nets that carry the wanted function, the one whose driver lies nearest, preferring nets
# that still have room under the fanout limit of 8.
proc nearest_net {names x y} {
  set best NULL
  set best_cost {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the patch is not in the database"
    }
    set cost [expr {[loads_of $net] >= 8 ? 1e12 : 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] u v
        set cost [expr {$cost + abs($u - $x) + abs($v - $y)}]
      }
    }
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# DEAD LOGIC
set removed 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name to be removed is not in the database"
  }
  odb::dbInst_destroy $inst
  incr removed
}

# NEW REGISTERS
# A new register is made as the scan twin of its flop (sg13g2_s + the flop's name), like every
# register of the scan swap.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
foreach register $eco_registers {
  lassign $register name master outputs
  set twin [$db findMaster sg13g2_s[string range $master 7 end]]
  if {$twin eq "NULL"} {
    error "register $name: $master has no scan twin"
  }
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net_name} $outputs {
    [$inst findITerm $pin] connect [odb::dbNet_create $block $net_name]
  }
  [$inst findITerm SCE] connect $scan_enable
  lappend new_registers $inst
}

# NEW CELLS
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master inputs pin net_name
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm $pin] connect [odb::dbNet_create $block $net_name]
  lappend new_cells [list $inst $inputs]
}

# REWIRED PINS
# Pins of existing cells move to the nearest net of their new function. Pins of new registers wait
# until the register has a place.
set waiting {}
foreach connection $eco_connections {
  lassign $connection owner pin sources
  set inst [$block findInst $owner]
  if {$inst in $new_registers} {
    lappend waiting [list $inst $pin $sources]
    continue
  }
  lassign [center $inst] x y
  reconnect [$inst findITerm $pin] [nearest_net $sources $x $y]
}

# PLACES
# A new cell goes to the middle of the cells that it drives, and new cells are taken from the
# registers back, so that each one's loads are placed before it.
proc place_near_loads {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other ne $inst && [$other getPlacementStatus] ne "NONE"} {
        lassign [center $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "new cell [$inst getName] drives no placed cell"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

foreach register $new_registers {
  place_near_loads $register
}
foreach item $waiting {
  lassign $item inst pin sources
  lassign [center $inst] x y
  reconnect [$inst findITerm $pin] [nearest_net $sources $x $y]
}
foreach item [lreverse $new_cells] {
  lassign $item inst inputs
  lassign [place_near_loads $inst] x y
  foreach {pin sources} $inputs {
    reconnect [$inst findITerm $pin] [nearest_net $sources $x $y]
  }
}

# SCAN CHAINS
# A chain is traced from its scan_in port through buffers to each SCD pin. A new register joins
# the shortest chain of its clock, after the flop of that chain nearest to it.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
      set found [scan_next [[$inst findITerm X] getNet]]
      if {[llength $found]} {
        return $found
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD" || [string match u_scan_out_* [$inst getName]]} {
      return [list $iterm]
    }
  }
  return {}
}

set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
  set flops {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set next [scan_next $net]
    if {![llength $next]} {
      error "scan chain $chain stops after [llength $flops] flops"
    }
    set inst [[lindex $next 0] getInst]
    if {[string match u_scan_out_* [$inst getName]]} {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  lappend chains $flops
}

foreach register $new_registers {
  set clock_net [[$register findITerm CLK] getNet]
  set clock [expr {[llength [get_clocks -quiet -of_objects [get_nets [$clock_net getName]]]] ? [get_name [lindex [get_clocks -of_objects [get_nets [$clock_net getName]]] 0]] : "clk_core"}]
  set candidates [expr {$clock eq "pclk" ? {8} : {0 1 2 3 4 5 6 7}}]
  set shortest [lindex $candidates 0]
  foreach chain $candidates {
    if {[llength [lindex $chains $chain]] < [llength [lindex $chains $shortest]]} {
      set shortest $chain
    }
  }
  lassign [center $register] x y
  set after {}
  set distance {}
  foreach flop [lindex $chains $shortest] {
    lassign [center $flop] u v
    set d [expr {abs($u - $x) + abs($v - $y)}]
    if {$after eq "" || $d < $distance} {
      set after $flop
      set distance $d
    }
  }
  set next [lindex [scan_next [[$after findITerm Q] getNet]] 0]
  reconnect [$register findITerm SCD] [$next getNet]
  reconnect $next [[$register findITerm Q] getNet]
  set flops [lindex $chains $shortest]
  set position [lsearch -exact $flops $after]
  lset chains $shortest [linsert $flops [expr {$position + 1}] $register]
  puts "scan: [$register getName] joins chain $shortest after [$after getName]"
}
set core_lengths [lsort -integer [lmap flops [lrange $chains 0 7] {llength $flops}]]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
  error "chains 0 to 7 are no longer balanced: $core_lengths"
}

# LEGALIZATION
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect

# ROUTING OF THE CHANGED NETS
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# ANTENNAS
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $out/antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
set faults {}
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} {
  lappend faults "$antennas antenna violations"
}
drt::check_drc -output_file $out/drc.rpt
set file [open $out/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$markers} {
  lappend faults "$markers router DRC markers"
}
set wiring [check_wiring]
if {$wiring} {
  lappend faults "$wiring wiring faults"
}

save_stage
write_verilog -remove_cells $fill_cells $out/srch.v
write_sdc $out/srch.sdc

# TIMING
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/srch.spef
read_spef $out/srch.spef
set lines [list "patch: [llength $eco_cells] cells and [llength $eco_registers] registers added, $removed removed"]
foreach scene [sta::scenes] {
  lappend lines [format "%-5s setup worst %7.3f TNS %9.3f, hold worst %7.3f ns" [$scene name] \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
lappend lines "routing checks: $antennas antenna, $markers DRC, $wiring wiring"
set report [open $out/eco_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $faults]} {
  error "patched layout: [join $faults {, }]"
}
