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
