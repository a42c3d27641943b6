read_db $::env(ECO_CHECK_IN)
set block [ord::get_db_block]

# The router reads every guide as a net to route, and the check needs none.
foreach net [$block getNets] { $net clearGuides }

set file [open $::env(ECO_CHECK_BOXES)]
set boxes [split [string trim [read $file]] "\n"]
close $file

set report [open $::env(ECO_CHECK_DRC) w]
foreach box $boxes {
  set part $::env(ECO_CHECK_DRC).part
  file delete -force $part
  drt::check_drc -box $box -output_file $part -marker_name eco_check
  if {![file exists $part]} { error "the check of box $box wrote no report" }
  set file [open $part]
  puts -nonewline $report [read $file]
  close $file
}
close $report
puts "ECO CHECK boxes: [llength $boxes]"
