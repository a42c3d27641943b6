A0 run 2
========

The second A0 run takes the frozen RTL through the flow of the A0 closure
run (``runs/a0_closure.rst``) with two changes: M6 pairs at 1.8 um over the
waiter macros (``runs/ir_grid.rst``), and the closure ECO of
``runs/eco_routing.rst``, which swaps Vt on the paths that miss and reads
the final stage's SPEF instead of extracting. The stages ran with ``make
route`` and then ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``fbb28d7``, brought to commit ``7e5522c`` (which changes no stage
input before the ECO) before ``make signoff``, at 8 threads up to global
routing and 12 for detailed routing.

Figures by stage
----------------

Setup is at SS against 1.156 ns and hold at FF, with the flow's
parasitics (placement estimates, then global routes, then the final
stage's extraction).

=====================  ============  ==========  ============  ===========
figure                 closure run   clock tree  global route  final stage
                       (global rt.)
=====================  ============  ==========  ============  ===========
WNS, slow (ps)         +20.1         +20.9       +19.5         -9.6
TNS, slow (ps)         0             0           0             -34.8
failing endpoints      0             0           0             15
worst hold, fast (ps)  +9.6          +9.5        +10.0         -3.0
lookup loop (ps)       +20.9         +20.9       +23.8         n/r
cells                  60,656        60,873      60,963        60,963
hold buffers           2,153         2,447       2,514         2,514
  on SRAM inputs       0             249         249           249
  on scan inputs       443           290         346           346
  on other flop pins   1,710         1,908       1,919         1,919
cell area (um2)        8,551         8,564       8,573         8,573
SLVT share             8.7%          8.5%        8.6%          8.6%
clk skew, SS (ps)      64.4          80.1        80.3          n/r
clk skew, FF (ps)      37.5          45.5        45.2          n/r
overflow               0             n/r         0             n/r
=====================  ============  ==========  ============  ===========

The placement differs from the closure run's from the floorplan on,
since the grid changed. Three waiter macros now take their clock from the
tree's first level, 9 to 17 ps later than the 40 ps lead aims at, which
is where the 249 SRAM input hold buffers come from::

  u_waiters.g_bank\[1\].u_sram.u_macro clocked from clknet_0_clk_regs, 4 levels above its leaf: 183.0 ps at fast, target 166.2 ps
  u_fill.u_line_high.u_macro clocked from clk, 6 levels above its leaf: 183.2 ps at fast, target 166.2 ps

At global routing the free and gated means of ``clk`` are 337.1 and
339.6 ps at SS, 2.5 ps apart, and ``ctl_clk``'s mean is 7 ps from
``clk``'s. Global routing used 46% of M2, 46% of M3, 35% of M4, 19% of M5,
15% of M6 and 6% of M7, with no overflow. Detailed routing ended with 0
violations and no antenna violation after 1 h 57 min (7,291 s) at 12
threads, beside other runs.

Extraction after detailed routing took 29.6 ps of setup slack and 13 ps of
hold slack from the global route's figures, the largest drop of the A0
runs so far. Setup missed on 15 endpoints of the lookup loop (10 entry
address registers, 4 source registers, one prefetch flag). Hold missed on
one endpoint, the fill data register into the upper fill buffer::

  Startpoint: u_fill.port_data[245]$_DFF_P_
  Endpoint: u_fill.u_line_high.u_macro
    ...  232.02   data arrival time
    ...  177.02 ^ u_fill.u_line_high.u_macro/clk (fakeram7_64x256)
    ...   -3.00   slack (VIOLATED)

The upper fill buffer is clocked 183 ps after the clock edge at FF, 17 ps
later than the lead aims at, and the data reaches its pin through a
13.9 ps wire.

Closure ECO
-----------

``make eco`` ran ``eco/repair.tcl`` on the final database with the final
report's SPEF. Vt swaps on the 15 failing paths, the lead of the upper
fill buffer's clock line and the slew swap took every miss away with no
wire changed:

.. code-block:: text

    ECO Vt swaps on failing paths: 157 cells, 2634 left alone for hold
    ECO vt_swap: setup WNS 16.4 ps, TNS 0.0 ps at SS, 0 failing endpoints; hold WNS -3.0 ps at FF
    ECO macro clock of u_fill.u_line_high.u_macro led by 6 SLVT buffers: inputs hold 8.5 ps, setup 37.8 ps
    ECO slew: 1 drivers of nets over 304 ps swapped to SLVT, 0 pins left over the limit
    ECO setup: setup WNS 16.5 ps, TNS 0.0 ps at SS, 0 failing endpoints; hold WNS 3.9 ps at FF
    ECO cells: 0 added, 0.0 um2, 0.00% of the A0 cell area (under 2%); 164 resized
    ECO nets rerouted: 0, 0 of them for pin access

The slew swap came after the first sign-off run (below); the other lines
are the same in both runs of the stage.

The first attempt repaired the hold miss with one buffer, which needed two
nets routed again, and stopped there as it should. A trial of the router
on those two nets with every other wire unordered (``ECO_ROUTE=1``) ran
its first iteration with no violation up to 20%, and then stopped with
DRT-1231 on a scan enable pin that the ECO had not touched
(``u_throttle.g_source[8].average[29]$_DFF_P_/SE`` has no access point).
That is the trap that the tool notes describe; destroying such nets' wires
too and routing again was not tried, and the clock line lead took the
hold miss away instead.

The first sign-off run of this database, before the slew swap, ended
SIGNOFF FAIL with 24 checks passed, among them DRC (with the new grid),
LVS, equivalence, gate simulation and routing. It failed on slew only,
besides the two pending rows that had become stale:

.. code-block:: text

    FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 27 pins over; worst _065851_/A2 0.331 ns (at most 0.32), _065755_/A2 0.331 ns (at most 0.32)
    PASS  drc          3 of 3 items passed
    ir drop/VDD: 2.2649 % (at most 3), 15.9 mV at u_waiters.g_bank[3].u_sram.u_macro (9.475, 58.32)
    ir drop/VSS: 1.7713 % (at most 3), 12.4 mV at u_waiters.g_bank[2].u_sram.u_macro (9.475, 66.096)
    figures: power_mw=54.955 setup_slack_ns=0.016521 hold_slack_ns=0.003866 cell_area_um2=8573.2

The 27 pins are loads of one net (``net8441``, 91 loads) driven by a
BUFx5, which design repair had left 20% inside the limit at global
routing. The ECO now swaps such a driver for its SLVT twin.

Sign-off
--------

The second sign-off run, with the slew swap, is the A0 result:

.. code-block:: text

    SIGNOFF PASS akermanite_fq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.016521 ns, u_lookup.demand_addr[22]$_DFF_P_/QN to u_lookup.g_entry[20].u_entry.addr[13]$_DFFE_PP_/D
    slack hold/func/FF 0.003866 ns, u_fill.group0_req[0][26]$_DFFE_PP_/QN to u_fill.group1_addr[4]$_DFF_P_/SI
    electrical slew/func/FF 0 pins over; worst _065851_/A2 0.3171 ns (at most 0.32)
    ir drop/VDD 2.2649 % (at most 3), 15.9 mV at u_waiters.g_bank[3].u_sram.u_macro
    equiv registers 8898 of 8898 registers' next states proved equal to the synthesised netlist
    power total 54.95 mW on the run test=workload, mode func, corner TT

The lock check was not applicable in the clone, which has no locked copy
beside it, and the record check wrote ``runs/signoff.csv`` (``--record``)
instead of comparing. The ``equiv`` check proved every point of the final
netlist against the synthesized one. The ``rtl`` check, against the RTL,
proved 8,932 of 8,976 registers' next states, and 44 of 28,499 compare
points (bit 5 of 6-bit entry numbers, ``u_fill.beat1_entry[5]``,
``u_fill.blocked_entry[5]``, ``u_fill.delay_entry[0][11]`` and 41 more)
rest on 20,000 random cycles, as on the closure run
(``runs/closure_diagnosis.rst``):

.. code-block:: text

    rtl registers 8932 of 8976 registers' next states proved equal to the RTL
    rtl random 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 44 of 28499 compare points rest on 20000 random cycles (u_fill.beat1_entry[5], u_fill.blocked_entry[5], u_fill.delay_entry[0][11] and 41 more)

An earlier text of this record said that no point rested on random cycles
on this run. That read the ``equiv`` check alone.

Our own checks in ``make signoff`` all passed: the floorplan check on the
placed database, ``check-routed`` at both corners (SLVT 8.8%, no M7 wire in
a band, ``ctl_clk`` 25.9 ps after ``clk`` at SS and 8.1 ps at FF), the
reset X-check, the scan shift of the final netlists of A0 and B0, the views
of A0 and B0 read back (``VIEWS CHECK PASS`` for each: netlist ports,
instances and connectivity, LEF size, pins and M7 obstructions, GDS top
cell and box, both Liberty models, both SPEF files and the SDC of each mode
at each corner) and ``check-eco`` (0 cells added, macros and grid unchanged,
61,934 nets with the same wires).

Open and weak points of this result:

* The slew margin is thin on ``net8441``: 0.315 ns at SS and 0.317 ns at
  FF against 0.32 ns, after its driver's swap. Its wire dominates, and only
  a new route or a buffer would widen the margin.
* Hold at FF has 3.9 ps, on a scan path.
* The detailed router does not serve an ECO yet (DRT-1231 above), so the
  ECO can only swap Vt.
* ``make signoff`` ran three times on the routed database before this
  result; it was not run again in one go.
