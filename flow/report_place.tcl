# Alone, on a placed database (SRCH_IN); place.tcl sources it after its estimate.
if {[ord::get_db_block] eq "NULL"} {
  source [file dirname [info script]]/setup.tcl
  open_design
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set out $::env(SRCH_OUT)
file mkdir $out

# AREA
# Utilization counts cells and SRAMs over the core, as the plan does.
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set cells 0
set cell_area 0.0
set flops 0
set scan_flops 0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_df* [$master getName]]} {
    incr flops
  } elseif {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set lines [list AREA]
lappend lines [format "core            %10.0f um2 (%.2f x %.2f um)" $core_area [expr {[$core dx] / $units}] [expr {[$core dy] / $units}]]
lappend lines [format "cells           %10d, %.0f um2" $cells $cell_area]
lappend lines [format "flops           %10d scan, %d plain" $scan_flops $flops]
lappend lines [format "SRAMs           %10d, %.0f um2" $macros $macro_area]
lappend lines [format "utilization     %10.2f %%" $utilization]

# TIMING
# Slow corner, wires estimated from the placement, ideal clocks with the SDC's uncertainty and derates.
foreach scene [sta::scenes] {
  if {[$scene name] eq "slow"} {
    set slow $scene
  }
}
set worst [expr {[sta::worst_slack_scene $slow max] * 1e9}]
set wns [expr {min(0.0, $worst)}]
set tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]
lappend lines "" "TIMING (slow corner, placement estimate, ideal clocks)"
lappend lines [format "worst slack     %10.3f ns" $worst]
lappend lines [format "setup WNS       %10.3f ns" $wns]
lappend lines [format "setup TNS       %10.3f ns" $tns]

# Worst path of each class
set srams [lmap inst [dict values [find_srams]] {sta::db_to_sta_inst $inst}]
lappend lines "" "WORST PATH BY CLASS"
lappend lines [format "%-20s %9s  %s" class "slack ns" "start -> end"]
set classes [list \
  "SRAM read" [list -from $srams] \
  "SRAM inputs" [list -to $srams] \
  "path-list loop" [list -to [get_pins u_pathlist.*/D]] \
  "energy" [list -to [get_pins u_energy.*/D]] \
  "code broadcast" [list -to [get_pins {g_group*.group_code_*/D}]] \
  "sample inputs" [list -from [get_ports {smp_*}]] \
  "path report" [list -through [get_ports {rpt_*}]] \
  "APB ports" [list -through [get_ports {paddr* psel penable pwrite pwdata* prdata* pready pslverr irq_done}]] \
  "clk_core to clk_core" [list -from [get_clocks clk_core] -to [get_clocks clk_core]] \
  "pclk to pclk" [list -from [get_clocks pclk] -to [get_clocks pclk]] \
  "pclk to clk_core" [list -from [get_clocks pclk] -to [get_clocks clk_core]] \
  "clk_core to pclk" [list -from [get_clocks clk_core] -to [get_clocks pclk]] \
  "reset recovery" [list -to [all_registers -async_pins]] \
]
foreach {class filter} $classes {
  set ends [find_timing_paths {*}$filter -scenes slow -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    lappend lines [format "%-20s %9s" $class "no path"]
    continue
  }
  set worst [lindex $ends 0]
  lappend lines [format "%-20s %9.3f  %s -> %s" $class [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set report [open $out/place_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/place_paths.rpt
