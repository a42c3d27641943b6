# SETTINGS
# On a trial on a globally routed copy, the resizer's own figures after the
# repair were better than a fresh estimate of the same placement, so setup is
# repaired 10 ps beyond the B0 period. Hold keeps the shared 5 ps margin, and
# the budget stops the round at the B0 limits.
set ::env(ECO_SETUP_MARGIN) 10
set ::env(ECO_BUDGET) 1

source eco/repair.tcl
