# Stepping C: revision A's func constraints with clk_core's functional period and every crossing and reset-port bound at 8.138 ns (122.88 MHz).

# CLOCKS

create_clock -name clk_core -period 8.138 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]

# MODE

# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# PORT DRIVERS AND LOADS

set clock_ports [get_ports {clk_core pclk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# SAMPLE INPUT

set sample_ports [get_ports {smp_data[*] smp_valid smp_slot}]
set_input_delay {*}$core_clock -min 0.0 $sample_ports
set_input_delay {*}$core_clock -max 3.5 $sample_ports

# PATH REPORT

set_input_delay {*}$core_clock -min 0.0 [get_ports rpt_ready]
set_input_delay {*}$core_clock -max 3.9 [get_ports rpt_ready]

set report_ports [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_clock -min 0.0 $report_ports
set_output_delay {*}$core_clock -max 3.9 $report_ports

# APB AND INTERRUPT

set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr irq_done}]
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs

# TEST

# Chains 0 to 7 and the test controls are budgeted on clk_core, chain 8 on
# pclk, each at a quarter of its clock period.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_input_delay {*}$core_clock -max 2.0345 $core_test_inputs
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -max 5.0 [get_ports {scan_in[8]}]

set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs
set_output_delay {*}$core_clock -max 2.0345 $core_test_outputs
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -max 5.0 [get_ports {scan_out[8]}]

# RESETS

# A zero input delay on its own clock keeps each reset port a clocked
# startpoint, so the peer-reset synchronizers that sample the other domain's
# reset are not left as unconstrained endpoints.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb_clock 0.0 [get_ports presetn]

set reset_ports [get_ports {rst_core_n presetn}]
# Both resets are asserted asynchronously and reach only the reset and
# peer-reset synchronizers, so their paths are bounded like a crossing.
set_max_delay 8.138 -ignore_clock_latency -from $reset_ports
# Asynchronous assertion has no hold requirement.
set_false_path -hold -from $reset_ports

# CROSSINGS

# Data pins of the registers of one clock inside the named instances. An
# instance without such a register stops the file, so a renamed crossing
# can never drop its bound unnoticed.
proc receiving_pins {clock instances} {
    set registers [all_registers -clock $clock -data_pins]
    set pins {}
    foreach instance $instances {
        set found 0
        foreach pin $registers {
            if {[string match $instance.* [get_full_name $pin]]} {
                lappend pins $pin
                incr found
            }
        }
        if {!$found} {
            error "no $clock register inside $instance"
        }
    }
    return $pins
}

set core_receivers [receiving_pins clk_core {u_settings_xfer u_status_xfer u_enable_sync}]
set apb_receivers [receiving_pins pclk {u_settings_xfer u_status_xfer}]

# Paths between the clocks end in a two-flop synchronizer or in a register
# loaded under a synchronized request, so they need only a bound on skew of
# one clk_core period.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks pclk] -to $core_receivers
# Synchronized or held stable while captured, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to $core_receivers

# Same bound towards pclk for the status word and the acknowledge.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_core] -to $apb_receivers
# Synchronized or held stable while captured, so no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $apb_receivers
