ECO routing on the A0 closure run
=================================

Question
--------

Every closure ECO on the A0 closure run's routed database ran away in
detailed routing at 30% of the first iteration (882,111 violations), with
warnings on nets that the ECO never touched (runs/a0_closure.rst). Two
things were open: why the Vt swaps dropped wires, and why the router chased
violations on untouched nets.

Wires dropped by Vt swaps
-------------------------

``eco/repair.tcl`` used to start global routing's incremental mode before
any repair. A swap from an LVT cell to its SLVT twin (``dbInst swapMaster``)
then lost the wires of each net on the swapped cell: 27 swaps on the one
failing path left 60 nets without wires. With the swaps made before
``global_route -start_incremental``, the same 27 swaps (the same cells, from
setup -0.2 ps to +11.9 ps at SS in the flow's extraction) left every net
wired: "nets rerouted: 0", and the detailed router was not started.
Vt swaps keep the cell's outline and every pin shape, so no net needs new
wires.

Violations on untouched nets
----------------------------

Two runs and one check, on the same database:

* The database keeps the route guides of every net from the A0 routing
  (659,476), and the router took each as a net to route: track assignment
  laid 304,377 vertical and 215,795 horizontal wires for 60 rerouted nets.
  With every other net's guides cleared (``clearGuides``), a trial that
  added 338 hold buffers (676 rerouted nets) assigned 1,977 and 1,428 wires,
  and yet read 879,086 violations at 30% of the first iteration, at 27 GB.
  It was stopped there.
* ``drt::check_drc`` over one 15 x 15 um square (5 to 20 um by 20 to
  35 um) found 16 violations (12 Lef58EolKeepOut, 3 Metal Spacing with one
  net as the only source, 1 Lef58SpacingEndOfLine) on the routing stage's
  own result (5_2_route.odb), whose log ends with "Number of violations =
  0", and the same 16 on the filled and renamed database.

The cause was found on the first B0 trial (below): ``eco/repair.tcl``
extracted parasitics in its own session, and OpenRCX orders every wire of
the database that it extracts. The ordered wires lose the small RECT
patches with which the detailed router fills end-of-line and minimum-area
gaps. The DEF of the trial's result shows each net rewritten without them
(net ``_002307_`` lost three patches, net ``scan_en_tree_55`` nineteen),
and the detailed router, started on such wires, finds end-of-line and
minimum-area violations on every net. The runaway of every ECO attempt on
this database followed an extraction in the same session. The 16 markers
that ``drt::check_drc`` reads in one square of the unordered routing result
were not followed further; they are of the order of the router's own
residue after its first iteration on that square.

B0 trial
--------

Round 1's settings (Vt swaps with a 10 ps margin, hold guard 15 ps, hold
margin 0) on the closure ECO's result at the B0 periods:

.. code-block:: text

    ECO before: setup WNS -31.8 ps, TNS -770.1 ps at SS, 131 failing endpoints; hold WNS 5.3 ps at FF
    ECO failing before: 112 at u_lookup.g_entry[*].u_entry.addr[*]
    ECO failing before: 13 at u_lookup.g_entry[*].u_entry.source[*]
    ECO failing before: 3 at u_issue.ms_req_addr[*]
    ECO Vt swaps on failing paths: 446 cells, 2413 left alone for hold
    ECO vt_swap: setup WNS 10.6 ps, TNS 0.0 ps at SS, 0 failing endpoints; hold WNS 5.3 ps at FF
    ECO SLVT share: 9.5% of 60656 cells (at most 35%)

``signoff run`` of the B0 configuration on that trial passed equivalence
(every point of the frozen logic), the frozen check (logic, pins, outline,
clock tree) and the grid, and failed LVS: "5 wires, vias or pins of the
database are missing from the GDS", all on M2 at scan flops, which are the
dropped patches. Its routing check read what the detailed router had read on such wires:
20,862 minimum-area markers on M2, 1,163 on M3 and 1,057 on M4, and 4,343
corner-spacing markers on M3, among others. Its slack items passed at
1.111 ns (36 of 36), and its IR drop read 3.11% on VDD at waiter macro 0,
on the old grid, against 3.02% at A0. The structure failure of that run
(scan inputs unread, hold buffers undriven) is the one-off renaming of the
closure run's database, which the flow's scripts no longer need.

Decision
--------

* The ECO reads the start's SPEF, written by its final report, and never
  extracts in its own session. Vt swaps change no wire, so those
  parasitics hold for the repaired design, whose final report extracts it
  again.
* ``make check-eco`` compares the wire of every net whose pins are the same
  in both databases (``signal_wires``); on the trial it counted 61,591 of
  61,601 nets rewritten, and its planted case removes one wire.
* The closure ECO and the B0 rounds repair by Vt swaps alone, and a round
  that leaves a net to reroute stops, unless ``ECO_ROUTE=1`` asks for a
  bounded trial of the router. Whether the router now serves an ECO on
  unordered wires was not tried in this session, so sizing, buffering and
  hold buffers after routing stay out of the rounds.
