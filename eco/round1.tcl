# SETTINGS
# Setup is repaired 10 ps beyond the B0 period, by Vt swaps alone: an LVT
# cell on a path that misses the margin takes its SLVT twin, which keeps
# every pin shape and wire, within the 35% SLVT share. Sizing and buffering
# would need new wires, which the detailed router cannot yet lay on this
# design (runs/eco_routing.rst). Hold is repaired with no margin beyond the
# constraints, and a hold buffer stops the round. The budget stops the round
# at the B0 limits.
set ::env(ECO_SETUP_MARGIN) 10
set ::env(ECO_SETUP_SEQUENCE) vt_swap
set ::env(ECO_REPAIR_DESIGN) 0
set ::env(ECO_HOLD_MARGIN) 0
set ::env(ECO_BUDGET) 1

source eco/repair.tcl
