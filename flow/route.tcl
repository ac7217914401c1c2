set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
open_design
set_propagated_clock [all_clocks]
set out $::env(SRCH_OUT)
file mkdir $out

# LAYERS
# Signals and clocks stay on Metal2 to Metal5, with Metal1 only inside the cells' pins. Metal5 is also
# the only layer over the SRAMs and carries the grid's straps.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity held back for the detailed router. A crowded Metal2 is what slows it most, so Metal2 and
# Metal3 lose more than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# Routing stops here on any overflow, before detailed routing.
global_route -congestion_report_file $out/congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
# The nets that the repairs touch are routed again at the end of the session.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_placement

# ANTENNAS ON GLOBAL ROUTES
# Diodes keep 30% below the ratios, because detailed routes come out longer than their guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
global_connect

# REPORT BEFORE DETAILED ROUTING
estimate_parasitics -global_routing
foreach scene [sta::scenes] {
  puts [format "global route %-5s setup WNS %7.3f TNS %9.3f, hold worst %7.3f ns" [$scene name] \
    [expr {min(0.0, [sta::worst_slack_scene $scene max] * 1e9)}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
write_db $out/srch_global.odb

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# HOLD ON EXTRACTED WIRES
# Extracted wires gave an SRAM address input at the fast corner 0.1 ns less hold than the global
# routes did, which left it 2 ps short. Hold is repaired once more on them, and only the touched
# nets are routed again.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# ANTENNAS AFTER DETAILED ROUTING
# A net that still breaks a ratio gets a diode and is routed again, at most twice.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $out/antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
}

save_stage
