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
# Each SRAM clock pin (25 fF) gets a BUFx8 of its own, fed from a net of the
# tree at or above the leaf nearest to the SRAM. Hung on a leaf net, the
# wire to the pin put the SRAMs 160 to 200 ps behind the registers at the
# fast corner, and from two levels above the leaf about 50 ps behind. Each
# SRAM is now clocked up to the lead below ahead of the registers' mean, so
# that the flops' own clock-to-output delay covers most of the macro's 50 ps
# hold. The read paths out of the SRAMs, the filter bits into the lookup
# stage among them, gain the same amount, and the write paths have the
# slack to give.
set sram_lead 40
set sram_clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Tree nets from the leaf nearest to the SRAM up to the clock port.
proc tree_path {port x y} {
  set net ""
  foreach leaf [tree_leaves $port] {
    lassign [driver_location $leaf] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$net eq "" || $distance < $best_distance} {
      set net $leaf
      set best_distance $distance
    }
  }
  set path [list $net]
  while {[set driver [driver_iterm $net]] ne ""} {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend path $net
  }
  return $path
}

# The tap buffer stands beside the load of the tapped net nearest to the
# SRAM, so that the tree net gains one pin and no long wire. A clock wire
# of 150 um on M4 and M5 took about 100 ps at the fast corner, so a repeater
# follows every 25 um on the way to the SRAM, first north or south, then
# west or east into its pin channel.
proc clear_repeaters {buffer sram_net} {
  set output [$buffer findITerm Y]
  set net [$output getNet]
  while {$net ne "NULL" && [$net getName] ne [$sram_net getName]} {
    set repeater ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set repeater [$iterm getInst] }
    }
    set following [[$repeater findITerm Y] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $repeater
    set net $following
  }
  if {[$output getNet] eq "NULL"} { $output connect $sram_net }
}

proc tap_sram {buffer net sram_net sram_x sram_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  clear_repeaters $buffer $sram_net
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      lassign [list $x $y] x0 y0
    }
  }
  $input connect $net
  $buffer setLocation $x0 $y0

  set repeaters [expr {int($best / (25.0 * $dbu))}]
  if {!$repeaters} return
  set dy [expr {$sram_y - $y0}]
  set dx [expr {$sram_x - $x0}]
  set previous [$buffer findITerm Y]
  $previous disconnect
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set step [expr {double($k) * $best / ($repeaters + 1)}]
    if {$step <= abs($dy)} {
      set x $x0
      set y [expr {$y0 + ($dy < 0 ? -$step : $step)}]
    } else {
      set x [expr {$x0 + ($dx < 0 ? -1 : 1) * ($step - abs($dy))}]
      set y $sram_y
    }
    set name "[$buffer getName]_$k"
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    set wire [odb::dbNet_create $block "[$sram_net getName]_$k"]
    $wire setSigType CLOCK
    $previous connect $wire
    [$repeater findITerm A] connect $wire
    set previous [$repeater findITerm Y]
  }
  $previous connect $sram_net
}

set sram_taps {}
foreach {name port} $::sram_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set path [tree_path $port $x $y]
  set base [string map {\\ {} [ _ ] _ . _} $name]
  set buffer [odb::dbInst_create $block $sram_clock_buffer ${base}_clock_buffer]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${base}_clock]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  dict set sram_taps $name [list $buffer $path $port $x $y $sram_net]
}

# Every SRAM is tried on the first six levels of its path and on the clock
# port's own net, and keeps the level whose fast-corner arrival comes nearest
# the registers' mean less the lead. Each trial is one timing update of the
# whole design.
proc candidate_net {path level levels} {
  return [lindex $path [expr {$level == $levels - 1 ? [llength $path] - 1 : min($level, [llength $path] - 1)}]]
}
set_propagated_clock [all_clocks]
set sram_clock_vertices {}
set sram_names {}
dict for {name tap} $sram_taps { dict set sram_names [string map {\\ {}} $name] $name }
foreach pin [sta::all_registers -clock_pins] {
  set inst [string map {\\ {}} [sta::get_full_name [$pin instance]]]
  if {[dict exists $sram_names $inst]} { dict set sram_clock_vertices [dict get $sram_names $inst] [lindex [$pin vertices] 0] }
}
if {[dict size $sram_clock_vertices] != [dict size $sram_taps]} {
  error "found the clock pins of [dict size $sram_clock_vertices] of [dict size $sram_taps] SRAMs in the timing graph"
}
set levels 0
dict for {name tap} $sram_taps { set levels [expr {min(6, max($levels, [llength [lindex $tap 1]] - 1))}] }
incr levels
set arrivals {}
for {set level 0} {$level < $levels} {incr level} {
  dict for {name tap} $sram_taps {
    lassign $tap buffer path port x y sram_net
    tap_sram $buffer [candidate_net $path $level $levels] $sram_net $x $y
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {name tap} $sram_taps {
    set port [lindex $tap 2]
    set arrival [dict get [::clock_arrival::at_vertex [dict get $sram_clock_vertices $name] rise] $port fast]
    dict set arrivals $name $level [sta::time_sta_ui $arrival]
  }
}

set targets {}
dict for {name tap} $sram_taps {
  set port [lindex $tap 2]
  if {![dict exists $targets $port]} { dict set targets $port [expr {[mean_clock_arrival $port fast] - $sram_lead}] }
}
dict for {name tap} $sram_taps {
  lassign $tap buffer path port x y sram_net
  set target [dict get $targets $port]
  set best 0
  dict for {level arrival} [dict get $arrivals $name] {
    if {abs($arrival - $target) < abs([dict get $arrivals $name $best] - $target)} { set best $level }
  }
  set net [candidate_net $path $best $levels]
  tap_sram $buffer $net $sram_net $x $y
  puts [format "%s clocked from %s, %d levels above its leaf: %.1f ps at fast, target %.1f ps" \
    $name [$net getName] $best [dict get $arrivals $name $best] $target]
}
estimate_parasitics -placement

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
