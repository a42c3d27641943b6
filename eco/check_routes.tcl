read_db $::env(ECO_CHECK_IN)
set block [ord::get_db_block]

# The router reads every guide as a net to route, and the check needs none.
foreach net [$block getNets] { $net clearGuides }

set file [open $::env(ECO_CHECK_BOXES)]
set boxes [split [string trim [read $file]] "\n"]
close $file

# Markers of a report as {type sources layer x0 y0 x1 y1 text}.
proc read_report {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set markers {}
  foreach block [lrange [split [regsub -all -line {^violation type: } $text "\x01"] "\x01"] 1 end] {
    set lines [split [string trim $block] "\n"]
    set sources [lsort [regexp -all -inline {net:\S+} [lindex $lines 1]]]
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $block \
        -> x0 y0 x1 y1 layer]} {
      error "marker without a box in $path: [lindex $lines 0]"
    }
    lappend markers [list [lindex $lines 0] $sources $layer $x0 $y0 $x1 $y1 "violation type: $block"]
  }
  if {[llength $markers] != [regexp -all -line {^violation type} $text]} { error "unparsed markers in $path" }
  return $markers
}

# TILE SIZES
# The checker works in tiles of 7 by 7 GCells and reports false markers on
# lines about 4 um either side of each tile edge, which no routing clears.
# So every box is checked at tiles of 16 and 25 um, whose lines of false
# markers stay at least 0.8 um apart inside the die, and a marker counts
# only where both checks report it with the same type, layer and nets.
set grid [$block getGCellGrid]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set found {}
foreach tile {16 25} {
  set step [expr {int($tile * $units / 7)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set markers {}
  foreach box $boxes {
    set part $::env(ECO_CHECK_DRC).$tile
    file delete -force $part
    drt::check_drc -box $box -output_file $part -marker_name eco_check_$tile
    if {![file exists $part]} { error "the check of box $box at $tile um tiles wrote no report" }
    lappend markers {*}[read_report $part]
  }
  dict set found $tile $markers
}

set kept {}
foreach marker [dict get $found 16] {
  lassign $marker type sources layer x0 y0 x1 y1
  foreach other [dict get $found 25] {
    lassign $other other_type other_sources other_layer a0 b0 a1 b1
    if {$other_type ne $type || $other_sources ne $sources || $other_layer ne $layer} continue
    if {$x1 >= $a0 && $x0 <= $a1 && $y1 >= $b0 && $y0 <= $b1} {
      lappend kept $marker
      break
    }
  }
}

set report [open $::env(ECO_CHECK_DRC) w]
foreach marker $kept {
  puts $report [string trimright [lindex $marker 7]]
}
close $report
puts "ECO CHECK boxes: [llength $boxes]"
puts "ECO CHECK markers: [llength [dict get $found 16]] at 16 um tiles, [llength [dict get $found 25]] at 25 um tiles,\
  [llength $kept] at both"
