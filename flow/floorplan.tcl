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

# OUTLINE
# The outline was fixed at RTL freeze by the first full pass, where the
# frozen RTL's cells with scan flops and the macros filled 52% of it, 1.30
# tall to 1 wide. The width is whole sites on the M5 pitch and the height
# whole rows on the M4 pitch. A change of synthesis or scan settings now
# moves only the utilization, which is printed.
# The core keeps 2.16 um to the die edge on each side, a whole number of
# rows and of M4 tracks, so the rails stay inside the die and macros flush
# with the core stay on the M4 tracks.
set ::env(DIE_AREA) "0 0 143.424 185.76"
set ::env(CORE_AREA) "2.16 2.16 141.264 183.6"
set width 139.104
set height 181.44
puts [format "Core: cells %.0f um2 with scan, macros %.0f um2, %.3f x %.3f um, %.1f%% utilization (%.0f um2 at %s%%)" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
  $core_area $::env(FLOORPLAN_UTILIZATION)]
