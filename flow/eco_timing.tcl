set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
open_design
set_propagated_clock [all_clocks]
set out $::env(SRCH_OUT)
set mode $::env(SRCH_MODE)

# PARASITICS
# One extracted SPEF per corner, as the clock figures read them.
set spef_dir $::env(SRCH_SPEF_DIR)
foreach corner {slow typ fast} {
  if {![file readable $spef_dir/$corner.spef]} {
    error "$spef_dir/$corner.spef is missing"
  }
  read_spef -corner $corner $spef_dir/$corner.spef
}

# NEW CELLS
# The registers and gates that the edits added, where they are still in the database. A stage
# without edits (the spare pool, the metal step) has none.
set new_pins {}
if {[info exists ::env(SRCH_EDITS)] && $::env(SRCH_EDITS) ne ""} {
  source $::env(SRCH_EDITS)
  foreach item [concat $eco_registers $eco_cells] {
    set pins [get_pins -quiet "[lindex $item 0]/*"]
    if {[llength $pins]} {
      lappend new_pins {*}$pins
    }
  }
}

# SLACKS
set lines {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  set line [format "%-5s %-5s setup worst %7.3f TNS %9.3f, hold worst %7.3f TNS %9.3f ns" $mode $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  if {[llength $new_pins]} {
    set through {}
    foreach delay {max min} {
      set ends [find_timing_paths -through $new_pins -path_delay $delay -scenes $corner -group_path_count 1]
      set slacks [lmap end $ends {get_property $end slack}]
      lappend through [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    append line [format ", through new cells setup %s hold %s ns" {*}$through]
  }
  lappend lines $line
}
# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/timing_${mode}_electrical.rpt
set file [open $out/timing_${mode}_electrical.rpt]
set violations [regexp -all -line {\(VIOLATED\)\s*$} [read $file]]
close $file
lappend lines "$mode slew, capacitance and fanout: $violations violations"

set report [open $out/timing_$mode.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3 > $out/timing_${mode}_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 3 -digits 3 > $out/timing_${mode}_hold.rpt
if {[llength $new_pins]} {
  report_checks -through $new_pins -path_delay min_max -group_path_count 10 -digits 3 > $out/timing_${mode}_new.rpt
}
