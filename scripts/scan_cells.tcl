lassign $argv masters_file output
set libraries [lrange $argv 2 end]

set file [open $masters_file]
set masters [split [string trim [read $file]] \n]
close $file
if {![llength $masters]} { error "$masters_file lists no masters" }

# LIBERTY MODELS
set commands [join [lmap library $libraries {format "read_liberty -ignore_miss_func %s" $library}] "; "]
exec yosys -q -p "$commands; write_verilog -noattr $output.liberty" >@ stdout 2>@ stderr

set file [open $output.liberty]
set text [read $file]
close $file
set modeled {}
foreach {match name} [regexp -all -inline -line {^module\s+([A-Za-z0-9_]+)} $text] { dict set modeled $name 1 }

# OTHER CELLS
# Yosys skips the clock gate, whose Liberty is a statetable. Its model
# latches ENA | SE while CLK is low, and an unknown latch closes the gate, so
# that shift cannot lean on the edges that a simulator sees in 0 to X. Tap
# cells have no signal pins. The macros take their own models.
set extra ""
set missing {}
foreach master $masters {
  if {[dict exists $modeled $master]} continue
  if {[string match ICG* $master]} {
    append extra [string map [list @NAME@ $master] {
module @NAME@ (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg latched;
  always_latch
    if (!CLK)
      latched = ENA | SE;
  assign GCLK = CLK & (latched === 1'b1);
endmodule
}]
  } elseif {[string match TAPCELL* $master]} {
    append extra "\nmodule $master ();\nendmodule\n"
  } elseif {![string match fakeram* $master]} {
    lappend missing $master
  }
}
if {[llength $missing]} { error "no model for [join $missing {, }]" }

set file [open $output w]
puts -nonewline $file $text
puts -nonewline $file $extra
close $file
file delete $output.liberty
