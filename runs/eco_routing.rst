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

Routing the touched nets
------------------------

``eco/repair.tcl`` now routes the nets that a round touches when
``ECO_ROUTE`` is 1. The start's SPEF is still read for the repair's
timing, fill cells stay out until routing ends, and unchanged cells are
locked around legalization. The guides of every untouched net are set
aside while the detailed router runs and put back after it, so that the
next round finds them. When the router stops with DRT-1231, the net of the
named pin loses its wires, gets its guides back and is routed with the
others in a new ``detailed_route`` of the same session, up to
``ECO_ROUTE_ATTEMPTS`` (4) times. Every rerouted net carries its reason in
the net property ``eco_reroute`` (``touched``, ``pin access`` or ``moved
by the router``), and ``make check-eco`` lists them and fails on a changed
wire without one. Its planted case removes one wire with a reason and one
without; the second fails the ``signal_wires`` item and the first is
listed (run on A0 run 2's databases, ``make check-eco-bad``):

.. code-block:: text

    NOTE rerouted nets: 1 (1 touched)
    FAIL signal_wires: 61932 nets kept their wire, 1 rerouted with a reason (0 of them with other pins), 1 changed without one _000000_

Trials on round 1's database
----------------------------

Four runs started from round 1 of A0 run 2 at the B0 periods, each in a
build folder of its own, at six threads, two of them side by side. None
of them got "tens of hold buffers" routed:

========  =========================================  =====  ======  ==========================================
run       repair                                     cells  nets    routing
========  =========================================  =====  ======  ==========================================
trial     hold to 8 ps                               6      13      DRT-1231 at 20%, net without guides
r2a       round 2's settings                         9      18      DRT-1231 at 20%, net without guides
trial2    hold to 15 ps, at most 60 endpoints        115    232     DRT-1231 at 20%, then killed (memory)
r2b       round 2's settings, guides put back        9      18      DRT-1231 at 20%, attempt 2 past it
========  =========================================  =====  ======  ==========================================

Every run stopped on the same pin, ``u_throttle.g_source[8].average[29]``
``/SE`` of net ``scan_en_tree_112``, after about 20 minutes (8 minutes of
pin access over 64,488 instances, then 20% of the first iteration), as the
A0 closure trial of this record had with two rerouted nets. The flop and
its neighbours keep their A0 masters, and the repair touched nothing near
it, so the missing access point belongs to the start database and not to
the ECO. The first two runs started from round 1 as the earlier script
wrote it, with every guide cleared, so the net could not be routed again;
the script now stops with an error there. The other two started from a
copy of round 1 with the A0 routing's guides put back by net name.

.. code-block:: text

    ECO routing attempt 1: stopped (DRT-1231) after 1356 s
    ECO pin access: u_throttle.g_source\[8\].average\[29\]$_DFF_P_/SE has no access point, net scan_en_tree_112 loses its wires (97 guides back)
        Completing 20% with 0 violations.
        Completing 30% with 190 violations.
        elapsed time = 00:13:13, memory = 24803.95 (MB).

The router's memory grew with the share of the die that it had covered
(11.5 GB at 10%, 20.0 GB at 20% in the first attempt) and the second
attempt started from the 11.1 GB that the first left. trial2 was killed by
the kernel at 24.2 GB while r2b and a full build ran beside it, and r2b was
stopped at 30% of its second attempt to keep memory for that build's
detailed routing.

Round 2 on A0 run 2
-------------------

Run r2c took round 2's settings (``eco/trial_round2.tcl``) on the same
guided copy of round 1, alone on the machine at 12 threads:

.. code-block:: text

    ECO slew before design repair: slew 317.1 ps on net net8441, driven by place8444/Y (BUFx5_ASAP7_75t_SL)
    ECO slew after design repair: 0 nets with a load over 290 ps
    ECO hold before repair: endpoints under 8.0 ps of hold at FF: 7 scan inputs, 0 from input ports, 0 macro inputs, 0 other
    ECO hold: setup WNS 10.8 ps, TNS 0.0 ps at SS, 0 failing endpoints; hold WNS 8.5 ps at FF
    ECO cells: 9 added, 1.2 um2, 0.01% of the A0 cell area (under 2%); 0 resized
    ECO moved: 0 instances, 0.00% of 60963 (under 5%)
    ECO nets rerouted: 18 touched by the repair

Design repair found two nets over its target and put a buffer on each
(RSZ-0034, RSZ-0038), and hold repair put seven buffers on the seven scan
endpoints (RSZ-0032); none landed on a port input. The slack figures are the
session's, with the start's SPEF and estimates for the new nets.

=========================  ===========  ==========  =========  =====================================
step                       violations   time        peak       note
=========================  ===========  ==========  =========  =====================================
attempt 1, pin access      n/a          4 min 36 s  4.3 GB     64,496 instances
attempt 1, iteration 0     n/a          to 20%      n/a        DRT-1231 on average[29]/SE, 706 s in
attempt 2, iteration 0     615          25 min 47   27.8 GB    scan_en_tree_112 rerouted for access
attempt 2, iteration 1     471          26 min 30   28.7 GB
attempt 2, iteration 2     n/a          to 20%      n/a        DRT-1231 on average[39]/SI, 3,622 s in
=========================  ===========  ==========  =========  =====================================

After the first two iterations the markers were mostly M1 and M2 spacing
(177 and 277 after iteration 0, 177 and 276 after iteration 1), which the
router did not reduce. The wires around them were not touched by the
round, so they are markers that a fresh router reads in the A0 routing,
whose own router had ended with 0. The second and third iterations rip up
every net in each window, so the router needs the access point of every
pin that it passes, and the third found a second scan pin of the same
throttle flops without one. The run was stopped there, after 81 minutes,
with the third attempt about to start from scratch.

Decision
--------

* The detailed router does not yet route an ECO on this design. Each
  attempt restarts from pin access, the full-die iterations take 26
  minutes and 28 GB each, and DRT-1231 comes back in a later iteration on
  another pin of the same flops. The remedy of destroying the named net's
  wires works for the pin that it names only.
* Round 2 stays a trial (``make b0-trial_round2``), outside ``make b0``
  and ``make signoff``, and the A0 closure ECO again stops on a hold
  buffer. Release 1.0's databases are unchanged.
* ``eco/repair.tcl`` now fails a round on a marker of a rerouted net and
  lists the others, since the router never clears the markers that it
  reads in kept wires. That rule was written after r2c and has not run to
  the end of a routing.
* Not tried: routing from a DEF in which every kept net is special, so
  that the router neither rips them up nor needs their access points
  (the way an ECO was routed on another kit), and a single iteration of
  the router (``-droute_end_iter 1``).
