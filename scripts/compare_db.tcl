source [file join [file dirname [info script]] open_block.tcl]

# Cells by master and placement, route guides and signal wires by their
# encoding
proc contents {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set wires {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict set guides [$net getName] [zlib crc32 $boxes]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] none
      continue
    }
    set path {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend path [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [$net getName] [zlib crc32 $path]
  }
  set order [list [zlib crc32 [dict keys $cells]] [zlib crc32 [dict keys $wires]]]
  return [list $cells $wires $guides $order]
}

proc compare {kind a b} {
  set only_a 0
  set only_b 0
  set differ {}
  dict for {name value} $a {
    if {![dict exists $b $name]} { incr only_a; continue }
    if {[dict get $b $name] ne $value} { lappend differ $name }
  }
  dict for {name value} $b {
    if {![dict exists $a $name]} { incr only_b }
  }
  puts [format "%s: %d and %d, %d only in the first, %d only in the second, %d differ %s" $kind \
    [dict size $a] [dict size $b] $only_a $only_b [llength $differ] [lrange $differ 0 4]]
}

lassign [contents [open_block $::env(DB_A)]] cells_a wires_a guides_a order_a
lassign [contents [open_block $::env(DB_B)]] cells_b wires_b guides_b order_b
compare cells $cells_a $cells_b
compare guides $guides_a $guides_b
compare wires $wires_a $wires_b
puts [format "order: instances %s, nets %s" \
  [expr {[lindex $order_a 0] == [lindex $order_b 0] ? "the same" : "differ"}] \
  [expr {[lindex $order_a 1] == [lindex $order_b 1] ? "the same" : "differ"}]]
