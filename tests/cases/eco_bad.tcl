read_db $::env(ECO_B0_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# FAULTS
# The first macro moved one micron east. A FIRM instance cannot be moved,
# so it is released and fixed again.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $units}] $y
  $inst setPlacementStatus $status
  puts "moved [$inst getName]"
  break
}

# One VDD strap removed.
foreach box [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
  if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
  puts "removed VDD [[$box getTechLayer] getName] strap at [$box xMin] [$box yMin]"
  odb::dbSBox_destroy $box
  break
}

# The wires of two signal nets removed, the first without a reroute reason
# and the second with one, which the check lists and accepts.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[odb::dbStringProperty_find $net eco_reroute] ne "NULL"} continue
  set length [[$net getWire] length]
  odb::dbWire_destroy [$net getWire]
  if {$removed} {
    odb::dbStringProperty_create $net eco_reroute touched
    puts "removed the wire of [$net getName] ($length entries), reason touched"
    puts "PLANTED_REASON [$net getName]"
    break
  }
  puts "removed the wire of [$net getName] ($length entries), no reason"
  incr removed
}

# Unconnected buffers of 3% of the present cell area, which is more than 2%
# of the A0 cell area after any legal round.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
set count [expr {int(ceil(0.03 * $area / ([$buffer getWidth] * [$buffer getHeight])))}]
set core [$block getCoreArea]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create $block $buffer planted_buffer_$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added $count BUFx4 cells"

write_db $::env(BAD_DB)
