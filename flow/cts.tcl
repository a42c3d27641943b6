# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, far above the M4 and M5
# wires that the tree is routed on, and the tree builder then inserts too many
# levels.
set_wire_rc -clock -layers {M4 M5}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops beside them. Their clock pins leave the clock net here
# and join the register tree once it is built (flow/cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set port [lindex [[$iterm getNet] getBTerms] 0]
  if {$port eq ""} { error "[$inst getName]: clock pin is not on a clock port's net" }
  dict set ::sram_clock_pins [$inst getName] [$port getName]
  $iterm disconnect
}
puts "Clock pins of [dict size $::sram_clock_pins] SRAMs taken off their clock nets"
