# One corner and mode, or the corner-free views, in each session. With both
# corners loaded the fast timing model takes the slow clock-to-output and
# hides hold misses at the top.
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_DB)
set out $::env(VIEW_DIR)
set name akermanite_fq

# CORNER-FREE VIEWS
if {$::env(VIEW_CORNER) eq "none"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$name.v
  write_abstract_lef -bloat_occupied_layers $out/$name.abstract.lef

  # M7 in the LEF is the top's view of the reservation. The bands stay open
  # for its mesh wires, and the rest of M7, where our own wires and straps
  # run, is obstructed.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $bands] < 3} { error "the reserved M7 bands are missing" }
  set open_from [$die xMin]
  set rects {}
  foreach band [lsort -integer -index 0 $bands] {
    lappend rects [list $open_from [lindex $band 0]]
    set open_from [lindex $band 1]
  }
  lappend rects [list $open_from [$die xMax]]

  set file [open $out/$name.abstract.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} { set in_obs 1 }
    if {$in_obs && $word eq "LAYER"} { set skip [expr {[lindex [string trim $line] 1] eq "M7"}] }
    if {$in_obs && $word eq "END"} {
      lappend kept "    LAYER M7 ;"
      foreach rect $rects {
        lassign $rect x1 x2
        lappend kept [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($x1) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
          [expr {double($x2) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
      }
      set in_obs 0
      set skip 0
    }
    if {!$skip} { lappend kept $line }
  }
  set file [open $out/$name.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "LEF: M7 obstructed outside [llength $bands] open bands"
} else {
  # CORNER VIEWS
  # The parasitics are read ahead of the SDC, so that the register which the
  # port delays refer to is chosen from the extracted clock arrivals.
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $out/${name}_$corner.spef
  }
  read_spef $out/${name}_$corner.spef

  # The hand-off SDC leaves out the driving cell and the output load, which
  # the top supplies. The model would otherwise count the driver into every arc.
  set ::hand_off 1
  set ::clock_tree_built 1
  foreach sdc $::env(VIEW_SDC) { read_sdc $sdc }
  write_sdc -no_timestamp $out/${name}_${mode}_$corner.sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # CROSSING SLACK
  # Worst slack each way between clk and ctl_clk, for the pin-to-pin skew
  # that the block takes. The Liberty model cannot show these paths.
  if {$mode eq "func"} {
    set file [open $out/${name}_crossing_$corner.txt w]
    foreach {from to} {clk ctl_clk ctl_clk clk} {
      foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
        if {[llength $paths] != 1} { error "no $delay path from $from to $to" }
        set path [lindex $paths 0]
        puts $file [format "%s %s %s %.1f %s" $from $to $delay [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    close $file
  }

  # The timing model is of the functional mode only.
  if {$mode eq "func"} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
  }
}
