create_clock -name clk -period 1156 [get_ports clk]

# ctl_clk is left out, so the control registers are unconstrained, and one
# delay names a port that does not exist.
set_input_delay -clock clk 405 [get_ports tp_no_such_port]
