# Shapes of a wire as lists: {via VIA X Y} or {wire LAYER X0 Y0 X1 Y1}.
proc path_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        lappend shapes [list via $via $x $y]
      } else {
        set box [$shape getBox]
        lappend shapes [list wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $shapes
}

# The path iterator leaves out the router's patches. Each is a rectangle
# given relative to the last point of its path, and the decoder cannot
# return it in Tcl, so its four offsets are read from the wire's data,
# after the last point that the decoder passed.
proc patch_shapes {wire} {
  set shapes {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set points {}
  set cursor 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set point [dict get $points [$decoder getJunctionValue]]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        set cursor [expr {max($cursor, [$decoder getJunctionId])}]
        dict set points [$decoder getJunctionId] $point
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        set cursor [expr {max($cursor, [$decoder getJunctionId])}]
        dict set points [$decoder getJunctionId] $point
        set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      } \
      $::odb::dbWireDecoder_RECT {
        while {$cursor < [$wire length] && ([$wire getOpcode $cursor] & 31) != 14} { incr cursor }
        if {$cursor + 3 >= [$wire length]} { error "patch of net [[$wire getNet] getName] not found in its data" }
        lassign $point x y
        set offsets {}
        for {set index $cursor} {$index < $cursor + 4} {incr index} { lappend offsets [$wire getData $index] }
        lassign $offsets x0 y0 x1 y1
        lappend shapes [list wire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        incr cursor 4
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}
