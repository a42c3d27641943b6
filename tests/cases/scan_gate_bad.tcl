lassign $argv netlist_path bad_path

set file [open $netlist_path]
set text [read $file]
close $file

# FAULT
# SE of the first clock gate is tied low, so its flops shift only while the
# functional enable is high.
if {![regexp -indices -line {^\s*ICG\S+\s+(\\\S+ |\S+)} $text gate name]} { error "no clock gate in $netlist_path" }
set end [string first ");" $text [lindex $gate 0]]
if {![regexp -indices -start [lindex $gate 0] {\.SE\((\\\S+ |[^)\s]+)\)} $text -> net] || [lindex $net 0] > $end} {
  error "clock gate [string range $text {*}$name] has no SE connection"
}
puts "scan_gate_bad: SE of [string trim [string range $text {*}$name]] tied low in place of '[string range $text {*}$net]'"
set text [string replace $text {*}$net "1'b0"]

set file [open $bad_path w]
puts -nonewline $file $text
close $file
