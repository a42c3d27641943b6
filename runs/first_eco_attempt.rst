First timing ECO attempt
========================

We wrote the ECO stage for the misses of the first full pass
(``flow/eco.tcl``, ``make eco``) and ran it on a copy of that run's final
database (``build/flow_e``, 8 threads). It stopped in detailed routing and
gave no database, so sign-off was not run on it.

The stage loads both corners, extracts the final layout with OpenRCX, which
gave the same worst slacks as sign-off, and then, with the fillers removed
and incremental global routing started, buffers the 12 bare scan ports,
repairs slew with a 10% margin, and repairs setup with a 10 ps margin and
hold with a 15 ps margin by sizing, Vt swaps and buffers only::

  ECO before slow: setup -4.3 ps (tns -13.4), hold +16.4 ps
  ECO before fast: setup +245.0 ps, hold -10.8 ps (tns -54.1)
  ECO repaired slow: setup +10.3 ps, hold +30.3 ps
  ECO repaired fast: setup +245.0 ps, hold +15.0 ps
  ECO cells: 2464 added (12 port buffers), 11 resized, 4780 nets rerouted

These figures use the placement-stage estimate of the new wires. The hold
margin turned 17 failing endpoints into 2,177 repaired ones and 2,430
buffers. Detailed routing then showed no violations at 10% and 20% of its
first pass and 868,365 at 30%, at 27.9 GB and slower than the original
route, and we stopped it after 32 minutes. The log repeats "marker bloat 4x
width but could not find two grids to add marker cost" on M3. We have not
found the cause.

Next attempt: a hold margin near 5 ps, so that only the failing endpoints
and their neighbours get buffers, and detailed routing of the touched nets
first with one iteration, to see where the violations come from.
