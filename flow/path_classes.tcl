set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
open_design
set_propagated_clock [all_clocks]
set out $::env(SRCH_OUT)
file mkdir $out

# PARASITICS
set spef_dir $::env(SRCH_SPEF_DIR)
foreach corner {slow typ fast} {
  if {![file readable $spef_dir/$corner.spef]} {
    error "$spef_dir/$corner.spef is missing"
  }
  read_spef -corner $corner $spef_dir/$corner.spef
}

# WORST PATH BY CLASS
# Setup at the slow corner on the routed layout, with OCV and the mode's uncertainty.
set srams [lmap inst [dict values [find_srams]] {sta::db_to_sta_inst $inst}]
set lines [list [format "%-20s %9s  %s" class "slack ns" "start -> end"]]
set classes [list \
  "SRAM read" [list -from $srams] \
  "SRAM inputs" [list -to $srams] \
  "path-list loop" [list -from [get_pins u_peak.*/CLK] -to [get_pins u_pathlist.*/D]] \
  "energy" [list -to [get_pins u_energy.*/D]] \
  "code broadcast" [list -to [get_pins {g_group*.group_code_*/D}]] \
  "sample inputs" [list -from [get_ports {smp_*}]] \
  "path report" [list -through [get_ports {rpt_*}]] \
  "APB ports" [list -through [get_ports {paddr* psel penable pwrite pwdata* prdata* pready pslverr irq_done}]] \
  "reset recovery" [list -to [all_registers -async_pins]] \
]
foreach {class filter} $classes {
  set ends [find_timing_paths {*}$filter -scenes slow -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "class $class: no path"
  }
  set worst [lindex $ends 0]
  lappend lines [format "%-20s %9.3f  %s -> %s" $class [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
set report [open $out/path_classes.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# The list loop's worst path in full.
report_checks -from [get_pins u_peak.*/CLK] -to [get_pins u_pathlist.*/D] -path_delay max -scenes slow \
  -fields {slew capacitance fanout} -digits 3 > $out/list_loop.rpt
