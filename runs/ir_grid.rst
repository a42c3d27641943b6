Supply grid over the waiter macros
==================================

Question
--------

Sign-off of the A0 closure run (runs/a0_closure.rst) measured a static IR
drop of 3.02% on VDD and 2.90% on VSS against the 3% limit, worst at the
four waiter macros (fakeram7_64x28, 14.63 x 6.0 um, at x 2.16 to 16.79 um,
y 55.2 to 85.7 um). That run had M5 straps at 1.8 um over these macros,
added after the first full pass had read 2.76%.

What was run
------------

The A0 closure run's routed database was read, its VDD and VSS special wires
were removed, and the grid was built again by pdngen from each variant of
flow/pdn.tcl. OpenROAD's analyze_power_grid then solved VDD and VSS with the
layer resistances and per-instance power of that sign-off run, fed from the
M9 straps. With the grid of the run itself, the result matched sign-off's to
the microvolt (VDD 0.678854 V at waiter bank 0), so the variants compare on
the same basis. These runs are a diagnosis on one machine; only the
sign-off of a run built with the chosen grid decides.

The current of sign-off's solution shows the path: from the M9 strap at
x 8.76 um down to M8, 3 um west along M8 to the M7 strap at 5.2 um, down the
via stacks there to M6, and east along the 0.288 um M6 straps into the
macros. The reserved M7 band from 9.52 to 19.12 um lies over the macros, so
no M7 strap can come nearer. The M5 straps of the earlier change were cut
to the macro outline and so reached fewer M6 straps than the core straps
that they replaced.

=============================================  =========  =========
grid over the waiter macros                    VDD drop   VSS drop
=============================================  =========  =========
core straps only (first pass grid)             2.69%      n/r
M5 at 1.8 um (A0 closure run)                  3.02%      2.90%
M5 at 1.8 um, M6 pairs at 2.7 um               2.59%      n/r
M5 at 1.8 um, M6 pairs at 1.8 um (chosen)      2.26%      1.77%
M5 at 1.8 um, M6 pairs at 1.8 um, 0.416 wide   2.12%      n/r
=============================================  =========  =========

"n/r" is not run. An extra M7 VDD strap beside the band could not be built:
pdngen left the VSS channel open and stopped.

Decision
--------

flow/pdn.tcl puts M6 pairs at 1.8 um over the waiter macros, 0.288 um wide
as the core's, and connects them to M5 and M7. The wider straps gained
0.14 points for 44% more M6 blocked over the macros, and were not taken.
At B0 the clock is 4% faster and the ECO adds cells; scaled from 2.26%, the
drop would stay near 2.35%. The next A0 run is built with this grid, and its
sign-off gives the figure.
