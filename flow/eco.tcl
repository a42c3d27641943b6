source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]

# CONSTRAINTS
# The port budgets count from the built tree, as after the clock tree stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# PARASITICS
# The nets are extracted and the SPEF is read for each corner.
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

define_process_corner -ext_model_index 0 X
extract $::env(OBJECTS_DIR)/eco_before.spef
report_slack before

# INCREMENTAL ROUTING
remove_fillers
source flow/global_route.tcl
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# PORT BUFFERS
# Scan stitching joined some scan_in and scan_out ports straight to a flop
# pin, and buffer_ports passed over them. Each such port gets a buffer of its
# own beside its pin. Ports held by a tie cell never switch and are left out.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match TIE* $master]} { set bare 0; break }
    if {![string match BUF* $master]} { set bare 1 }
  }
  if {!$bare} continue

  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set port_net [odb::dbNet_create $block ${name}_port]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  incr port_buffers
  puts "ECO port buffer $name on [$bterm getName]"
}

# SLEW
# The margin takes the limit of 320 ps down to 288 ps, which leaves room for
# the typical corner and for sign-off's own extraction, neither of which is
# loaded here.
repair_design -slew_margin 10 -cap_margin 10

# TIMING
# Sizing, Vt swaps and buffers only, so that the logic stays as frozen.
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 15 -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_slack repaired

# PLACEMENT
# Only new and resized cells are legalized. Every other cell is locked while
# the placer runs and placed again after it.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
# Every signal net on a new, resized or moved cell loses its wires, since its
# pins changed or moved.
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set rerouted [$net getName] $net }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "ECO cells: %d added (%d port buffers), %d resized, %d nets rerouted" \
  $added $port_buffers $resized [dict size $rerouted]]

global_route -end_incremental

# DETAILED ROUTING
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr antenna_rounds
}
if {![design_is_routed]} { error "ECO: the design has unrouted nets" }

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# RESULT
extract $::env(OBJECTS_DIR)/eco_after.spef
report_slack after
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "ECO SLVT share: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
