set failures 0
proc report {item ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} { incr ::failures }
}

proc run_checks {} {
  foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
  read_db $::env(FLOW_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CONSTRAINTS
  # With FLOW_SDC, only that file: every name in it matches something, and
  # every endpoint is timed. An endpoint that only a set_max_delay bounds (the
  # reset synchronisers) counts as timed, as sign-off counts it. In shift mode
  # OpenSTA passes no edge through a clock gate whose SE is held at 1, so the
  # gated flops look unclocked; sign-off's early run judges that mode's
  # endpoints instead.
  if {[info exists ::env(FLOW_SDC)]} {
    set sdc $::env(FLOW_SDC)
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line -inline {^.*not found.*$} $messages]
    report matched [expr {![llength $unmatched]}] "$sdc: [llength $unmatched] names match nothing [lrange $unmatched 0 2]"
    if {[sta::pin_case_logic_value [sta::find_pin scan_en]] eq "1"} {
      puts "NOTE constrained: $sdc holds scan_en at 1; its endpoints are left to sign-off's early run"
      return
    }

    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set unconstrained {}
    foreach name [regexp -all -line -inline {^\s+\S+$} [utl::teeStringEnd]] {
      set pin [sta::find_pin [string trim $name]]
      if {$pin eq "NULL" || ![llength [find_timing_paths -to $pin -path_delay max]]} { lappend unconstrained [string trim $name] }
    }
    report constrained [expr {![llength $unconstrained]}] "$sdc: [llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4]"
    return
  }

  # MACROS
  # Fixed, inside the core, on the manufacturing grid and clear of each other.
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set illegal {}
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend illegal "[$inst getName] not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "[$inst getName] outside the core"
    }
    if {$x % $grid || $y % $grid} { lappend illegal "[$inst getName] off the grid" }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  report macros [expr {[llength $macros] == 10 && ![llength $illegal]}] "[llength $macros] macros; [join [lrange $illegal 0 4] {; }]"

  # SUPPLIES
  # Every supply pin is on its net, and each net's grid joins its M9 pins to
  # every layer and macro. Cells stand on their rails only once legalized, so
  # the grid is checked as a floorplan; sign-off's grid check takes the cells.
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  report supply_pins [expr {![llength $floating]}] "[llength $floating] supply pins off their net [lrange $floating 0 4]"
  foreach net {VDD VSS} {
    set broken [catch {check_power_grid -net $net -floorplanning} message]
    report grid_$net [expr {!$broken}] [expr {$broken ? $message : "every shape and macro pin connected"}]
  }
}

if {[catch run_checks message]} {
  puts "FAIL check: $message"
  incr failures
}
puts "FLOW CHECK [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
