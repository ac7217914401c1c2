source [file dirname [info script]]/setup.tcl
open_design
set block [ord::get_db_block]

# DIE AND CORE
# The outline is frozen with the RTL: cells after the clock tree and repair (794,582 um2, run R05) and
# the SRAMs (1,106,741 um2) at 46% give 4.13 mm2, which at 1.6:1 is about 2,572 x 1,607 um. On whole
# sites (0.48 um) and rows (3.78 um), with the same number of rows in both bands, the nearest is
# 5,368 sites by 426 rows, 2,576.64 x 1,610.28 um (1.6001:1, 45.82%). Rows start on a whole row from
# the die corner, so the margins are 21 sites (10.08 um) on the sides and 3 rows (11.34 um) at the
# top and bottom. Both are whole tracks, so the rows and cell pins fall on the tracks below.
set site_width 0.48
set row_height 3.78
set core_sites 5368
set core_rows 426
set margin_x 10.08
set margin_y 11.34
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Every signal layer gets the site pitch across and the Metal1 pitch along, which the cells are drawn to.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Metal1 carries the rails and the cell pins, so global routes start on Metal2. TopMetal1 belongs to the
# grid and TopMetal2 to the chip.
set signal_layers Metal2-Metal5
set_routing_layers -signal $signal_layers -clock $signal_layers

# MACRO ROWS
# Rows from north to south, with their first row of sites, orientation and SRAMs from west to east.
# Each band faces the pins of its own antenna's six SRAMs:
#   south row    rows   0-50   MX, pins north into band L
#   band L       rows  51-161  419.58 um
#   lower centre rows 162-212  R0, pins south into band L
#   upper centre rows 214-264  MX, pins north into band U
#   band U       rows 265-374  415.80 um
#   north row    rows 375-425  R0, pins south into band U
# An SRAM (191.34 um) takes 51 rows (192.78 um), and the north row stands 1.44 um under the core edge.
# The centre rows stand back to back with one empty row between them: 1.44 um left the wells of the
# two rows closer than the kit's 1.8 um (NW.b1), so the rows are 5.22 um apart. The other 221 rows go
# to the bands, band L taking the odd one.
set sram_rows 51
set band_rows [expr {($core_rows - 4 * $sram_rows - 1) / 2}]
set lower_first [expr {$sram_rows + $band_rows + 1}]
set upper_first [expr {$lower_first + $sram_rows + 1}]
set band_u_first [expr {$upper_first + $sram_rows}]
set north_first [expr {$band_u_first + $band_rows}]
set macro_rows [list \
  north $north_first R0 {u_sram_a0_s1_b0 u_sram_a0_s1_b1 u_sram_a0_s1_b2 u_sram_profile} \
  upper $upper_first MX {u_sram_a0_s0_b0 u_sram_a0_s0_b1 u_sram_a0_s0_b2} \
  lower $lower_first R0 {u_sram_a1_s0_b0 u_sram_a1_s0_b1 u_sram_a1_s0_b2} \
  south 0 MX {u_sram_a1_s1_b0 u_sram_a1_s1_b1 u_sram_a1_s1_b2} \
]

# West corridor: 80.16 um (167 sites). It holds the sample input registers and the capture control,
# and it is the only way between the two bands west of the centre rows. Beside the 10 um halos 70 um
# remain: 146 tracks on each of Metal2 and Metal4 for the few dozen nets that cross it, and 26,900 um2
# of rows next to the centre rows. The whole capture unit of the first synthesis has 264 flops
# (16,800 um2 as scan flops), and its control part, without the packers in the bands, fits there.
set corridor_sites 167

# SRAMs in a row stand 20.16 um (42 sites) apart. The 10 um halos meet in that gap, so no cell sits
# there, while routing stays open for the pins at the ends of each SRAM.
set gap_sites 42
set halo 10.0

set srams [find_srams]
if {[dict size $srams] != 13} {
  error "expected 13 SRAMs, found [dict size $srams]: [dict keys $srams]"
}
set units [$block getDbUnitsPerMicron]
set placed {}
foreach {row first_row orient names} $macro_rows {
  set x [expr {$margin_x + $corridor_sites * $site_width}]
  set y [expr {$margin_y + $first_row * $row_height}]
  set previous {}
  foreach name $names {
    if {![dict exists $srams $name]} {
      error "SRAM $name of the $row row is not in the netlist"
    }
    set inst [dict get $srams $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set width [expr {[[$inst getMaster] getWidth] / double($units)}]
    set height [expr {[[$inst getMaster] getHeight] / double($units)}]
    odb::dbBox_create $inst [expr {round($halo * $units)}] [expr {round($halo * $units)}] \
      [expr {round($halo * $units)}] [expr {round($halo * $units)}]
    if {$previous ne ""} {
      create_blockage -region [list $previous $y $x [expr {$y + $height}]]
    }
    lappend placed $name
    puts [format "SRAM %-16s %-5s row %3d %s at (%.2f %.2f)" $name $row $first_row $orient $x $y]
    set previous [expr {$x + $width}]
    set sites [expr {int(ceil(($width - 1e-6) / $site_width)) + $gap_sites}]
    set x [expr {$x + $sites * $site_width}]
  }
}
if {[llength $placed] != 13} {
  error "placed [llength $placed] of 13 SRAMs"
}

# Rows go under no SRAM and no halo.
cut_rows -halo_width_x $halo -halo_width_y $halo
check_macros

# PINS
# Pins sit on Metal3 on the west and east edges and on Metal2 on the south edge. Every pitch below is
# a whole number of tracks, so each pin stays on its own track.
# West: the samples at mid-height beside the centre rows, antenna 0 above (towards band U) and
# antenna 1 below, with valid and the slot strobe between them.
set west_pins {}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend west_pins "smp_data\[$bit\]"
}
lappend west_pins smp_slot smp_valid
for {set bit 8} {$bit <= 15} {incr bit} {
  lappend west_pins "smp_data\[$bit\]"
}
set west_pitch 4.2
set y [expr {$margin_y + $core_height / 2 + ([llength $west_pins] - 1) * $west_pitch / 2}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2}
  set y [expr {$y - $west_pitch}]
}

# East: the path report, centred on band U, where the path list and the report sit east of the
# profile SRAM.
set east_pins {rpt_ready rpt_valid}
for {set bit 0} {$bit <= 63} {incr bit} {
  lappend east_pins "rpt_data\[$bit\]"
}
set east_pitch 4.2
set band_u_middle [expr {$margin_y + ($band_u_first + $north_first) / 2.0 * $row_height}]
set y [expr {$band_u_middle + ([llength $east_pins] - 1) * $east_pitch / 2}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list [expr {$die_width - 0.4}] $y] -pin_size {0.8 0.2}
  set y [expr {$y - $east_pitch}]
}

# South, from west to east: clk_core just east of the south row with its reset and the core scan
# chains, then pclk beside the APB pins, the interrupt and the pclk scan chain. An empty slot on each
# side of a clock pin keeps other wires off it.
set south_pins {{} clk_core {} rst_core_n scan_en test_mode}
for {set chain 0} {$chain <= 7} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_pins presetn {} pclk {} psel penable pwrite
for {set bit 0} {$bit <= 11} {incr bit} {
  lappend south_pins "paddr\[$bit\]"
}
for {set bit 0} {$bit <= 31} {incr bit} {
  lappend south_pins "pwdata\[$bit\]"
}
for {set bit 0} {$bit <= 31} {incr bit} {
  lappend south_pins "prdata\[$bit\]"
}
lappend south_pins pready pslverr irq_done "scan_in\[8\]" "scan_out\[8\]"
set south_pitch 4.8
set south_row_end [expr {[[[dict get $srams u_sram_a1_s1_b2] getBBox] xMax] / double($units)}]
set x [expr {ceil(($south_row_end + $halo) / 0.48) * 0.48}]
foreach pin $south_pins {
  if {$pin ne ""} {
    place_pin -pin_name $pin -layer Metal2 -location [list $x 0.4] -pin_size {0.2 0.8}
  }
  set x [expr {$x + $south_pitch}]
}

# Every port must have been placed by the lists above; none goes north.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports left without a pin: $unplaced"
}

# SCAN AND GRID
source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/pdn.tcl

save_stage
