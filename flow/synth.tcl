# ABC
# The ORFS speed script maps five times over and took 330 s of the 380 s of
# synthesis at 67,000 cells. One pass with the same buffering and sizing took
# 86 s, for slightly less area and a lookup loop no slower before placement.
# ORFS's synth.tcl calls abc once, with -script, and this proc swaps the script.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0} { error "abc was called without -script" }
  puts "abc: [lindex $args [expr {$index + 1}]] replaced by flow/abc.script"
  lset args [expr {$index + 1}] [file normalize flow/abc.script]
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
