read_db $::env(FLOW_DB)
gui::dump_heatmap Routing $::env(FLOW_MAP)

# FILL BUFFER PIN EDGES
# Usage in the 5 um strip east of each fill buffer's pin edge, in the whole
# fill channel, and over the core.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set windows {}
set channel_top 0
set channel_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set edge [expr {[$box xMax] / $dbu}]
  lappend windows "[$inst getName] pin edge" $edge [expr {$edge + 5.0}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]
  set channel_top [expr {max($channel_top, [$box yMax] / $dbu)}]
  set channel_bottom [expr {min($channel_bottom, [$box yMin] / $dbu)}]
}
lappend windows "fill channel" $edge [expr {$edge + 16.0}] $channel_bottom $channel_top
set core [$block getCoreArea]
lappend windows core [expr {[$core xMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core yMax] / $dbu}]

foreach {name x1 x2 y1 y2} $windows {
  set count 0
  set sum 0.0
  set peak 0.0
  set over80 0
  set over100 0
  set file [open $::env(FLOW_MAP)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] gx1 gy1 gx2 gy2 value
    set x [expr {($gx1 + $gx2) / 2}]
    set y [expr {($gy1 + $gy2) / 2}]
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
    incr count
    set sum [expr {$sum + $value}]
    set peak [expr {max($peak, $value)}]
    if {$value > 80} { incr over80 }
    if {$value > 100} { incr over100 }
  }
  close $file
  puts [format "%s: %d gcells, mean %.1f%%, max %.1f%%, over 80%% %d, over 100%% %d" \
    $name $count [expr {$sum / $count}] $peak $over80 $over100]
}
exit
