# SCAN FLOPS
# Every flop becomes its scan twin under the same name. The twins are SDFH
# (and SDFL), which have QN only like the DFFHQN they replace, so the data
# polarity is kept. SI takes the flop's own D until the chains are stitched
# after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regsub {^DFF([HL])QNx(\d)_} $master_name {SDF\1x\2_} twin_name]} {
    if {[string match DFF* $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "no master $twin_name" }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm SI] connect $data
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm CLK] connect $clock
  if {$output ne "NULL"} { [$flop findITerm QN] connect $output }
  incr replaced
}
puts "Scan: $replaced flops replaced by their scan twins"
