set failures 0
proc report {item ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} { incr ::failures }
}

# An error inside an item fails that item, and the session goes on.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} { report $item 0 "error: [lindex [split $message "\n"] 0]" }
}

# The tool's warnings and errors while a command runs. Several readers only
# print a warning for an object that they cannot match.
proc messages_of {body} {
  utl::teeStringBegin
  set code [catch {uplevel 1 $body} message]
  set output [utl::teeStringEnd]
  if {$code} { error $message }
  return [lsearch -all -inline -regexp [split $output "\n"] {^\[(WARNING|ERROR|CRITICAL)}]
}

proc view_file {suffix} {
  set path [file join $::env(VIEW_DIR) akermanite_fq$suffix]
  if {![file isfile $path] || [file size $path] == 0} { error "$path is missing or empty" }
  return $path
}

proc first {items} {
  if {[llength $items] > 4} { return "[join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more" }
  return [join $items ", "]
}

# The clocks that the source SDCs create, by name: period and port. The
# files are run with every other command ignored.
proc source_clocks {files} {
  set sandbox [interp create]
  $sandbox eval {
    set clocks {}
    proc create_clock {args} {
      set name [lindex $args [expr {[lsearch $args -name] + 1}]]
      set period [lindex $args [expr {[lsearch $args -period] + 1}]]
      dict set ::clocks $name [list $period [lindex $args end]]
    }
    proc get_ports {args} { lindex $args end }
    proc source {args} {}
    proc unknown {args} {}
  }
  foreach file $files {
    set channel [open $file]
    $sandbox eval [read $channel]
    close $channel
  }
  set clocks [$sandbox eval { set clocks }]
  interp delete $sandbox
  if {![dict size $clocks]} { error "no create_clock in $files" }
  return $clocks
}

proc run_checks {} {
  set name akermanite_fq
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set clocks [source_clocks $::env(VIEW_SDC)]

  # DATABASE
  # The database is read into a database of its own, so that the netlist can
  # be linked in the session's.
  if {![file isfile $::env(FLOW_DB)]} { error "$::env(FLOW_DB) is missing" }
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $::env(FLOW_DB)
  set block [[$reference getChip] getBlock]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set terms {}
  foreach term [$block getBTerms] { dict set terms [$term getName] [list [$term getIoType] [$term getSigType] $term] }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} continue
    dict set cells [$inst getName] [$master getName]
  }

  # NETLIST
  set kit_lefs $::env(VIEW_KIT_LEFS)
  foreach lef $kit_lefs { read_lef $lef }
  foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
  set netlist [view_file .v]
  set warnings [messages_of { read_verilog $netlist; link_design $name }]
  if {[llength $warnings]} { error "linking $netlist: [first $warnings]" }
  set linked [ord::get_db_block]

  if {$mode eq "layout"} {
    check netlist_ports {
      set wrong {}
      set signals 0
      foreach term [$linked getBTerms] {
        set port [$term getName]
        if {![dict exists $terms $port] || [lindex [dict get $terms $port] 0] ne [$term getIoType]} { lappend wrong $port }
      }
      dict for {port entry} $terms {
        if {[lindex $entry 1] ni {POWER GROUND}} {
          incr signals
          if {[$linked findBTerm $port] eq "NULL"} { lappend wrong $port }
        }
      }
      report netlist_ports [expr {![llength $wrong] && [llength [$linked getBTerms]] == $signals}] \
        "[llength [$linked getBTerms]] ports in [file tail $netlist] against $signals signal terms of the database[expr {[llength $wrong] ? ", differing: [first $wrong]" : ""}]"
    }

    check netlist_instances {
      set wrong {}
      dict for {inst master} $cells {
        set found [$linked findInst $inst]
        if {$found eq "NULL" || [[$found getMaster] getName] ne $master} { lappend wrong $inst }
      }
      set count [llength [$linked getInsts]]
      report netlist_instances [expr {![llength $wrong] && $count == [dict size $cells]}] \
        "$count instances in the netlist, [dict size $cells] in the database without fill, tap and decap cells[expr {[llength $wrong] ? ", missing or of another cell: [first $wrong]" : ", each of the same cell"}]"
    }

    # Each net is known by the instance pins and ports on it, since the writer
    # may join a port's net to an inner one under either name.
    check netlist_connectivity {
      set expected {}
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend members {*}[lmap term [$net getBTerms] { $term getName }]
        if {[llength $members]} { dict set expected [lsort $members] [$net getName] }
      }
      set wrong {}
      set count 0
      foreach net [$linked getNets] {
        set members [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend members {*}[lmap term [$net getBTerms] { $term getName }]
        if {![llength $members]} continue
        incr count
        set members [lsort $members]
        if {[dict exists $expected $members]} { dict unset expected $members } else { lappend wrong [$net getName] }
      }
      report netlist_connectivity [expr {![llength $wrong] && ![dict size $expected]}] \
        "$count connected nets in the netlist, pins and ports on each against the database's signal nets[expr {[llength $wrong] ? ", differing: [first $wrong]" : ""}][expr {[dict size $expected] ? ", not found: [first [dict values $expected]]" : ""}]"
    }

    # LEF
    # The abstract goes into a database of its own with the kit's technology.
    set abstract [odb::dbDatabase_create]
    odb::read_lef $abstract [lindex $kit_lefs 0]
    odb::read_lef $abstract [view_file .lef]
    set macro [$abstract findMaster $name]
    if {$macro eq "NULL"} { error "[view_file .lef] holds no macro $name" }
    set lef_dbu [expr {double([[$abstract getTech] getDbUnitsPerMicron])}]

    check lef_size {
      set width [expr {[$macro getWidth] / $lef_dbu}]
      set height [expr {[$macro getHeight] / $lef_dbu}]
      set die_width [expr {[$die dx] / $dbu}]
      set die_height [expr {[$die dy] / $dbu}]
      report lef_size [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
        [format "%.3f by %.3f um, die %.3f by %.3f um" $width $height $die_width $die_height]
    }

    check lef_pins {
      set wrong {}
      foreach mterm [$macro getMTerms] {
        set pin [$mterm getName]
        if {![dict exists $terms $pin] || [lrange [dict get $terms $pin] 0 1] ne [list [$mterm getIoType] [$mterm getSigType]]} {
          lappend wrong $pin
        }
      }
      foreach pin [dict keys $terms] { if {[$macro findMTerm $pin] eq "NULL"} { lappend wrong $pin } }
      report lef_pins [expr {![llength $wrong]}] \
        "[llength [$macro getMTerms]] pins against [dict size $terms] block terms, name, direction and use[expr {[llength $wrong] ? ", differing: [first $wrong]" : ""}]"
    }

    check lef_pin_shapes {
      set wrong {}
      dict for {pin entry} $terms {
        lassign $entry io use term
        if {$use in {POWER GROUND}} continue
        set mterm [$macro findMTerm $pin]
        if {$mterm eq "NULL"} { lappend wrong $pin; continue }
        set box [$mterm getBBox]
        set expected [$term getBBox]
        foreach {lef_value db_value origin} [list [$box xMin] [$expected xMin] [$die xMin] [$box yMin] [$expected yMin] [$die yMin] \
                                            [$box xMax] [$expected xMax] [$die xMin] [$box yMax] [$expected yMax] [$die yMin]] {
          if {abs($lef_value / $lef_dbu - ($db_value - $origin) / $dbu) >= 0.001} { lappend wrong $pin; break }
        }
      }
      report lef_pin_shapes [expr {![llength $wrong]}] \
        "bounding box of each signal pin against the database's[expr {[llength $wrong] ? ", differing: [first $wrong]" : ""}]"
    }

    # The reserved bands are the database's full-height M7 obstructions. In
    # the LEF they must be open and the rest of M7 obstructed.
    check lef_m7 {
      set bands {}
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
          lappend bands [list [expr {([$box xMin] - [$die xMin]) / $dbu}] [expr {([$box xMax] - [$die xMin]) / $dbu}]]
        }
      }
      set bands [lsort -real -index 0 $bands]
      set rects {}
      foreach box [$macro getObstructions] {
        if {[[$box getTechLayer] getName] ne "M7"} continue
        lappend rects [list [expr {[$box xMin] / $lef_dbu}] [expr {[$box yMin] / $lef_dbu}] \
                         [expr {[$box xMax] / $lef_dbu}] [expr {[$box yMax] / $lef_dbu}]]
      }
      set rects [lsort -real -index 0 $rects]
      set expected {}
      set from 0.0
      foreach band $bands {
        lappend expected [list $from [lindex $band 0]]
        set from [lindex $band 1]
      }
      lappend expected [list $from [expr {[$die dx] / $dbu}]]
      set height [expr {[$die dy] / $dbu}]
      set ok [expr {[llength $bands] >= 3 && [llength $rects] == [llength $expected]}]
      if {$ok} {
        foreach rect $rects span $expected {
          lassign $rect x1 y1 x2 y2
          if {abs($x1 - [lindex $span 0]) >= 0.001 || abs($x2 - [lindex $span 1]) >= 0.001 || abs($y1) >= 0.001 || abs($y2 - $height) >= 0.001} {
            set ok 0
          }
        }
      }
      set open [lmap band $bands { format "%.3f-%.3f" {*}$band }]
      report lef_m7 $ok "[llength $rects] M7 obstructions against [llength $expected] expected, each to the edge of a reserved band or the die, bands at [join $open {, }] um"
    }

    # GDS
    check gds {
      set gds [view_file .gds]
      set channel [file tempfile script /tmp/gds_top.py]
      puts $channel "import pya\nlayout = pya.Layout()\nlayout.read(gds)"
      puts $channel "for cell in layout.top_cells():\n    box = cell.dbbox()\n    print('TOP', cell.name, box.left, box.bottom, box.right, box.top)"
      close $channel
      set code [catch {exec klayout -zz -rd gds=$gds -r $script 2>@1} output]
      file delete $script
      if {$code} { error "klayout: $output" }
      set tops [lsearch -all -inline -regexp [split $output "\n"] {^TOP }]
      set ok [expr {[llength $tops] == 1 && [lindex $tops 0 1] eq $name}]
      set expected [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
      if {$ok} {
        foreach value [lrange [lindex $tops 0] 2 5] edge $expected { if {abs($value - $edge) >= 0.001} { set ok 0 } }
      }
      report gds $ok "top cells [first [lmap top $tops { lindex $top 1 }]] in [file tail $gds], bounding box [lrange [lindex $tops 0] 2 5] against the die $expected um"
    }

    # LIBERTY
    # Read after linking, so that the model's cell cannot stand in for the netlist.
    set directions {INPUT input OUTPUT output INOUT bidirect}
    foreach model {slow fast} {
      check liberty_$model {
        set path [view_file _$model.lib]
        set warnings [messages_of { read_liberty $path }]
        set library [sta::find_liberty ${name}_$model]
        if {$library eq "NULL"} { error "[file tail $path] holds no library ${name}_$model" }
        set cell [$library find_liberty_cell $name]
        if {$cell eq "NULL"} { error "[file tail $path] holds no cell $name" }
        # The model writer lists the supply pins as plain inputs.
        set wrong {}
        set count 0
        set supplies {}
        foreach pin [get_lib_pins ${name}_$model/$name/*] {
          if {[$pin is_bus] || [$pin is_bundle]} continue
          set mterm [$macro findMTerm [get_name $pin]]
          if {$mterm ne "NULL" && [$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [get_name $pin]
            continue
          }
          incr count
          if {$mterm eq "NULL" || [dict get $directions [$mterm getIoType]] ne [get_property $pin direction]} { lappend wrong [get_name $pin] }
        }
        set signals [llength [lmap mterm [$macro getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]]
        set arcs {}
        dict for {clock entry} $clocks {
          set port [lindex $entry 1]
          set count_from 0
          foreach set [$cell timing_arc_sets] { if {[$set from] ne "NULL" && [[$set from] name] eq $port} { incr count_from } }
          lappend arcs "$count_from from $port"
          if {!$count_from} { lappend wrong "no arc from $port" }
        }
        if {$count != $signals} { lappend wrong "$count pins against $signals signal pins in the LEF" }
        if {[llength $warnings]} { lappend wrong [first $warnings] }
        report liberty_$model [expr {![llength $wrong]}] \
          "cell $name in [file tail $path] with $count signal pins against the LEF's $signals, supply pins [join [lsort $supplies] {, }], timing arc sets [join $arcs {, }][expr {[llength $wrong] ? ", differing: [first $wrong]" : ""}]"
      }
    }
    return
  }

  # SPEF
  # A driver without parasitics passes only where its net has no load, as
  # on the clock tree's dummy loads and unused inputs, which are not routed.
  if {$mode eq "func"} {
    check spef_$corner {
      set path [view_file _$corner.spef]
      set warnings [messages_of { read_spef $path }]
      utl::teeStringBegin
      report_parasitic_annotation -report_unannotated
      set lines [split [utl::teeStringEnd] "\n"]
      set partial [lsearch -inline -regexp $lines {^Found \d+ partially unannotated drivers}]
      set loaded {}
      set unannotated 0
      foreach line [lrange $lines [lsearch -regexp $lines {^Found \d+ unannotated drivers}]+1 end] {
        if {![string match " *" $line]} break
        incr unannotated
        set pin [sta::find_pin [string trim $line]]
        if {$pin eq "NULL"} { lappend loaded [string trim $line]; continue }
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
          if {[[$pins next] is_load]} { lappend loaded [string trim $line]; break }
        }
        $pins finish
      }
      report spef_$corner [expr {![llength $warnings] && [regexp {^Found 0 } $partial] && ![llength $loaded]}] \
        "[file tail $path] on the linked netlist, [llength $warnings] warnings[expr {[llength $warnings] ? " ([first $warnings])" : ""}], [string tolower [string range $partial 6 end-1]], $unannotated without parasitics of which [llength $loaded] have loads[expr {[llength $loaded] ? " ([first $loaded])" : ""}]"
    }
  }

  # SDC
  check sdc_${mode}_$corner {
    set path [view_file _${mode}_$corner.sdc]
    set warnings [messages_of { read_sdc $path }]
    set wrong {}
    set found {}
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set period [get_property $clock period]
      set ports [lmap pin [get_property $clock sources] { get_name $pin }]
      lappend found "$clock_name $period on [join $ports]"
      if {![dict exists $clocks $clock_name]} { lappend wrong "extra clock $clock_name"; continue }
      lassign [dict get $clocks $clock_name] expected port
      if {abs($period - $expected) > 0.001 || $ports ne [list $port]} { lappend wrong "$clock_name $period on [join $ports], expected $expected on $port" }
    }
    foreach clock_name [dict keys $clocks] { if {[llength [get_clocks -quiet $clock_name]] == 0} { lappend wrong "no clock $clock_name" } }
    if {[llength $warnings]} { lappend wrong [first $warnings] }
    set channel [open $path]
    if {[regexp -line {^\s*(set_driving_cell|set_load)} [read $channel] -> command]} { lappend wrong "holds $command, which the top supplies" }
    close $channel
    report sdc_${mode}_$corner [expr {![llength $wrong]}] \
      "[file tail $path] read on the linked netlist, clocks [join $found {, }] against [join $::env(VIEW_SDC)][expr {[llength $wrong] ? ", differing: [join $wrong {; }]" : ""}]"
  }
}

if {[catch run_checks message]} {
  report "$::env(VIEW_MODE)_$::env(VIEW_CORNER)" 0 "error: [lindex [split $message "\n"] 0]"
}
puts "VIEWS CHECK [expr {$::failures ? "FAIL" : "PASS"}]"
