foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_DB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# DESIGN
set flops 0
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match SDF* [$master getName]]} { incr flops }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells %d (flops %d), cell area %.0f um2, without macros and taps" $cells $flops $area]

# SLACK AT THE SLOW CORNER
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 3 -format end

# LOOKUP LOOP
# From the demand register through the compares with every entry to the
# entry registers. At 1.111 ns the same path has 45 ps less period and
# 1.4 ps less uncertainty.
set demand [get_cells {u_lookup.demand_valid* u_lookup.demand_addr*}]
set entries [get_cells u_lookup.g_entry*]
report_checks -from $demand -to $entries -path_delay max -group_path_count 3 -format end
report_checks -from $demand -to $entries -path_delay max -fields {fanout cap slew} -digits 1
set loop [lindex [find_timing_paths -from $demand -to $entries -path_delay max] 0]
set slack [expr {[$loop slack] * 1e12}]
puts [format "lookup loop slack %.1f ps at 1.156 ns, %.1f ps at 1.111 ns" $slack [expr {$slack - 45 + 1.4}]]
