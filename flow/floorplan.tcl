# CORE SIZE
# The core holds the synthesized cells, with every flop already counted as its
# scan twin, and the macros at the planned utilization.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QNx(\d)_} [$master getName] {SDF\1x\2_} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]

# Width in whole sites that also fall on the M5 pitch, height in rows on the M4 pitch.
set width [expr {0.432 * round(sqrt($core_area / $::env(FLOORPLAN_ASPECT)) / 0.432)}]
set height [expr {2.16 * round($width * $::env(FLOORPLAN_ASPECT) / 2.16)}]
puts [format "Core: cells %.0f um2 with scan, macros %.0f um2, core %.0f um2, %.3f x %.3f um" \
  $cell_area $macro_area $core_area $width $height]

# The margin keeps the rails inside the die and is a whole number of rows
# and of M4 tracks, so macros flush with the core stay on the M4 tracks.
set margin 2.16
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"
set ::env(DIE_AREA) "0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]"
