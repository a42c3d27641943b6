source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# SETTINGS
# A trial round repairs only about ECO_ENDPOINTS setup endpoints and adds as
# many hold buffers at most. ECO_REPAIR_ONLY stops after legalization, with
# placement parasitics, for a database that is not routed yet. ECO_BUDGET 0
# reports the added area and moved cells without stopping at the B0 limits.
# ECO_REPAIR_DESIGN 0 leaves slew and capacitance alone, and
# ECO_SETUP_SEQUENCE names the resizer's setup moves, or none.
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set endpoint_limit [setting ECO_ENDPOINTS ""]
set repair_only [expr {[setting ECO_REPAIR_ONLY 0] eq "1"}]
set budget [expr {[setting ECO_BUDGET 1] eq "1"}]
set setup_margin [setting ECO_SETUP_MARGIN 5]
set hold_margin [setting ECO_HOLD_MARGIN 5]
set route_iterations [setting ECO_ROUTE_ITERATIONS 10]
set repair_design [expr {[setting ECO_REPAIR_DESIGN 1] eq "1"}]
set setup_sequence [setting ECO_SETUP_SEQUENCE sizeup,vt_swap,clone]
if {$setup_sequence eq "none"} { set setup_sequence "" }

set summary [open $::env(REPORTS_DIR)/eco_summary.txt w]
proc summary {pattern args} {
  set line [format "ECO $pattern" {*}$args]
  puts $line
  puts $::summary $line
  flush $::summary
}

# CONSTRAINTS
# The flow's SDC, which leaves scan_en free so that the shift paths get hold
# repair too, after the B0 periods in a B0 round. The port budgets count from
# the built tree.
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# PARASITICS
# The start's SPEF (ECO_SPEF, from its final report) is read for each
# corner. Extraction in this session would order every wire of the database
# and drop the detailed router's patches (the small RECT shapes that fill
# end-of-line and minimum-area gaps): the GDS of the first B0 trial lacked
# five of them, and a detailed router started on such wires finds
# violations on every net (runs/eco_routing.rst). Vt swaps change no wire,
# so the start's parasitics hold after the repair.
proc parasitics {} {
  if {$::repair_only} {
    estimate_parasitics -placement
    return
  }
  if {![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)]} {
    error "ECO_SPEF names no SPEF of the start database"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

proc report_slack {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  summary "%s: setup WNS %.1f ps, TNS %.1f ps at SS, %d failing endpoints; hold WNS %.1f ps at FF" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
}

# CELLS
# Standard cells by name with master and placement. Fill, decap and tap cells
# are left out, and macros are fixed.
proc cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    dict set found [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
      [expr {[$master getWidth] * [$master getHeight] / 1e6}]]
  }
  return $found
}

proc slvt_share {cells} {
  set slvt 0
  dict for {name cell} $cells {
    if {[string match *_SL [lindex $cell 0]]} { incr slvt }
  }
  return [expr {100.0 * $slvt / [dict size $cells]}]
}

# Vt flavours of one cell share its layout, so a swap needs no new wires.
proc footprint {master} {
  regsub {_(L|SL|R)$} $master {} base
  return $base
}

set a0_cells [cells]
set a0_area 0.0
dict for {name cell} $a0_cells { set a0_area [expr {$a0_area + [lindex $cell 3]}] }
set area_budget [expr {0.02 * $a0_area}]
set moved_budget [expr {int(0.05 * [dict size $a0_cells])}]
summary "start: %d cells, %.1f um2, SLVT %.1f%%" [dict size $a0_cells] $a0_area [slvt_share $a0_cells]

set connections {}
set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} { dict set wired [$net getName] 1 }
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  dict set connections [$net getName] [lsort $pins]
}

parasitics
report_slack before

# Failing endpoints by register, with bit and entry numbers folded
set classes {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [[$path path] pin]]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  dict incr classes $name
}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  summary "failing before: %d at %s" $count $name
}

# REPAIR
# Fill cells stay out until routing is clean.
remove_fillers

# The resizer's area limit keeps the growth, resized cells included, within
# the budget of added cells.
set core_area [expr {[rsz::design_area] / [rsz::utilization]}]
set max_utilization [expr {100.0 * ([rsz::design_area] + $area_budget * 1e-12) / $core_area}]

# SLVT is barred when fewer cells than the move budget remain below the 35%
# share. Vt swaps are the cheapest move of the repair, which would otherwise
# spend the share first.
set slvt_headroom [expr {0.35 * [dict size $a0_cells] - [slvt_share $a0_cells] / 100.0 * [dict size $a0_cells]}]
if {$slvt_headroom < $moved_budget} {
  set_dont_use [get_lib_cells */*_SL]
  summary "SLVT barred, %.0f cells below the 35%% share" $slvt_headroom
}

# VT SWAPS
# The cells on each path that misses the margin are swapped from LVT to
# their SLVT twins, which keep every pin shape and wire, up to `limit`
# cells. This comes first, before global routing starts to record changes:
# its incremental mode drops the wires of every net on a swapped cell (60
# nets for 27 swaps on the A0 closure run).
# A cell on a path with less hold slack than ECO_HOLD_GUARD at FF keeps its
# Vt, since the swap speeds up that path too and hold buffers would need new
# wires.
proc hold_bound_cells {guard} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $guard] {
    foreach pin [[$path path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq [sta::top_instance]} continue
      set inst [sta::sta_to_db_inst $inst]
      if {$inst ne "NULL"} { dict set found [$inst getName] 1 }
    }
  }
  return $found
}

proc swap_vt_on_paths {margin limit} {
  set ::hold_bound [hold_bound_cells [setting ECO_HOLD_GUARD 15]]
  set swapped 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin]
    set candidates {}
    foreach path $paths {
      foreach pin [[$path path] pins] {
        if {[sta::is_clock $pin] || [$pin instance] in [list NULL [sta::top_instance]]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {![regsub {_L$} [[$inst getMaster] getName] {_SL} twin]} continue
        if {[dict exists $::hold_bound [$inst getName]]} continue
        dict set candidates [$inst getName] [list $inst $twin]
      }
    }
    if {![dict size $candidates]} break
    dict for {name candidate} $candidates {
      lassign $candidate inst twin
      set master [[ord::get_db] findMaster $twin]
      if {$master eq "NULL" || $swapped >= $limit} continue
      $inst swapMaster $master
      incr swapped
    }
  }
  summary "Vt swaps on failing paths: %d cells, %d left alone for hold" $swapped [dict size $::hold_bound]
}

set vt_first [expr {"vt_swap" in [split $setup_sequence ,]}]
set resizer_sequence [join [lsearch -all -inline -not -exact [split $setup_sequence ,] vt_swap] ,]
if {$vt_first} {
  swap_vt_on_paths $setup_margin [expr {max(0, int($slvt_headroom))}]
  report_slack vt_swap
}

# HOLD AT MACRO INPUTS
# Each SRAM is clocked through a line of buffers of its own
# (flow/cts_repair.tcl). Where an input of the macro misses hold, that line
# takes the SLVT twins of its buffers, which keep every wire and bring the
# macro's clock earlier (11.5 ps at FF on the upper fill buffer of A0 run 2).
# The swap is undone if setup into the macro falls below the margin.
proc lead_macro_clocks {margin} {
  set macros {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set inst [[[$path path] pin] instance]
    if {$inst eq "NULL" || $inst eq [sta::top_instance]} continue
    set inst [sta::sta_to_db_inst $inst]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
  }
  dict for {name inst} $macros {
    set base [string map {\\ {} [ _ ] _ . _} $name]
    set swapped {}
    foreach buffer [$::block getInsts] {
      if {![string match ${base}_clock_buffer* [$buffer getName]]} continue
      set master [[$buffer getMaster] getName]
      if {![regsub {_L$} $master {_SL} twin]} continue
      $buffer swapMaster [[ord::get_db] findMaster $twin]
      lappend swapped [list $buffer $master]
    }
    set cell [get_cells $name]
    set hold 1e30
    set setup 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
      set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    if {$setup < $margin} {
      foreach pair $swapped { [lindex $pair 0] swapMaster [[ord::get_db] findMaster [lindex $pair 1]] }
      summary "macro clock of %s kept: setup into it would be %.1f ps" $name $setup
    } else {
      summary "macro clock of %s led by %d SLVT buffers: inputs hold %.1f ps, setup %.1f ps" $name [llength $swapped] \
        $hold $setup
    }
  }
}

lead_macro_clocks $setup_margin

# SLEW BY VT
# A net whose loads see more than 95% of the library's 320 ps slew limit
# takes the SLVT twin of its driver, whose stronger output keeps the wire.
# After A0 run 2's routing, sign-off read 331 ps on 27 loads of one
# 91-load net that design repair had left 20% inside the limit at global
# routing.
proc repair_slew_by_vt {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq "" || [$pin instance] in [list NULL [sta::top_instance]]} continue
    set net [lindex [get_nets -quiet -of_objects $pin] 0]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {[$driver instance] in [list NULL [sta::top_instance]]} continue
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst ne "NULL"} { dict set drivers [$inst getName] $inst }
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    if {![regsub {_L$} [[$inst getMaster] getName] {_SL} twin]} {
      summary "slew: driver %s (%s) has no faster twin" $name [[$inst getMaster] getName]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
  summary "slew: %d drivers of nets over %.0f ps swapped to SLVT, %d pins left over the limit" $swapped $limit \
    [sta::max_slew_violation_count]
}

# Round 1 swaps those drivers. A later round buffers or splits the loads
# in design repair below, with ECO_SLEW_VT 0.
if {[setting ECO_SLEW_VT 1] eq "1"} {
  repair_slew_by_vt [expr {0.95 * 320}]
}

# Nets whose loads see more than `limit` ps, with their drivers, at the
# corner that reads the most.
proc report_slew_over {stage limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set nets {}
  foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} continue
    set net [lindex [get_nets -quiet -of_objects $pin] 0]
    if {$net eq ""} continue
    set net_name [get_full_name $net]
    if {[dict exists $nets $net_name] && [dict get $nets $net_name] >= $slew} continue
    dict set nets $net_name $slew
  }
  summary "%s: %d nets with a load over %.0f ps" $stage [dict size $nets] $limit
  foreach {net_name slew} [lsort -stride 2 -index 1 -real -decreasing $nets] {
    set drivers {}
    foreach driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"] {
      lappend drivers "[get_full_name $driver] ([get_property [$driver instance] ref_name])"
    }
    summary "%s: slew %.1f ps on net %s, driven by %s" $stage $slew $net_name [join $drivers ", "]
  }
}

# Global routing records every net that the repair and the legalizer touch
# from here on.
if {!$repair_only} {
  source flow/global_route.tcl
  global_route -start_incremental
}

# Sizing, Vt swaps, buffers and clones only. Pin swaps and buffer removal are
# left out, so that every A0 cell keeps its connections, buffers and clones
# aside.
set frozen_logic {-skip_pin_swap -skip_buffer_removal}
if {$repair_design} {
  set slew_target [setting ECO_SLEW_TARGET 290]
  report_slew_over "slew before design repair" $slew_target
  repair_design -slew_margin [setting ECO_SLEW_MARGIN 20] -cap_margin [setting ECO_CAP_MARGIN 20] \
    -max_utilization $max_utilization
  report_slew_over "slew after design repair" $slew_target
}

set setup_arguments [list -setup -sequence $resizer_sequence -setup_margin $setup_margin -max_utilization $max_utilization {*}$frozen_logic]
set failing [sta::endpoint_violation_count max]
if {$endpoint_limit ne "" && $failing > 0} {
  lappend setup_arguments -repair_tns [expr {min(100.0, 100.0 * $endpoint_limit / $failing)}]
}
if {$resizer_sequence ne ""} {
  repair_timing {*}$setup_arguments
}

report_slack setup

# Hold repair may add buffers up to the area limit, and in a trial round up
# to the endpoint count. It stops with an error at either limit, which the
# budget below then judges.
# Endpoints under the hold margin at FF by class: scan input, a path from
# an input port, a macro input, or another register input.
proc hold_class {path} {
  set end [[$path path] pin]
  set inst [$end instance]
  if {[string match */SI [get_full_name $end]]} { return scan }
  set start [get_property $path startpoint]
  if {$start ne "" && [$start instance] eq [sta::top_instance]} { return port }
  if {$inst ne "NULL" && $inst ne [sta::top_instance]} {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} { return macro }
  }
  return register
}

proc report_hold_classes {stage margin} {
  set classes {scan 0 port 0 macro 0 register 0}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    dict incr classes [hold_class $path]
  }
  summary "%s: endpoints under %.1f ps of hold at FF: %d scan inputs, %d from input ports, %d macro inputs, %d other" \
    $stage $margin {*}[dict values $classes]
}

report_hold_classes "hold before repair" $hold_margin
set hold_arguments [list -hold -hold_margin $hold_margin -setup_margin [setting ECO_HOLD_SETUP_MARGIN 0] \
  -max_utilization $max_utilization {*}$frozen_logic]
if {$endpoint_limit ne ""} {
  lappend hold_arguments -max_buffer_percent [expr {100.0 * $endpoint_limit / [llength [$block getInsts]]}]
}
if {[catch {repair_timing {*}$hold_arguments} message]} {
  summary "hold repair stopped: %s" $message
}
report_slack hold

# HOLD FROM INPUT PORTS
# Port budgets refer to the register nearest the mean clock arrival. With
# both corners in this session, that register is chosen for both at once,
# while sign-off times each corner alone against that corner's own mean:
# on round 2's first run this session read 10.3 ps of hold at FF from
# tp_dmd_addr[34] where sign-off read 4.8 ps. A path from an input port
# therefore gets a hold buffer beside its endpoint while this session
# reads less than ECO_PORT_HOLD_MARGIN at FF, and the buffer is kept only
# where setup at SS stays above ECO_HOLD_SETUP_MARGIN.
proc repair_port_hold {margin setup_margin cell} {
  set added 0
  set refused 0
  set units [$::block getDbUnitsPerMicron]
  for {set pass 0} {$pass < 3} {incr pass} {
    set names {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      if {[hold_class $path] eq "port"} { lappend names [get_full_name [[$path path] pin]] }
    }
    set inserted 0
    foreach name $names {
      if {[dict exists $::port_hold_refused $name]} continue
      set pin [get_pins $name]
      set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
      set buffer port_hold_buffer_[incr ::port_hold_count]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      if {[get_property $pin slack_max] < $setup_margin} {
        if {[llength [get_cells -quiet $buffer]] != 1} { error "port hold buffer $buffer not found to remove" }
        remove_buffers [list $buffer]
        dict set ::port_hold_refused $name 1
        incr refused
        continue
      }
      incr inserted
    }
    incr added $inserted
    if {!$inserted} break
  }
  summary "hold from input ports: %d buffers at %s under %.1f ps at FF, %d endpoints left for setup" $added $cell \
    $margin $refused
}

set port_hold_margin [setting ECO_PORT_HOLD_MARGIN ""]
if {$port_hold_margin ne ""} {
  set port_hold_count 0
  set port_hold_refused {}
  repair_port_hold $port_hold_margin [setting ECO_HOLD_SETUP_MARGIN 0] [setting ECO_HOLD_CELL BUFx2_ASAP7_75t_L]
  report_slack "hold from ports"
}
report_hold_classes "hold after repair" $hold_margin

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked while the
# placer runs and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $a0_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $a0_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# BUDGET
set b0_cells [cells]
set added 0
set added_area 0.0
set moved 0
set resized 0
set touched {}
dict for {name cell} $b0_cells {
  if {![dict exists $a0_cells $name]} {
    incr added
    set added_area [expr {$added_area + [lindex $cell 3]}]
    dict set touched $name 1
    continue
  }
  lassign [dict get $a0_cells $name] master location orient
  if {[lindex $cell 0] ne $master} { incr resized }
  if {[lrange $cell 1 2] ne [list $location $orient]} {
    incr moved
    dict set touched $name 1
  } elseif {[footprint [lindex $cell 0]] ne [footprint $master]} {
    dict set touched $name 1
  }
}
summary "cells: %d added, %.1f um2, %.2f%% of the A0 cell area (under 2%%); %d resized" \
  $added $added_area [expr {100.0 * $added_area / $a0_area}] $resized
summary "moved: %d instances, %.2f%% of %d (under 5%%)" $moved [expr {100.0 * $moved / [dict size $a0_cells]}] \
  [dict size $a0_cells]
summary "SLVT share: %.1f%% of %d cells (at most 35%%)" [slvt_share $b0_cells] [dict size $b0_cells]
if {$budget && ($added_area >= $area_budget || $moved > $moved_budget || [slvt_share $b0_cells] > 35.0)} {
  write_db $::env(RESULTS_DIR)/eco_over_budget.odb
  error "ECO over budget, the round stops before routing"
}

if {$repair_only} {
  write_db $::env(RESULTS_DIR)/eco_repaired.odb
  exit
}

# NETS TO REROUTE
# A net loses its wires where a pin of it was added, moved or reshaped, or
# where it gained or lost a pin. A net whose wires the repair itself dropped
# (four of them in the A0 closure run, around moves that the resizer tried
# and undid) is routed again too. Every other net keeps its wires. Each
# rerouted net keeps its reason in the property eco_reroute, which make
# check-eco reads.
proc reroute_reason {net reason} {
  set property [odb::dbStringProperty_find $net eco_reroute]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $net eco_reroute $reason
  } else {
    $property setValue $reason
  }
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set pins {}
  set changed [expr {[dict exists $wired $name] && [$net getWire] eq "NULL"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $touched [$inst getName]]} { set changed 1 }
  }
  if {!$changed && (![dict exists $connections $name] || [lsort $pins] ne [dict get $connections $name])} {
    set changed 1
  }
  if {$changed} { dict set rerouted $name $net }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  reroute_reason $net touched
}
summary "nets rerouted: %d touched by the repair" [dict size $rerouted]

global_route -end_incremental

# Signal and clock wires by net, as entry and shape counts.
proc wire_prints {} {
  set prints {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    dict set prints [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
  }
  return $prints
}

# The router's markers as type, source nets and box, one list each.
proc read_markers {path} {
  if {![file exists $path]} { error "detailed routing wrote no marker report $path" }
  set file [open $path]
  set text [read $file]
  close $file
  set markers {}
  foreach block [lrange [split [regsub -all -line {^violation type: } $text "\x01"] "\x01"] 1 end] {
    set lines [split [string trim $block] "\n"]
    set nets {}
    foreach {match net} [regexp -all -inline {net:(\S+)} [lindex $lines 1]] { lappend nets $net }
    if {![regexp {bbox = ([^\n]*)} $block -> box]} { error "marker without a box in $path: [lindex $lines 0]" }
    lappend markers [list [lindex $lines 0] $nets $box]
  }
  if {[llength $markers] != [regexp -all -line {^violation type} $text]} { error "unparsed markers in $path" }
  return $markers
}

source eco/wire_shapes.tcl
source scripts/open_block.tcl

# The wire of a net routed in another database, copied by layer, via and
# pin names.
proc copy_wire {source net} {
  set tech [[ord::get_db] getTech]
  set block [$net getBlock]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $source
  set junctions {}
  set cursor 0
  # A path starts once the next operation shows whether it has a rule.
  set pending {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {[llength $pending] && $op != $::odb::dbWireDecoder_RULE} {
      $encoder {*}$pending
      set pending {}
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        set pending [list newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set pending [list newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_SHORT {
        set pending [list newPathShort [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_VWIRE {
        set pending [list newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_RULE {
        set rule [$block findNonDefaultRule [[$decoder getRule] getName]]
        if {$rule eq "NULL" || ![llength $pending]} { error "net [$net getName]: rule [[$decoder getRule] getName] not copied" }
        $encoder {*}$pending $rule
        set pending {}
      } \
      $::odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        set cursor [expr {max($cursor, [$decoder getJunctionId])}]
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        set cursor [expr {max($cursor, [$decoder getJunctionId])}]
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set cursor [expr {max($cursor, [$decoder getJunctionId])}]
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      } \
      $::odb::dbWireDecoder_VIA {
        set cursor [expr {max($cursor, [$decoder getJunctionId])}]
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} { error "via [[$decoder getVia] getName] of net [$net getName] is not in the database" }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $::odb::dbWireDecoder_RECT {
        while {$cursor < [$source length] && ([$source getOpcode $cursor] & 31) != 14} { incr cursor }
        set offsets {}
        for {set index $cursor} {$index < $cursor + 4} {incr index} { lappend offsets [$source getData $index] }
        $encoder addRect {*}$offsets
        incr cursor 4
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      } \
      $::odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        error "net [$net getName]: wire operation $op is not copied"
      }
  }
  if {[llength $pending]} { $encoder {*}$pending }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  odb::delete_dbWireDecoder $decoder
}

proc shape_print {wire} {
  set shapes {}
  foreach shape [concat [path_shapes $wire] [patch_shapes $wire]] {
    lassign $shape kind object
    lappend shapes [list $kind [$object getName] {*}[lrange $shape 2 end]]
  }
  return [lsort $shapes]
}

# Box of a wire's segments and vias.
proc wire_box {wire} {
  set box {}
  foreach shape [path_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set corners [list $x $y $x $y]
    } else {
      set corners [lrange $shape 2 5]
    }
    if {![llength $box]} { set box $corners; continue }
    lassign $box x0 y0 x1 y1
    lassign $corners a0 b0 a1 b1
    set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
  return $box
}

proc overlap {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other a0 b0 a1 b1
  return [expr {$x1 >= $a0 && $x0 <= $a1 && $y1 >= $b0 && $y0 <= $b1}]
}

# Wired nets with a shape that overlaps one of the boxes. A box may name a
# layer as its fifth element, and then only wires on that layer and vias
# with a shape on it count.
set via_layers {}
proc nets_in_boxes {boxes} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    foreach shape [path_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        set via [lindex $shape 1]
        if {![dict exists $::via_layers $via]} {
          dict set ::via_layers $via [lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]]
        }
        set layers [dict get $::via_layers $via]
        set corners [concat [lrange $shape 2 3] [lrange $shape 2 3]]
      } else {
        set layers [list [[lindex $shape 1] getName]]
        set corners [lrange $shape 2 5]
      }
      set hit 0
      foreach box $boxes {
        set layer [lindex $box 4]
        if {($layer eq "" || $layer in $layers) && [overlap $box $corners]} { set hit 1; break }
      }
      if {$hit} {
        dict set found [$net getName] $net
        break
      }
    }
  }
  return $found
}

# Wired nets with a shape within `margin` of a cell.
proc nets_near {inst margin} {
  set bounds [$inst getBBox]
  set box [list [expr {[$bounds xMin] - $margin}] [expr {[$bounds yMin] - $margin}] \
    [expr {[$bounds xMax] + $margin}] [expr {[$bounds yMax] + $margin}]]
  return [nets_in_boxes [list $box]]
}

# The held nets that markers on rerouted nets point to, each with the
# marker's text. A held net that a marker names is taken. A marker that
# names no held net can still stand against a held wire, since an
# end-of-line keep-out names only the net of the line end, so the held
# nets with a shape on its layer within `margin` of its box are taken for
# it. Supply
# nets are never taken.
proc held_in_markers {markers margin} {
  set found {}
  set boxes {}
  set texts {}
  set units [$::block getDbUnitsPerMicron]
  foreach marker $markers {
    lassign $marker type nets box
    set mine 0
    foreach name $nets {
      if {[dict exists $::rerouted $name]} { set mine 1 }
    }
    if {!$mine} continue
    set named 0
    foreach name $nets {
      if {[dict exists $::rerouted $name]} continue
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { error "marker names net $name, which is not in the database" }
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set found [$net getName] "$type between [join $nets {, }]"
      set named 1
    }
    if {$named} continue
    if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $box -> x0 y0 x1 y1 layer]} {
      error "marker box not read: $box"
    }
    lappend boxes [list [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin}] \
      [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin}] $layer]
    lappend texts "$type on [join $nets {, }] at $box"
  }
  if {![llength $boxes]} { return $found }
  dict for {name net} [nets_in_boxes $boxes] {
    if {[dict exists $::rerouted $name] || [dict exists $found $name]} continue
    lassign [wire_box [$net getWire]] a0 b0 a1 b1
    foreach box $boxes text $texts {
      if {[overlap $box [list $a0 $b0 $a1 $b1]]} {
        dict set found $name $text
        break
      }
    }
  }
  return $found
}

# DETAILED ROUTING
# A repair that changes no pin shape (Vt swaps only) leaves nothing to
# reroute, and the detailed router is not started. ECO_ROUTE 0 stops a
# round that needs new wires, for a stage that must keep every wire.
# On the whole database the router checks and rips up the kept wires too:
# on round 2 it took 26 minutes and 28 GB an iteration, found markers in
# kept wires that never cleared, and stopped on pins of kept nets without
# an access point (DRT-1231, runs/eco_routing.rst). So the rerouted nets
# are routed in a session of their own (eco/route_nets.tcl), in which
# every other net is fixed special metal, and their wires are copied back.
# The router does not judge corner spacing against special wires (14
# corner-spacing markers in sign-off on round 2's first run, each between
# a new wire and a held one). So each attempt is followed by the router's
# check of the copied result around every rerouted net
# (eco/check_routes.tcl, which keeps only markers that show at two tile
# sizes). A held net that such a marker or one of the router's own points
# to stays an ordinary net with its wire in the next attempt, which the
# router may rip up and route again. The round ends when no marker on a
# rerouted net points to a held net that is not ordinary already. Nets wired
# within ECO_ACCESS_MARGIN of a cell whose pin has no access point lose
# their wires. There are at most ECO_ROUTE_ATTEMPTS attempts.
if {[dict size $rerouted] && [setting ECO_ROUTE 0] ne "1"} {
  write_db $::env(RESULTS_DIR)/eco_unrouted.odb
  error "[dict size $rerouted] nets need new wires, and ECO routing is off (ECO_ROUTE)"
} elseif {[dict size $rerouted]} {
  set attempts [setting ECO_ROUTE_ATTEMPTS 8]
  set units [$block getDbUnitsPerMicron]
  set access_margin [expr {int([setting ECO_ACCESS_MARGIN 0.5] * $units)}]
  set check_margin [expr {int([setting ECO_CHECK_MARGIN 1.0] * $units)}]
  set marker_margin [expr {int([setting ECO_MARKER_MARGIN 0.1] * $units)}]
  set threads [setting ECO_ROUTE_THREADS $::env(NUM_CORES)]
  set access 0
  set near {}
  set before [wire_prints]
  set ::env(ECO_ROUTE_IN) $::env(RESULTS_DIR)/eco_route_in.odb
  set ::env(ECO_ROUTE_NETS) $::env(RESULTS_DIR)/eco_route_nets.txt
  set ::env(ECO_ROUTE_NEAR) $::env(RESULTS_DIR)/eco_route_near.txt
  set ::env(ECO_ROUTE_OUT) $::env(RESULTS_DIR)/eco_route_out.odb
  set ::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/eco_route_drc.rpt
  set ::env(ECO_ROUTE_ITERATIONS) $route_iterations
  set ::env(ECO_CHECK_IN) $::env(RESULTS_DIR)/eco_check_in.odb
  set ::env(ECO_CHECK_BOXES) $::env(RESULTS_DIR)/eco_check_boxes.txt
  set ::env(ECO_CHECK_DRC) $::env(REPORTS_DIR)/eco_check_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    write_db $::env(ECO_ROUTE_IN)
    foreach {name list} [list $::env(ECO_ROUTE_NETS) $rerouted $::env(ECO_ROUTE_NEAR) $near] {
      set file [open $name w]
      puts $file [join [dict keys $list] "\n"]
      close $file
    }
    file delete -force $::env(ECO_ROUTE_OUT) $::env(ECO_ROUTE_DRC)
    set log $::env(LOG_DIR)/6_0_eco_route_$attempt.log
    set start [clock seconds]
    set failed [catch {exec [setting OPENROAD_EXE openroad] -no_init -no_splash -exit -threads $threads \
      eco/route_nets.tcl > $log 2>@1}]
    set file [open $log]
    set text [read $file]
    close $file
    summary "routing attempt %d: %d nets, %d held as ordinary nets, %s after %d s at %d threads" $attempt \
      [dict size $rerouted] [dict size $near] [expr {$failed ? "stopped" : "done"}] [expr {[clock seconds] - $start}] \
      $threads
    foreach {line held} [regexp -all -inline -line {^ECO ROUTE held nets: (.*)$} $text] {
      summary "routing attempt %d: held as special %s" $attempt $held
    }
    foreach {line count} [regexp -all -inline -line {Number of violations = ([0-9]+)\.} $text] {
      summary "routing attempt %d: %d violations after an iteration" $attempt $count
    }
    foreach {line memory} [regexp -all -inline -line {peak = ([0-9.]+) \(MB\)} $text] {}
    if {[info exists memory]} { summary "routing attempt %d: peak memory %.0f MB" $attempt $memory }

    if {$failed} {
      set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $text]
      if {![llength $pins] || $attempt >= $attempts} {
        write_db $::env(RESULTS_DIR)/eco_unrouted.odb
        error "ECO routing stopped, see $log"
      }
      foreach {line pin} $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "DRT-1231 names pin $pin, which is not in the database" }
        set freed 0
        dict for {name net} [nets_near $inst $access_margin] {
          if {[dict exists $rerouted $name]} continue
          if {![llength [$net getGuides]]} { error "net $name beside $pin has no route guide to route it again" }
          odb::dbWire_destroy [$net getWire]
          dict set rerouted $name $net
          dict unset near $name
          reroute_reason $net "pin access"
          incr access
          incr freed
        }
        summary "pin access: %s has no access point, %d wired nets beside its cell lose their wires" $pin $freed
        if {!$freed} { error "DRT-1231 on pin $pin, and no net beside its cell is left to free" }
      }
      continue
    }

    # Wires back from the routing session. A held net that the router
    # changed joins the rerouted ones.
    set routed_block [open_block $::env(ECO_ROUTE_OUT)]
    dict for {name net} $rerouted {
      set source [$routed_block findNet $name]
      if {$source eq "NULL" || [$source getWire] eq "NULL"} { error "net $name came back from routing without wires" }
      copy_wire [$source getWire] $net
      if {[shape_print [$net getWire]] ne [shape_print [$source getWire]]} { error "net $name: wire copied wrongly" }
    }
    dict for {name print} $near {
      set net [$block findNet $name]
      set source [$routed_block findNet $name]
      if {$source eq "NULL" || [$source getWire] eq "NULL"} { error "held net $name came back from routing without wires" }
      if {[shape_print [$source getWire]] eq $print} continue
      copy_wire [$source getWire] $net
      dict set rerouted $name $net
      dict unset near $name
      reroute_reason $net "router marker"
    }
    odb::dbDatabase_destroy [$routed_block getDataBase]
    set markers [read_markers $::env(ECO_ROUTE_DRC)]

    # The router's check of the copied wires, in boxes around the rerouted
    # nets, overlapping boxes merged.
    set boxes {}
    dict for {name net} $rerouted {
      lassign [wire_box [$net getWire]] x0 y0 x1 y1
      set box [list [expr {$x0 - $check_margin}] [expr {$y0 - $check_margin}] \
        [expr {$x1 + $check_margin}] [expr {$y1 + $check_margin}]]
      set merged 1
      while {$merged} {
        set merged 0
        set kept {}
        foreach other $boxes {
          if {[overlap $box $other]} {
            lassign $box x0 y0 x1 y1
            lassign $other a0 b0 a1 b1
            set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
            set merged 1
          } else {
            lappend kept $other
          }
        }
        set boxes $kept
      }
      lappend boxes $box
    }
    write_db $::env(ECO_CHECK_IN)
    set file [open $::env(ECO_CHECK_BOXES) w]
    puts $file [join $boxes "\n"]
    close $file
    set start [clock seconds]
    if {[catch {exec [setting OPENROAD_EXE openroad] -no_init -no_splash -exit -threads $threads \
        eco/check_routes.tcl > $::env(LOG_DIR)/6_0_eco_check_$attempt.log 2>@1}]} {
      error "the check of the routed ECO nets failed, see $::env(LOG_DIR)/6_0_eco_check_$attempt.log"
    }
    set checked [read_markers $::env(ECO_CHECK_DRC)]
    set file [open $::env(LOG_DIR)/6_0_eco_check_$attempt.log]
    set text [read $file]
    close $file
    if {![regexp -line {^ECO CHECK markers: (.*)$} $text -> counts]} {
      error "the check of the routed ECO nets gave no marker counts, see $::env(LOG_DIR)/6_0_eco_check_$attempt.log"
    }
    summary "routing attempt %d: router's check in %d boxes, %d markers (%s), in %d s" $attempt [llength $boxes] \
      [llength $checked] $counts [expr {[clock seconds] - $start}]

    set held {}
    dict for {name text} [held_in_markers [concat $markers $checked] $marker_margin] {
      if {![dict exists $near $name]} { dict set held $name $text }
    }
    if {![dict size $held] || $attempt >= $attempts} break
    dict for {name text} $held {
      summary "routing attempt %d: %s, held net %s stays an ordinary net" $attempt $text $name
      dict set near $name [shape_print [[$block findNet $name] getWire]]
    }
  }

  set changed 0
  dict for {name print} [wire_prints] {
    if {[dict exists $rerouted $name] || [dict get $before $name] eq $print} continue
    summary "kept net %s changed its wire during routing" $name
    incr changed
  }
  if {$changed} { error "$changed kept nets changed their wires" }

  # The router's markers and the check's markers that name a rerouted net
  # fail the round. The check's other markers lie in kept wires alone.
  set own {}
  set kept {}
  foreach marker [concat $markers $checked] {
    lassign $marker type nets box
    set mine 0
    foreach name $nets {
      if {[dict exists $rerouted $name]} { set mine 1 }
    }
    if {$mine} { lappend own $marker } else { dict incr kept $type }
  }
  summary "routing: %d markers on rerouted nets after %d attempts" [llength $own] $attempt
  dict for {type count} $kept {
    summary "routing: %d markers of %s on kept wires only" $count $type
  }
  foreach marker [lrange $own 0 19] {
    summary "routing: marker %s on %s at %s" {*}$marker
  }
  if {[llength $own] || ![design_is_routed]} {
    write_db $::env(RESULTS_DIR)/eco_unrouted.odb
    error "ECO routing is not clean"
  }
  set by_marker 0
  dict for {name net} $rerouted {
    set reason [odb::dbStringProperty_find $net eco_reroute]
    if {[$reason getValue] eq "router marker"} { incr by_marker }
  }
  summary "nets rerouted: %d, %d touched by the repair, %d freed for pin access, %d moved beside router markers" \
    [dict size $rerouted] [expr {[dict size $rerouted] - $access - $by_marker}] $access $by_marker
} else {
  summary "routing: no net to reroute, every A0 wire kept, detailed routing skipped"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_1_fill.v

# A second extraction in this session finds nothing to extract, so the
# stock final stage extracts and times the result.
