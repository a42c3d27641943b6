Runs
====

One row per flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) against 1.156 ns and rests in part on the SRAMs'
typical-only timing models (estimate). Placement rows have placement
parasitics and ideal clocks. From the clock tree on, clocks are propagated,
hold is at the fast corner, and parasitics come from placement after the
tree and from the global routes after global routing. DRC is not measured
before detailed routing.

=========================  ============  ========  ========  ====  ========  ===  =========  ===========================
run                        stage         WNS (ps)  TNS (ps)  hold  overflow  DRC  area um2   record
=========================  ============  ========  ========  ====  ========  ===  =========  ===========================
48 entries                 placement     -90.4     -940.3    n/r   n/r       n/r  9,029      first_placement.rst
40 entries                 placement     +11.4     0         n/r   n/r       n/r  n/r        first_placement.rst
36 entries                 placement     +24.7     0         n/r   n/r       n/r  n/r        first_placement.rst
32 entries                 placement     +12.0     0         n/r   n/r       n/r  7,616      first_placement.rst
SRAM clock on leaf net     clock tree    +2.8      0         -101  n/r       n/r  n/r        first_route.rst
SRAM clock via own buffer  clock tree    +2.8      0         +9.2  n/r       n/r  8,542      first_route.rst
SRAM clock via own buffer  global route  +0.7      0         +9.6  0         n/r  8,571      first_route.rst
=========================  ============  ========  ========  ====  ========  ===  =========  ===========================

Area is the cell area with scan flops, without macros (4,868 um2) and taps.
"n/r" is not reached or not recorded in that run. Hold is in ps. The run with the
SRAM clocks on a leaf net was stopped during hold repair.
