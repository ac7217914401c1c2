source [file dirname [info script]]/../setup.tcl
open_design
set block [ord::get_db_block]

# DIE AND CORE
# The slot bounds the die at 2,200 um east-west and 1,400 um north-south. With revision A's margins,
# which are whole tracks (21 sites of 0.48 um, 3 rows of 3.78 um), the largest core on the site and
# row grid is 4,541 sites by 364 rows, 2,179.68 x 1,375.92 um (3.00 mm2, aspect 1.584), and the die
# 2,199.84 x 1,398.60 um (3,076,696 um2). B base's 796,266 um2 of cells and 1,106,741 um2 of SRAM
# are 63.5% of that core.
set site_width 0.48
set row_height 3.78
set core_sites 4541
set core_rows 364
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
# As in revision A: the site pitch across and the Metal1 pitch along on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set signal_layers Metal2-Metal5
set_routing_layers -signal $signal_layers -clock $signal_layers

# MACRO ROWS
# The data flow is revision A's: each antenna's six SRAMs face one band of lanes, the profile SRAM
# feeds the peak unit, and the path list and report drive the east pins. So the rows keep revision
# A's order and orientations, and the heights follow from the row grid:
#   south row    rows   0-50   MX, pins north into band L
#   band L       rows  51-130  302.40 um (282.40 um between the halos)
#   lower centre rows 131-181  R0, pins south into band L
#   upper centre rows 183-233  MX, pins north into band U
#   band U       rows 234-312  298.62 um (278.62 um between the halos)
#   north row    rows 313-363  R0, pins south into band U and the east region
# An SRAM (191.34 um) takes 51 rows; the centre rows keep one empty row between their wells (NW.b1).
# The 159 rows left go to the bands, band L taking the odd one.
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

# Width: the west corridor (167 sites, 80.16 um), three 416.64 um SRAMs with two 20.16 um gaps
# (1,290.24 um) and the 20.16 um gap to the profile SRAM (784.48 um) end the north row at 2,175.04 um
# of the 2,179.68 um core, 4.64 um inside it. The corridor therefore cannot grow. East of the three
# 3-SRAM rows, from their halo at 1,380.40 um to the core edge, the east region is 799.28 um wide:
# below the profile SRAM it holds the peak unit, the path list and the report beside the east pins,
# and the lanes that spill from the bands.
set corridor_sites 167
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
cut_rows -halo_width_x $halo -halo_width_y $halo
check_macros

# PINS
# Revision A's edges, order, layers and pitches. The positions are found from the new macro rows,
# not scaled from revision A's die.
proc row_top {names} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set srams [find_srams]
  return [expr {[tcl::mathfunc::max {*}[lmap name $names {[[dict get $srams $name] getBBox] yMax}]] / double($units)}]
}
proc row_bottom {names} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set srams [find_srams]
  return [expr {[tcl::mathfunc::min {*}[lmap name $names {[[dict get $srams $name] getBBox] yMin}]] / double($units)}]
}

# West: the samples between the centre rows, where the capture control sits in the corridor, antenna
# 0 above and antenna 1 below, with valid and the slot strobe between them.
set west_pins {}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend west_pins "smp_data\[$bit\]"
}
lappend west_pins smp_slot smp_valid
for {set bit 8} {$bit <= 15} {incr bit} {
  lappend west_pins "smp_data\[$bit\]"
}
set west_pitch 4.2
set centre_low [row_bottom {u_sram_a1_s0_b0 u_sram_a1_s0_b1 u_sram_a1_s0_b2}]
set centre_high [row_top {u_sram_a0_s0_b0 u_sram_a0_s0_b1 u_sram_a0_s0_b2}]
set centre [expr {round(($centre_low + $centre_high) / 2 / $row_height) * $row_height}]
set y [expr {$centre + ([llength $west_pins] - 1) * $west_pitch / 2}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2}
  set y [expr {$y - $west_pitch}]
}

# East: the path report beside the path list, which sits south of the profile SRAM at the height of
# band U. The 66 pins (273 um at 4.2 um) are centred on band U, clear of the profile SRAM's halo.
set east_pins {rpt_ready rpt_valid}
for {set bit 0} {$bit <= 63} {incr bit} {
  lappend east_pins "rpt_data\[$bit\]"
}
set east_pitch 4.2
set band_u_low [row_top {u_sram_a0_s0_b0 u_sram_a0_s0_b1 u_sram_a0_s0_b2}]
set profile_low [row_bottom u_sram_profile]
set band_u_middle [expr {round(($band_u_low + $profile_low) / 2.0 / 0.42) * 0.42}]
set y [expr {$band_u_middle + ([llength $east_pins] - 1) * $east_pitch / 2}]
if {$y > $profile_low - $halo} {
  error [format "east pins reach %.2f um, into the profile SRAM's halo at %.2f um" $y [expr {$profile_low - $halo}]]
}
foreach pin $east_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list [expr {$die_width - 0.4}] $y] -pin_size {0.8 0.2}
  set y [expr {$y - $east_pitch}]
}

# South, from west to east: clk_core just east of the south row's halo with its reset and the core
# scan chains, then pclk beside the APB pins, the interrupt and the pclk scan chain. An empty slot
# on each side of a clock pin keeps other wires off it. 110 slots at 4.8 um take 528 um of the
# 799 um east of the south row.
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
if {$x > $die_width - $margin_x} {
  error [format "south pins reach %.2f um, past the core's east edge" $x]
}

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
source [file dirname [info script]]/../scan_swap.tcl
source [file dirname [info script]]/pdn.tcl

save_stage
