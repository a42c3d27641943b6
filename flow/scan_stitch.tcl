# SCAN CHAINS
# Flops are stitched by place into SCAN_CHAINS chains. The last
# SCAN_CONTROL_CHAINS chains hold the ctl_clk flops and the others the clk
# flops, as the constraints expect. A reset synchroniser's two stages stay
# together in order, so that no chain ends on a first stage.
set block [ord::get_db_block]

# Follows a net back through buffers, inverters and clock gates to its port.
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flops that a net reaches through buffers and inverters.
proc flops_fed_by {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# DOMAINS
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [source_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk ctl_clk}} { error "[$inst getName] is clocked from '$port', not from clk or ctl_clk" }
  dict set domain $inst $port
  lappend flops $inst
}

# SYNCHRONISERS
# The second stage follows its first stage; only the first stage is a unit.
set follower {}
foreach reset {rst_n ctl_rst_n} {
  foreach first [flops_fed_by [[$block findBTerm $reset] getNet]] {
    set second [flops_fed_by [[$first findITerm QN] getNet]]
    if {[llength $second] != 1} { error "synchroniser stage [$first getName] feeds [llength $second] flops" }
    dict set follower $first [lindex $second 0]
  }
}
if {[dict size $follower] < 2} { error "found [dict size $follower] reset synchronisers, expected at least 2" }
set followers [dict values $follower]

# CHAIN COUNTS
set chains $::env(SCAN_CHAINS)
set control_count 0
foreach inst $flops { if {[dict get $domain $inst] eq "ctl_clk"} { incr control_count } }
set control_chains $::env(SCAN_CONTROL_CHAINS)
puts "Scan: [llength $flops] flops, $control_count on ctl_clk in $control_chains chains"

# ORDER
# Each domain is cut into horizontal strips of equal flop count, one strip a
# chain, and each strip is walked in rows of 2.16 um, alternating direction,
# one clock net after another.
proc walk {units} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set row_height [expr {round(2.16 * $dbu)}]
  set keyed {}
  foreach inst $units {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }

  # Flops of one clock net follow each other, in the order in which the walk
  # first meets each net. A shift from a gated branch into the free tree, or
  # back, meets the skew between the two, and such scan inputs took nearly
  # half of the hold buffers when the walk ignored the clock nets.
  set nets {}
  set members {}
  foreach inst $ordered {
    set net [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $members $net]} { lappend nets $net }
    dict lappend members $net $inst
  }
  set grouped {}
  foreach net $nets { lappend grouped {*}[dict get $members $net] }
  return $grouped
}

set chain_units {}
foreach {clock first_chain count} [list clk 0 [expr {$chains - $control_chains}] ctl_clk [expr {$chains - $control_chains}] $control_chains] {
  set units {}
  foreach inst $flops {
    if {[dict get $domain $inst] ne $clock || $inst in $followers} continue
    lappend units [list [lindex [$inst getLocation] 1] $inst]
  }
  set units [lsort -integer -index 0 $units]
  set per_chain [expr {double([llength $units]) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set strip {}
    foreach item [lrange $units [expr {round($k * $per_chain)}] [expr {round(($k + 1) * $per_chain) - 1}]] {
      lappend strip [lindex $item 1]
    }
    dict set chain_units [expr {$first_chain + $k}] [walk $strip]
  }
}

# STITCH
# SI of each flop takes the QN of the one before, and scan_out the last QN.
for {set k 0} {$k < $chains} {incr k} {
  set order {}
  foreach inst [dict get $chain_units $k] {
    lappend order $inst
    if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
  }

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low. Its tie cell and any port buffer go, along
  # with every net that is left without a load.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set unused [list [$scan_out getNet]]
  $scan_out disconnect
  while {[llength $unused]} {
    set unused [lassign $unused net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {$loads} continue
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend unused [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  $scan_out connect $previous
  puts "Scan: chain $k, [llength $order] flops on [dict get $domain [lindex $order 0]]"
}

# SCAN PORT BUFFERS
# Each scan_in and scan_out port gets a buffer beside its pin, so that no
# port meets a flop pin directly. The stitch has just made these nets, and
# the port buffering before placement saw scan_in unread and scan_out tied.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc pin_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}

proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[pin_location $bterm]
  $buffer setPlacementStatus PLACED

  # An input keeps its net, whose name the written netlist ties to the port,
  # and its loads move to a net of their own behind the buffer.
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    set port_net [odb::dbNet_create $block "${name}_port"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
}

for {set k 0} {$k < $chains} {incr k} {
  buffer_port [$block findBTerm "scan_in\[$k\]"] $port_buffer_master
  buffer_port [$block findBTerm "scan_out\[$k\]"] $port_buffer_master
}
puts "Scan: $chains scan_in and $chains scan_out ports buffered"

# SCAN ENABLE TREE
# scan_en reaches every SE pin, about 9,000 of them. The sinks are split
# at the median of the longer side, four ways a level, until a group has
# at most 48 pins, and each group gets a buffer at its centre. The placer's
# design repair then sizes the tree against the slew limit.
set enable_port [$block findBTerm scan_en]
set port_net [$enable_port getNet]
set root_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  buffer_port $enable_port $port_buffer_master
  set root_buffer [[lindex [[$enable_port getNet] getITerms] 0] getInst]
  set port_net [$enable_port getNet]
}

# Timing-driven placement has already buffered the net. Its buffers go,
# and their loads join the sinks of the new tree.
set enable_net [[$root_buffer findITerm Y] getNet]
set enable_sinks {}
set old_buffers {}
set nets [list $port_net $enable_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $root_buffer} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
      lappend old_buffers $inst
    } else {
      lappend enable_sinks $iterm
    }
  }
}
foreach inst [lsort -unique $old_buffers] {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
}
puts "Scan: [llength [lsort -unique $old_buffers]] placement buffers removed from scan_en"

proc split_sinks {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed {}
  foreach iterm $sinks { lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm] }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] { lappend sorted [lindex $item 1] }
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

set ::enable_buffers 0
proc enable_tree {sinks level} {
  set block [ord::get_db_block]
  set groups [list $sinks]
  if {[llength $sinks] > 48} {
    set groups {}
    foreach half [split_sinks $sinks] {
      lappend groups {*}[expr {[llength $half] > 1 ? [split_sinks $half] : [list $half]}]
    }
  }

  # Groups of a large level get their own subtree first.
  set loads {}
  foreach group $groups {
    if {[llength $sinks] > 48} {
      lappend loads [enable_tree $group [expr {$level + 1}]]
    } else {
      lappend loads {*}$group
    }
  }

  set x 0
  set y 0
  foreach iterm $loads {
    lassign [lrange [$iterm getAvgXY] 1 2] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  # Verilog keeps nets and instances in one name space, so the two names differ.
  set index $::enable_buffers
  incr ::enable_buffers
  set master [[ord::get_db] findMaster [expr {[llength $sinks] > 48 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]]
  set buffer [odb::dbInst_create $block $master scan_en_buffer_$index]
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_en_tree_$index]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [$buffer findITerm A]
}

set top_input [enable_tree $enable_sinks 0]
$top_input connect $enable_net
puts "Scan: scan_en reaches [llength $enable_sinks] pins through $::enable_buffers buffers"

# SUPPLIES
# Buffers from the placer's timing repair join the supply nets.
global_connect
