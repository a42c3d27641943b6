A0 closure run
==============

We put every fix of the closure diagnosis (``runs/closure_diagnosis.rst``)
into one new A0 run of the frozen RTL: the fill buffer gap, the pinned
outline, the scan port buffers and ``scan_en`` tree, chains walked by clock
net, the SRAM clock lead, leaf clusters of 16 flops within 30 um, design
repair 20% inside the slew and capacitance limits, setup repaired 20 ps
beyond the A0 period, and denser M5 straps over the waiter macros. The
stages ran from a clean checkout of commit ``0368f0b`` in a folder of
their own, at 8 threads up to global routing and 12 for detailed routing.

.. image:: a0_closure.png
   :width: 60%

The picture shows M2 to M7 of the final stage's GDS, drawn by ``make
report-routed`` (``flow/gds_image.py``), in the colours of the first pass's
record.

Figures by stage
----------------

Setup is at SS against 1.156 ns and hold at FF, with the flow's
parasitics (placement estimates, then global routes). The first pass's
figures are from ``runs/first_full_pass.rst``.

=====================  ==========  ==========  ============
figure                 first pass  clock tree  global route
=====================  ==========  ==========  ============
WNS, slow (ps)         -1.3 (GRT)  +20.5       +20.1
TNS, slow (ps)         -2.3 (GRT)  0           0
worst hold, fast (ps)  +6.2 (GRT)  +9.6        +9.6
lookup loop (ps)       +15.8       +27.9       +20.9
cells                  67,279      60,517      60,656
hold buffers           8,020       2,053       2,153
  on SRAM inputs       n/r         0           0
  on scan inputs       n/r         377         443
  on other flop pins   n/r         1,676       1,710
cell area (um2)        9,093       8,538       8,551
SLVT share             7.8%        8.7%        8.7%
clk skew, SS (ps)      n/r         63.7        64.4
clk skew, FF (ps)      n/r         36.5        37.5
overflow               0           n/r         0
=====================  ==========  ==========  ============

The skew figures are the spread of register clock arrivals with the flow's
parasitics, clock gates left out. At global routing the free tree's mean
is 339.3 ps at SS and the gated branches' 331.0 ps, 8 ps apart. Global
routing used 46% of M2, 46% of M3, 35% of M4, 20% of M5, 15% of M6 and 6%
of M7, with no overflow. The SRAM clocks came out 19 to 52 ps ahead of the
registers' mean at the fast corner::

  u_fill.u_line_high.u_macro clocked from clk, 6 levels above its leaf: 181.6 ps at fast, target 160.8 ps
  u_fill.u_line_low.u_macro clocked from clk, 6 levels above its leaf: 157.1 ps at fast, target 160.8 ps
  u_filter.g_gen\[1\].g_bank\[1\].u_sram.u_macro clocked from clk, 6 levels above its leaf: 176.2 ps at fast, target 160.8 ps
  u_waiters.g_bank\[2\].u_sram.u_macro clocked from clk_regs, 4 levels above its leaf: 148.3 ps at fast, target 160.8 ps

Stage times: synthesis to placement 8 minutes, clock tree 14 minutes (of
which about 6 the SRAM clock search), global routing 14 minutes.

Detailed routing
----------------

Detailed routing took 1 h 48 min at 12 threads and ended clean, with no
antenna violation. The first iteration left 18,442 violations, nearly all
on M2 and M3 as on the first pass, and the next five took them to 2,229,
1,443, 44, 4, 4 and 0. The first pass needed 61 iterations and kept one
M4 spacing violation, which the fill buffer gap removed.

Sign-off before the closure ECO
-------------------------------

The final stage ran on the routed database, and ``signoff run`` in full on
it (``-D variant=base``, 6 jobs, 40 minutes) with the constraints of the
landing commit, whose setup uncertainty is rounded up to 34.7 ps where the
flow had used 34.68 ps::

  SIGNOFF FAIL akermanite_fq (not signed off): 23 passed; failed: structure,
    routing, ir, slack, electrical, record
  figures: ... cell_area_um2=8551.5 wire_length_um=5.0422e+05 power_mw=54.854
    period_ns=1.156 setup_slack_ns=-0.000191 hold_slack_ns=0.005332

=====================  ==========  ===========================================
class                  first pass  closure run, before the closure ECO
=====================  ==========  ===========================================
setup, func SS         -4.3 ps, 5  -0.2 ps, 1 endpoint (lookup loop)
hold, FF both modes    -10.8 ps,   +5.3 ps, none
                       17
slew                   124 pins    none
capacitance, fanout    none        none
port buffers           12 ports    none
DRC (router)           1           0
DRC deck, LVS          pass        pass
static IR drop, VDD    2.76%       3.02%, open
=====================  ==========  ===========================================

The other fails were of our making:

* structure: the scan stitch left each ``scan_in`` port's inner net with
  the port's name, so the netlist joined the two (16 nets with two drivers,
  16 undriven hold buffer inputs). The stitch now leaves each input port
  on its own net and gives the loads a new net behind the buffer, and this
  run's final database still has the old names. A first fix that renamed
  the inner net instead left the buffer's input undriven in the written
  netlist, and the scan shift simulation in CI failed on it (x at every
  chain output).
* routing, electrical and slack: rows of ``signoff/pending`` for misses
  that no longer fail (M4 spacing, slew, port buffers, hold). They are
  removed.
* record: the cell area and power moved from the first pass's figures
  (``runs/signoff.csv`` is rewritten by the next full run).

The one setup miss is the lookup loop, launched from ``demand_addr``
behind the demand port's clock gate at 338.0 ps and captured on the free
tree at 290.8 ps, so 47 ps of the period goes to skew at SS. Its flow
timing with OpenRCX parasitics read the same -0.2 ps, so the flow's
extraction now agrees with sign-off to a picosecond, where global routing
had read +20.1 ps.

Static IR drop is the new miss. The four worst nodes are the four waiter
macros (20.2 to 21.1 mV of 0.70 V), and no standard cell drops more than
10.5 mV. The first pass read 2.76% at a waiter macro with more power (56.8
mW against 54.9 mW), so the waiters' own macro grid with M5 straps every
1.8 um, new in this run, did not help and may have weakened their supply
path. It stays open in ``signoff/pending``, and since the grid is frozen
for B0 it needs a new A0 run.

Naming faults found by the checks
---------------------------------

Two script faults reached this run's placement: the ``scan_en`` tree's
buffers had their nets' names (the scan shift check could not read the
netlist), and the scan input nets above. Both are fixed at their source in
``flow/scan_stitch.tcl``. Before the final stage, this run's routed
database was repaired by a one-off rename of the 341 ``scan_en`` buffers
(names only, no change of cells, connections or wires), and before the
closure ECO attempts also of the 16 scan input nets. So this run's
databases are not exactly what ``make`` rebuilds from the landing commit,
which makes the fixed names itself.

Closure ECO
-----------

``eco/repair.tcl`` took three attempts on this run:

* With ``pin_access`` called before routing, every signal net of the
  written database had lost its wires (0 of 61,617 nets wired), the
  detailed router started a full route (3,709 violations at 40% of its
  first iteration for 22 nets the repair had touched), and a later
  extraction found nothing. We stopped it. ``pin_access`` is no longer
  called.
* Swapping Vt flavours alone fixed the setup miss with one cell::

    ECO before: setup WNS -0.2 ps, TNS -0.2 ps at SS, 1 failing endpoints; hold WNS 5.3 ps at FF
    ECO setup: setup WNS 11.1 ps, TNS 0.0 ps at SS, 0 failing endpoints; hold WNS 5.3 ps at FF
    ECO cells: 0 added, 0.0 um2, 0.00% of the A0 cell area (under 2%); 1 resized

  but the resizer dropped the wires of four nets around the moves that it
  tried and undid, which the script did not reroute. It now routes again
  every net that lost its wires.
* The third attempt rerouted those four nets, with every other net still
  wired. The detailed router's first iteration read no violation up to 20%
  of the die and then 882,111 at 30%, the same runaway as the first ECO
  attempt (868,365 at 30% for 4,780 nets). We stopped it. The same recipe
  had converged in three iterations for 40 nets on a small stock block, so
  the runaway comes from something in this design that the router meets
  when most nets are already wired, and the next step is to read its marker
  report at 30%.
* The fourth attempt swapped the LVT cells of the failing path to SLVT
  itself (``swapMaster``, 27 cells, setup +11.9 ps), but the swaps too left
  60 nets without wires, and we stopped it before routing. Routed for one
  iteration, it met the same runaway (876,785 violations at 30% of the
  iteration, 1,404,450 at 60%), and the router's warnings name nets that
  the ECO never touched, such as the ``scan_en`` tree's::

    Warning: marker bloat 4x width but could not find two grids to add marker cost
      marker -- src: scan_en_tree_172
        bbox = ( 26.748, 79.308 ) - ( 26.766, 79.344 ) on Layer M3

  So the router finds violations on wires that it read from the database,
  not on the ones it adds.

So no closure ECO result exists. ``make eco`` stays as the stage that will
close the last misses once incremental routing works, and the A0 database
is the final stage's result before it. The setup miss of 0.2 ps stays in
``signoff/pending``.

Open after this run
-------------------

* Static IR drop at the waiter macros (3.02%), which needs a grid change and
  a new A0 run, since the grid is frozen for B0.
* Incremental routing after an ECO: any sizing or Vt swap drops the wires
  of the nets around the cell, and the router then runs away (above).
  B0 depends on it.
* Setup -0.2 ps on one lookup loop endpoint, to be closed by the ECO.
* The lookup loop loses 47 ps to skew between the gated demand register
  and the free-running entry array at SS, which is the first target for
  B0 at 1.111 ns.
* ``runs/signoff.csv`` still holds the first pass's figures, so the record
  check fails on cell area and power until a full run with ``--record``.
* Not run: the hand-off views of this database, ``make check-routed``, the
  scan shift simulation of its final netlist (it passed on its placed
  netlist after the scan_en rename), B0 rounds, and ``make signoff`` from a
  clean checkout in one go.


Each of these was taken up afterwards: the grid in ``runs/ir_grid.rst``,
the ECO routing in ``runs/eco_routing.rst`` (the ECO session's own
extraction had dropped the router's patches), and the rest in A0 run 2
(``runs/a0_run2.rst``) and the B0 rounds (``runs/b0_rounds.rst``).
