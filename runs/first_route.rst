First clock tree and global route
=================================

We took the placed database of the first placement (32 entries,
``build/flow/placed.odb``) through clock tree synthesis, timing repair at both
corners and global routing, with the targets ``make cts`` and
``make global-route`` of ``flow/flow.mk`` in the build folder
``build/flow_full`` at 6 threads. The settings of these stages are in
``flow/route.mk``. The clock script is ``flow/cts.tcl`` (before the tree) and
``flow/cts_repair.tcl`` (after it), and global routing has
``flow/global_route.tcl`` and ``flow/global_route_report.tcl``. Timing is at
the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for
hold, against 1.156 ns, with parasitics estimated from placement after the
tree and from the global routes after global routing. Paths through an SRAM
rest on its typical-only Liberty with a 10% derate, so their figures are
estimates.

The clock tree stage took 23 minutes and global routing 18, of which pin
access took 8 and the routing itself 1.5. Detailed routing, antenna repair,
fill, GDS and the sign-off timing run were not reached, for the reasons given
at the end.

Clock trees
-----------

The tree builder gets LVT BUFx12, BUFx8 and BUFx4, with the clock wire
estimated from M4 and M5 (19 to 20 ohm/um) instead of the platform's
51 ohm/um. Of the 8,587 flops, 2,662 hang on the two clock ports directly and
5,925 behind the 48 clock gates. The SRAM clock pins are taken off the
clock net before the tree is built, so that the builder makes no macro tree,
and are joined to the register tree afterwards. ``ctl_clk`` then gets
buffers after its port until its mean insertion at the slow corner is within
half a buffer of that of ``clk``. Then ``::clock_tree_built`` is set, the SDC
is read again so that the port budgets count from the registers' mean clock
arrival, and setup and hold are repaired at both corners with a hold margin
of 10 ps, followed by detailed placement::

  Insertion at slow before matching: clk 332.3 ps, ctl_clk 205.6 ps
  Insertion at slow after 5 buffers: clk 332.3 ps, ctl_clk 325.8 ps
  slow: mean insertion clk 332.3 ps, ctl_clk 326.8 ps, difference -5.5 ps
  fast: mean insertion clk 197.4 ps, ctl_clk 191.1 ps, difference -6.2 ps

The two clocks end 5.5 ps apart at the slow corner and 6.2 ps at the fast
one, after timing repair.

SRAM clock pins
~~~~~~~~~~~~~~~

The first two runs hung each SRAM clock pin on a net of the register tree,
first on the leaf net nearest to it and then on the net one level above. Hold
repair then stalled at the fill buffers' data inputs and we stopped both runs.
The fast-corner path showed the cause::

  25.9  189.3 ^ clkbuf_5_21__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
 203.4  392.7 ^ u_fill.u_line_high.u_macro/clk (fakeram7_64x256)
  50.0  450.7   library hold time
       -161.3   slack (VIOLATED)

The SRAM clock pin is 25 fF, and the free leaf nearest to a fill buffer or
a filter bank is 36 to 83 um away, because the flops beside these macros are
mostly behind clock gates. The wire to the pin put the SRAMs 160 to 200 ps
behind the mean clock arrival at the fast corner (196 ps), against their
50 ps hold. Each SRAM now gets a BUFx4 of its own beside its clock pin, fed
from the net two levels above the nearest free leaf. In a trial on the same
tree this clocked the high fill buffer at 247 ps at the fast corner, with its
worst input at -15.9 ps before repair. Feeding the buffers from a third level
up gained another 6 ps but loaded the upper tree, so we kept two.

=================================  ==========  ==========  =========  =========================
SRAM clock pin on                  hold        worst hold  hold TNS   after 1,000 repair steps
                                   endpoints   (ps)        (ns)
=================================  ==========  ==========  =========  =========================
nearest leaf net                   3,817       -128.0      -75.2      -42.0 ns, 2,968 buffers
net above that leaf                3,824       -161.1      -92.5      -58.3 ns, 3,026 buffers
own BUFx4, two levels above leaf   3,512       -67.7       -30.0      -10.9 ns, 2,054 buffers
=================================  ==========  ==========  =========  =========================

With the buffers the worst hold is no longer at an SRAM but at
``u_core_reset.first/SI``, fed straight from ``scan_in[0]``, and repair met
every hold endpoint with the margin.

Timing after the tree
~~~~~~~~~~~~~~~~~~~~~

Setup repair had 17 endpoints to fix (-13.5 ps) and hold repair 3,512
(-67.7 ps). Hold took 7,203 buffers (+4.0% of area in the repair's own
count) and 12 minutes of the 23-minute stage::

  [INFO RSZ-0032] Inserted 7203 hold buffers.
  cells 61911, cell area 8542 um2, SLVT 9.0%, hold buffers 7203
  worst slack max 2.8
  worst slack min 9.2
  lookup loop slack 40.9 ps at 1.156 ns

The worst setup path is the mesh stop request address in ``fq_issue``, from
``u_lookup.demand_read_entry[1]`` to ``u_issue.ms_req_addr[9]``, 25 cells
deep. It loses 57 ps to skew, with its launch flop clocked at 361.9 ps and
its capture flop at 304.8 ps. The lookup loop kept 40.9 ps against 78.1 ps
with ideal clocks at placement. About half of the hold buffers (3,693) lead
to an ``SI`` pin, on scan paths that the flow times together with the
functional ones because ``scan_en`` is left free.

OpenSTA's skew report for each clock counts the gating checks at the clock
gates, whose clock pins sit ahead of the gate and of its own subtree::

  Clock clk
    381.2 source latency u_fill.read_back_pointer[6]$_DFF_P_/CLK ^
   -145.0 target latency u_fill.u_out_gate.u_icg/CLK ^
    270.9 setup skew
  Clock ctl_clk
    186.7 setup skew

Global routing
--------------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with the
platform's 25% adjustment on every layer. The reserved M7 bands are routing
obstructions, so the router leaves them empty, and M7 is 7.5% used. Nothing
overflows::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              518390        201485           38.87%             0 /  0 /  0
  M3              710234        298776           42.07%             0 /  0 /  0
  M4              544030        150512           27.67%             0 /  0 /  0
  M5              576850         93977           16.29%             0 /  0 /  0
  M6              416304         56200           13.50%             0 /  0 /  0
  M7              291508         21715            7.45%             0 /  0 /  0
  Total          3057316        822665           26.91%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 588014 um

.. image:: first_route_congestion.png
   :width: 60%

The picture shows the router's usage for each gcell (0.57 um), from
``build/flow_full/global_route.odb``: pale under 50%, yellow to 80%, orange to
100%, red for a full gcell. ``make report-congestion`` draws it with
``flow/congestion_map.tcl``, which dumps OpenROAD's routing heat map with the
GUI running offscreen (the heat maps stay empty without it), and
``flow/congestion_image.py``. Over the macros the map counts their M1 to M4
obstructions as used, so they show orange. The reserved M7 bands are blue.

**Fill buffer pin edge (review finding F10).** ``flow/congestion_map.tcl``
compares the 5 um strip east of each fill buffer's pin edge with the fill
channel and the core::

  u_fill.u_line_high.u_macro pin edge: 738 gcells, mean 64.8%, max 88.9%, over 80% 121, over 100% 0
  u_fill.u_line_low.u_macro pin edge: 738 gcells, mean 74.9%, max 100.0%, over 80% 192, over 100% 0
  fill channel: 4592 gcells, mean 69.2%, max 100.0%, over 80% 1030, over 100% 0
  core: 74090 gcells, mean 66.7%, max 100.0%, over 80% 19107, over 100% 0

The 16 um channel carries the pin escapes of both fill buffers without
overflow, at about the core's average usage, and FB0 (the high half, next to
the filter row) has the quieter edge of the two. The busiest part of the
channel is at the foot of FB1, where it opens into the logic beside the
waiters.

**Timing at global route.** With parasitics from the global routes, setup
fell to -67.0 ps on 79 endpoints (TNS -1,922.8 ps), worst at
``u_fill.tp_fill_addr[18]``, and 351 hold endpoints appeared (-10.2 ps). The
flow's repair after global routing met both again::

  cells 62298, cell area 8571 um2, SLVT 8.9%, hold buffers 7564
  worst slack max 0.7
  worst slack min 9.6
  tns max 0.0
  lookup loop slack 6.5 ps at 1.156 ns
  slow: mean insertion clk 338.5 ps, ctl_clk 333.2 ps, difference -5.2 ps
  fast: mean insertion clk 202.2 ps, ctl_clk 195.6 ps, difference -6.6 ps
  [INFO ANT-0002] Found 0 net violations.

The worst path is again the mesh stop request address, now from
``u_lookup.prefetch_read_entry[0]``, clocked at 365.3 ps (27 ps behind the
mean), to ``u_issue.ms_req_addr[3]``, clocked at 308.8 ps (30 ps ahead of
it). The lookup loop has 6.5 ps left at 1.156 ns, so at 1.111 ns it would
miss by about 37 ps before detailed routing. The skew on the issue path
suggests that the tree, not the logic, is the first place to look for B0.

========================  ===========  ============  =============
figure                    placement    clock tree    global route
========================  ===========  ============  =============
WNS, slow (ps)            +12.0        +2.8          +0.7
TNS, slow (ps)            0            0             0
worst hold, fast (ps)     n/r          +9.2          +9.6
lookup loop (ps)          +78.1        +40.9         +6.5
cell area (um2)           7,616        8,542         8,571
hold buffers              0            7,203         7,564
SLVT share of cells       16.5%        9.0%          8.9%
========================  ===========  ============  =============

The placement column has ideal clocks and the slow corner only. Its area is
that of the synthesized netlist with scan flops, the others count every cell
but taps and macros.

CI flow
-------

The new targets are in ``flow/flow.mk``, so we ran ``make ci-flow`` again in
an empty ``build/flow_ci2`` at 6 threads. It passed in 8 min 25 s, with every
item of ``flow/check_flow.tcl`` and ``scripts/check_floorplan.tcl`` passing
and the early sign-off run giving::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 8 s
  PASS  exceptions   3 of 3 items passed, 88 s
  PASS  constrained  19 of 19 items passed, 88 s
  PASS  sdc          21 of 21 items passed, 90 s

What failed or was not run
--------------------------

- Two clock tree runs were stopped during hold repair (SRAM clocks on tree
  nets, above), and one after ``ctl_clk`` matching overshot by a buffer
  (349.9 ps against 331.0 ps), when the loop still stopped at 5 ps rather
  than at half a buffer.
- One complete clock tree run was lost after 21 minutes, because the report
  at the end of ``flow/cts_repair.tcl`` used ``report_worst_slack -corner``,
  which this OpenSTA does not have. The hook now writes the database before
  its reports.
- Detailed routing, antenna repair, fill and the GDS were not run. Global
  routing ended with no overflow and timing met, but detailed routing of a
  flat block of this size takes about 50 minutes, beyond the time set for
  this work. A detailed route started on ``global_route.odb`` was stopped in
  its pin access after a minute, to free its threads for ``make ci-flow``,
  which had to run again after the change to ``flow/flow.mk``.
- ``signoff run --only timing`` was not run, since it needs a routed database
  (and ``[files]`` names ``build/flow``, not ``build/flow_full``). The
  ``make route`` and ``make final`` targets are written but have not run.
- ``scan_in[0]`` drives the SI pin of the reset synchronizer's first stage
  without an input buffer. Hold repair met it, but the chain start is worth a
  look in ``flow/scan_stitch.tcl``.
