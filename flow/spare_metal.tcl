set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
open_design
set_propagated_clock [all_clocks]
set out $::env(SRCH_OUT)
file mkdir $out

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# START
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The function of a cell: its master without the drive strength.
proc family {master} {
  regsub {_[0-9]+$} $master {} name
  return $name
}

# POOL
# A spare is free while its output drives no net. Ties are not spares.
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_tie_* $name]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [family [[$inst getMaster] getName]] $inst
  }
}
set pool_size [tcl::mathop::+ {*}[lmap {key insts} $free {llength $insts}]]

# TRIAL
set cells {}
set nets {}
set removed {}
set file [open $::env(SRCH_TRIAL_RESULT)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  switch [lindex $line 0] {
    cell {
      lappend cells [lrange $line 1 end]
    }
    net {
      lappend nets [lrange $line 1 end]
    }
    removed {
      lappend removed [lindex $line 1]
    }
    resized {
      error "the trial resized [lindex $line 1], which a metal-only step cannot"
    }
    default {
      error "$::env(SRCH_TRIAL_RESULT): cannot read '$line'"
    }
  }
}
close $file

# MAPPING
# Within each function, the pairs of trial cell and free spare are taken shortest first, a spare of
# another drive only after every one of the cell's own master. Each cell and spare is used once.
set spare_of {}
set report_lines {}
set distance_sum 0
set distance_max 0
set other_drive 0
set by_kind {}
foreach cell $cells {
  dict lappend by_kind [family [lindex $cell 1]] $cell
}
dict for {kind members} $by_kind {
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] < [llength $members]} {
    error "the pool has fewer free $kind than the trial's [llength $members]"
  }
  set pairs {}
  foreach cell $members {
    lassign $cell name master x y
    foreach inst [dict get $free $kind] {
      lassign [center $inst] u v
      set other [expr {[[$inst getMaster] getName] ne $master}]
      lappend pairs [list $other [expr {abs($u - $x) + abs($v - $y)}] $name $inst]
    }
  }
  set taken {}
  foreach pair [lsort -integer -index 0 [lsort -integer -index 1 $pairs]] {
    lassign $pair other cost name inst
    if {[dict exists $spare_of $name] || [dict exists $taken $inst]} {
      continue
    }
    dict set spare_of $name $inst
    dict set taken $inst 1
    incr other_drive $other
    set distance_sum [expr {$distance_sum + $cost}]
    set distance_max [expr {max($distance_max, $cost)}]
    lappend report_lines [format "map: %s -> %s (%s), %.1f um" $name [$inst getName] \
      [[$inst getMaster] getName] [expr {$cost / double($units)}]]
  }
  dict set free $kind [lmap inst [dict get $free $kind] {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
}

# TIES CUT
# dont_touch is cleared on each spare that is used, since the database refuses to rewire one that
# has it. Its inputs leave their tie nets.
set touched {}
dict for {name inst} $spare_of {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      dict set touched [$net getName] 1
      $iterm disconnect
    }
  }
}

# NETS OF THE TRIAL
proc find_iterm {inst_name pin} {
  if {[dict exists $::spare_of $inst_name]} {
    set inst [dict get $::spare_of $inst_name]
  } else {
    set inst [$::block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "trial pin $inst_name/$pin: no such cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "trial pin $inst_name/$pin: no such pin on [[$inst getMaster] getName]"
  }
  return $iterm
}

set created 0
foreach entry $nets {
  lassign $entry name pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    incr created
  }
  foreach {inst_name pin} $pins {
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne $net} {
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $name 1
    }
  }
}

# DEAD CELLS
# A cell that the patch removes stays in place. Its inputs leave their nets, which would otherwise
# carry its load, and join the nearest tie net of the pool with a free load, so that none floats.
# Its output leaves any net that now has another driver; a net that only dead cells drive stays
# with them.
proc drivers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_tie_*_low [$net getName]]} {
    lappend tie_nets $net
  }
}

proc nearest_tie {x y} {
  set best {}
  set best_cost {}
  foreach net $::tie_nets {
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] u v
        set cost [expr {abs($u - $x) + abs($v - $y)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "no tie net of the pool has a free load"
  }
  return $best
}

set dead_outputs 0
set dead_inputs 0
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "dead cell $name is not in the database"
  }
  lassign [center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      dict set touched [$net getName] 1
      $iterm disconnect
      set tie [nearest_tie $x $y]
      $iterm connect $tie
      dict set touched [$tie getName] 1
      incr dead_inputs
    } elseif {[$iterm isOutputSignal] && [drivers $net] > 1} {
      $iterm disconnect
      dict set touched [$net getName] 1
      incr dead_outputs
    }
  }
}

# CONNECTIVITY
set faults {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[drivers $net] > 1} {
    lappend faults "net $name has [drivers $net] drivers"
  }
}
dict for {name inst} $spare_of {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      lappend faults "spare [$inst getName] input [[$iterm getMTerm] getName] is open"
    }
  }
}
if {[llength $faults]} {
  error "metal step: [join $faults {, }]"
}

# ROUTING OF THE CHANGED NETS
proc route_again {names} {
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::out/route_drc.rpt -verbose 1
  return $count
}
set rerouted [route_again [dict keys $touched]]

proc net_middle {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# ANTENNAS
# A net that breaks a ratio takes the nearest free diode of the pool and is routed again.
set diodes_used 0
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $out/antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  set file [open $out/antenna_$round.rpt]
  set text [read $file]
  close $file
  set broken [lsort -unique [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text]]
  set broken [lmap {match name} $broken {set name}]
  foreach name $broken {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $free sg13g2_antennanp] || ![llength [dict get $free sg13g2_antennanp]]} {
      error "antenna on $name: no diode left in the pool"
    }
    lassign [net_middle $net] x y
    set best {}
    set best_cost {}
    foreach inst [dict get $free sg13g2_antennanp] {
      lassign [center $inst] u v
      set cost [expr {abs($u - $x) + abs($v - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    dict set free sg13g2_antennanp [lsearch -all -inline -not -exact [dict get $free sg13g2_antennanp] $best]
    $best setDoNotTouch 0
    [$best findITerm A] connect $net
    dict set touched $name 1
    incr diodes_used
    lappend report_lines [format "antenna: %s takes %s, %.1f um away" $name [$best getName] [expr {$best_cost / double($units)}]]
  }
  route_again $broken
}

# CHECKS
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} {
  lappend faults "$antennas antenna violations"
}
drt::check_drc -output_file $out/drc.rpt
set file [open $out/drc.rpt]
set text [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers} {
  lappend faults "$markers router DRC markers"
} elseif {[string trim $text] ne ""} {
  lappend faults "a DRC report that names no violation type"
}
set wiring [check_wiring]
if {$wiring} {
  lappend faults "$wiring wiring faults"
}

# CELLS
# Nothing is added, removed, resized or moved.
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend changed "[$inst getName] added"
  }
}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  lassign $place location orient master
  if {$inst eq "NULL"} {
    lappend changed "$name removed"
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    lappend changed "$name moved or resized"
  }
}
if {[llength $changed]} {
  lappend faults "cells changed: [join [lrange $changed 0 9] {, }]"
}

# DATABASE AND NETLIST
save_stage
write_verilog -remove_cells $fill_cells $out/srch.v
write_sdc $out/srch.sdc

set left 0
dict for {kind insts} $free {
  incr left [llength $insts]
}
set lines [list "spares used: [dict size $spare_of] of $pool_size ([format %d $other_drive] of another drive), $diodes_used diodes, $left left"]
lappend lines [format "distance from the trial's place: mean %.1f um, largest %.1f um" \
  [expr {[dict size $spare_of] ? $distance_sum / double([dict size $spare_of]) / $units : 0}] [expr {$distance_max / double($units)}]]
lappend lines "dead cells: [llength $removed], inputs tied: $dead_inputs, outputs cut: $dead_outputs, nets created: $created"
lappend lines "nets rerouted: $rerouted of [dict size $touched] touched"
lappend lines "cells added, removed, resized or moved: [llength $changed]"
lappend lines "routing checks: $antennas antenna, $markers DRC, $wiring wiring"
set report [open $out/eco_report.txt w]
puts $report [join [concat $lines $report_lines] \n]
close $report
puts [join $lines \n]
if {[llength $faults]} {
  error "metal step: [join $faults {, }]"
}
