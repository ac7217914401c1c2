source [file dirname [info script]]/../setup.tcl
open_design
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(SRCH_OUT)
file mkdir $out

# REGIONS
# Found from the SRAM rows: the bands between the rows' halos, the corridor west of the SRAMs, and
# the east region from the 3-SRAM rows' halo to the core edge below the profile SRAM's halo.
proc sram_box {pattern} {
  set boxes {}
  dict for {wrapper inst} [find_srams] {
    if {[string match $pattern $wrapper]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}
set halo [expr {round(10.0 * $units)}]
set core [$block getCoreArea]
set south [sram_box u_sram_a1_s1_*]
set lower [sram_box u_sram_a1_s0_*]
set upper [sram_box u_sram_a0_s0_*]
set north [sram_box {u_sram_a0_s1_b*}]
set profile [sram_box u_sram_profile]
set west [expr {[lindex $south 0] - $halo}]
set east [expr {[lindex $south 2] + $halo}]
set regions [list \
  corridor [list [$core xMin] [$core yMin] $west [$core yMax]] \
  "band L" [list $west [expr {[lindex $south 3] + $halo}] $east [expr {[lindex $lower 1] - $halo}]] \
  "band U" [list $west [expr {[lindex $upper 3] + $halo}] $east [expr {[lindex $north 1] - $halo}]] \
  "east region" [list $east [$core yMin] [$core xMax] [expr {[lindex $profile 1] - $halo}]] \
]

# CELL DENSITY
# Cell area (fill excluded) over the region's row area, each cell counted in the region of its centre.
proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set lines {}
lappend lines [format "%-12s %10s %12s %12s %8s" region "size um" "rows um2" "cells um2" density]
set total_cells 0.0
foreach {name box} $regions {
  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set row_area [expr {$row_area + [overlap [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]] $box]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set ibox [$inst getBBox]
    set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
    set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set size [format "%.0fx%.0f" [expr {([lindex $box 2] - [lindex $box 0]) / $units}] [expr {([lindex $box 3] - [lindex $box 1]) / $units}]]
  lappend lines [format "%-12s %10s %12.0f %12.0f %7.1f%%" $name $size [expr {$row_area / $units / $units}] \
    [expr {$cell_area / $units / $units}] [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
}

# GLOBAL ROUTE
# On a placed database only, with the routing stage's layers and adjustments. Overflow is counted per
# region from the congestion report's markers.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  lappend lines "" "global route: not run, the database is routed"
} else {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
  set markers {}
  if {[file exists $out/congestion.rpt]} {
    set file [open $out/congestion.rpt]
    set text [read $file]
    close $file
    foreach {all x0 y0 x1 y1 layer} [regexp -all -inline {bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)} $text] {
      lappend markers [list [expr {($x0 + $x1) / 2 * $units}] [expr {($y0 + $y1) / 2 * $units}] $layer]
    }
    if {[regexp -all {violation type} $text] != [llength $markers]} {
      error "congestion report: [regexp -all {violation type} $text] markers, [llength $markers] read"
    }
  }
  lappend lines "" "global-route congestion markers: [llength $markers]"
  foreach {name box} $regions {
    set count 0
    foreach marker $markers {
      lassign $marker x y layer
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr count
      }
    }
    lappend lines [format "  %-12s %6d" $name $count]
  }
}

set report [open $out/regions.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
