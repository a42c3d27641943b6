set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SLOTS
# Every other track of a layer along one edge, clear of the power straps and
# 2 um clear of the corners. A macro flush with the core edge blocks the
# layers it obstructs, since a pin wire has only the margin to turn in.
proc edge_slots {side layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set depth [expr {[[$block getCoreArea] xMin] - [$die xMin] + $dbu}]
  switch $side {
    west  { set strip [list [$die xMin] [$die yMin] [expr {[$die xMin] + $depth}] [$die yMax]] }
    east  { set strip [list [expr {[$die xMax] - $depth}] [$die yMin] [$die xMax] [$die yMax]] }
    south { set strip [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]] }
  }
  lassign $strip sx1 sy1 sx2 sy2
  set along [expr {$side eq "south" ? "x" : "y"}]

  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMax] < $sx1 || [$box xMin] > $sx2 || [$box yMax] < $sy1 || [$box yMin] > $sy2} continue
        lappend blocked [expr {$along eq "x" ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set obstructs 0
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} { set obstructs 1 }
    }
    set box [$inst getBBox]
    if {!$obstructs || [$box xMax] < $sx1 || [$box xMin] > $sx2 || [$box yMax] < $sy1 || [$box yMin] > $sy2} continue
    lappend blocked [expr {$along eq "x" ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
  }

  set grid [$block findTrackGrid $layer]
  set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set low [expr {($along eq "x" ? [$die xMin] : [$die yMin]) + 2 * $dbu}]
  set high [expr {($along eq "x" ? [$die xMax] : [$die yMax]) - 2 * $dbu}]
  set slots {}
  set last -1000000
  foreach track $tracks {
    if {$track < $low || $track > $high || $track - $last < 2 * $pitch} continue
    set clear 1
    foreach range $blocked {
      if {$track > [lindex $range 0] - 2 * $pitch && $track < [lindex $range 1] + 2 * $pitch} { set clear 0; break }
    }
    if {$clear} {
      lappend slots [list $track $layer_name]
      set last $track
    }
  }
  return $slots
}

# Ports by pattern, in bit order within each bus from the most significant bit.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} continue
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary -decreasing $matched]
  }
  return $names
}

# Places the ports on slots spread evenly over the list.
proc place_on_slots {side names slots} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[llength $names] > [llength $slots]} {
    error "[llength $names] ports on the $side edge but only [llength $slots] slots"
  }
  set step [expr {double([llength $slots]) / [llength $names]}]
  for {set i 0} {$i < [llength $names]} {incr i} {
    lassign [lindex $slots [expr {int(floor($i * $step))}]] track layer_name
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer_name] getWidth] / double($dbu)}]
    set at [expr {$track / double($dbu)}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu) + 0.1}] $at]; set size [list 0.2 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - 0.1}] $at]; set size [list 0.2 $width] }
      south { set location [list $at [expr {[$die yMin] / double($dbu) + 0.1}]]; set size [list $width 0.2] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location -pin_size $size
  }
}

# WEST: DATA BANKS AND TAG PIPELINE
# The fill buffers sit flush with the west edge and obstruct M4 there, so the
# data-bank pins beside them are on M6. Those that do not fit continue south
# on M4 and M6, and the tag pipeline takes the rest of the edge.
set west [lsort -integer -decreasing -index 0 [concat [edge_slots west M4] [edge_slots west M6]]]
set fill_bottom [expr {[$die yMax]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set fill_bottom [expr {min($fill_bottom, [[$inst getBBox] yMin])}]
  }
}
set data_bank [ports_matching {db_wr_data* db_wr_addr* db_wr_way* db_wr_valid db_wr_ready db_wr_low_pri}]
set beside 0
foreach slot $west {
  if {[lindex $slot 0] >= $fill_bottom} { incr beside }
}
set count [expr {max($beside, [llength $data_bank])}]
place_on_slots west $data_bank [lrange $west 0 [expr {$count - 1}]]
set tag_pipeline [ports_matching {tp_dmd_* tp_drsp_* tp_pf_* tp_prsp_* tp_evict_* tp_use_* tp_way_* tp_grant_* tp_fill_* tp_wake_*}]
place_on_slots west $tag_pipeline [lrange $west $count end]

# EAST: MESH STOP
# Fill beats enter in the north, level with the fill buffers, and requests
# leave in the south.
set east [lsort -integer -decreasing -index 0 [concat [edge_slots east M4] [edge_slots east M6]]]
place_on_slots east [ports_matching {ms_fill_* ms_idle ms_req_*}] $east

# SOUTH: CONTROL, THROTTLE, CLOCKS, RESETS AND SCAN
set south [lsort -integer -index 0 [edge_slots south M5]]
place_on_slots south [ports_matching {axi_* thr_* ctl_rst_n ctl_clk clk rst_n scan_en scan_in* scan_out*}] $south

# Every signal port is placed.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no side"
  }
}
