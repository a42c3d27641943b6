read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

proc read_names {path} {
  set file [open $path]
  set names {}
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} { dict set names $name 1 }
  }
  close $file
  return $names
}
set routed [read_names $::env(ECO_ROUTE_NETS)]
set near [read_names $::env(ECO_ROUTE_NEAR)]

source eco/wire_shapes.tcl

# HELD NETS AS SPECIAL WIRES
# Every other signal and clock net becomes a special net whose wires are
# special boxes of the same shapes, so that the detailed router reads them
# as fixed metal. It then routes only the nets in the lists and can neither
# rip up nor report the wires that are held. The route guides of held nets
# go too, since the router takes a guide as a net to route. The nets of
# the second list keep their wires and guides as ordinary nets.
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[dict exists $routed [$net getName]] || [dict exists $near [$net getName]]} continue
  $net clearGuides
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [concat [path_shapes $wire] [patch_shapes $wire]] {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO ROUTE held nets: $held, as $boxes special boxes"
puts "ECO ROUTE nets to route: [dict size $routed], held as ordinary nets: [dict size $near]"

# Access points of the earlier routing are cleared. The router replaces
# them after routing, and with those of the held nets' pins still in the
# database it crashed there (in dbITerm::setAccessPoint).
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} { $mpin clearPinAccess $index }
      }
    }
  }
}
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

# DETAILED ROUTING
set start [clock seconds]
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
puts "ECO ROUTE routed in [expr {[clock seconds] - $start}] s"
write_db $::env(ECO_ROUTE_OUT)
