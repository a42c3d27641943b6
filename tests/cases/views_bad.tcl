set from $::env(VIEW_DIR)
set to $::env(BAD_DIR)
set name akermanite_fq
file delete -force $to
file mkdir $to

proc read_view {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_view {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# UNCHANGED VIEWS
# The shift SDC of the slow corner is left out.
foreach suffix {.gds _slow.spef _fast.spef _fast.lib _func_slow.sdc _shift_fast.sdc} {
  file link -symbolic $to/$name$suffix [file normalize $from/$name$suffix]
}

# LEF
# The first pin is removed, and the first M7 obstruction is widened over the
# first reserved band.
set lines [split [read_view $from/$name.lef] "\n"]
set start [lsearch -regexp $lines {^\s*PIN }]
set pin [lindex [string trim [lindex $lines $start]] 1]
set end [lsearch -start $start -exact $lines "  END $pin"]
set lines [lreplace $lines $start $end]
set layer [lsearch -exact $lines "    LAYER M7 ;"]
set second [lindex $lines $layer+2]
regexp {RECT\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $second -> x2 y2
set lines [lreplace $lines $layer+1 $layer+2 [format "      RECT %s %s %s %s ;" 0.000 0.000 $x2 $y2]]
write_view $to/$name.lef [join $lines "\n"]
puts "LEF: pin $pin removed, M7 obstruction from 0 to $x2 over the first band"

# LIBERTY
# The slow model names another cell.
set text [read_view $from/${name}_slow.lib]
if {![regsub {cell \("akermanite_fq"\)} $text {cell ("akermanite_fq_spare")} text]} { error "no cell statement in the slow model" }
write_view $to/${name}_slow.lib $text

# SDC
# The functional SDC of the fast corner gives clk another period.
set text [read_view $from/${name}_func_fast.sdc]
if {![regsub {create_clock -name clk -period \S+} $text {create_clock -name clk -period 1200.0000} text]} { error "no clk in the fast SDC" }
write_view $to/${name}_func_fast.sdc $text

# NETLIST
# The last instance statement is removed.
set lines [split [read_view $from/$name.v] "\n"]
set start [lindex [lsearch -all -regexp $lines {^ [A-Za-z]\w* \S+ \(}] end]
set end [lsearch -start $start -regexp $lines {\);$}]
puts "netlist: [string trim [lindex $lines $start]] removed"
write_view $to/$name.v [join [lreplace $lines $start $end] "\n"]
