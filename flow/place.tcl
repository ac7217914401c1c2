source [file dirname [info script]]/setup.tcl
open_design

# CHECKS BEFORE PLACEMENT
# The run stops on an unconstrained endpoint, an unclocked register or a loop, which would leave
# paths out of every timing figure below.
set out $::env(SRCH_OUT)
file mkdir $out
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out/check_setup.rpt
set file [open $out/check_setup.rpt]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  puts $text
  error "constraints leave gaps, see $out/check_setup.rpt"
}
check_macros
check_supplies

# GLOBAL PLACEMENT
# Timing-driven placement also buffers the nets that break the fanout limit of 8. Without it the
# reset tree stays one net of thousands of pins and the estimate misses by some 500 ns, so the
# figures below would say nothing.
# Density: the free rows hold about 3.5 times the cells. Of the targets 0.4, 0.5 and 0.6 tried on the
# first netlist, 0.5 gave the shortest estimated wire (2.35 m against 2.63 and 2.67 m), with the
# busiest 1% of routing bins at 0.90 of their capacity.
set density 0.5
global_placement -timing_driven -density $density

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# DETAILED PLACEMENT
detailed_placement
check_placement
check_macros
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING ESTIMATE
estimate_parasitics -placement
source [file dirname [info script]]/report_place.tcl

save_stage
