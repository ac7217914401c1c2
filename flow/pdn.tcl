# GLOBAL CONNECTIONS
# VDDARRAY! feeds the SRAM bit cells at the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps through via stacks, since Metal5 runs parallel to the rails.
# The TopMetal1 straps are the block's supply pins, and the chip feeds them from TopMetal2.
# TopMetal1: 4 um every 100 um per net (VDD and VSS 50 um apart). 4 um takes two of the chip's
# TopVia2 cuts across. The first placed netlist draws 33 mW at the typical corner (default activity,
# no clock tree), 28 mA, or about 10 mA/mm2 where the cells sit. A rail then carries some 4 to 8 uA
# between two stacks 100 um apart and drops well under 0.1 mV, against the 36 mV (3%) budget.
# Metal5: 2 um every 30 rows (113.4 um) per net, which ties the TopMetal1 straps together sideways
# and costs under 4% of the Metal5 tracks along the bands. Each strap lies on a rail of its own net
# (VSS on even row edges, VDD on odd ones, 15 rows apart) and is joined to it along its length.
# pdngen gives the rails within about 7 um of a Metal5 strap no stack to TopMetal1, and without that
# joint it stopped with unrepaired channels (PDN-0179).
set rail_width 0.44
set top_width 4.0
set top_pitch 100.0
set top_offset 25.0
set metal5_width 2.0
set metal5_pitch [expr {30 * 3.78}]
set metal5_offset [expr {8 * 3.78 - $metal5_width / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
# A via stack from the rails to every Metal5 strap is up to 10 cuts wide: the full strap width blocked
# Metal2 to Metal4 along each strap, and the routing overflowed on the frozen outline.
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 10
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins are Metal4 columns: VSS! over the full height, VDD! over the 38.8 um at the pin
# edge and VDDARRAY! over the rest. Metal5 straps of 2 um every 30 um per net put VSS at 10, 40 ...
# 190 um and VDD at 25, 55 ... 175 um over the macro's lower edge, so a VDD strap crosses the VDD!
# columns both in R0 (0 to 38.8 um) and in MX (152.5 to 191.3 um). They take 13% of the Metal5
# tracks over the SRAMs. The TopMetal1 straps above take the current up.
set sram_strap_width 2.0
set sram_strap_pitch 30.0
set sram_strap_offset 10.0
define_pdn_grid -macro -name sram -voltage_domains CORE -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
