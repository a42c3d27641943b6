Releases
========

Release 1.0
-----------

Release 1.0 is the design built by ``make signoff`` at commit ``b40d1ae``
(A0 run 2 and B0 round 1, ``runs/a0_run2.rst`` and ``runs/b0_rounds.rst``),
with the run records and documents of the commit that adds this file. No
flow, constraint, RTL or check input changed after ``b40d1ae``; the later
commits change documents and ``runs/`` only.

After that run, ``signoff run --release`` ran on both databases in the same
clone, beside each other at six jobs each:

.. code-block:: text

    signoff run signoff/akermanite_fq.toml -D flow=build/flow -D variant=eco -j 6 --release
    SIGNOFF PASS akermanite_fq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed

    signoff run signoff/akermanite_fq_b0.toml -D flow=build/flow -D b0=build/b0 -D round=round1 -j 6 --release
    SIGNOFF PASS akermanite_fq_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed

The record check compared each run's figures with ``runs/signoff.csv`` as
that ``make signoff`` wrote it. The lock check was not applicable in the
clone, which has no locked copy beside it; ``signoff lock`` passes in the
working checkout. CI (``.ci/run``, ``make test``) passed on a clean clone of
commit ``f18e9db`` with an empty HOME in 1,684 s, beside the release runs.

When release 1.0 was recorded, ``make signoff`` had not been run in one go
from a clean checkout (it ran three times on the routed database before
passing, and the stages to routing ran as ``make route``). The rebuild
below did that.

Release 1.0, rebuilt
--------------------

A clean checkout of commit ``511271e``, with the locked limits beside it,
ran ``make signoff`` once, in one invocation, on an otherwise idle
machine: exit 0 in 2 h 06 min, with detailed routing taking 50 min at 12
threads (7 iterations, 19,177 violations after the first and 0 after the
last, 503,178 um of wire). Both verdicts were SIGNOFF PASS:
``akermanite_fq`` with 29 checks passed, the lock check included (2 of
2), and ``akermanite_fq_b0`` with 30, the record check passing 20 of 20
and 21 of 21 items. Every own check in the target passed. Release 1.0
therefore stands as built from one invocation. The logs of that rebuild
are not kept in this build area, so the figures here are the ones its
summary gave.

That rebuild did not repeat A0 run 2 after detailed routing, although its
global routing gave the same figures:

==========================  ==================  ==================
figure                      A0 run 2            rebuild of 511271e
==========================  ==================  ==================
closure ECO start (setup)   -9.6 ps, 15 ends    -16.6 ps, 35 ends
closure ECO Vt swaps        164                 259
A0 setup at SS              +16.5 ps            +14.2 ps
A0 hold at FF               +3.9 ps (scan)      +3.6 ps (tp_dmd_addr[34])
worst slew                  0.317 ns at FF      0.301 ns at SS
B0 start (setup at SS)      -27.2 ps, 346 ends  -29.5 ps, 270 ends
B0 round 1 Vt swaps         601                 478
B0 setup at SS              +10.8 ps            +10.4 ps
B0 hold at FF               +3.9 ps             +3.8 ps
==========================  ==================  ==================

IR drop and power matched to the reported digits. Where the two builds
part is traced in ``runs/route_repeat.rst``.

Release 1.1, not made
---------------------

Release 1.1 is to carry B0 round 2, whose new nets the ECO stage can now
route (``runs/eco_routing.rst``). Its build has not been made:

* A first build, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
  of ``d516826`` with the locked limits beside it, started at 03:20 UTC
  on the previous day and matched A0 run 2 through global routing
  (``runs/route_repeat.rst``). It was stopped at 04:56 in the second
  iteration of detailed routing, to give the machine to round 2, which
  then did not finish routing.
* A second, in a clean clone of ``288a6b0`` (the first version of the
  routing session), started at 08:48 UTC. Its detailed router was killed by
  the kernel at 09:39, 50 minutes in, while a whole-die run of the
  router's checker (18.5 GB, stopped at once) ran beside it and two ECO
  trials. That version of round 2 also missed the corner-spacing markers
  that sign-off found on run t3c, so the build could not have passed.
* The scripts of ``858b285`` route round 2 cleanly and sign off on
  release 1.0's round 1 (run t4a, ``runs/b0_rounds.rst``). A clean ``make
  signoff`` with them takes about four hours here (two to route A0, about
  70 minutes for round 2 with four routing attempts, and the sign-off runs),
  which did not fit the time left before this landing.

So the release record and the README keep release 1.0, and give round 2's
figures from run t4a, which ran outside ``make signoff``.

DRC on other windows
--------------------

``signoff run --only drc`` with four seeds besides the default, each with
its own ``--out``, on release 1.0's databases (A0 run 2's A0 database and
B0 round 1, the clone at ``b40d1ae``):

.. code-block:: text

    signoff run signoff/akermanite_fq.toml -D flow=build/flow -D variant=eco --only drc --seed N -j 3 --out ...
    signoff run signoff/akermanite_fq_b0.toml -D flow=build/flow -D b0=build/b0 -D round=round1 --only drc --seed N -j 3 --out ...

=====  ============  ==========  ==================================  =========
seed   database      windows     markers in stock rules, not judged  verdict
=====  ============  ==========  ==================================  =========
none   A0 and B0     57 of 285   25,433 in 15 rules                  PASS
1      A0 and B0     57 of 285   26,855 in 16 rules                  PASS
2      A0 and B0     57 of 285   26,173 in 16 rules                  PASS
3      A0 and B0     57 of 285   25,547 in 15 rules                  PASS
4      A0 and B0     57 of 285   28,460 in 16 rules                  PASS
=====  ============  ==========  ==================================  =========

The first row is the release runs' own draw. Every run passed its three
items: 0 wires, vias or pins of the database missing from the GDS, 0 cells
that differ between the GDS and the database, and 0 markers in the 258
judged rules of the deck. A0 and B0 gave the same counts for each seed,
since B0 round 1 changed no metal. The sixteenth stock rule of some draws
is ``LIG.LISD.S.7`` (4 to 8 markers); the most frequent are
``V4.M5.AUX.2``, ``V7.M8.AUX.2``, ``V2.M3.AUX.2`` and ``M1.S.2``. Reading
the extent of the metal in each window's GDS, which the command leaves in
its ``drc`` folder (by hand, with no committed script), the five draws
cover 155 distinct windows of the 285, so 130 windows of each database
have not been checked. Each run took 32 to 42 minutes at two to four jobs
beside other runs.

On run t4a's round 2 database (B0 configuration, ``-D round=round2``
with run t4a's build as ``b0``), seeds 1 and 2 ran at two jobs each with
their own ``--out`` and each passed its three items (``SIGNOFF PARTIAL``,
1 check passed). Seeds 3 and 4 were running when the machine stopped, and
the logs and windows of all four went with its build area, so the windows
that they covered are not recorded.

CI
--

With the sign-off subset and the reset check run as background jobs
beside the flow, ``.ci/run`` took 584 s on an otherwise idle machine, with
an empty HOME in a fresh clone of commit ``80dfd4d``, against 1,196 s at
commit ``511271e``, when they ran one after another. The CI run after the
landing of commit ``ade6404`` passed in 517 s.

