source [file dirname [info script]]/../setup.tcl
open_design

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
# The free rows of the compact core (about 1.73 mm2 between the SRAM halos) hold the cells at about
# 46% once the tree and repairs are in, against 28% in revision A, whose target was 0.5 (1.8 times
# its fill). A target of 0.6 leaves the placer 1.3 times the fill to spread into. Routability-driven
# spreading inflates cells where the global router's estimate overflows, which revision A, with
# twice the room, did not need. The routing stage's capacity adjustments are set there, not here:
# read by the placer, they make it inflate cells everywhere.
set density 0.6
global_placement -timing_driven -routability_driven -density $density

source [file dirname [info script]]/../scan_stitch.tcl

detailed_placement
check_placement
check_macros
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
source [file dirname [info script]]/../report_place.tcl

save_stage
