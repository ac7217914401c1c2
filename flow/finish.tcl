set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
open_design
set_propagated_clock [all_clocks]
set out $::env(SRCH_OUT)
file mkdir $out

# FILL
# Plain fill cells only. The kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ROUTING CHECKS
# Each check counts its faults, and any fault stops the stage.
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
puts "routing checks: $antennas antenna, $markers DRC, $wiring wiring"

# DATABASE AND NETLIST
# Written before extraction, which drops the router's patches from the database.
save_stage
write_verilog -remove_cells $fill_cells $out/srch.v
write_sdc $out/srch.sdc

# PARASITICS
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/srch.spef
read_spef $out/srch.spef

# TIMING
set lines {}
foreach scene [sta::scenes] {
  lappend lines [format "%-5s setup worst %7.3f TNS %9.3f, hold worst %7.3f ns, TNS %9.3f" [$scene name] \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}

# AREA
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] / $units * [$master getHeight] / $units}]
}
lappend lines [format "cells %d, %.0f um2 without fill" $cells $cell_area]
lappend lines "routing checks: $antennas antenna, $markers DRC, $wiring wiring"

set report [open $out/final_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/final_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -digits 3 > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt

if {[llength $faults]} {
  error "final layout: [join $faults {, }]"
}
