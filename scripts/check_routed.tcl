set failures 0
proc report {item ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} { incr ::failures }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc run_checks {} {
  foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
  read_db $::env(FLOW_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set corner $::env(FLOW_CORNER)

  # CELLS AND VT
  # Every standard cell counts, fill and tap cells excepted.
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set share [expr {100.0 * $slvt / $cells}]
  report slvt_share [expr {$cells > 0 && $share <= 35.0}] [format "%d of %d cells SLVT, %.1f%% (at most 35%%)" $slvt $cells $share]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  puts [format "NOTE utilization: %.1f%% of the core after routing, macros included (sized for 52%% at the floorplan)" \
    [expr {100 * $area / $core_area}]]

  # M7 RESERVATION
  # The bands are the full-height M7 obstructions. No routed signal wire or
  # via may touch one, and no power shape either.
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set half_width [expr {[$m7 getWidth] / 2}]
  set decoder [odb::dbWireDecoder]
  set inside {}
  set m7_segments 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set last ""
      }
      if {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
        set layer [[$decoder getLayer] getName]
      }
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$layer eq "M7" && $last ne ""} {
          incr m7_segments
          set x1 [expr {min([lindex $last 0], [lindex $point 0]) - $half_width}]
          set x2 [expr {max([lindex $last 0], [lindex $point 0]) + $half_width}]
          foreach band $bands {
            if {$x2 > [lindex $band 0] && $x1 < [lindex $band 1]} { lappend inside [$net getName] }
          }
        }
        set last $point
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        foreach band $bands {
          if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} { lappend inside [$net getName] }
        }
      }
    }
  }
  set inside [lsort -unique $inside]
  report m7_reservation [expr {[llength $bands] >= 3 && ![llength $inside]}] \
    [format "%d bands, %d M7 signal segments routed, %d nets in a band %s" [llength $bands] $m7_segments [llength $inside] [lrange $inside 0 4]]

  # CLOCK INSERTION AND SKEW
  # The SDC is read with the tree built, so the clocks propagate, and the
  # parasitics come from extraction. Insertion is the latency of each
  # register's and macro's active clock edge at this corner.
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  read_spef $::env(FLOW_SPEF)
  source /opt/signoff/sdc.tcl
  set latencies [::clock_arrival::latencies]
  set means {}
  foreach clock {clk ctl_clk} {
    if {![dict exists $latencies $clock]} {
      report insertion_$clock 0 "no register latency found for $clock"
      continue
    }
    set values {}
    dict for {pin corners} [dict get $latencies $clock] {
      foreach {name seconds} $corners { lappend values [expr {$seconds * 1e12}] }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
    dict set means $clock $mean
    puts [format "NOTE insertion %s at %s: %d sinks, min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps" \
      $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$clock eq "clk"} { set spread [expr {$high - $low}] }
  }

  # CLK SPREAD
  # A miss of the plan's targets stands as a MISS while signoff/pending lists
  # it under clock_skew, and fails without that row. make fails on a row that
  # neither corner needs.
  if {[info exists spread]} {
    set target [dict get {slow 90.0 fast 50.0} $corner]
    set listed 0
    set file [open $::env(FLOW_PENDING)]
    foreach line [split [read $file] "\n"] {
      if {[lindex $line 0] eq "clock_skew"} { set listed 1 }
    }
    close $file
    set detail [format "%s: clk arrivals spread %.1f ps, target %.0f ps" $corner $spread $target]
    if {$spread > $target && $listed} {
      puts "MISS clock_skew: $detail, listed in signoff/pending"
    } elseif {$spread > $target} {
      report clock_skew 0 "$detail, and signoff/pending has no clock_skew row"
    } else {
      puts "NOTE clock_skew: $detail, met"
    }
  }
  if {[dict size $means] == 2} {
    set difference [expr {[dict get $means ctl_clk] - [dict get $means clk]}]
    report insertion_match [expr {abs($difference) <= 30.0}] \
      [format "%s: mean ctl_clk insertion less mean clk insertion %.1f ps (within 30 ps, the skew allowance of the port budgets)" \
        $corner $difference]
  }
}

if {[catch run_checks message]} {
  puts "FAIL check: $message"
  incr failures
}
puts [expr {$failures ? "ROUTED CHECK FAIL" : "ROUTED CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
