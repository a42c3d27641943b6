# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]

# MODE
# In scan shift every scan multiplexer selects its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# CLK: TAG PIPELINE, DATA BANKS, MESH STOP
set core [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {tp_* db_* ms_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {tp_* db_* ms_*}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CLK: SCAN
# Chains 0 to 13 hold the clk registers, chains 14 and 15 the ctl_clk registers.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                          scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                          scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core -max 4000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# CLK: RESET
# rst_n is asynchronous and enters a two-flop synchroniser on clk. Its wire to
# the first stage is bounded to one clock period, and hold has no meaning there.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# Hold is not checked for the asynchronous reset, as above.
set_false_path -hold -from [get_ports rst_n]

# CTL_CLK: CONTROL REGISTERS AND THROTTLE
set control [at_mean_arrival ctl_clk]
set_input_delay {*}$control -max 4000 [get_ports -filter "direction == input" {axi_* thr_*}]
set_input_delay {*}$control -min 0 [get_ports -filter "direction == input" {axi_* thr_*}]
set_output_delay {*}$control -max 4000 [get_ports -filter "direction == output" {axi_* thr_*}]
set_output_delay {*}$control -min 0 [get_ports -filter "direction == output" {axi_* thr_*}]

# CTL_CLK: SCAN
set_input_delay {*}$control -max 4000 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$control -max 4000 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[14] scan_out[15]}]

# CTL_CLK: RESET
# ctl_rst_n is asynchronous and enters a two-flop synchroniser on ctl_clk. Its
# wire to the first stage is bounded to one clock period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports ctl_rst_n]
# Hold is not checked for the asynchronous reset, as above.
set_false_path -hold -from [get_ports ctl_rst_n]
