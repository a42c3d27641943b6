Runs
====

One row per flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) against 1.156 ns, with placement parasitics and ideal
clocks, and rests in part on the SRAMs' typical-only timing models (estimate).
Hold, overflow and DRC are not measured before routing.

=========================  ============  ========  ========  ====  ========  ===  =========  ===========================
run                        stage         WNS (ps)  TNS (ps)  hold  overflow  DRC  area um2   record
=========================  ============  ========  ========  ====  ========  ===  =========  ===========================
48 entries                 placement     -90.4     -940.3    n/r   n/r       n/r  9,029      first_placement.rst
40 entries                 placement     +11.4     0         n/r   n/r       n/r  n/r        first_placement.rst
36 entries                 placement     +24.7     0         n/r   n/r       n/r  n/r        first_placement.rst
32 entries                 placement     +12.0     0         n/r   n/r       n/r  7,616      first_placement.rst
=========================  ============  ========  ========  ====  ========  ===  =========  ===========================

Area is the cell area with scan flops, without macros (4,868 um2). "n/r" is
not reached or not recorded in that run.
