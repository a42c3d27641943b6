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
# chain, and each strip is walked in rows of 2.16 um, alternating direction.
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
  return $ordered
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

# SUPPLIES
# Buffers from the placer's timing repair join the supply nets.
global_connect
