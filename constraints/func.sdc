# CLOCKS
# A0 runs clk at 1156 ps. The B0 constraints set core_period before this file.
if {![info exists core_period]} { set core_period 1156 }
set control_period [expr {2 * $core_period}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period $control_period [get_ports ctl_clk]
# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $control_period) / 10.0}] [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]

# MODE
# In functional mode the scan multiplexers select their data inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# CLK: TAG PIPELINE
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 405 [get_ports -filter "direction == input" tp_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" tp_*]
set_output_delay {*}$core -max 405 [get_ports -filter "direction == output" tp_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" tp_*]

# CLK: DATA BANKS
set_input_delay {*}$core -max 445 [get_ports -filter "direction == input" db_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" db_*]
set_output_delay {*}$core -max 445 [get_ports -filter "direction == output" db_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" db_*]

# CLK: MESH STOP
set_input_delay {*}$core -max 555 [get_ports -filter "direction == input" ms_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ms_*]
set_output_delay {*}$core -max 555 [get_ports -filter "direction == output" ms_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ms_*]

# CLK: SCAN
# Chains 0 to 13 hold the clk registers, chains 14 and 15 the ctl_clk registers.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                          scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                          scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# CLK: RESET
# rst_n is asynchronous and enters a two-flop synchroniser on clk. Its wire to
# the first stage is bounded to one clk period, and hold has no meaning there.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Hold is not checked for the asynchronous reset, as above.
set_false_path -hold -from [get_ports rst_n]

# CTL_CLK: CONTROL REGISTERS AND THROTTLE
set control [at_mean_arrival ctl_clk]
set_input_delay {*}$control -max 1000 [get_ports -filter "direction == input" {axi_* thr_*}]
set_input_delay {*}$control -min 0 [get_ports -filter "direction == input" {axi_* thr_*}]
set_output_delay {*}$control -max 1000 [get_ports -filter "direction == output" {axi_* thr_*}]
set_output_delay {*}$control -min 0 [get_ports -filter "direction == output" {axi_* thr_*}]

# CTL_CLK: SCAN
set_input_delay {*}$control -max [expr {0.4 * $control_period}] [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$control -max [expr {0.4 * $control_period}] [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[14] scan_out[15]}]

# CTL_CLK: RESET
# ctl_rst_n is asynchronous and enters a two-flop synchroniser on ctl_clk. Its
# wire to the first stage is bounded to one ctl_clk period.
set_max_delay -ignore_clock_latency $control_period -from [get_ports ctl_rst_n]
# Hold is not checked for the asynchronous reset, as above.
set_false_path -hold -from [get_ports ctl_rst_n]
