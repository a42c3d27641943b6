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

# HOLD BUFFERS BY CLASS
# Each hold buffer is followed through buffers to the pin that it delays:
# an SRAM input, a scan input (SI), another flop pin, or an output port.
proc hold_class {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} { return ports }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { return sram }
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        return scan
      } else {
        return functional
      }
    }
  }
  return other
}
set classes {sram 0 scan 0 functional 0 ports 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { dict incr classes [hold_class $inst] }
}
puts "hold buffers by class: $classes"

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
# Registers behind a clock gate against those on the free tree.
proc clock_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return free }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} { return gated }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return free
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk ctl_clk} {
  foreach corner {slow fast} {
    set sum {free 0.0 gated 0.0}
    set count {free 0 gated 0}
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      set branch [clock_branch [$iterm getNet]]
      set time [expr {[dict get $corners $corner] * 1e12}]
      dict set sum $branch [expr {[dict get $sum $branch] + $time}]
      dict incr count $branch
      lappend times $time
    }
    set times [lsort -real $times]
    puts [format "%s %s insertion: free %d mean %.1f ps, gated %d mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
      $clock $corner [dict get $count free] [expr {[dict get $sum free] / max(1, [dict get $count free])}] \
      [dict get $count gated] [expr {[dict get $sum gated] / max(1, [dict get $count gated])}] \
      [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

# The lookup loop's worst path with its launch and capture clocks.
report_checks -from $demand -to $entries -path_delay max -corner slow -format full_clock_expanded -digits 1

foreach corner {slow fast} {
  set core [mean_clock_arrival clk $corner]
  set control [mean_clock_arrival ctl_clk $corner]
  puts [format "%s: mean insertion clk %.1f ps, ctl_clk %.1f ps, difference %.1f ps" $corner $core $control [expr {$control - $core}]]
}
