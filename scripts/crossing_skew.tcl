# Arguments: a label and a view folder for each database.
set failures 0
puts [format "%-4s %-6s %-17s %-5s %9s  %s" database corner path check slack endpoint]
foreach {label folder} $argv {
  set figures {}
  foreach corner {slow fast} {
    set name $folder/akermanite_fq_crossing_$corner.txt
    if {![file exists $name]} {
      puts "FAIL crossing: $label has no $name"
      incr failures
      continue
    }
    set file [open $name]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    foreach line $lines {
      if {![regexp {^(clk|ctl_clk) (clk|ctl_clk) (max|min) (-?[0-9.]+) (\S+)$} $line -> from to delay slack endpoint]} {
        puts "FAIL crossing: $name: unread line '$line'"
        incr failures
        continue
      }
      dict set figures $from:$to:$delay:$corner $slack
      puts [format "%-4s %-6s %-17s %-5s %9.1f  %s" $label $corner "$from to $to" \
        [expr {$delay eq "max" ? "setup" : "hold"}] $slack $endpoint]
    }
  }
  if {[dict size $figures] != 8} {
    puts "FAIL crossing: $label has [dict size $figures] of 8 figures"
    incr failures
    continue
  }

  # TOLERATED SKEW
  # A lead of ctl_clk over clk at the pins (later ctl_clk is positive)
  # adds to the setup slack of clk to ctl_clk paths and takes from their
  # hold, and the other way round for ctl_clk to clk paths.
  set late {}
  set early {}
  foreach corner {slow fast} {
    lappend late [dict get $figures clk:ctl_clk:min:$corner] [dict get $figures ctl_clk:clk:max:$corner]
    lappend early [dict get $figures clk:ctl_clk:max:$corner] [dict get $figures ctl_clk:clk:min:$corner]
  }
  set late [tcl::mathfunc::min {*}$late]
  set early [tcl::mathfunc::min {*}$early]
  puts [format "NOTE crossing %s: ctl_clk may reach its pin up to %.1f ps after clk and up to %.1f ps before it" \
    $label $late $early]
  if {$late < 0 || $early < 0} {
    puts "FAIL crossing: $label has a negative crossing slack with equal latency"
    incr failures
  }
}
puts [expr {$failures ? "CROSSING FAIL" : "CROSSING PASS"}]
exit [expr {$failures ? 1 : 0}]
