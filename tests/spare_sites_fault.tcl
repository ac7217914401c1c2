# A Metal1 wire and a Via1 are planted on two places that the site map accepts. Both places must
# then be refused, or the test fails.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/setup.tcl
open_design
source [file dirname [info script]]/../flow/spare_sites.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

spare_site_map
set free 0
for {set row 0} {$row < $::row_count} {incr row} {
  incr free [regexp -all 1 $::site_map($row)]
}
puts "site map: $free free sites, $::spare_blocking_shapes signal shapes on Metal1 or Via1"

# TWO ACCEPTED PLACES
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set width 4
set first [spare_nearest $x $y $width [expr {400 * $units}]]
if {![llength $first]} {
  error "no free place for a cell of $width sites within 400 um of the core's middle"
}
lassign [spare_take {*}$first $width] x1 y1
set second [spare_nearest [expr {$x + 100 * $units}] $y $width [expr {400 * $units}]]
if {![llength $second]} {
  error "no second free place"
}
lassign [spare_take {*}$second $width] x2 y2

# PLANTED SHAPES
set metal1 [$tech findLayer Metal1]
set via1 NULL
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "Metal1" && [[$via getTopLayer] getName] eq "Metal2"} {
    set via1 $via
    break
  }
}
if {$via1 eq "NULL"} {
  error "the technology has no Metal1 to Metal2 via"
}
set net [odb::dbNet_create $block spare_sites_fault]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set middle [expr {$y1 + $::site_height / 2}]
$encoder newPath $metal1 ROUTED
$encoder addPoint [expr {$x1 + $::site_width}] $middle
$encoder addPoint [expr {$x1 + 2 * $::site_width}] $middle
$encoder newPath $metal1 ROUTED
$encoder addPoint [expr {$x2 + 2 * $::site_width}] [expr {$y2 + $::site_height / 2}]
$encoder addTechVia $via1
$encoder end

array unset ::site_map
spare_site_map
set misses 0
foreach {name place} [list "Metal1 wire" $first "Via1" $second] {
  if {[spare_fits {*}$place $width]} {
    puts "MISS: the place with a planted $name is still accepted"
    incr misses
  } else {
    puts "planted $name: place refused as it must be"
  }
}
if {$misses} {
  exit 1
}
