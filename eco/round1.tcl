# SETTINGS
# Setup is repaired 10 ps beyond the B0 period, by Vt swaps alone: an LVT
# cell on a path that misses the margin takes its SLVT twin, which keeps
# every pin shape and wire, within the 35% SLVT share. Hold is repaired
# with no margin beyond the constraints, and a hold buffer stops the round,
# so that every A0 wire stays. Buffers and their new wires come in round 2.
# The budget stops the round at the B0 limits.
set ::env(ECO_SETUP_MARGIN) 10
set ::env(ECO_SETUP_SEQUENCE) vt_swap
set ::env(ECO_REPAIR_DESIGN) 0
set ::env(ECO_HOLD_MARGIN) 0
set ::env(ECO_BUDGET) 1

source eco/repair.tcl
