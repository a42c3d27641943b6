read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# FAULTS
# A waiter macro moved half a grid step onto a fill buffer.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set fill $inst }
    fakeram7_64x28 { set waiter $inst }
  }
}
set box [$fill getBBox]
$waiter setPlacementStatus PLACED
$waiter setLocation [expr {[$box xMin] + 1001}] [expr {[$box yMin] + 1000}]
$waiter setPlacementStatus FIRM

# One cell's VDD pin taken off its net.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(BAD_DB)
