add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The same power from 72% of revision A's core raises the current density by 1.38 on average and
# by 1.43 in the bands (53% against 37% dense). Revision A drops 26.0 mV (2.17%) with TopMetal1
# straps of 4 um every 100 um per net, and scaled with the current density the same grid would
# drop about 36 mV (3.0%). The drop along a rail between two via stacks grows with the square of
# their distance and the share through the stacks with it, so straps every 70 um per net (VDD and
# VSS 35 um apart) bring the estimate back to revision A's 2.2%: 26 mV x 1.43 x 0.7 = 26 mV if the
# stacks bind, x 0.49 = 18 mV if the rails do. 62 straps stand 35 um apart with 22.34 um to each
# core edge, VSS first. TopMetal1 carries no signal, so the only cost is the stacks' share of the
# Metal2 to Metal4 tracks, 4 um in 35 um (11%, against 8% in revision A).
# Metal5 stays at revision A's pitch, since it is the only signal layer over the SRAM rows.
set rail_width 0.44
set top_width 4.0
set top_pitch 70.0
set top_offset 22.34
set metal5_width 2.0
set metal5_pitch [expr {30 * 3.78}]
set metal5_offset [expr {8 * 3.78 - $metal5_width / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 10
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Revision A's: Metal5 straps of 2 um every 30 um per net over each SRAM, joined to its Metal4 supply
# columns and to the TopMetal1 straps above.
set sram_strap_width 2.0
set sram_strap_pitch 30.0
set sram_strap_offset 10.0
define_pdn_grid -macro -name sram -voltage_domains CORE -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
