source [file dirname [info script]]/setup.tcl
open_design
set out $::env(SRCH_OUT)
file mkdir $out

# CONSTRAINT CHECK
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out/check_setup.rpt
set file [open $out/check_setup.rpt]
set text [string trim [read $file]]
close $file
set faults {}
if {$text ne ""} {
  puts $text
  lappend faults "shift constraints leave gaps, see $out/check_setup.rpt"
}
estimate_parasitics -placement

# SCAN PORTS
# Every scan port must be timed on the clock of its own chain, with a quarter of the 40 ns shift
# period outside the block.
set budget 10.0
set lines [list "SCAN PORTS (shift mode, slow corner, placement estimate, ideal clocks)" \
  [format "%-12s %-9s %9s %9s" port clock "delay ns" "slack ns"]]
for {set chain 0} {$chain <= 8} {incr chain} {
  set clock [expr {$chain < 8 ? "clk_core" : "pclk"}]
  foreach {port filter kind} [list scan_in\[$chain\] -from input scan_out\[$chain\] -to output] {
    set text [sta::redirect_string_begin]
    report_checks $filter [get_ports $port] -path_delay max -scenes slow -digits 3
    set text [sta::redirect_string_end]
    set clocks [lsort -unique [lmap {match name} [regexp -all -inline {clocked by ([a-z_]+)} $text] {set name}]]
    if {![regexp "(-?\[0-9.\]+) +\[-0-9.\]+ +\[v^\]? *$kind external delay" $text -> delay]
        || ![regexp {(-?[0-9.]+) +slack} $text -> slack]} {
      lappend faults "$port: no timed path"
      continue
    }
    set delay [expr {abs($delay)}]
    if {$clocks ne [list $clock]} {
      lappend faults "$port is timed on $clocks, not on $clock alone"
    }
    if {abs($delay - $budget) > 0.001} {
      lappend faults "$port has an $kind delay of $delay ns, not $budget ns"
    }
    lappend lines [format "%-12s %-9s %9.3f %9.3f" $port $clock $delay $slack]
  }
}

# SETUP AND HOLD
# Scan data goes straight from Q to the next SCD, so hold on the chains is the shift mode's own risk.
# The slacks are reported, not judged, because hold repair comes with the clock tree.
set scan_pins [get_pins */SCD]
lappend lines "" "SHIFT MODE BY CORNER (placement estimate, ideal clocks)" \
  [format "%-6s %9s %9s %11s %13s %13s" corner "setup ns" "hold ns" "hold TNS ns" "hold failures" "SCD hold ns"]
foreach scene [sta::scenes] {
  set name [$scene name]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
  set failures [llength [find_timing_paths -scenes $name -path_delay min -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set scan_path [lindex [find_timing_paths -scenes $name -to $scan_pins -path_delay min -group_path_count 1 -sort_by_slack] 0]
  lappend lines [format "%-6s %9.3f %9.3f %11.3f %13d %13.3f" $name $setup $hold $hold_tns $failures \
    [get_property $scan_path slack]]
}
foreach {kind delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  lappend lines "worst $kind path: [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
}
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/shift_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $out/shift_setup.rpt

# SCAN ENABLE
# Both modes hold scan_en constant, so its tree is timed nowhere else. Freed here, its delay from the
# port to the latest SCE pin is reported against the 30 ns that the quarter-period budget leaves.
unset_case_analysis [get_ports scan_en]
set latest 0.0
set latest_pin ""
foreach path [find_timing_paths -from [get_ports scan_en] -scenes slow -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set arrival [expr {[get_property $path arrival] - $budget}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name [get_property $path endpoint]]
  }
}
if {$latest_pin eq ""} {
  lappend faults "scan_en reaches no timed pin"
} else {
  lappend lines [format "scan_en tree, slow corner: %.3f ns from the port to %s" $latest $latest_pin]
}

set report [open $out/shift_timing.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
foreach fault $faults {
  puts "SHIFT FAULT: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] faults in shift mode"
}
