read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# NETLIST
# Fill, tap and decap cells have no function, so a routed database is
# written without them.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $out/akermanite_fq.v

# MASTERS
set masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $physical $name]} { dict set masters $name 1 }
}
set file [open $out/masters.txt w]
puts $file [join [lsort [dict keys $masters]] \n]
close $file

# The SI pins, and scan_out ports, that a net reaches through buffers and
# inverters, each with the number of inverters and of buffers on the way.
proc reached {net} {
  set found {}
  set nets [list [list $net 0 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverters buffers
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inverters $buffers] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverters $buffers]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set inverting [string match INV* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [list [$output getNet] [expr {$inverters + $inverting}] [expr {$buffers + !$inverting}]]
          }
        }
      }
    }
  }
  return $found
}

# CHAINS
# Each line gives a chain's length, the inverters between its flops and ports,
# and its flops from scan_in to scan_out.
set file [open $out/chains.txt w]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set inverters 0
  set buffers 0
  set order {}
  while 1 {
    set next {}
    foreach item [reached $net] {
      if {[lindex $item 0] eq "flop" || [string match scan_out* [lindex $item 1]]} { lappend next $item }
    }
    if {[llength $next] != 1} {
      error "chain $k: [llength $next] scan loads after [llength $order] flops"
    }
    lassign [lindex $next 0] kind load inverting buffering
    incr inverters $inverting
    incr buffers $buffering
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$k\]"} { error "chain $k ends at $load" }
      break
    }
    set master [[$load getMaster] getName]
    if {![string match SDFH* $master]} { error "chain $k: [$load getName] is a $master, not a rising-edge SDFH" }
    if {[llength $order] > 100000} { error "chain $k does not end" }
    lappend order [$load getName]
    set net [[$load findITerm QN] getNet]
  }
  puts $file [list $k [llength $order] $inverters $order]
  puts "Scan: chain $k, [llength $order] flops, $inverters inverters, $buffers buffers"
}
close $file
