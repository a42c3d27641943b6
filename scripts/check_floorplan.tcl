set failures 0
proc report {item ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} { incr ::failures }
}

proc setting {name} {
  set file [open flow/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*=\\s*(\\S+)" $text -> value]} { error "flow/config.mk sets no $name" }
  return $value
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Follows a net back through buffers, inverters and clock gates to its port.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The pins of a kind that a net reaches through buffers and inverters.
proc reached {net pin_name} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq $pin_name && [string match SDF* $master]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
      }
    }
  }
  return $found
}

proc run_checks {} {
  read_db $::env(FLOW_DB)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # UTILIZATION AND ASPECT
  # The core is sized for 52% from the synthesized netlist with its scan
  # flops. Taps, port buffers and placement repair add area after that, and
  # the core is rounded to whole rows: 50% to 56% is accepted.
  set target [setting FLOORPLAN_UTILIZATION]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100 * $area / $core_area}]
  report utilization [expr {$utilization >= $target - 2 && $utilization <= $target + 4}] \
    [format "%.1f%% of %.0f um2 (target %s%%, accepted %s to %s%%)" $utilization $core_area $target [expr {$target - 2}] [expr {$target + 4}]]
  set aspect [expr {double([$core dy]) / [$core dx]}]
  report aspect [expr {abs($aspect - [setting FLOORPLAN_ASPECT]) <= 0.01}] \
    [format "core %.2f x %.2f um, %.3f tall to 1 wide" [um [$core dx]] [um [$core dy]] $aspect]

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend macros [[$inst getMaster] getName] $inst }
  }
  foreach {name count} {fakeram7_64x256 2 fakeram7_64x28 4 fakeram7_256x32 4} {
    report macro_count [expr {[dict exists $macros $name] && [llength [dict get $macros $name]] == $count}] \
      "$count x $name expected"
  }
  set fill [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [dict get $macros fakeram7_64x256]]
  set flush_west 1
  set pins_east 1
  foreach inst [concat $fill [dict get $macros fakeram7_64x28]] {
    if {[[$inst getBBox] xMin] != [$core xMin]} { set flush_west 0 }
    if {[$inst getOrient] ne "MY"} { set pins_east 0 }
  }
  set stacked [expr {[[[lindex $fill 0] getBBox] yMax] == [$core yMax]
                    && [[[lindex $fill 1] getBBox] yMax] <= [[[lindex $fill 0] getBBox] yMin]}]
  report fill_orientation [expr {$flush_west && $pins_east && $stacked}] \
    "fill buffers and waiters flush with the west core edge, mirrored (MY) so the pins face east, fill buffers stacked in the north"
  set waiters_below 1
  foreach inst [dict get $macros fakeram7_64x28] {
    if {[[$inst getBBox] yMax] > [[[lindex $fill 1] getBBox] yMin]} { set waiters_below 0 }
  }
  report waiter_place $waiters_below "waiters below the fill buffers"

  set filters [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $macros fakeram7_256x32]]
  set row_ok 1
  foreach inst $filters {
    if {[[$inst getBBox] yMax] != [$core yMax]} { set row_ok 0 }
  }
  set orients [lmap inst $filters {$inst getOrient}]
  report filter_pairs [expr {$row_ok && $orients eq {MY R0 MY R0}}] \
    "filter banks along the north edge as two facing pairs: [join $orients { }]"

  # FILL BUFFER CHANNEL
  # Nothing hard within 15 um east of the pin edge, and a soft blockage over it.
  set channel_ok 1
  set detail {}
  foreach inst $fill {
    set box [$inst getBBox]
    set free [expr {[$die xMax] - [$box xMax]}]
    foreach other [$block getInsts] {
      if {![[$other getMaster] isBlock] || $other eq $inst} continue
      set obox [$other getBBox]
      if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax] || [$obox xMin] < [$box xMax]} continue
      set free [expr {min($free, [$obox xMin] - [$box xMax])}]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[$blockage isSoft] && [$bbox xMin] <= [$box xMax] && [um [expr {[$bbox xMax] - [$box xMax]}]] >= 15
          && [$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax]} { set covered 1 }
    }
    if {[um $free] < 15 || !$covered} { set channel_ok 0 }
    lappend detail [format "%.2f um free%s" [um $free] [expr {$covered ? " under a soft blockage" : ", no soft blockage"}]]
  }
  report fill_channel $channel_ok [join $detail ", "]

  # FILL BUFFER GAP
  # An M4 pin of each buffer faces the other's M4 obstruction across the gap,
  # which is wide metal, so the gap must make up the wide-metal spacing. The
  # gap is then rounded up to whole rows and M4 tracks.
  lassign $fill upper lower
  set m4 [[[ord::get_db] getTech] findLayer M4]
  set nearest {}
  foreach inst $fill {
    set box [$inst getBBox]
    set edge [expr {$inst eq $upper ? [$box yMin] : [$box yMax]}]
    set shapes {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer eq $m4} { lappend shapes pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
      }
    }
    # The Tcl binding cannot apply an instance transform, so the
    # obstructions are mirrored here by orientation.
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} { error "fill buffer [$inst getName] is turned $orient" }
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne $m4} continue
      set x [expr {$orient in {MY R180} ? [list [expr {[$box xMax] - [$obstruction xMax]}] [expr {[$box xMax] - [$obstruction xMin]}]]
                                          : [list [expr {[$box xMin] + [$obstruction xMin]}] [expr {[$box xMin] + [$obstruction xMax]}]]}]
      set y [expr {$orient in {MX R180} ? [list [expr {[$box yMax] - [$obstruction yMax]}] [expr {[$box yMax] - [$obstruction yMin]}]]
                                          : [list [expr {[$box yMin] + [$obstruction yMin]}] [expr {[$box yMin] + [$obstruction yMax]}]]}]
      lappend shapes obstruction [list [lindex $x 0] [lindex $y 0] [lindex $x 1] [lindex $y 1]]
    }
    foreach {kind shape} $shapes {
      lassign $shape x1 y1 x2 y2
      set distance [expr {$inst eq $upper ? $y1 - $edge : $edge - $y2}]
      if {![dict exists $nearest $inst $kind] || $distance < [lindex [dict get $nearest $inst $kind] 0]} {
        dict set nearest $inst $kind [list $distance $shape]
      }
    }
    foreach kind {pin obstruction} {
      if {![dict exists $nearest $inst $kind]} { error "fill buffer [$inst getName] has no M4 $kind" }
    }
  }

  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pitch [$m4 getPitch]
  set divisor $site_height
  set rest $pitch
  while {$rest} { lassign [list $rest [expr {$divisor % $rest}]] divisor rest }
  set step [expr {$site_height * $pitch / $divisor}]
  set clearance 0
  set derivation {}
  foreach {pin_inst obstruction_inst} [list $upper $lower $lower $upper] {
    lassign [dict get $nearest $pin_inst pin] pin_distance pin_shape
    lassign [dict get $nearest $obstruction_inst obstruction] obstruction_distance obstruction_shape
    lassign $pin_shape px1 py1 px2 py2
    lassign $obstruction_shape ox1 oy1 ox2 oy2
    set width [expr {max(min($px2 - $px1, $py2 - $py1), min($ox2 - $ox1, $oy2 - $oy1))}]
    set run [expr {max(0, min($px2, $ox2) - max($px1, $ox1))}]
    set spacing [$m4 findV55Spacing $width $run]
    set clearance [expr {max($clearance, $spacing - $pin_distance - $obstruction_distance)}]
    lappend derivation [format "%s pin %.3f + %s obstruction %.3f against spacing %.3f" \
      [expr {$pin_inst eq $upper ? "upper" : "lower"}] [um $pin_distance] \
      [expr {$obstruction_inst eq $upper ? "upper" : "lower"}] [um $obstruction_distance] [um $spacing]]
  }
  set required [expr {($clearance + $step - 1) / $step * $step}]
  set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
  report fill_gap [expr {$gap >= $required}] \
    [format "%.3f um between the fill buffers, %.3f um required in steps of %.3f um (%s)" \
      [um $gap] [um $required] [um $step] [join $derivation ", "]]

  # KEEP-OUTS
  set halos 0
  foreach inst [concat {*}[dict values $macros]] { if {[$inst getHalo] ne "NULL"} { incr halos } }
  set soft 0
  foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
  report keepouts [expr {$halos == 10 && $soft >= 4}] "$halos of 10 macros with a halo, $soft soft blockages (4 pin channels expected)"

  # PINS
  set sides {west {tp_* db_*} east {ms_*} south {axi_* thr_* scan_* clk ctl_clk rst_n ctl_rst_n}}
  set wrong {}
  set north {}
  set signal_layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] ne "SIGNAL"} {
          dict set supply_layers $layer 1
          continue
        }
        dict set signal_layers $layer 1
        if {[$box yMax] == [$die yMax]} { lappend north $name }
        set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : "north"}]
        set expected ""
        dict for {edge patterns} $sides {
          foreach pattern $patterns { if {[string match $pattern $name]} { set expected $edge } }
        }
        if {$side ne $expected} { lappend wrong "$name on $side" }
      }
    }
  }
  report pin_side [expr {![llength $wrong]}] "[llength $wrong] ports off their side [lrange $wrong 0 4]"
  report north_pins [expr {![llength $north]}] "[llength $north] pins on the north edge [lrange $north 0 4]"

  # ROUTING LAYERS
  set top_layer [setting MAX_ROUTING_LAYER]
  set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
  set above {}
  foreach layer [dict keys $signal_layers] {
    if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} { lappend above $layer }
  }
  report routing_layers [expr {$top_layer eq "M7" && ![llength $above]}] \
    "MAX_ROUTING_LAYER $top_layer, signal pins on [lsort [dict keys $signal_layers]]"
  set supply [expr {[info exists supply_layers] ? [dict keys $supply_layers] : {}}]
  report supply_pins [expr {$supply eq "M9"}] "supply pins on [lsort $supply]"

  # M7 RESERVATION
  # Evenly spaced bands of equal width over the die height, together a third
  # of the die width to within one track, with no power strap inside.
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  set covered 0
  set widths {}
  set gaps {}
  for {set i 0} {$i < [llength $bands]} {incr i} {
    lassign [lindex $bands $i] x1 x2
    set covered [expr {$covered + $x2 - $x1}]
    lappend widths [expr {$x2 - $x1}]
    if {$i} { lappend gaps [expr {$x1 - [lindex $bands $i-1 0]}] }
  }
  set share [expr {double($covered) / [$die dx]}]
  set even [expr {[llength $bands] >= 3 && [lsort -unique $widths] eq [lindex $widths 0]
                  && [tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] <= 2 * 64}]
  set in_band 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        foreach band $bands {
          if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} { incr in_band }
        }
      }
    }
  }
  report m7_reservation [expr {$even && $share >= 1.0 / 3 - 0.064 / [um [$die dx]] && $in_band == 0}] \
    [format "%d bands, %.1f%% of the width, %d power shapes inside" [llength $bands] [expr {100 * $share}] $in_band]

  # SCAN FLOPS
  set plain {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { lappend plain [$inst getName] }
    if {[string match SDF* $master]} { lappend flops $inst }
  }
  report scan_cells [expr {![llength $plain] && [llength $flops]}] \
    "[llength $flops] scan flops, [llength $plain] plain flops [lrange $plain 0 2]"

  # CHAINS
  # From each scan_in through SI and QN to its scan_out, every flop once. The
  # last SCAN_CONTROL_CHAINS chains hold ctl_clk flops alone, the others clk
  # flops alone, as the constraints assume. No chain ends on a reset
  # synchroniser's first stage.
  set first_stages {}
  foreach reset {rst_n ctl_rst_n} {
    foreach iterm [reached [[$block findBTerm $reset] getNet] D] { lappend first_stages [$iterm getInst] }
  }
  set chains [setting SCAN_CHAINS]
  set seen {}
  set problems {}
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set clocks {}
    set last ""
    set length 0
    while 1 {
      set next [reached $net SI]
      set ports [lsearch -all -inline -glob [lmap item $next {expr {[string match *dbBTerm* $item] ? [$item getName] : ""}}] scan_out*]
      set pins [lsearch -all -inline -glob $next *dbITerm*]
      if {[llength $pins] == 0} {
        if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$k\]"} { lappend problems "chain $k ends at '$ports'" }
        break
      }
      if {[llength $pins] > 1} { lappend problems "chain $k forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
      set last [[lindex $pins 0] getInst]
      if {[dict exists $seen $last]} { lappend problems "[$last getName] is in two chains"; break }
      dict set seen $last $k
      dict set clocks [source_port [[$last findITerm CLK] getNet]] 1
      set net [[$last findITerm QN] getNet]
      incr length
    }
    lappend lengths $length
    set clock [expr {$k >= $chains - [setting SCAN_CONTROL_CHAINS] ? "ctl_clk" : "clk"}]
    if {[dict size $clocks] && [dict keys $clocks] ne $clock} { lappend problems "chain $k has [dict keys $clocks], not $clock alone" }
    if {$last ne "" && $last in $first_stages} { lappend problems "chain $k ends on the synchroniser stage [$last getName]" }
  }
  set unchained [expr {[llength $flops] - [dict size $seen]}]
  if {$unchained} { lappend problems "$unchained flops on no chain" }
  if {[dict size $seen] == 0} {
    report chains 0 "unstitched: no scan_in reaches a flop"
  } else {
    report chains [expr {![llength $problems]}] [join [concat [list "lengths [join $lengths { }]"] [lrange $problems 0 4]] {, }]
  }
}

if {[catch run_checks message]} {
  puts "FAIL check: $message"
  incr failures
}
puts "FLOORPLAN CHECK [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
