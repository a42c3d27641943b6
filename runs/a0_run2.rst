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
