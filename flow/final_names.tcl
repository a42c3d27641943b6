# NAMES
# Verilog keeps nets and instances in one name space, so an instance that
# shares its name with a net cannot be written out. The SRAM clock buffers of
# flow/cts_repair.tcl are named after the nets they drive, so each such
# instance gets a suffix, and its net keeps the name.
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  if {[$block findInst ${name}_buffer] ne "NULL"} { error "cannot rename $name, ${name}_buffer exists" }
  $inst rename ${name}_buffer
  incr renamed
}
puts "Names: $renamed instances renamed apart from their nets"
write_db $::env(FLOW_DB)
