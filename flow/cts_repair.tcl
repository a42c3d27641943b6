set block [ord::get_db_block]
source /opt/signoff/sdc.tcl

# REGISTER TREE LEAVES
# Nets reached from a clock port through tree buffers alone that clock at
# least one flop. Gated branches are left out, since an SRAM's clock is free.
proc tree_leaves {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[string match SDF* $master]} {
        incr flops
      }
    }
    if {$flops} { lappend leaves $net }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [lrange [[$iterm getInst] getLocation] 0 1] }
  }
  return {}
}

# SRAM CLOCK PINS
# Each SRAM clock pin (25 fF) gets a buffer of its own beside it, fed from the
# tree two levels above the leaf nearest to it. Hung on a tree net directly,
# the wire to the pin put the SRAMs 160 to 200 ps behind the mean at the fast
# corner, and hold at their inputs failed by up to 160 ps. Through the buffer
# they are clocked about 50 ps behind it, which hold repair can absorb.
set levels_above_leaf 2
set sram_clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach {name port} $::sram_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set net ""
  foreach leaf [tree_leaves $port] {
    lassign [driver_location $leaf] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$net eq "" || $distance < $best_distance} {
      set net $leaf
      set best_distance $distance
    }
  }
  for {set level 0} {$level < $levels_above_leaf} {incr level} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { set net [[[$driver getInst] findITerm A] getNet] }
    }
  }

  set buffer_name "[string map {\\ {} [ _ ] _ . _} $name]_clock"
  set buffer [odb::dbInst_create $block $sram_clock_buffer $buffer_name]
  $buffer setLocation [expr {$x + 1000}] $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block $buffer_name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  lassign [driver_location $net] dx dy
  puts [format "%s clocked by %s from %s, driver %.1f um away" $name $buffer_name [$net getName] \
    [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]]
}

# CONTROL CLOCK INSERTION
# ctl_clk clocks far fewer flops, so its tree is shallower. Buffers after its
# port bring its mean insertion at the slow corner to within half a buffer of
# that of clk, since the crossings between the two are timed in one cycle.
proc mean_insertion {clock corner} {
  estimate_parasitics -placement
  return [mean_clock_arrival $clock $corner]
}

set_propagated_clock [all_clocks]
set core_insertion [mean_insertion clk slow]
set control_insertion [mean_insertion ctl_clk slow]
puts [format "Insertion at slow before matching: clk %.1f ps, ctl_clk %.1f ps" $core_insertion $control_insertion]
set control_port [[$block findBTerm ctl_clk] getNet]
set root [lrange [[[lindex [$control_port getITerms] 0] getInst] getLocation] 0 1]
set added 0
set step 0.0
while {$core_insertion - $control_insertion > $step / 2 && $added < 12} {
  insert_buffer -net [[[$block findBTerm ctl_clk] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {[lindex $root 0] / 1000.0}] [expr {[lindex $root 1] / 1000.0}]] \
    -buffer_name ctl_clk_delay_$added -net_name ctl_clk_delay_$added
  incr added
  set before $control_insertion
  set control_insertion [mean_insertion ctl_clk slow]
  set step [expr {$control_insertion - $before}]
}
puts [format "Insertion at slow after %d buffers: clk %.1f ps, ctl_clk %.1f ps" $added $core_insertion $control_insertion]

# TIMING FROM THE BUILT TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
estimate_parasitics -placement

source flow/report_timing.tcl
