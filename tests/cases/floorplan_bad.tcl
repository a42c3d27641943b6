read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# FAULTS
# One fill buffer turned back to R0, so its pins face the west edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    break
  }
}

# The lower fill buffer moved up against the upper one.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend fill $inst }
}
lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $fill] lower upper
lassign [$lower getLocation] x y
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {$y + [[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
$lower setPlacementStatus FIRM

# The soft blockages of the pin channels removed.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# A tag pipeline port moved to the east edge and a mesh stop port to the north edge.
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach {port x1 y1 x2 y2} [list \
    tp_dmd_valid [expr {[$die xMax] - 200}] $middle_y [$die xMax] [expr {$middle_y + 24}] \
    ms_idle $middle_x [expr {[$die yMax] - 200}] [expr {$middle_x + 24}] [$die yMax]] {
  set bterm [$block findBTerm $port]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

# A plain flop left among the scan flops.
odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] planted_plain_flop

# Chain 3 cut: the second flop's scan input taken from its own data input.
# Placement buffers the scan ports and long chain links, so the search
# passes buffers.
proc next_scan_input {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffered "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { set buffered [[$inst findITerm Y] getNet] }
    }
    if {$buffered eq "NULL"} break
    set net $buffered
  }
  error "no scan input found from net [$net getName]"
}

set first [[next_scan_input [[$block findBTerm "scan_in\[3\]"] getNet]] getInst]
set second [next_scan_input [[$first findITerm QN] getNet]]
$second disconnect
$second connect [[[$second getInst] findITerm D] getNet]

write_db $::env(BAD_DB)
