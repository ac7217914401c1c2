set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SRCH_OUT)
set_thread_count $::env(SRCH_THREADS)

# LIBRARIES

# The cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the estimate falls back to a wire-load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Fill, decap, antenna and bus-holder cells are the layout's, delay cells are
# left to hold repair, and scan flops come in by the scan swap. Latches,
# tri-state drivers and the clock gates have no place in mapped logic.
set_dont_use {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_dlygate4sd*
    sg13g2_sdfrbp* sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_slgcp_1
}

# DESIGN

read_rtl -top srch -parameter LANES=$::env(SRCH_LANES) $argv

# Registers keep their names and polarity, and constant or equal ones stay,
# so the RTL check can pair every register.
set_reset_inputs {rst_core_n presetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SRCH_SDC)

# An always-enabled gate would otherwise be removed. Unmapped registers, whose
# names carry a $ tag, are skipped because they have no ref_name yet.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$*} [get_full_name $cell]]} {
        continue
    }
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend clock_gates $cell
    }
}
set_dont_touch $clock_gates

# SYNTHESIS

synthesize -stages $out/stages
report_results

write_netlist -flat $out/srch.v
report_cell_usage > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt

# CELL COUNTS

set all_cells 0
set logic_cells 0
set macros 0
set flops 0
foreach cell [get_cells *] {
    incr all_cells
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    if {[string match sg13g2_df* $master]} {
        incr flops
    }
    if {![get_property $cell is_buffer] && ![string match sg13g2_tie* $master]} {
        incr logic_cells
    }
}
set counts [open $out/cells.txt w]
puts $counts "all_cells $all_cells"
puts $counts "logic_cells $logic_cells"
puts $counts "macros $macros"
puts $counts "flops $flops"
close $counts
