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
* Not tried at the time: routing with every kept net made special, so
  that the router neither rips them up nor needs their access points, and
  a single iteration of the router (``-droute_end_iter 1``). The first is
  the next section.

Routing with every other wire held
----------------------------------

The router's trouble above comes from routing on the whole database: it
loads every wire as a net of its own, checks and rips it up, and needs an
access point on every pin that it passes. ``eco/repair.tcl`` now writes the
repaired database and the list of nets to reroute, and starts a routing
session of its own (``eco/route_nets.tcl``). That session turns every other
signal and clock net into a special net whose special wires have exactly
the shapes of its wire (path segments, vias and the router's patches), and
clears their guides and the old access points. The router then sees them
as fixed metal, reads access points only for the pins of the nets that it
routes, and can neither move nor report a held wire. Back in the ECO
session each routed wire is copied into the database by layer, via and pin
names, and compared with its source shape by shape; a kept wire that
differs in entry or shape count afterwards fails the round.

A held wire cannot give way, so a marker between it and a new wire stays
through every iteration. In the first version such held nets lost their
wires and joined the next attempt. Nets wired within 0.5 um of a cell
whose pin has no access point (DRT-1231) lose their wires in the same way,
with the reason ``pin access``; that branch has not run yet, because no
attempt has stopped there.

The first session ran on a copy of round 1 in which 22 wires near the old
DRT-1231 pin had been removed: it routed them in two iterations to 0
violations in 2 minutes and a peak of 4.7 GB at 8 threads, and then
crashed while writing access points (``dbITerm::setAccessPoint``), which
clearing the old access points first has cured. The copy then reproduced
each of the 22 wires shape by shape.

Round 2 on A0 run 2, run t3c, 12 threads, the same repair as r2c:

.. code-block:: text

    ECO nets rerouted: 18 touched by the repair
    ECO routing attempt 1: 18 nets, done after 637 s at 12 threads
    ECO router marker: Short between net8785, net13384, held net net8785 loses its wires
    ECO router marker: Short between net781, net13376, held net net781 loses its wires
    ECO router marker: Lef58SpacingEndOfLine between _005324_, _031952_, held net _031952_ loses its wires
    ECO routing attempt 2: 21 nets, done after 446 s at 12 threads
    ECO routing: 0 markers after at most 10 iterations

============  ==========================================  =========  =========
attempt       violations after each iteration              time       peak
============  ==========================================  =========  =========
1, 18 nets    167, 35, 28, 11, 11, 6, 6, 6, 6, 6          637 s      14.0 GB
2, 21 nets    160, 28, 16, 5, 5, 0                        446 s      8.8 GB
============  ==========================================  =========  =========

Each attempt's time includes about two minutes to convert 61,915 held
nets into 1,358,120 special boxes and 16 s of pin access (4 min 36 s on
the whole database). The stock final steps ran on the result, and
``signoff run`` of the B0 configuration on it (its own ``--out``) passed
every item but one: equivalence, the frozen check, placement, grid, LVS,
power, IR drop, electrical, slack (36 of 36) and the others passed, and
routing failed on 14 corner-spacing markers, 4 on M2 and 10 on M3, each
between a rerouted net and a held one:

.. code-block:: text

    FAIL  routing      5 of 7 items passed, 2458 s
            fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: _023324_ and net13376 at 36.569 76.815 um, ...
            fail rules/Corner_Spacing/M3: 10 in .../routing/violations.txt: _001165_ and _032274_ at 121.779 74.958 um, ...

The router had reported none of them, so it does not judge corner spacing
against special wires. The router's own checker (``drt::check_drc``) on
the result, with every net ordinary, found the same markers in a box
around net13376. Sign-off also read worst hold at FF +4.8 ps on
``tp_dmd_addr[34]`` into ``u_lookup.demand_addr[34]``, where the ECO
session had read more than 8 ps on every path from a port (a separate
session with both corners, as in the ECO, read +10.3 ps on that path), and
worst slew 0.270 ns.

Corner spacing against held wires
---------------------------------

Two changes followed:

* After each attempt the wires are copied back and ``eco/check_routes.tcl``
  runs ``drt::check_drc`` on the copied result, with every net ordinary and
  every guide cleared, in boxes 1 um around each rerouted wire (overlapping
  boxes merged; 7 to 10 s a box and 2 GB). A held net named in a marker
  with a rerouted net, there or in the router's markers, stays an ordinary
  net with its wire and guides in the next attempt, so that the router
  sees its shapes under every rule and may rip it up. If the router
  changes it, it is copied back with the reason ``router marker``. The
  round fails on any marker that names a rerouted net after the last of
  at most eight attempts; markers between kept wires alone are counted and
  left to sign-off.
* Paths from input ports get a hold buffer beside their endpoint while the
  ECO session reads less than 14 ps at FF (6 ps of target, 5.5 ps of the
  difference to sign-off above, and a guard), kept only where setup stays
  above 8 ps.

Round 2 on A0 run 2 again, run t4a, 12 threads:

.. code-block:: text

    ECO hold from input ports: 16 buffers at BUFx2_ASAP7_75t_L under 14.0 ps at FF, 0 endpoints left for setup
    ECO cells: 25 added, 2.3 um2, 0.03% of the A0 cell area (under 2%); 0 resized
    ECO nets rerouted: 50 touched by the repair
    ECO routing attempt 1: router's check in 12 boxes, 134 markers, in 117 s
    ECO routing attempt 1: Corner Spacing between net8902, net13376, held net net8902 stays an ordinary net
    ECO routing attempt 2: router's check in 6 boxes, 438 markers, in 131 s
    ECO routing attempt 3: router's check in 6 boxes, 442 markers, in 209 s
    ECO routing attempt 3: Corner Spacing between _013972_, net8281, held net _013972_ stays an ordinary net

=================  ========================================  =======  ========  =======  ================
attempt            violations after each iteration           route    check     peak     held nets named
=================  ========================================  =======  ========  =======  ================
1, 50 nets         175, 38, 31, 13, 13, 8, 8, 8, 8           767 s    117 s     14.1 GB   17
2, 50 + 19 held    48, 48, 48, 3, 2, 2, 0                    634 s    131 s     10.5 GB   3
3, 69 + 3 held     0                                         350 s    209 s     10.2 GB   1
4, 72 + 1 held     0                                         390 s    191 s     10.1 GB   0
=================  ========================================  =======  ========  =======  ================

Routing took 48 minutes over four attempts. A held net that the router
read as an ordinary net counted as rerouted once its copy differed from
its wire, which the router's own rewrite of each ordinary net's wire can
cause without a move, so the 23 nets with the reason ``router marker``
are an upper bound on the nets that it moved. The last check found 492
markers in its four boxes, none of them naming a rerouted net: 340
``Lef58EolKeepOut``, 79 metal spacing, 33 end-of-line spacing, 30 corner
spacing and 10 minimum width, all between kept wires alone. ``signoff
help layout`` says that a bare ``drt::check_drc`` reports false markers at
the edges of its tiles, which its own routing check leaves out; we did not
sort these by position, and sign-off's routing check below is what judges
them.

On the result of run t4a, ``signoff run`` of the B0 configuration (its
own ``--out``) passed every item, routing and DRC among them:

.. code-block:: text

    PASS  routing      6 of 6 items passed, 1911 s
    PASS  lvs          7 of 7 items passed, 518 s
    PASS  drc          3 of 3 items passed, 2994 s
    PASS  frozen       4 of 4 items passed, 364 s
    SIGNOFF PASS akermanite_fq_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``router_violations`` 0 and ``drc_violations`` 0 (25,442 markers in
the deck's stock rules, which it does not judge, on its 57 windows). The
round's figures are in ``runs/b0_rounds.rst``.

A larger trial, run t4b
-----------------------

Run t4b took the scripts of run t4a on the same guided copy of round 1,
in a build folder of its own at four threads, with a hold margin of
15 ps and at most 60 setup endpoints (the settings of trial2 above):
115 cells added and 232 nets rerouted.

=================  ========================================  =======  ========  =======  ================
attempt            violations after each iteration           route    check     peak     held nets named
=================  ========================================  =======  ========  =======  ================
1, 232 nets        91, 17, 20, 12, ...                       2092 s   419 s     15.4 GB   20
2                  57, 57, 57, 1, 0                          1797 s   killed    11.9 GB   n/r
=================  ========================================  =======  ========  =======  ================

The router's check of attempt 1 ran in 30 merged boxes and found 276
markers. The check of attempt 2 was killed by the kernel at 38 GB, and
the round ended with exit 2. With the 20 named nets added as ordinary
nets, the boxes around the rerouted wires overlapped and merged into a
few boxes covering much of the die, and the checker's memory grows with
the box it checks (a whole-die check took over 18 GB on its own). So the
stage routes a round of 232 nets, at four threads in about an hour an
attempt, but its check does not yet scale to it. Checking fixed tiles of
bounded size, with a halo and keeping each marker in the tile that holds
its centre, would bound the memory; that was written after the run but
has not run on a database, and is not in the scripts. The figures above
are from the run's log, which is not kept in this build area.

Decision
--------

* Round 2 routes with every other net held as special metal, checks the
  copied wires with the router's checker, and keeps the held nets named
  with new wires as ordinary nets for the next attempt. It is
  ``eco/round2.tcl`` and part of ``make b0`` and ``make signoff``.
* The branch that frees nets beside a pin without access point has not
  run. A held net with a non-default rule that the router changes is
  copied with its rule; that case has not run either.
* The router's check merges overlapping boxes, and on a round of a few
  hundred nets the merged boxes outgrow the machine's memory (run t4b).
  Until the check works on bounded tiles, a round is kept to tens of
  nets, as round 2 is.
* Each attempt writes and reads the whole database several times and
  converts 62,000 nets into special wires; on the first 22-net test that
  took 88 s of the session's 207 s outside the router.
