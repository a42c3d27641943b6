set failures 0
proc report {item ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} { incr ::failures }
}

source [file join [file dirname [info script]] open_block.tcl]

# Standard cells by name with their area in um2. Fill, decap and tap
# cells are left out, and macros go in a list of their own.
proc census {block} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cells {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    dict set cells [$inst getName] [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  }
  return [list $cells $macros]
}

# Every shape of every supply net, one line each, sorted. Via boxes go by
# via name and origin, wire boxes by layer and corners.
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          lappend shapes [list $name via [$via getName] {*}[$box getViaXY]]
        } else {
          lappend shapes [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$box getWireShapeType]]
        }
      }
    }
  }
  return [lsort $shapes]
}

# Signal and clock nets by name, with their pins and a print of the wire
# (the entry and shape counts of its encoding).
proc signal_wires {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    set wire [$net getWire]
    set print [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
    set reason [odb::dbStringProperty_find $net eco_reroute]
    set reason [expr {$reason eq "NULL" ? "" : [$reason getValue]}]
    dict set nets [$net getName] [list [lsort $pins] $print $reason]
  }
  return $nets
}

proc run_checks {} {
  set a0 [open_block $::env(ECO_A0_DB)]
  set b0 [open_block $::env(ECO_B0_DB)]
  lassign [census $a0] a0_cells a0_macros
  lassign [census $b0] b0_cells b0_macros

  # ADDED CELL AREA
  # Against the standard cells of A0, macros excluded. A resized cell keeps
  # its name and is not counted as added.
  set a0_area 0.0
  dict for {name area} $a0_cells { set a0_area [expr {$a0_area + $area}] }
  set added 0
  set added_area 0.0
  set b0_area 0.0
  dict for {name area} $b0_cells {
    set b0_area [expr {$b0_area + $area}]
    if {[dict exists $a0_cells $name]} continue
    incr added
    set added_area [expr {$added_area + $area}]
  }
  set share [expr {$a0_area > 0 ? 100.0 * $added_area / $a0_area : 100.0}]
  report added_area [expr {$a0_area > 0 && $share < 2.0}] \
    [format "%d cells added, %.1f um2, %.2f%% of the A0 cell area of %.1f um2 (under 2%%)" $added $added_area $share $a0_area]
  puts [format "NOTE cell area: A0 %.1f um2 in %d cells, B0 %.1f um2 in %d cells, %+.2f%%" \
    $a0_area [dict size $a0_cells] $b0_area [dict size $b0_cells] [expr {100.0 * ($b0_area - $a0_area) / $a0_area}]]

  # MACROS
  set changed {}
  dict for {name placement} $a0_macros {
    if {![dict exists $b0_macros $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $b0_macros $name] ne $placement} {
      lappend changed "$name from {$placement} to {[dict get $b0_macros $name]}"
    }
  }
  dict for {name placement} $b0_macros {
    if {![dict exists $a0_macros $name]} { lappend changed "$name added" }
  }
  report macros [expr {[dict size $a0_macros] > 0 && ![llength $changed]}] \
    [format "%d macros in A0, %d changed %s" [dict size $a0_macros] [llength $changed] [lrange $changed 0 2]]

  # SIGNAL WIRES
  # A net whose pins are the same in both keeps its wire exactly, unless the
  # ECO rerouted it and wrote down why (the net property eco_reroute): its
  # pins were touched, it was freed because the detailed router found no
  # access point on a pin beside it, or the router moved it after a marker
  # between it and a rerouted net. A net with other pins needs a reason too. A session that orders the wires drops the detailed
  # router's patches, and changes wires without a reason.
  set a0_nets [signal_wires $a0]
  set b0_nets [signal_wires $b0]
  set kept 0
  set rewired 0
  set reasons {}
  set changed {}
  dict for {name net} $a0_nets {
    if {![dict exists $b0_nets $name]} continue
    lassign $net pins print
    lassign [dict get $b0_nets $name] b0_pins b0_print reason
    if {$pins eq $b0_pins && $print eq $b0_print} { incr kept; continue }
    if {$reason eq ""} { lappend changed $name; continue }
    if {$pins ne $b0_pins} { incr rewired }
    puts "REROUTED $name: $reason"
    dict lappend reasons $reason $name
  }
  set counts {}
  dict for {reason names} $reasons { lappend counts "[llength $names] $reason" }
  puts [format "NOTE rerouted nets: %d (%s)" [expr {[llength [concat {*}[dict values $reasons]]]}] \
    [expr {[llength $counts] ? [join $counts ", "] : "none"}]]
  report signal_wires [expr {$kept > 0 && ![llength $changed]}] \
    [format "%d nets kept their wire, %d rerouted with a reason (%d of them with other pins), %d changed without one %s" \
      $kept [llength [concat {*}[dict values $reasons]]] $rewired [llength $changed] [lrange $changed 0 2]]

  # POWER GRID
  set a0_shapes [grid_shapes $a0]
  set b0_shapes [grid_shapes $b0]
  set a0_hash [format %08x [zlib crc32 [join $a0_shapes \n]]]
  set b0_hash [format %08x [zlib crc32 [join $b0_shapes \n]]]
  set difference {}
  if {$a0_shapes ne $b0_shapes} {
    set count {}
    foreach shape $a0_shapes { dict set count $shape 1 }
    foreach shape $b0_shapes {
      if {[dict exists $count $shape]} { dict unset count $shape } else { lappend difference "added {$shape}" }
    }
    dict for {shape one} $count { lappend difference "removed {$shape}" }
  }
  report power_grid [expr {[llength $a0_shapes] > 0 && $a0_shapes eq $b0_shapes}] \
    [format "%d supply shapes in A0 (crc %s), %d in B0 (crc %s), %d differ %s" [llength $a0_shapes] $a0_hash \
      [llength $b0_shapes] $b0_hash [llength $difference] [lrange $difference 0 1]]
}

if {[catch run_checks message]} {
  puts "FAIL check: $message"
  incr failures
}
puts [expr {$failures ? "ECO CHECK FAIL" : "ECO CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
