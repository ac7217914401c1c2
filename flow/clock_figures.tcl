source [file dirname [info script]]/setup.tcl
open_design
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# LIMITS
set insertion_limit 3.0
set skew_limit 0.6
if {[info exists ::env(SRCH_CLOCK_LIMITS)] && $::env(SRCH_CLOCK_LIMITS) ne ""} {
  lassign $::env(SRCH_CLOCK_LIMITS) insertion_limit skew_limit
}

# PARASITICS
# Routed: one extracted SPEF per corner from SRCH_SPEF_DIR. An empty SRCH_SPEF_DIR asks for the
# placement estimate, which the output says. An unset one is a fault, so a caller that forgets it
# never gets estimated figures by mistake.
set_propagated_clock [all_clocks]
if {![info exists ::env(SRCH_SPEF_DIR)]} {
  puts "clock figures: FAIL, SRCH_SPEF_DIR is not set"
  exit 1
}
set spef_dir $::env(SRCH_SPEF_DIR)
if {$spef_dir ne ""} {
  foreach corner {slow typ fast} {
    if {![file readable $spef_dir/$corner.spef]} {
      puts "clock figures: FAIL, $spef_dir/$corner.spef is missing"
      exit 1
    }
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  set source "extracted parasitics, one SPEF per corner ($spef_dir)"
} else {
  estimate_parasitics -placement
  set source "placement estimate, not extracted"
}

# SINKS
# Every flip-flop clock pin and every SRAM clock pin, with its place in um. Clock gates are left out,
# because they sit above their own flops by design.
# Spare flip-flops of a pool, named spare_ with every input held by a tie cell and Q unloaded, are
# clocked by no clock until a metal change connects them. They are counted and left out.
proc is_tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

set sinks {}
set tied_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [is_tied_spare $inst]} {
    incr tied_spares
    continue
  }
  if {[$master isBlock]} {
    set pin_name A_CLK
  } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet "[get_full_name [sta::db_to_sta_inst $inst]]/$pin_name"]
  set iterm [$inst findITerm $pin_name]
  if {$pin eq "" || $iterm eq "NULL"} {
    puts "clock figures: FAIL, [$inst getName] ([$master getName]) has no $pin_name pin"
    exit 1
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    puts "clock figures: FAIL, [$inst getName]/$pin_name has no shape to place it by"
    exit 1
  }
  lappend sinks [list $pin [$master isBlock] [expr {$x / $units}] [expr {$y / $units}]]
}
if {$tied_spares} {
  puts "spare flip-flops with every input tied, left out: $tied_spares"
}

# MACRO ROWS
# The SRAM rows are found by the height of their SRAMs: south, lower centre, upper centre and north.
set row_boxes {}
set halo 0.0
dict for {wrapper inst} [find_srams] {
  set box [$inst getBBox]
  set key [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[dict exists $row_boxes $key]} {
    lassign [dict get $row_boxes $key] u0 - u1 -
    set x0 [expr {min($x0, $u0)}]
    set x1 [expr {max($x1, $u1)}]
  }
  dict set row_boxes $key [list $x0 [$box yMin] $x1 [$box yMax]]
  set halo_box [$inst getHalo]
  if {$halo_box ne "NULL"} {
    set halo [expr {max($halo, [$halo_box xMin] / $units, [$halo_box yMin] / $units, \
      [$halo_box xMax] / $units, [$halo_box yMax] / $units)}]
  }
}
if {[dict size $row_boxes] != 4} {
  puts "clock figures: FAIL, the SRAMs stand in [dict size $row_boxes] rows, not 4"
  exit 1
}
set rows {}
foreach key [lsort -integer [dict keys $row_boxes]] {
  lappend rows [lmap value [dict get $row_boxes $key] {expr {$value / $units}}]
}
lassign $rows south lower upper north
set west_x [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set centre_x0 [expr {min([lindex $lower 0], [lindex $upper 0])}]
set centre_x1 [expr {max([lindex $lower 2], [lindex $upper 2])}]

# REGIONS
# West corridor, the two bands and the east region divide the core. The bands reach a strip's depth
# into their SRAM rows, so the SRAM clock pins on the row edges belong to them. The edge strips lie
# inside the bands and the east region: the halo and 20 um beyond it (about five cell rows) along the
# face of a row, which holds the registers at its pins.
set depth [expr {$halo + 20.0}]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $units}}] core_x0 core_y0 core_x1 core_y1
set regions [list \
  "west corridor" [list [list $core_x0 $core_y0 $west_x $core_y1]] \
  "band L" [list [list $west_x [expr {[lindex $south 3] - $depth}] $centre_x1 [expr {[lindex $lower 1] + $depth}]]] \
  "band U" [list [list $west_x [expr {[lindex $upper 3] - $depth}] $centre_x1 [expr {[lindex $north 1] + $depth}]]] \
  "east region" [list [list $centre_x1 $core_y0 $core_x1 $core_y1]] \
  "north row edge" [list [list [lindex $north 0] [expr {[lindex $north 1] - $depth}] [lindex $north 2] [expr {[lindex $north 1] + $depth}]]] \
  "south row edge" [list [list [lindex $south 0] [expr {[lindex $south 3] - $depth}] [lindex $south 2] [expr {[lindex $south 3] + $depth}]]] \
  "centre rows" [list \
    [list $centre_x0 [expr {[lindex $lower 1] - $depth}] $centre_x1 [expr {[lindex $lower 1] + $depth}]] \
    [list $centre_x0 [expr {[lindex $upper 3] - $depth}] $centre_x1 [expr {[lindex $upper 3] + $depth}]]]]
set partition {"west corridor" "band L" "band U" "east region"}
puts [format "regions: macro rows from x %.2f, centre rows end at x %.2f, edge strips %.1f um deep" $west_x $centre_x1 $depth]
foreach {name boxes} $regions {
  puts "region $name: [join [lmap box $boxes {format {(%.2f %.2f) to (%.2f %.2f)} {*}$box}] {, }]"
}

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# CLOCK WIRE CAPACITANCE
# The clk_core tree is traced from the port through buffers, inverters and clock gates. Its wire
# capacitance must fall from slow to typical to fast, or the corners did not get their own RC.
set tree_nets {}
set pending [list [$block findNet clk_core]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $tree_nets [$net getName]]} {
    continue
  }
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|[a-z]*lgcp)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set wire_caps {}
foreach corner {slow typ fast} {
  set total 0.0
  foreach name [dict keys $tree_nets] {
    with_output_to_variable text {report_net -corner $corner -digits 6 $name}
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> cap]} {
      puts "clock figures: FAIL, no wire capacitance for net $name at $corner"
      exit 1
    }
    set total [expr {$total + $cap}]
  }
  dict set wire_caps $corner $total
  puts [format "%-5s clk_core tree: %d nets, wire capacitance %.3f pF" $corner [dict size $tree_nets] $total]
}

set failed 0
if {$spef_dir ne ""} {
  lassign [dict values $wire_caps] slow_cap typ_cap fast_cap
  if {!($slow_cap > $typ_cap && $typ_cap > $fast_cap)} {
    puts [format "FAIL wire capacitance of the clock tree does not fall from slow to fast (%.3f, %.3f, %.3f pF)" \
      $slow_cap $typ_cap $fast_cap]
    set failed 1
  }
} else {
  puts "clock wire capacitance: one placement estimate for every corner, so the corners are not compared"
}

# LATENCY
# report_arrival gives "(clk_core ^) r EARLY:LATE" for a rising clock edge. The late arrival is the
# insertion delay, and skew is the spread of late arrivals. The spread from earliest early to latest
# late, which holds the 5% derates too, is printed beside it.
set counted {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  set early_times {}
  set late_times {}
  set flops 0
  set srams 0
  set unclocked {}
  set outside {}
  set region_times {}
  set region_srams {}
  foreach sink $sinks {
    lassign $sink pin is_sram x y
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      if {![regexp {\(pclk \^\) r [-0-9.]+:[-0-9.]+} $text]} {
        lappend unclocked [get_full_name $pin]
      }
      continue
    }
    lappend early_times $early
    lappend late_times $late
    if {$is_sram} {
      incr srams
    } else {
      incr flops
    }
    set placed 0
    foreach {name boxes} $regions {
      if {[in_boxes $x $y $boxes]} {
        dict lappend region_times $name $late
        dict incr region_srams $name $is_sram
        if {$name in $partition} {
          incr placed
        }
      }
    }
    if {$placed != 1} {
      lappend outside [format "%s at (%.2f %.2f)" [get_full_name $pin] $x $y]
    }
  }

  # A clock pin that neither clock reaches would drop out of the figures unseen.
  if {[llength $unclocked]} {
    puts "FAIL $corner: [llength $unclocked] clock pins reached by no clock, such as [lindex $unclocked 0]"
    set failed 1
  }
  if {[llength $outside]} {
    puts "FAIL $corner: [llength $outside] clock pins in no region or in two, such as [lindex $outside 0]"
    set failed 1
  }
  if {![llength $late_times]} {
    puts "FAIL $corner: clk_core reaches no flip-flop or SRAM clock pin"
    set failed 1
    continue
  }
  set insertion [tcl::mathfunc::max {*}$late_times]
  set shortest [tcl::mathfunc::min {*}$late_times]
  set skew [expr {$insertion - $shortest}]
  set spread [expr {$insertion - [tcl::mathfunc::min {*}$early_times]}]
  set verdict PASS
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%s %-5s clk_core %5d flops %2d SRAMs  insertion %.3f ns (limit %.2f)  skew %.3f ns (limit %.2f)  shortest %.3f  with derates %.3f" \
    $verdict $corner $flops $srams $insertion $insertion_limit $skew $skew_limit $shortest $spread]

  # Every region must hold clk_core sinks, so that the cap is seen on each side of the macros.
  foreach {name boxes} $regions {
    if {![dict exists $region_times $name]} {
      puts [format "FAIL %-5s region %-14s no clk_core clock pin" $corner $name]
      set failed 1
      continue
    }
    set times [dict get $region_times $name]
    set region_max [tcl::mathfunc::max {*}$times]
    set sram_count [dict get $region_srams $name]
    set verdict PASS
    if {$region_max > $insertion_limit} {
      set verdict FAIL
      set failed 1
    }
    puts [format "%s %-5s region %-14s %5d flops %2d SRAMs  insertion %.3f to %.3f ns" $verdict $corner $name \
      [expr {[llength $times] - $sram_count}] $sram_count [tcl::mathfunc::min {*}$times] $region_max]
  }
  lappend counted $corner
}

# Every corner of the session must have been measured.
foreach corner {slow typ fast} {
  if {$corner ni $counted} {
    puts "FAIL $corner: not measured"
    set failed 1
  }
}
puts "clock figures from the $source"
if {$failed} {
  puts "clock figures: FAIL"
  exit 1
}
puts "clock figures: PASS"
