set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set left [expr {[$core xMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# FIND MACROS
# Fill buffers by half, waiter banks by k, filter banks by generation and bank.
set fill {}
set waiters {}
set filter {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      dict set fill [expr {[string match *line_high* $name] ? "high" : "low"}] $inst
    }
    fakeram7_64x28 {
      regexp {g_bank\\?\[(\d+)\\?\]} $name -> k
      dict set waiters $k $inst
    }
    fakeram7_256x32 {
      regexp {g_gen\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> g b
      dict set filter $g,$b $inst
    }
  }
}
if {[dict size $fill] != 2 || [dict size $waiters] != 4 || [dict size $filter] != 4} {
  error "expected 2 fill, 4 waiter and 4 filter macros, found [dict size $fill], [dict size $waiters], [dict size $filter]"
}

# PIN CHANNELS
# A pin edge needs one vertical track on M3 or M5 for each signal pin to turn
# on, and room for five hold buffers per input at half density.
set vertical_tracks_per_um [expr {1 / 0.036 + 1 / 0.048}]
set buffer_area [expr {0.324 * 0.27}]
set channels {}
foreach master_name {fakeram7_64x256 fakeram7_64x28 fakeram7_256x32} {
  set master [[ord::get_db] findMaster $master_name]
  set pins 0
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    incr pins
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} { incr inputs }
  }
  set edge [expr {[$master getHeight] / double($dbu)}]
  set turning [expr {$pins / $vertical_tracks_per_um}]
  set buffers [expr {$inputs * 5 * $buffer_area / ($edge * 0.5)}]
  dict set channels $master_name [expr {0.216 * ceil(($turning + $buffers) / 0.216)}]
  puts [format "%s: %d signal pins on %.2f um, channel %.2f um (turning %.2f, buffers %.2f)" \
    $master_name $pins $edge [dict get $channels $master_name] $turning $buffers]
}
set fill_channel [expr {max(15.0, [dict get $channels fakeram7_64x256])}]
set waiter_channel [dict get $channels fakeram7_64x28]
set filter_channel [expr {2 * [dict get $channels fakeram7_256x32]}]

# PLACEMENT
# Pins are on the west edge in R0, so MY turns them east.
proc place_macro_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc add_soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# FILL BUFFER GAP
# Abutting, the upper buffer's lowest M4 pin (rd_out[0]) lies 48 nm above the
# lower one's M4 obstruction, which is wide metal and wants 72 nm. The gap
# is that shortfall rounded up to 2.16 um, 8 rows and 45 M4 tracks, so the
# upper buffer stays on both grids.
proc lowest_pin_offset {master layer_name} {
  set lowest ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        if {$lowest eq "" || [$box yMin] < $lowest} { set lowest [$box yMin] }
      }
    }
  }
  return $lowest
}

proc highest_obstruction_offset {master layer_name} {
  set highest 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
    set highest [expr {max($highest, [$box yMax])}]
  }
  return [expr {[$master getHeight] - $highest}]
}

set fill_master [[dict get $fill high] getMaster]
set m4 [$tech findLayer M4]
set wide_spacing [$m4 getSpacing [$fill_master getWidth] [$m4 getWidth]]
set clearance [expr {[lowest_pin_offset $fill_master M4] + [highest_obstruction_offset $fill_master M4]}]
set fill_gap [expr {2.16 * ceil(max(0, $wide_spacing - $clearance) / ($dbu * 2.16))}]
puts [format "Fill buffer gap %.2f um: M4 wide spacing %.3f um, pin and obstruction clearance %.3f um" \
  $fill_gap [expr {$wide_spacing / double($dbu)}] [expr {$clearance / double($dbu)}]]

# FILL BUFFERS
# Stacked against the west edge from the north corner, high half on top.
lassign [macro_size [dict get $fill high]] fill_width fill_height
set fill_bottom [expr {$top - 2 * $fill_height - $fill_gap}]
place_macro_at [dict get $fill high] $left [expr {$top - $fill_height}] MY
place_macro_at [dict get $fill low] $left $fill_bottom MY
add_soft_blockage [expr {$left + $fill_width}] $fill_bottom [expr {$left + $fill_width + $fill_channel}] $top

# WAITERS
# Stacked against the west edge under the fill buffers, two rows of sites apart.
lassign [macro_size [dict get $waiters 0]] waiter_width waiter_height
set waiter_gap 2.16
set waiter_top [expr {$fill_bottom - $waiter_gap}]
for {set k 0} {$k < 4} {incr k} {
  set y [expr {$waiter_top - ($k + 1) * $waiter_height - $k * $waiter_gap}]
  place_macro_at [dict get $waiters $k] $left $y MY
}
add_soft_blockage [expr {$left + $waiter_width}] $y [expr {$left + $waiter_width + $waiter_channel}] $waiter_top

# FILTER BANKS
# One facing pair per generation along the north edge, east of the fill
# buffers' channel. Each pair shares the channel between its pin edges.
lassign [macro_size [dict get $filter 0,0]] filter_width filter_height
set pair_gap 2.16
set x [expr {$left + 0.432 * ceil(($fill_width + $fill_channel) / 0.432)}]
set y [expr {$top - $filter_height}]
for {set g 0} {$g < 2} {incr g} {
  place_macro_at [dict get $filter $g,0] $x $y MY
  add_soft_blockage [expr {$x + $filter_width}] $y [expr {$x + $filter_width + $filter_channel}] $top
  set x [expr {$x + $filter_width + $filter_channel}]
  place_macro_at [dict get $filter $g,1] $x $y R0
  set x [expr {$x + $filter_width + $pair_gap}]
}

# HALOS
# A keep-out on every edge. The pin edge also keeps its channel as a soft blockage.
foreach inst [concat [dict values $fill] [dict values $waiters] [dict values $filter]] {
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# M7 RESERVATION
# The top runs its mesh wires on a third of the M7 tracks, in evenly spaced
# vertical bands over the block. Each band is a routing obstruction. The
# top's wire pitch is not known yet, so the bands stand about 27 um apart,
# which leaves each gap room for an M7 power pair.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set bands [expr {max(3, round([$die dx] / double($dbu) / 27.0))}]
set band_tracks [expr {int(ceil([llength $tracks] / 3.0 / $bands))}]
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {round(($band + 0.5) * [llength $tracks] / $bands - $band_tracks / 2.0)}]
  set x1 [expr {[lindex $tracks $first] - $pitch / 2}]
  set x2 [expr {[lindex $tracks [expr {$first + $band_tracks - 1}]] + $pitch / 2}]
  odb::dbObstruction_create $block $m7 $x1 [$die yMin] $x2 [$die yMax]
}
puts [format "M7: %d bands of %d tracks, %d of %d tracks" \
  $bands $band_tracks [expr {$bands * $band_tracks}] [llength $tracks]]
