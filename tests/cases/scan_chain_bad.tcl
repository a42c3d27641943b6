lassign $argv netlist_path chains_path bad_path

set file [open $chains_path]
set chains {}
foreach line [split [string trim [read $file]] \n] { dict set chains [lindex $line 0] [lindex $line 3] }
close $file

set file [open $netlist_path]
set text [read $file]
close $file

# The start and end of the SI connection of one instance in the netlist text.
proc si_range {text name} {
  set name [string map {\\[ [ \\] ]} $name]
  set start [string first "\\$name " $text]
  if {$start < 0} { set start [string first " $name (" $text] }
  if {$start < 0} { error "instance $name not found" }
  set end [string first ");" $text $start]
  if {![regexp -indices -start $start {\.SI\((\\\S+ |[^)\s]+)\)} $text -> net] || [lindex $net 0] > $end} {
    error "instance $name has no SI connection"
  }
  return $net
}

# FAULT
# The 101st flops of chains 3 and 4 swap scan inputs, so each chain carries
# the other's first 100 bits. Lengths and polarity stay the same.
set first [lindex [dict get $chains 3] 100]
set second [lindex [dict get $chains 4] 100]
set first_range [si_range $text $first]
set second_range [si_range $text $second]
set first_net [string range $text {*}$first_range]
set second_net [string range $text {*}$second_range]

# The later range is replaced first, so that the earlier one keeps its place.
set edits [list [list $first_range $second_net] [list $second_range $first_net]]
foreach edit [lsort -integer -decreasing -index {0 0} $edits] {
  set text [string replace $text {*}[lindex $edit 0] [lindex $edit 1]]
}
puts "scan_chain_bad: SI of $first now '$second_net', SI of $second now '$first_net'"

set file [open $bad_path w]
puts -nonewline $file $text
close $file
