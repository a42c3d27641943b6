# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and macros. M6 carries
# VDD and VSS half a pitch apart so that the M8 straps above can lie on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# M7 straps stand in the gaps between the reserved M7 bands, one pair a gap,
# and carry the via stacks from M6 up to M8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} { lappend bands [$box xMin] }
}
set bands [lsort -integer $bands]
if {[llength $bands] < 2} { error "the reserved M7 bands are missing" }
set band_period [expr {([lindex $bands 1] - [lindex $bands 0]) / double($dbu)}]
set m7_width 0.544
set m7_spacing 1.456
set m7_offset [expr {([lindex $bands 0] / 2.0 - [[$block getCoreArea] xMin]) / $dbu - $m7_width - $m7_spacing / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_period -offset $m7_offset

# Each M8 strap is centred on an M6 strap of its own net, every other M6 pair.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 10.8 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays break the rules of the GDS wires.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars across each macro; the M5 straps take them.
set macro_halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x32} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

# WAITER MACROS
# Static IR drop is worst at the four waiter macros, which draw as much as
# the larger SRAMs through eight short M4 bars, under the reserved M7 band
# from 9.52 um: their current reaches M7 only at the strap pair at 5.2 um, to
# which it runs along M6. On the A0 closure run's database, with its grid
# rebuilt for each variant and sign-off's instance power, the VDD drop was
# 2.69% with the core straps alone, 3.02% with M5 straps at 1.8 um over the
# macros (which cut the core M5 straps that reached the M6 straps around
# them), 2.59% adding M6 pairs at 2.7 um, and 2.26% (VSS 1.77%) with M6
# pairs at 1.8 um (runs/ir_grid.rst). The M6 pairs over the macros are at
# 1.8 um, as the M5 straps.
define_pdn_grid -name waiter_sram -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo $macro_halo
add_pdn_stripe -grid waiter_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid waiter_sram -layer M6 -width 0.288 -spacing 0.612 -pitch 1.8 -offset 0.513
add_pdn_connect -grid waiter_sram -layers {M4 M5}
add_pdn_connect -grid waiter_sram -layers {M5 M6}
add_pdn_connect -grid waiter_sram -layers {M6 M7} -cut_pitch 0.078
