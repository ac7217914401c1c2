# CLOCKS

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]

# MODE

# Shift holds scan enable and test mode high, which also bypasses the reset
# synchronizers and enables the scan outputs.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# CLK_CORE PORTS

# Every port is budgeted at a quarter of the 40 ns shift period against the
# clock of its own domain. The resets are driven by the tester like any other
# input, because test mode takes them straight to the flops.
set core_inputs [get_ports {rst_core_n smp_data[*] smp_valid smp_slot rpt_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_input_delay {*}$core_clock -max 10.0 $core_inputs

set core_outputs [get_ports {rpt_data[*] rpt_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs

# PCLK PORTS

set apb_inputs [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr irq_done scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs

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

# The peer-reset synchronizers sample the other domain's reset port, which
# the tester drives on that domain's clock in this mode.
set core_receivers [receiving_pins clk_core {u_settings_xfer u_status_xfer u_enable_sync u_peer_core}]
set apb_receivers [receiving_pins pclk {u_settings_xfer u_status_xfer u_peer_apb}]

# The functional crossings carry no data while the chains shift, but their
# data pins are still timed, and the two clock trees are not balanced against
# each other. They keep the functional bound of one clk_core period. The bound
# starts at pclk registers only: presetn reaches the clk_core peer-reset
# synchronizer straight from the port, a tester input with its own budget.
set_max_delay 8.68 -ignore_clock_latency -from [all_registers -clock pclk] -to $core_receivers
# Synchronized or held stable while captured, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to $core_receivers

# Same bound towards pclk for the status word and the acknowledge, again
# from registers only, since rst_core_n reaches the peer-reset synchronizer.
set_max_delay 8.68 -ignore_clock_latency -from [all_registers -clock clk_core] -to $apb_receivers
# Synchronized or held stable while captured, so no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $apb_receivers
