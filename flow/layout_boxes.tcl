read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(FLOW_BOXES) w]
proc emit {file kind box dbu} {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# OUTLINES
emit $file die [$block getDieArea] $dbu
emit $file core [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  emit $file [expr {[$master isBlock] ? "macro" : [string match SDF* [$master getName]] ? "flop" : "cell"}] [$inst getBBox] $dbu
}

# BLOCKAGES AND PINS
foreach blockage [$block getBlockages] { emit $file blockage [$blockage getBBox] $dbu }
foreach obstruction [$block getObstructions] { emit $file band [$obstruction getBBox] $dbu }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { emit $file pin $box $dbu }
  }
}

# NAMED MACROS AND PORTS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { emit $file "macro:[$master getName]:[$inst getName]" [$inst getBBox] $dbu }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { emit $file "port:[$bterm getName]" $box $dbu }
  }
}
close $file
