set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
open_design
set_propagated_clock [all_clocks]
source [file dirname [info script]]/spare_sites.tcl
set out $::env(SRCH_OUT)
file mkdir $out

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set tie_master [$db findMaster sg13g2_tielo]
set reach [expr {300 * $units}]

# START
# Places and masters of every cell but fill, to count any that moves.
set start_places {}
foreach inst [$block getInsts] {
  if {![spare_is_fill [$inst getMaster]]} {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

# PLAN
set plan {}
set file [open $::env(SRCH_PLAN)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 5} {
    error "$::env(SRCH_PLAN): cannot read '$line'"
  }
  lappend plan $line
}
close $file

# SITES
# Free sites are those of filler or of no cell, away from old Metal1 and Via1 signal shapes.
spare_site_map
puts "site map: $::spare_blocking_shapes signal shapes on Metal1 or Via1"

proc place_spare {inst x y} {
  set width [expr {[[$inst getMaster] getWidth] / $::site_width}]
  set place [spare_nearest $x $y $width $::reach]
  if {![llength $place]} {
    error "[$inst getName]: no free site within [expr {$::reach / $::units}] um of ($x $y)"
  }
  lassign [spare_take {*}$place $width] u v orient
  $inst setOrient $orient
  $inst setLocation $u $v
  $inst setPlacementStatus FIRM
  return [expr {abs($u + [[$inst getMaster] getWidth] / 2 - $x) + abs($v + $::site_height / 2 - $y)}]
}

# SPARES
# Targets are cell middles, so a cell's origin is found from its middle.
set spares {}
set distance_sum 0
set distance_max 0
foreach entry $plan {
  lassign $entry name master_name x y part
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "$name: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "$name: a cell of that name exists"
  }
  set distance [place_spare $inst $x [expr {$y + $::site_height / 2}]]
  set distance_sum [expr {$distance_sum + $distance}]
  set distance_max [expr {max($distance_max, $distance)}]
  lappend spares $inst
  dict set part_of $inst $part
}

# TIES
# The input pins of each part are taken in groups of at most eight, nearest first, and each group
# gets one tie cell at its middle. Diodes have no gate to hold.
proc spare_inputs {insts} {
  set pins {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $pins
}

set FANOUT 8
set ties {}
set tie_index 0
foreach part [lsort -unique [dict values $part_of]] {
  set members [lmap inst $spares {expr {[dict get $part_of $inst] eq $part ? $inst : [continue]}}]
  set left [lsort -index 2 -integer [lsort -index 1 -integer [spare_inputs $members]]]
  while {[llength $left]} {
    lassign [lindex $left 0] seed sx sy
    set by_distance [lsort -real -index 0 [lmap pin $left {
      list [expr {abs([lindex $pin 1] - $sx) + abs([lindex $pin 2] - $sy)}] $pin
    }]]
    set group [lmap item [lrange $by_distance 0 [expr {$::FANOUT - 1}]] {lindex $item 1}]
    set left [lmap item [lrange $by_distance $::FANOUT end] {lindex $item 1}]
    set name spare_tie_$tie_index
    incr tie_index
    set tie [odb::dbInst_create $block $tie_master $name]
    set gx [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
    set gy [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
    place_spare $tie $gx $gy
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L_LO] connect $net
    foreach pin $group {
      [lindex $pin 0] connect $net
    }
    lappend ties $tie
  }
}

# FILL AND SUPPLIES
# Filler under the new cells is taken out and the rows are filled again around them.
remove_fillers
filler_placement $fill_cells
global_connect
check_placement

# UNUSED SPARES
# Every pool cell is dont_touch, so that no later repair sizes, buffers or removes it.
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}

# ROUTING OF THE TIE NETS
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# CHECKS
set faults {}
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

# MOVED CELLS
set moved {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  lassign $place location orient master
  if {$inst eq "NULL" || [$inst getLocation] ne $location || [$inst getOrient] ne $orient
      || [[$inst getMaster] getName] ne $master} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  lappend faults "[llength $moved] old cells moved, resized or removed"
}

# DATABASE AND NETLIST
save_stage
write_verilog -remove_cells $fill_cells $out/srch.v
write_sdc $out/srch.sdc

set lines [list "spares: [llength $spares] cells and [llength $ties] ties added, [expr {[llength $spares] + [llength $ties]}] in all"]
lappend lines [format "distance from target: mean %.1f um, largest %.1f um" \
  [expr {$distance_sum / double([llength $spares]) / $units}] [expr {$distance_max / double($units)}]]
lappend lines "old cells moved, resized or removed: [llength $moved]"
lappend lines "routing checks: $antennas antenna, $markers DRC, $wiring wiring"
set report [open $out/spare_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

set record [open $out/spare_cells.txt w]
foreach inst [concat $spares $ties] {
  lassign [$inst getLocation] x y
  puts $record "[$inst getName] [[$inst getMaster] getName] $x $y [expr {[dict exists $part_of $inst] ? [dict get $part_of $inst] : "tie"}]"
}
close $record
if {[llength $faults]} {
  error "spare pool: [join $faults {, }]"
}
