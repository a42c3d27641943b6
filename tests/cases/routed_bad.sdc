source constraints/func.sdc

# FAULT
# ctl_clk arrives 60 ps late at every register.
set_clock_latency -source 60 [get_clocks ctl_clk]
