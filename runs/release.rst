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

Release 1.1
-----------

Release 1.1 is the design built by ``make signoff SIGNOFF_FLAGS=--record``
in a clean clone of commit ``883cdf8``, with the locked limits beside it,
in one invocation on an otherwise idle machine: A0 built again from the
RTL, the closure ECO, B0 round 1 and B0 round 2 with its new nets routed
by the ECO stage (``eco/round2.tcl``). The commits after ``883cdf8``
change run records and documents only.

* Start 12:01:18 UTC, end 17:42:28 UTC, wall time 5 h 41 min, exit 0.
* Threads: 8 for the flow stages, 12 for A0's detailed routing, 12 for
  the B0 rounds (ECO routing included), five jobs for each ``signoff
  run``, A0's beside the B0 rounds and B0's beside our own checks.
* Stage times: synthesis to global routing 45 min (12:01 to 12:46);
  A0 detailed routing 2 h 29 min (12:46 to 15:15, 7 iterations, 19,033
  violations after the first and 0 after the last, 503,120 um of wire,
  peak 25.8 GB); final stage and closure ECO to 15:40; B0 round 1 to
  16:05; round 2's routing 3 attempts of 782, 758 and 652 s, each
  followed by the router's check (170, 176 and 147 s); B0 sign-off from
  16:48 to 17:42. A0's detailed routing took about three times the 50
  min of the rebuild of ``511271e`` at the same thread count, on a
  machine that showed 8 to 10% steal time in two readings during
  routing.

Verdicts:

.. code-block:: text

    SIGNOFF PASS akermanite_fq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS akermanite_fq_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because ``--record`` wrote
``runs/signoff.csv`` (18 figures for A0, 19 for B0), which is
committed from this run. The lock check passed in both (2 of 2 and 1 of
1 items). Every own check in the target passed: FLOORPLAN CHECK, ROUTED
CHECK at both corners, VIEWS CHECK of A0 and of round 2, RESET XCHECK,
SCAN SHIFT of A0's and of round 2's netlist (16 chains), and ECO CHECK.

=====================  ==========================  ==========================
figure                 A0, 865 MHz                 B0 round 2, 900 MHz
=====================  ==========================  ==========================
setup at SS            +10.4 ps, TNS 0             +13.9 ps, TNS 0
hold at FF             +4.2 ps (scan input)        +7.6 ps (``scan_in[15]``)
worst slew             0.294 ns at SS              0.274 ns at FF
SLVT share             8.8%                        9.7%
IR drop VDD / VSS      2.26% / 1.77%               2.33% / 1.82%
power (workload, TT)   55.0 mW                     56.5 mW
cells                  60,963                      60,990 (27 added)
DRC windows            57 of 285, 0 markers        57 of 285, 0 markers
=====================  ==========================  ==========================

A0's worst hold is ``u_fill.port_data[145]`` into the scan input of
``u_counters.g_source[2].count[2][14]``, and its worst setup path
``u_lookup.demand_addr[27]`` to ``u_lookup.waiter_write_slot[1]``. The
closure ECO started from setup -9.8 ps at SS with 10 failing endpoints
(A0 run 2: -9.6 ps, 15; the rebuild of ``511271e``: -16.6 ps, 35) and
swapped 145 cells. The clk register arrivals spread 101.4 ps at SS and
59.0 ps at FF, and ctl_clk's mean insertion is 25.4 ps after clk's at SS.
B0's worst setup path is ``u_lookup.demand_read_entry[1]`` to
``u_issue.ms_req_addr[17]``, its worst slew at ``place8235/A``, and it
passed the frozen check (0 changes of logic, pins, outline and clock
tree). B0 round 1 swapped 575 cells and left setup +14.0 ps and hold +4.2 ps in
the ECO session's timing. Round 2 added 27 cells: 2 buffers for slew
(the round's own timing read one net over 290 ps, net8441 at 293.6 ps,
driven by ``place8444``, a ``BUFx5_ASAP7_75t_SL``, and design repair
buffered 2 nets), 7 hold buffers on scan inputs and 18 on port inputs; it moved no instance. Its routing touched
54 nets and rerouted 70 in all (16 beside router markers, none freed for
pin access); ``make check-eco`` counted 61,892 A0 wires kept and 42
rerouted, each with its reason (27 touched, 15 router marker).

``runs/release11_b0.png`` is round 2's GDS of this build, M2 to M7, drawn
by ``flow/gds_image.py`` (``klayout -zz -rd gds=... -rd image=... -r
flow/gds_image.py`` on the round's ``6_final.gds``) as for the earlier
records.

Earlier attempts at this release:

* A first build, in a clean clone of ``d516826``, was stopped in the
  second iteration of detailed routing to give the machine to round 2.
* A second, in a clean clone of ``288a6b0``, was killed by the kernel in
  detailed routing while a whole-die run of the router's checker ran
  beside it; that version of round 2 would also have failed on
  corner-spacing markers (run t3c).

Not yet run for this release: ``signoff run --release`` on both
configurations, and the DRC draws with other seeds on its databases.

Release 1.2
-----------

Release 1.2 carries two RTL mends into both databases: the prefetch room
test compared RESERVE + 1 in a count too narrow for 64, and every ready was
still high in the first cycle of its domain's synchronized reset (the
plan's section on RTL freeze). The bench's new ``reserve_wrap`` and
``reset_edge`` tests fail on the RTL of ``7a46a95`` and pass on the mended
one. A0 was rebuilt from synthesis and B0's two rounds were run again on it.

The build ran in a clean clone with the locked limits beside it, in four
steps, as faults of the closure ECO's settings came to light (the start of
the second step was not recorded):

=============  =========  =========  ================================================
commit         start      end        what ran and how it ended
=============  =========  =========  ================================================
``9e1b721``    23:53:16   00:56:51   ``make build/flow/eco.odb views b0 views-b0``:
                                     synthesis to detailed routing, then the closure
                                     ECO stopped on one hold buffer, since its
                                     routing was off
``ddc0721``    n/r        01:13:44   the same targets: the closure ECO with hold
                                     from input ports repaired to 6 ps and routed;
                                     stopped in the views to start ``make signoff``
``2a47f0f``    01:13:52   01:41:50   ``make signoff``: A0 sign-off failed on slew;
                                     stopped during B0 round 2
``1c3cb37``    01:43:02   03:01:15   ``make signoff SIGNOFF_FLAGS=--record``, exit 0
=============  =========  =========  ================================================

Times are UTC, from 21 to 22 December. Each step reused the stages before
the one whose inputs changed, by their stamps, so the last step redid the
closure ECO, the views, both B0 rounds, both sign-off runs and all our own
checks on the routed database of the first step. Threads: 8 for the flow,
12 for detailed routing and the B0 rounds, 8 for the closure ECO, and 5
jobs for each sign-off run. From the first start to the last end took 3 h
08 min.

Detailed routing took 41 min 51 s at 12 threads: 8 iterations, 19,691
violations after the first and 0 after the last, 502,390 um of wire, 26.6
GB at the peak. Global routing had read setup +20.2 ps and hold +9.8 ps
with no overflow, and the final report +10.7 ps and -0.1 ps.

The closure ECO met two faults that the earlier builds had not:

* One path from an input port, ``axi_wdata`` into
  ``u_csr.accuracy_high[1]``, had -0.1 ps of hold at FF. A hold buffer
  stopped the stage while its routing was off, and a buffer repaired to 0
  ps would still fail sign-off, which reads such paths up to 5.5 ps worse.
  The closure ECO now repairs paths from input ports to 6 ps (10 hold
  buffers) and routes the new nets as the B0 rounds do.
* Sign-off then failed A0 on slew: 40 pins over 0.32 ns at SS, worst
  ``_062475_/A2`` at 0.3695 ns (0.4001 ns at FF), all loads of net8696, a
  buffered net of 99 loads in a 23 x 16 um area driven by
  ``place8699``, a ``BUFx10_ASAP7_75t_SL`` with no faster twin. The
  closure ECO had no design repair. It now runs it with round 2's margins,
  which split net8696's loads with one buffer. The ECO's settings were
  also not in the stage's stamp, so changing them alone would not have
  rebuilt A0; they are now.

In the last step the closure ECO added 11 cells (1.2 um2) and swapped one
driver to SLVT, and routed 32 nets (22 touched, 10 beside the router's
markers) in three attempts with 0 markers left on them. Round 1 started
from setup -33.1 ps with 447 failing endpoints at 1.111 ns and swapped 649
cells. Round 2 found no net over 290 ps, put 24 hold buffers on the 24
endpoints under 8 ps at FF (9 scan inputs, 15 from input ports) and 138
more on paths from input ports under 14 ps, and routed 345 nets (324
touched, 21 beside router markers) in three attempts (348, 411 and 182 s
at 12 threads, 11.5 GB at the peak). Its router's check left 325 markers
on held wires alone, which the stage lists and does not judge; sign-off's
routing and DRC checks passed on the result. ``make check-eco`` counted
61,809 A0 nets with their wire kept and 181 rerouted with a reason (162
touched, 19 router marker).

.. code-block:: text

    SIGNOFF PASS akermanite_fq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS akermanite_fq_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` (18 figures for A0, 19 for B0),
which is committed from this run. Every own check in the target passed:
FLOORPLAN CHECK, ROUTED CHECK at both corners (with the clk spread as a
listed miss, below), VIEWS CHECK of A0 and of round 2, CROSSING PASS,
RESET XCHECK, SCAN SHIFT of A0's and of round 2's netlist (16 chains) and
ECO CHECK.

=====================  ==================================  ==================================
figure                 A0, 865 MHz                         B0 round 2, 900 MHz
=====================  ==================================  ==================================
setup at SS            +10.6 ps, TNS 0                     +13.2 ps, TNS 0
hold at FF             +6.2 ps (scan input)                +8.1 ps (scan input)
worst slew             0.2754 ns at FF (``_063412_/B``)    0.2754 ns at FF (``_063412_/B``)
SLVT share             7.9%                                9.0%
IR drop VDD / VSS      2.27% / 1.77%                       2.33% / 1.83%
power (workload, TT)   54.9 mW                             56.5 mW
cells                  61,014                              61,176 (162 added, 0.14%)
DRC windows            57 of 285, 0 markers judged         57 of 285, 0 markers judged
=====================  ==================================  ==================================

A0's worst setup path is ``u_lookup.demand_addr[29]`` to
``u_lookup.g_entry[19].u_entry.addr[14]``, and its worst hold
``u_counters.snapshot[344]`` into the scan input of
``u_counters.snapshot[410]``. B0's worst setup path is
``u_fill.beat0_entry[5]`` to ``u_issue.ms_req_addr[38]``, and its worst
hold ``u_lookup.g_entry[10].u_entry.addr[39]`` into the scan input of
``addr[44]``. B0 passed the frozen check (0 changes of logic, pins,
outline and clock tree). Equivalence is as before: every point of both
netlists against the synthesized one, and 8,932 of 8,976 registers against
the RTL with the same 44 points on 20,000 random cycles. The mutants check
caught 28 of 30 (2 proved equivalent), with survivors 8 and 14.

.. image:: release12_a0.png
   :width: 420

A0's GDS of this build, M2 to M7, drawn by ``flow/gds_image.py``
(``klayout -zz -rd gds=... -rd image=... -r flow/gds_image.py`` on the
``eco`` variant's ``6_final.gds``).

Release runs and DRC draws
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the build, in the same clone at commit ``eb233e9`` (only documents,
run records, the pending row's figures and a test case had changed since
``1c3cb37``), ``signoff run --release`` ran on both configurations at four
jobs each, beside the first DRC draws:

.. code-block:: text

    signoff run signoff/akermanite_fq.toml -j 4 --release --out ...
    signoff run signoff/akermanite_fq_b0.toml -j 4 --release --out ...
    SIGNOFF PASS akermanite_fq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS akermanite_fq_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed (2 of 2 and 1 of 1 items), and the record check
compared each run's figures with ``runs/signoff.csv`` from the build (20 of
20 and 21 of 21 items). The own row in ``signoff/pending`` did not hold up
either verdict.

``signoff run --only drc`` then ran with four seeds besides the default on
both databases, each with its own ``--out``, at two jobs each and up to
four at a time:

=====  =========  ==============================  =========
seed   windows    stock markers, A0 / B0          verdict
=====  =========  ==============================  =========
none   57 of 285  25,503 / 24,896 in 15 rules     PASS
1      57 of 285  27,889 / 27,926 in 15 rules     PASS
2      57 of 285  25,634 / 25,657 in 16 rules     PASS
3      57 of 285  25,239 / 25,239 in 15 rules     PASS
4      57 of 285  27,628 / 27,638 in 16 rules     PASS
=====  =========  ==============================  =========

The first row is the build's own draw. Every run passed its three items on
both databases: 0 wires, vias or pins missing from the GDS, 0 cells that
differ between the GDS and the database, and 0 markers in the 258 judged
rules. The stock-rule markers are not judged. Each draw took 946 to 1,197
s. Reading each window's place from the extent of its clipped via and
cell layers (a one-off query, not a committed script), the five draws
cover 155 distinct windows of A0 and 154 of B0, so about 130 windows of
each database have not been checked.
Slack between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~

``make report-crossing`` read the worst slack each way between ``clk`` and
``ctl_clk`` from the corner views of each database, which time the
hand-off SDC with the views' own extraction:

========  ======  ==============  =====  =========  ==============================
database  corner  paths           check  slack      endpoint
========  ======  ==============  =====  =========  ==============================
A0        SS      clk to ctl_clk  setup  131.9 ps   ``u_throttle`` average bit
A0        SS      clk to ctl_clk  hold   9.6 ps     ``u_throttle.toggle_seen``
A0        SS      ctl_clk to clk  setup  306.7 ps   ``u_counters`` count bit
A0        SS      ctl_clk to clk  hold   155.9 ps   ``u_counters.last_cycle``
A0        FF      clk to ctl_clk  setup  573.3 ps   ``u_throttle`` average bit
A0        FF      clk to ctl_clk  hold   2.3 ps     ``u_throttle.toggle_seen``
A0        FF      ctl_clk to clk  setup  638.4 ps   ``u_counters`` count bit
A0        FF      ctl_clk to clk  hold   66.6 ps    ``u_counters.last_cycle``
B0        SS      clk to ctl_clk  setup  89.7 ps    ``u_throttle`` average bit
B0        SS      clk to ctl_clk  hold   9.6 ps     ``u_throttle.toggle_seen``
B0        SS      ctl_clk to clk  setup  263.0 ps   ``u_counters`` count bit
B0        SS      ctl_clk to clk  hold   155.9 ps   ``u_counters.last_cycle``
B0        FF      clk to ctl_clk  setup  531.0 ps   ``u_throttle`` average bit
B0        FF      clk to ctl_clk  hold   2.3 ps     ``u_throttle.toggle_seen``
B0        FF      ctl_clk to clk  setup  594.7 ps   ``u_counters`` count bit
B0        FF      ctl_clk to clk  hold   66.6 ps    ``u_counters.last_cycle``
========  ======  ==============  =====  =========  ==============================

So ``ctl_clk`` may reach the pins up to 66.6 ps before ``clk`` and up to
2.3 ps after it, on both databases. The late side is thin. The views'
timing reads the hold of ``u_throttle.toggle_seen`` at 2.3 ps at FF, while
sign-off, with its own extraction, reads the block's worst hold at +6.2
ps on another path, so the views' figure is the one to trust at the chip
until sign-off reports these paths itself. Round 2 added no buffer on this
path, since its own timing read it above 8 ps.

Clock spread
~~~~~~~~~~~~

``make check-routed`` read ``clk`` arrivals spreading 111.5 ps at SS and
66.8 ps at FF, against the plan's 90 and 50 ps, and reported each as a
MISS listed in ``signoff/pending``. A one-off query of the same arrivals,
split by cell type (not a committed script), showed the cause. The ten
SRAMs are the earliest sinks (226.6 ps at SS against a mean of 306.0 ps),
since each is clocked ahead of the registers for the macros' hold, and the
7,607 flops alone spread 55.6 ps at SS and 35.0 ps at FF. Sign-off's own
clock skew figure, 55.6 ps at SS, counts the flops alone. The targets stay
as the plan sets them.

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
After release 1.1's build, ``.ci/run`` took 860 s (14 min 20 s) in a
fresh clone of commit ``5ffabce`` with an empty HOME on the otherwise
idle machine of that build, the one whose detailed router ran three times
slower than before.
After release 1.2's build, ``.ci/run`` took 348 s in a fresh clone of
commit ``c3c4b6d`` with an empty HOME on the otherwise idle machine of
that build.


Release 1.3
-----------

Release 1.3 carries the mended ECO routing check (``runs/eco_false_markers.rst``)
into both databases. Its A0 was built from the RTL to detailed routing by
``make signoff`` in a clean clone of commit ``293e322``, with nothing else
on the machine, whose closure ECO and A0 sign-off passed and whose B0 round
2 stopped on a false marker of the old check. ``make signoff
SIGNOFF_FLAGS=--record`` at commit ``7f8a608``, on that build's database,
kept the stages to detailed routing, whose inputs had not changed, and
redid the rest, exit 0:

* Clean build of ``293e322``: start 13:10 UTC on 22 December, synthesis
  to global routing 16 min (setup +20.2 ps and hold +9.8 ps at global
  routing, no overflow), detailed routing 36 min at 12 threads (7
  iterations, 19,435 violations after the first and 0 after the last,
  502,282 um of wire, 25.9 GB at the peak). The closure ECO's session
  read setup +9.9 ps and hold 0.0 ps on the final database.
* ``make signoff`` at ``7f8a608``: 15:36 to 17:12 UTC, with a clean clone
  of the same commit beside it until the kernel killed that clone's
  detailed routing for memory at 16:10. Threads as for release 1.2.

.. code-block:: text

    SIGNOFF PASS akermanite_fq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS akermanite_fq_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` (18 figures for A0, 19 for B0),
which is committed from this run. Every own check in the target passed:
FLOORPLAN CHECK, ROUTED CHECK at both corners (with the clk spread as a
listed miss), VIEWS CHECK of A0 and of round 2, CROSSING PASS, RESET
XCHECK, SCAN SHIFT of A0's and of round 2's netlist (16 chains) and ECO
CHECK.

=====================  ==================================  ==================================
figure                 A0, 865 MHz                         B0 round 2, 900 MHz
=====================  ==================================  ==================================
setup at SS            +9.7 ps, TNS 0                      +14.1 ps, TNS 0
hold at FF             +5.6 ps (scan input)                +8.2 ps (scan input)
worst slew             0.2813 ns at FF (``_098817_/C1``)   0.2813 ns at FF (``_098817_/C1``)
SLVT share             7.9%                                9.0%
IR drop VDD / VSS      2.27% / 1.77%                       2.33% / 1.83%
power (workload, TT)   54.9 mW                             56.5 mW
cells                  61,014                              61,192 (178 added, 0.15%)
DRC windows            57 of 285, 0 markers judged         57 of 285, 0 markers judged
=====================  ==================================  ==================================

A0's worst setup path is ``u_lookup.demand_addr[25]`` to
``u_lookup.g_entry[19].u_entry.addr[14]``, and its worst hold
``u_counters.snapshot[344]`` into the scan input of
``u_counters.snapshot[410]``. B0's worst setup path is
``u_lookup.demand_addr[4]`` to ``u_lookup.waiter_write_slot[1]``, and its
worst hold ``u_fill.release_entries[16]`` into the scan input of
``u_fill.release_entries[1]``. The closure ECO added the same 11 cells as
release 1.2's and routed 24 nets (22 touched, 2 beside markers) in two
attempts. Round 1 started from setup -34.0 ps with 420 failing endpoints
at 1.111 ns and swapped 649 cells. Round 2 found no net over 290 ps, put
31 hold buffers on the endpoints under 8 ps at FF (11 scan inputs, 19 from
input ports, 1 other) and 147 more on paths from input ports under 14 ps,
and routed 389 nets (356 touched, 33 beside markers) in three attempts.
``make check-eco`` counted 61,782 A0 nets with their wire kept and 208
rerouted with a reason (178 touched, 30 router marker). B0 passed the
frozen check, and equivalence and mutants read as in release 1.2 (44
points on random cycles, 28 of 30 mutants caught, survivors 8 and 14).

``make report-crossing`` read ``ctl_clk`` allowed from 68.0 ps before
``clk`` to 0.8 ps after it at A0's pins, and to 9.1 ps after it at B0's.
A0's late side is the hold of ``u_throttle.toggle_seen`` at FF in the
views' timing, 1.5 ps less than in release 1.2's build. B0's late side
is ``u_csr.axi_rdata[31]``, and B0 keeps the same driver at the data input
of ``u_throttle.toggle_seen``; where B0 gains on that path was not traced.
``make check-routed`` read the clk
arrivals spreading 111.6 ps at SS and 66.9 ps at FF (``signoff/pending``).

.. image:: release13_a0.png
   :width: 420

A0's GDS of this build, M2 to M7, drawn by ``flow/gds_image.py`` on the
``eco`` variant's ``6_final.gds``.

Release runs of 1.3
~~~~~~~~~~~~~~~~~~~

After the build, in the same checkout, ``signoff run --release`` ran on
both configurations at four jobs each, first on the working tree of
``7f8a608`` with this record being written and then at ``7eeb37d``. The
commits between them change documents, run records, the pending row's
figures and one comment of ``eco/check_routes.tcl``. The first pair
(17:14 UTC) failed gatesim only: the compile of each gate-level bench was
ended by signal 15, which this workspace sent while it stopped another
run's compiler processes by name. Every other check of that pair passed,
the record check with 20 of 20 and 21 of 21 items. The second pair
(17:45 to 18:21 UTC) ran beside a clean clone's detailed routing:

.. code-block:: text

    signoff run signoff/akermanite_fq.toml -D flow=build/flow -D variant=eco -j 4 --release --out ...
    signoff run signoff/akermanite_fq_b0.toml -D flow=build/flow -D b0=build/b0 -D round=round2 -j 4 --release --out ...
    SIGNOFF PASS akermanite_fq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS akermanite_fq_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed (2 of 2 and 1 of 1 items), and the record check
compared each run's figures with ``runs/signoff.csv`` from the build (20 of
20 and 21 of 21 items). DRC ran on sign-off's default 57 of 285 windows
only; no draw with another seed has run on these databases.
