# THREADS
set threads 4
if {[info exists ::env(SRCH_THREADS)] && $::env(SRCH_THREADS) ne ""} {
  set threads $::env(SRCH_THREADS)
}
set_thread_count $threads

# KIT AND DESIGN
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set routed $::env(SRCH_IN)
set out $::env(SRCH_OUT)
set view $::env(SRCH_VIEW)
set reports $out/reports
file mkdir $reports

# CORNERS
# A session loads only the corners that its view needs. The SRAMs have no fast view at -40 C, so their
# -55 C view stands in, as in the layout.
set libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corners [dict keys $libraries]
if {$view eq "model"} {
  set corners [list $::env(SRCH_CORNER)]
}
if {$view ne "layout"} {
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $libraries $corner] cells srams
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$srams.lib
    }
  }
}

read_db $routed

# PARASITICS
# Each corner reads its own extraction from the view folder.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::out/$corner.spef
  }
}

# MODE CONSTRAINTS
# The mode files measure the port budgets against the built clock tree, so the tree is marked as built
# before they are read.
proc read_mode {file} {
  set ::clock_tree_built 1
  read_sdc $file
  set_propagated_clock [all_clocks]
}

# CONSTRAINT SUMMARY
# Clocks, the arrival at every input and the required time at every output, and the worst slacks of
# each corner. A mode file and its written copy must give the same summary.
proc report_constraint_summary {file} {
  set lines {}
  with_output_to_variable text {report_clock_properties}
  lappend lines [string trim $text]
  foreach {command ports} [list report_arrival [all_inputs] report_required [all_outputs]] {
    set named [lsort -index 0 [lmap port $ports {list [get_full_name $port] $port}]]
    foreach pair $named {
      lassign $pair name port
      foreach scene [sta::scenes] {
        with_output_to_variable text {$command -scene [$scene name] -digits 4 $port}
        lappend lines "$command [$scene name] $name [string trim $text]"
      }
    }
  }
  foreach scene [sta::scenes] {
    lappend lines [format "%s setup %.4f hold %.4f" [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  set target [open $file w]
  puts $target [join $lines \n]
  close $target
}

switch $view {
  layout {
    # ABSTRACT AND NETLISTS
    # The supply pins are the TopMetal1 straps, which the grid already marks as pins of VDD and VSS.
    # Each layer that the block uses is obstructed over the whole outline, so that the chip routes
    # over the block on TopMetal2 alone, and the abstracts of all revisions are the same whatever
    # their ECOs routed inside.
    write_abstract_lef -bloat_occupied_layers $out/srch.lef
    write_verilog -remove_cells $fill_cells $out/srch.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/srch_power.v
  }

  model {
    # TIMING MODEL
    # The model is written from the functional constraints without their port drivers, because
    # write_timing_model would count the clock port's driving cell into every arc. The chip sets its
    # own drivers.
    set corner [lindex $corners 0]
    set source [open $::env(SRCH_SDC)]
    set lines [split [read $source] \n]
    close $source
    set stripped [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set dropped [expr {[llength $lines] - [llength $stripped]}]
    if {$dropped == 0} {
      error "$::env(SRCH_SDC) has no set_driving_cell line to leave out"
    }
    set model_sdc $reports/model_$corner.sdc
    set target [open $model_sdc w]
    puts $target [join $stripped \n]
    close $target

    read_parasitics
    read_mode $model_sdc
    write_timing_model -corner $corner -library_name srch_$corner -cell_name srch $out/srch_$corner.lib
    puts "timing model $corner: [llength $corners] corner loaded, $dropped driver lines left out"
  }

  constraints {
    # STANDALONE SDC
    # Written from the resolved mode constraints, so the file holds numbers and pins, with no sourced
    # file and no procs.
    set mode $::env(SRCH_MODE)
    read_parasitics
    read_mode $::env(SRCH_SDC)
    write_sdc -digits 6 $out/srch_$mode.sdc
    report_constraint_summary $reports/srch_${mode}_source.txt
  }

  readback {
    # READ BACK
    # A fresh session with nothing but the written file.
    set mode $::env(SRCH_MODE)
    read_parasitics
    read_sdc $out/srch_$mode.sdc
    report_constraint_summary $reports/srch_${mode}_readback.txt
  }

  default {
    error "unknown view $view"
  }
}
