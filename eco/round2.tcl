# SETTINGS
# Margins past round 1, on its database. Every net whose loads see more
# than 290 ps (10% inside the 320 ps limit) is buffered or has its loads
# split by design repair, which aims 12% inside the limit since the new
# wires are estimated until the final extraction. Hold buffers go in
# wherever hold at FF is under 8 ps, 2 ps past the target of 6 ps, and may
# not take setup under 8 ps. Setup paths under 10 ps get SLVT twins as in
# round 1. The new nets are routed with every other wire held.
set ::env(ECO_SETUP_MARGIN) 10
set ::env(ECO_SETUP_SEQUENCE) vt_swap
set ::env(ECO_SLEW_VT) 0
set ::env(ECO_REPAIR_DESIGN) 1
set ::env(ECO_SLEW_TARGET) 290
set ::env(ECO_SLEW_MARGIN) 12
set ::env(ECO_CAP_MARGIN) 10
set ::env(ECO_HOLD_MARGIN) 8
set ::env(ECO_HOLD_SETUP_MARGIN) 8
# Paths from input ports read 5.5 ps more hold here than in sign-off (10.3
# against 4.8 ps on tp_dmd_addr[34] at FF), so they are repaired to 14 ps.
set ::env(ECO_PORT_HOLD_MARGIN) 14
set ::env(ECO_ROUTE) 1
set ::env(ECO_BUDGET) 1

source eco/repair.tcl
