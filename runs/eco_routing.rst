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

So the router's own checker does not read the wires that it wrote as it
held them, and on a routed database it sets out to repair them on every
net. Sign-off's DRC of the same layout (the GDS, with the kit's deck)
passed. The cause inside the router was not found; the smallest stock
block had too few wires to show it (40 rerouted nets converged).

Decision
--------

The closure ECO and the B0 rounds repair by Vt swaps alone, which need no
routing. ``eco/repair.tcl`` stops a round that leaves any net to reroute,
unless ``ECO_ROUTE=1`` asks for a bounded trial of the router. Sizing,
buffering and hold buffers after routing stay out of reach until the router
serves an ECO on this design. Hold is repaired at the flow's stages before
routing, with margin.
