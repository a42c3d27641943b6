# CELLS
source /opt/signoff/sdc.tcl
set cells 0
set area 0.0
set slvt 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells %d, cell area %.0f um2, SLVT %.1f%%, hold buffers %d" $cells $area [expr {100.0 * $slvt / $cells}] $hold_buffers]

# SLACK
# Setup is judged at the slow corner and hold at the fast one.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -digits 1

# LOOKUP LOOP
set demand [get_cells {u_lookup.demand_valid* u_lookup.demand_addr*}]
set entries [get_cells u_lookup.g_entry*]
set loop [lindex [find_timing_paths -from $demand -to $entries -path_delay max] 0]
puts [format "lookup loop slack %.1f ps at 1.156 ns" [expr {[$loop slack] * 1e12}]]

# CLOCKS
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
foreach corner {slow fast} {
  set core [mean_clock_arrival clk $corner]
  set control [mean_clock_arrival ctl_clk $corner]
  puts [format "%s: mean insertion clk %.1f ps, ctl_clk %.1f ps, difference %.1f ps" $corner $core $control [expr {$control - $core}]]
}
