read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# FAULTS
# Four cells in ten swapped to their SLVT twins.
set swapped 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr count
  if {$count % 10 >= 4 || ![string match *_L [$master getName]]} continue
  set twin [$db findMaster [string range [$master getName] 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"

# A VDD strap piece on M7 inside the first reserved band.
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin]} { set band $box; break }
}
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
set x [expr {([$band xMin] + [$band xMax]) / 2}]
odb::dbSBox_create $swire [[$db getTech] findLayer M7] [expr {$x - 100}] [$die yMin] [expr {$x + 100}] [expr {[$die yMin] + 10000}] STRIPE

# A signal wire on M7 down the middle of the same band.
set net [odb::dbNet_create $block planted_band_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$db getTech] findLayer M7] ROUTED
$encoder addPoint $x [expr {[$die yMin] + 20000}]
$encoder addPoint $x [expr {[$die yMin] + 40000}]
$encoder end

# A leaf clock buffer of clk swapped for a hold delay cell, which spreads
# the clk arrivals far past the target.
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [string match *ctl_clk [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || ![string match clknet_* [[$output getNet] getName]]} continue
  $inst swapMaster [$db findMaster HB4xp67_ASAP7_75t_L]
  puts "slowed clock leaf [$inst getName]"
  break
}

write_db $::env(BAD_DB)
