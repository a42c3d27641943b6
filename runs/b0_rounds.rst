B0 rounds
=========

The delivered B0 starts from the A0 database of release 1.3
(``runs/release.rst``), the closure ECO's result, and raises the periods to 1.111 ns (``clk``) and
2.222 ns (``ctl_clk``). Each round is ``eco/roundN.tcl`` on the database
that the round before left, run by ``make b0`` in the clean clone of that
run, followed by the stock final report and GDS. The sections below record
the rounds as first run on A0 run 2's database (``runs/a0_run2.rst``), and
the round table gives the rows of every build since.

A0 at 1.111 ns
--------------

The round's own timing of the A0 database at the B0 periods, with the A0
final report's SPEF:

.. code-block:: text

    ECO before: setup WNS -27.2 ps, TNS -3522.2 ps at SS, 346 failing endpoints; hold WNS 3.9 ps at FF
    ECO failing before: 253 at u_lookup.g_entry[*].u_entry.addr[*]
    ECO failing before: 51 at u_lookup.g_entry[*].u_entry.source[*]
    ECO failing before: 16 at u_lookup.g_entry[*].u_entry.waiters[*]
    ECO failing before: 10 at u_issue.ms_req_addr[*]
    ECO failing before: 4 at u_lookup.g_entry[*].u_entry.state[*]
    ECO failing before: 3 at u_lookup.g_entry[*].u_entry.valid
    ECO failing before: 3 at u_lookup.g_entry[*].u_entry.mergeable
    ECO failing before: 2 at u_fill.u_line_high.u_macro/addr_in[*]

and one endpoint each at ``u_lookup.waiter_write_slot``, ``u_lookup.head1``,
``u_fill.waiter_read_count`` and an entry's ``promoted`` flag. The SLVT share
was 8.8%. Nine in ten of the misses are the lookup loop, from the demand
register through the match into the entry array, as on the A0 closure
run. The gap is within what Vt swaps can close, so the A0 flow carries no
further setup margin.

Round 1
-------

Vt swaps on every LVT cell of a path that misses 1.111 ns by less than
10 ps of margin, except cells on a path with under 15 ps of hold slack at
FF, then hold repair with no margin, which found nothing to repair:

.. code-block:: text

    ECO Vt swaps on failing paths: 601 cells, 2632 left alone for hold
    ECO vt_swap: setup WNS 10.8 ps, TNS 0.0 ps at SS, 0 failing endpoints; hold WNS 3.9 ps at FF
    ECO cells: 0 added, 0.0 um2, 0.00% of the A0 cell area (under 2%); 601 resized
    ECO moved: 0 instances, 0.00% of 60963 (under 5%)
    ECO SLVT share: 9.8% of 60963 cells (at most 35%)
    ECO nets rerouted: 0, 0 of them for pin access

``signoff run`` of the B0 configuration on round 1, beside A0's in the
same ``make signoff``:

.. code-block:: text

    SIGNOFF PASS akermanite_fq_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.010805 ns, u_lookup.demand_addr[20]$_DFF_P_/QN to u_lookup.g_entry[25].u_entry.source[0]$_DFFE_PP_/D
    slack hold/func/FF 0.003866 ns, u_fill.group0_req[0][26]$_DFFE_PP_/QN to u_fill.group1_addr[4]$_DFF_P_/SI
    frozen logic 0 changes, pins 0 changes, outline 0 changes, clock_tree 0 changes
    goals cells_moved_pct 0 (at most 5)
    ir drop/VDD 2.3334 % (at most 3), 16.3 mV at u_waiters.g_bank[3].u_sram.u_macro
    power total 56.54 mW on the run test=workload, mode func, corner TT
    equiv registers 8898 of 8898 registers' next states proved equal to the synthesised netlist
    rtl registers 8932 of 8976 registers' next states proved equal to the RTL

Round 1 is proved equivalent to the synthesized netlist of the frozen RTL
at every point. Against the RTL itself, 44 of 28,499 compare points (bit 5
of 6-bit entry numbers, always 0 with 32 entries) rest on 20,000 random
cycles with no difference, as for A0 (``runs/closure_diagnosis.rst``).

``make check-eco`` passed (0 cells added, 0.00% of the A0 cell area of
8,573.2 um2, macros and grid unchanged, 61,934 nets with the same wires),
and so did the scan shift of the B0 netlist and ``make check-views-b0``.

Round 2
-------

``eco/round2.tcl`` on round 1, for margin only: design repair on every
net whose loads see more than 290 ps (aiming 12% inside 320 ps, since the
new wires are estimated until the final extraction), hold repair to 8 ps
at FF, a hold buffer beside the endpoint of every path from an input port
that the session reads under 14 ps at FF (``runs/eco_routing.rst`` gives
the 5.5 ps by which this session reads port paths better than sign-off),
and Vt swaps on setup paths under 10 ps, of which there were none. The new
nets are routed with every other wire held. It ran as run t4a on a copy of
release 1.0's round 1 (A0 run 2, commit ``b40d1ae``) with the A0 route
guides put back by net name, from the scripts of commit ``858b285`` with
at most five routing attempts (the make rule allows eight; the run used
four), at 12 threads:

.. code-block:: text

    ECO slew before design repair: slew 317.1 ps on net net8441, driven by place8444/Y (BUFx5_ASAP7_75t_SL)
    ECO slew after design repair: 0 nets with a load over 290 ps
    ECO hold before repair: endpoints under 8.0 ps of hold at FF: 7 scan inputs, 0 from input ports, 0 macro inputs, 0 other
    ECO hold from input ports: 16 buffers at BUFx2_ASAP7_75t_L under 14.0 ps at FF, 0 endpoints left for setup
    ECO cells: 25 added, 2.3 um2, 0.03% of the A0 cell area (under 2%); 0 resized
    ECO moved: 0 instances, 0.00% of 60963 (under 5%)
    ECO SLVT share: 9.8% of 60988 cells (at most 35%)
    ECO routing: 0 markers on rerouted nets after 4 attempts
    ECO nets rerouted: 73, 50 touched by the repair, 0 freed for pin access, 23 moved beside router markers

Design repair buffered two nets (RSZ-0038): net8441, 317.1 ps on its loads
behind ``place8444`` (``BUFx5_ASAP7_75t_SL``), 56 of whose loads now hang on
``load_slew13379`` (``BUFx16f_ASAP7_75t_L``), and net9458, under 290 ps but
over the repair's own 12% margin, 48 of whose loads hang on ``wire13380`` (the
same cell). Of the 23 hold buffers, 7 went on the seven scan endpoints (``SI``)
under 8 ps, and 16 on paths from input ports (the resizer placed none
there, since it read them over 8 ps). No driver changed its Vt.

``signoff run`` of the B0 configuration on run t4a's round 2 (its own
``--out``, six jobs, beside other runs):

.. code-block:: text

    SIGNOFF PASS akermanite_fq_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    slack setup/func/SS 0.010801 ns, u_lookup.demand_addr[20]$_DFF_P_/QN to u_lookup.g_entry[25].u_entry.source[0]$_DFFE_PP_/D
    slack hold/func/FF 0.006819 ns, scan_in[15] to u_throttle.g_source[4].average[42]$_DFF_P_
    max slew 0.269863 ns at _064996_/A1 (SS); 0.268742 ns at place8235/A (FF)
    frozen logic 0 changes, pins 0 changes, outline 0 changes, clock_tree 0 changes
    goals cells_moved_pct 0 (at most 5)
    figures cells_added 25, cells_moved 0, cells_resized 601, nets_rerouted 73, router_violations 0, drc_violations 0
    ir drop/VDD 2.3334 % (at most 3), 16.3 mV at u_waiters.g_bank[3].u_sram.u_macro
    power total 56.54 mW
    equiv registers 8898 of 8898 registers' next states proved equal to the synthesised netlist
    rtl registers 8932 of 8976 registers' next states proved equal to the RTL

Every target of the round is met: hold at FF +6.8 ps (at least +6), slew
0.270 ns at every corner (at most 0.29), setup +10.8 ps with TNS 0 (at
least +5), 0.03% of the A0 cell area added (under 2%), no instance moved
(under 5%), SLVT 9.8% (at most 35%). The worst hold is now a scan input
port on ``ctl_clk``, which the ECO classes as a scan path and repairs to
8 ps by its own figures only; the 13 ``tp_dmd_addr`` paths that sign-off
had read at +4.8 to +5.9 ps on run t3c now carry a hold buffer each. The
cells_resized figure counts round 1's 601 swaps, since the frozen check
compares with A0.

Equivalence and the frozen check passed as above, with the same 44 points
on random cycles against the RTL as round 1. ``make check-eco`` against
release 1.0's A0 database passed (25 cells and 2.3 um2 added, macros and
the 63,637 supply shapes unchanged, 61,886 nets with the same wires and 48
rerouted with a reason, 25 touched and 23 with ``router marker``; the 25
other rerouted nets are new). The scan shift simulation of round 2's
netlist passed on all 16 chains, and ``make check-views-b0`` wrote and read
back round 2's views (VIEWS CHECK PASS). IR drop and power are those of
round 1 to the digit shown, since 25 buffers add little.

.. image:: b0_round2.png
   :width: 420

Round 2's GDS, M2 to M7, drawn by ``flow/gds_image.py`` as for A0 run 2. At
this scale it cannot be told from A0's: 25 cells and 73 nets changed.

=======  =========  =========  ========  =========  =====  ====================  ======  ========  ===============
round    WNS SS     TNS SS     hold FF   slew       SLVT   cells added           moved   rerouted  verdict
=======  =========  =========  ========  =========  =====  ====================  ======  ========  ===============
start    -27.2 ps   -3,522 ps  +3.9 ps   0.317 ns   8.8%   n/a                   n/a     n/a       n/a
1        +10.8 ps   0          +3.9 ps   0.317 ns   9.8%   0 (0.00%)             0 (0%)  0         SIGNOFF PASS
2 trial  +10.8 ps   0          +8.5 ps   < 0.29 ns  9.8%   9, 1.2 um2 (0.01%)    0 (0%)  19        routing stopped
2 t3c    +10.8 ps   0          +4.8 ps   0.270 ns   9.8%   9, 1.2 um2 (0.01%)    0 (0%)  21        SIGNOFF FAIL
2 t4a    +10.8 ps   0          +6.8 ps   0.270 ns   9.8%   25, 2.3 um2 (0.03%)   0 (0%)  73        SIGNOFF PASS
1 rel11  n/r        n/r        n/r       n/r        9.7%   0 (0.00%)             0 (0%)  0         n/r
2 rel11  +13.9 ps   0          +7.6 ps   0.274 ns   9.7%   27, 2.6 um2 (0.03%)   0 (0%)  70        SIGNOFF PASS
0 rel12  -33.1 ps   -4,554 ps  +5.4 ps   n/r        7.9%   n/a                   n/a     n/a       n/a
1 rel12  n/r        n/r        n/r       n/r        9.0%   0 (0.00%)             0 (0%)  0         n/r
2 rel12  +13.2 ps   0          +8.1 ps   0.275 ns   9.0%   162, 11.8 um2, 0.14%  0 (0%)  345       SIGNOFF PASS
0 rel13  -34.0 ps   -4,116 ps  +4.7 ps   n/r        7.9%   n/a                   n/a     n/a       n/a
1 rel13  n/r        n/r        n/r       n/r        9.0%   0 (0.00%)             0 (0%)  0         n/r
2 rel13  +14.1 ps   0          +8.2 ps   0.281 ns   9.0%   178, 13.0 um2, 0.15%  0 (0%)  389       SIGNOFF PASS
=======  =========  =========  ========  =========  =====  ====================  ======  ========  ===============

The start row is the round's own timing of the A0 database at 1.111 ns;
the trial row the ECO session's, and the other rows sign-off's. Run t3c
failed routing and DRC on 14 corner-spacing markers between new and held
wires (``runs/eco_routing.rst``). Round 1 met the period, so round 2 was
written for margin only (hold at least +6 ps at FF, slew at most 0.29 ns
at every corner, setup at least +5 ps).

The rel11 rows are release 1.1's build (``runs/release.rst``), in which
``make signoff`` ran round 1 (575 Vt swaps) and round 2 on a new A0
build and signed off round 2 only, so round 1's row gives only what the
round's log states. Round 2 there met every target: hold +7.6 ps at FF
(``scan_in[15]``), worst slew 0.274 ns, setup +13.9 ps with TNS 0, 27
cells (2 slew buffers, 7 hold buffers on scan inputs, 18 on port
inputs), 0 moved, SLVT 9.7%, 70 nets rerouted in three routing attempts.

The rel12 rows are release 1.2's build, of the mended RTL
(``runs/release.rst``), whose round 2 is the delivered B0. Its row 0 is
the round's own timing of that A0 at 1.111 ns (447 failing endpoints).
Round 1 swapped 649 cells. Round 2 met every target: hold +8.1 ps at FF
(a scan input of ``u_lookup.g_entry[10]``), worst slew 0.275 ns, setup
+13.2 ps with TNS 0, 0 moved, SLVT 9.0%. It found no net over 290 ps, so
its 162 cells are all hold buffers: 24 from hold repair on the endpoints
under 8 ps (9 scan inputs, 15 from input ports) and 138 on paths from
input ports under 14 ps, far more than the 18 of release 1.1, since many
more port paths of this build read under 14 ps in the round's timing. It
rerouted 345 nets in three routing attempts.

The rel13 rows are release 1.3's build (``runs/release.rst``), whose round
2 is the delivered B0. Its row 0 is the round's own timing of that A0 at
1.111 ns (420 failing endpoints). Round 1 swapped 649 cells. Round 2 met
every target: hold +8.2 ps at FF (the scan input of
``u_fill.release_entries[1]``), worst slew 0.281 ns, setup +14.1 ps with
TNS 0, 0 moved, SLVT 9.0%. Its 178 cells are all hold buffers: 31 from hold
repair on the endpoints under 8 ps (11 scan inputs, 19 from input ports, 1
other) and 147 on paths from input ports under 14 ps. It rerouted 389 nets
in three routing attempts, with the check of ``runs/eco_false_markers.rst``.

First round 2 trial
-------------------

``eco/trial_round2.tcl`` (now ``eco/round2.tcl`` without the port hold
margin) on round 1 (run r2c in ``runs/eco_routing.rst``)
put a buffer on each of two nets that design repair read over its
target, among them net8441 (317.1 ps
on its loads, driven by ``place8444``, a ``BUFx5_ASAP7_75t_SL``), and seven
hold buffers on the seven scan endpoints under 8 ps at FF. No buffer
landed on a port input. Its row gives the session's own figures (slew as
the target that design repair met on the session's estimates), since the
detailed router stopped before the round could be extracted or signed off:
18 touched nets and one net rerouted for pin access, then DRT-1231 on a
second pin in the router's third iteration. Equivalence, the frozen check,
IR drop, the scan shift and the views of round 2 were therefore not run.
Run t3c routed the same repair with the routing session, and run t4a the
same with 16 port hold buffers more.
