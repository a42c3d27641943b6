False markers in the ECO routing check
======================================

Failure
-------

``make signoff`` from a clean checkout of commit ``293e322`` was reported
to stop on two other machines in the closure ECO, with exit 2:

.. code-block:: text

    ECO Vt swaps on failing paths: 0 cells, 4073 left alone for hold
    ECO routing attempt 1: 47 violations after an iteration
    Error: repair.tcl, 940 ECO routing is not clean
    make[1]: *** [flow/flow.mk:361: build/flow/eco.odb] Error 2

Release 1.2 had been built in four steps that reused one routed database,
so ``make signoff`` had not run in one invocation at that commit. We ran it
in a clean clone of ``293e322`` here, with nothing else on the machine
(13:10 to 15:05 UTC on 22 December). Synthesis to global routing took 16
minutes, and detailed routing 36 min at 12 threads (19,435 violations
after the first iteration, 0 after the last, 502,282 um of wire, 25.9 GB at
the peak). The first iteration differs from release 1.2's build (19,691),
as builds part here (``runs/route_repeat.rst``). The closure ECO added the
same 11 cells as release 1.2's and routed its 22 nets in two attempts, and
A0 sign-off passed:

.. code-block:: text

    SIGNOFF PASS akermanite_fq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.009693 hold_slack_ns=0.005583 power_mw=54.899

B0 round 2 then stopped in its third routing attempt:

.. code-block:: text

    ECO routing attempt 3: 383 nets, 7 held as ordinary nets, done after 224 s at 12 threads
    ECO routing attempt 3: 0 violations after an iteration
    ECO routing attempt 3: router's check in 21 boxes, 282 markers, in 74 s
    ECO routing: 1 markers on rerouted nets after 3 attempts
    ECO routing: 192 markers of Lef58EolKeepOut on kept wires only
    ECO routing: marker Corner Spacing on _010954_ net8115 at (35.9100, 15.7230) - (35.9280, 15.7390) on Layer M3
    Error: round2.tcl, 24 ECO routing is not clean

The later targets of ``make signoff`` built round 2 again, which stopped on
the same marker after the same attempts, so the routing repeats on one
database. We stopped the run there.

Diagnosis
---------

After each attempt the ECO stage runs the router's checker
(``drt::check_drc``) in boxes around the rerouted nets. The checker works
in tiles of 7 by 7 GCells, which the flow's grid makes 3.99 um wide, and it
reports false markers on lines about 4 um either side of each tile edge.
The stopping marker lies at x = 35.910 um, nine tiles from the die's edge.
Both of its nets were rerouted, so the stage had no held net to free, and
it stopped.

The A0 database before the closure ECO, checked in the four boxes of the
ECO's last check at several tile sizes (a probe script, not committed),
shows the pattern. Sign-off's routing check reads no marker on that
database.

==================  =======  ===============================================
tiles               markers  where
==================  =======  ===============================================
3.99 um (flow)      220      every one within 0.1 um of a multiple of 3.99 um
15 um               19       every one within 0.06 um of a line kT +/- 4 um
16 um               6        the same
22 um               13       the same
25 um               21       the same
==================  =======  ===============================================

Here T is the tile size and k a whole number. No marker of one size is
found at another. The reported failure on the other machines, one attempt
and a stop, is what such a marker gives when it falls on a rerouted net and
names no held net. Their databases were not seen here, so that cause is
inferred, not shown.

Fix
---

``eco/check_routes.tcl`` checks every box at tiles of 16 and 25 um, and a
marker counts only where both checks report it with the same type, layer
and nets. Inside the die, the lines of false markers of the two sizes stay
at least 0.8 um apart for offsets of 3.9 to 4.1 um (a first choice of 15
and 22 um had lines meeting at 25.99 um). A marker on rerouted nets that
names no held signal net (an end-of-line keep-out names only the net of
the line end) now makes the held nets with a shape on its layer within 0.1
um of its box ordinary in the next attempt. The round ends when no marker
points to a held net that is not ordinary already.

On the wires of round 2's second attempt above, the new check found:

.. code-block:: text

    ECO CHECK boxes: 21
    ECO CHECK markers: 12 at 16 um tiles, 91 at 25 um tiles, 7 at both

The seven are corner-spacing markers between a new wire and a held one,
each of which the old check had named too, so real markers still stop an
attempt. The rule for markers that name no held net was run on the same
database, on planted markers in a session of its own: an end-of-line
marker on ``net8115`` alone took three held nets, among them
``clknet_leaf_166_clk_regs``, which the real corner-spacing marker at that
place names.

After
-----

``make signoff SIGNOFF_FLAGS=--record`` then ran at commit ``7f8a608`` in
the working checkout, on the database of the clean build above. The flow's
inputs up to detailed routing are the same at both commits, so make kept
the stages to routing by their stamps and redid the closure ECO, the
views, both B0 rounds, both sign-off runs and all our own checks (15:36
to 17:12 UTC, exit 0). The closure ECO routed as before, in two attempts:

.. code-block:: text

    ECO routing attempt 1: router's check in 7 boxes, 2 markers (2 at 16 um tiles, 2 at 25 um tiles, 2 at both), in 154 s
    ECO routing attempt 1: Corner Spacing between net8696, net8333, held net net8333 stays an ordinary net
    ECO routing attempt 1: Corner Spacing between net8696, _043944_, held net _043944_ stays an ordinary net
    ECO routing attempt 2: router's check in 4 boxes, 0 markers (6 at 16 um tiles, 21 at 25 um tiles, 0 at both), in 142 s
    ECO routing: 0 markers on rerouted nets after 2 attempts

The old check had read 27 and 220 markers on the same two attempts, and
had named the same two held nets. Round 2 routed the same first three
attempts as in the failed build and ended clean:

.. code-block:: text

    ECO routing attempt 1: router's check in 35 boxes, 31 markers (31 at 16 um tiles, 35 at 25 um tiles, 31 at both), in 681 s
    ECO routing attempt 2: router's check in 21 boxes, 7 markers (12 at 16 um tiles, 91 at 25 um tiles, 7 at both), in 355 s
    ECO routing attempt 3: router's check in 21 boxes, 0 markers (5 at 16 um tiles, 84 at 25 um tiles, 0 at both), in 365 s
    ECO routing: 0 markers on rerouted nets after 3 attempts
    ECO nets rerouted: 389, 356 touched by the repair, 0 freed for pin access, 33 moved beside router markers

    SIGNOFF PASS akermanite_fq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS akermanite_fq_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's routing check read 0 violations on both databases, so the
marker that had stopped round 2 was not a fault of the wires.

===========================  ================  ================
figure                       ``293e322``       ``7f8a608``
===========================  ================  ================
closure ECO check markers    27, then 220      2, then 0
round 2 check markers        57, 288, 282      31, 7, 0
round 2 result               stopped, 1 left   clean
A0 sign-off                  PASS              PASS
B0 sign-off                  not reached       PASS
===========================  ================  ================

The checks now cost more time. On this build they took 142 to 154 s a
check on the closure ECO and 355 to 681 s on round 2, where the old check
took 23 to 87 s, partly because sign-off of A0 ran beside them.

What was not run
----------------

* ``make signoff`` has not run to its end in one invocation from a clean
  checkout of the mended check. Two clean clones were started beside the
  runs of this record, of ``7f8a608`` at 15:36 and of ``7eeb37d`` at
  17:19 UTC (a third, of ``83dadae``, was stopped by hand after three
  minutes, when a comment changed). The kernel killed the detailed routing
  of both for memory: the first at 22.6 GB in 80% of the first iteration,
  beside A0's sign-off and B0 round 1, and the second at 24.1 GB early in
  the second iteration (19,512 violations after the first), beside the
  release runs, although a watchdog in the session had paused it for 8
  minutes while memory was short. Detailed routing parts between builds,
  so another build can meet other markers.
* The rule for markers that name no held net has only run on planted
  markers. No round of this build needed it.
* The databases of the two machines that first stopped were not seen here.
