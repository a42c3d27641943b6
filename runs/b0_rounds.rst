B0 rounds
=========

B0 starts from the A0 database of A0 run 2 (``runs/a0_run2.rst``), the
closure ECO's result, and raises the periods to 1.111 ns (``clk``) and
2.222 ns (``ctl_clk``). Each round is ``eco/roundN.tcl`` on the database
that the round before left, run by ``make b0`` in the clean clone of that
run, followed by the stock final report and GDS.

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

=======  =========  =========  ========  =========  =====  ====================  ======  ========  ===============
round    WNS SS     TNS SS     hold FF   slew       SLVT   cells added           moved   rerouted  verdict
=======  =========  =========  ========  =========  =====  ====================  ======  ========  ===============
start    -27.2 ps   -3,522 ps  +3.9 ps   0.317 ns   8.8%   n/a                   n/a     n/a       n/a
1        +10.8 ps   0          +3.9 ps   0.317 ns   9.8%   0 (0.00%)             0 (0%)  0         SIGNOFF PASS
2 trial  +10.8 ps   0          +8.5 ps   < 0.29 ns  9.8%   9, 1.2 um2 (0.01%)    0 (0%)  19        routing stopped
=======  =========  =========  ========  =========  =====  ====================  ======  ========  ===============

The start row is the round's own timing of the A0 database at 1.111 ns;
the round 1 row is sign-off's. Round 1 met the period, so round 2 was
written for margin only (hold at least +6 ps at FF, slew at most 0.29 ns
at every corner, setup at least +5 ps).

Round 2 trial
-------------

``eco/trial_round2.tcl`` on round 1 (run r2c in ``runs/eco_routing.rst``)
put a buffer on each of two nets over 290 ps, among them net8441 (317.1 ps
on its loads, driven by ``place8444``, a ``BUFx5_ASAP7_75t_SL``), and seven
hold buffers on the seven scan endpoints under 8 ps at FF. No buffer
landed on a port input. Its row gives the session's own figures (slew as
the target that design repair met on the session's estimates), since the
detailed router stopped before the round could be extracted or signed off:
18 touched nets and one net rerouted for pin access, then DRT-1231 on a
second pin in the router's third iteration. Equivalence, the frozen check,
IR drop, the scan shift and the views of round 2 were therefore not run.
The margins that it aims at stay open: hold at FF +3.9 ps and worst slew
0.317 ns on release 1.0, against +6 ps and 0.29 ns.
