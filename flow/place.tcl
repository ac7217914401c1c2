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

# SAMPLE INPUT REGISTERS
# The floorplan keeps the west corridor for the sample input registers, beside their pins at
# mid-height. Left free, the placer drew them 150 to 250 um east into the bands, which left the
# corridor with no clk_core sink, and the clock figures judge every region. An inclusive region
# from the core's west edge to the SRAM halos, 100 um above and below the pins' span, holds the 18
# of them (sample, sample_valid and sample_slot); other cells may share it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region_x1 [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set region_x1 [expr {min($region_x1, [[$inst getBBox] xMin])}]
  }
}
set region_x1 [expr {$region_x1 - round(10.0 * $units)}]
set pin_ys {}
foreach bterm [$block getBTerms] {
  if {[string match smp_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_ys [$box yMin] [$box yMax]
      }
    }
  }
}
if {[llength $pin_ys] != 36} {
  error "expected the 18 sample pins, found [expr {[llength $pin_ys] / 2}] boxes"
}
set reach [expr {round(100.0 * $units)}]
set sample_region [odb::dbRegion_create $block sample_inputs]
$sample_region setRegionType INCLUSIVE
odb::dbBox_create $sample_region [$core xMin] [expr {[tcl::mathfunc::min {*}$pin_ys] - $reach}] \
  $region_x1 [expr {[tcl::mathfunc::max {*}$pin_ys] + $reach}]
set sample_group [odb::dbGroup_create $sample_region sample_inputs]
set sample_registers 0
foreach inst [$block getInsts] {
  if {[string match {u_capture.sample*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    $sample_group addInst $inst
    incr sample_registers
  }
}
if {$sample_registers != 18} {
  error "expected 18 sample input registers, found $sample_registers"
}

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
