Runs
====

One row per flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) against 1.156 ns and rests in part on the SRAMs'
typical-only timing models (estimate). Placement rows have placement
parasitics and ideal clocks. From the clock tree on, clocks are propagated,
hold is at the fast corner, and parasitics come from placement after the
tree and from the global routes after global routing. DRC is not measured
before detailed routing.

=========================  ============  ========  ========  =====  ========  ===  =========  ===========================
run                        stage         WNS (ps)  TNS (ps)  hold   overflow  DRC  area um2   record
=========================  ============  ========  ========  =====  ========  ===  =========  ===========================
48 entries                 placement     -90.4     -940.3    n/r    n/r       n/r  9,029      first_placement.rst
40 entries                 placement     +11.4     0         n/r    n/r       n/r  n/r        first_placement.rst
36 entries                 placement     +24.7     0         n/r    n/r       n/r  n/r        first_placement.rst
32 entries                 placement     +12.0     0         n/r    n/r       n/r  7,616      first_placement.rst
SRAM clock on leaf net     clock tree    +2.8      0         -101   n/r       n/r  n/r        first_route.rst
SRAM clock via own buffer  clock tree    +2.8      0         +9.2   n/r       n/r  8,542      first_route.rst
SRAM clock via own buffer  global route  +0.7      0         +9.6   0         n/r  8,571      first_route.rst
first netlist, stock M2    detail route  n/r       n/r       n/r    0         n/r  n/r        first_full_pass.rst
frozen RTL                 placement     +11.0     0         n/r    n/r       n/r  8,151      first_full_pass.rst
frozen RTL                 clock tree    -0.0      -0.0      +9.2   n/r       n/r  9,066      first_full_pass.rst
frozen RTL, M2 at 50%      global route  -1.3      -2.3      +6.2   0         n/r  9,093      first_full_pass.rst
frozen RTL                 sign-off      -4.3      -13.4     -10.8  n/r       1    9,093      first_full_pass.rst
first ECO, hold 15 ps      ECO route     n/r       n/r       n/r    n/r       n/r  n/r        first_eco_attempt.rst
rebuilt first pass         clock tree    +3.6      0         +2.2   n/r       n/r  9,054      closure_diagnosis.rst
A0 closure                 clock tree    +20.5     0         +9.6   n/r       n/r  8,538      a0_closure.rst
A0 closure                 global route  +20.1     0         +9.6   0         n/r  8,551      a0_closure.rst
A0 closure                 detail route  n/r       n/r       n/r    0         0    8,551      a0_closure.rst
A0 closure                 sign-off      -0.2      -0.2      +5.3   n/r       0    8,551      a0_closure.rst
A0 closure, Vt swaps       ECO route     +11.9     0         +5.3   n/r       n/r  8,551      a0_closure.rst
A0 closure, 338 hold bufs  ECO route     n/r       n/r       n/r    n/r       n/r  n/r        eco_routing.rst
B0 trial on closure run    ECO           +10.6     0         +5.3   n/r       n/r  8,551      eco_routing.rst
B0 trial on closure run    sign-off      n/r       n/r       n/r    n/r       n/r  8,551      eco_routing.rst
A0 run 2                   clock tree    +20.9     0         +9.5   n/r       n/r  8,564      a0_run2.rst
A0 run 2                   global route  +19.5     0         +10.0  0         n/r  8,573      a0_run2.rst
A0 run 2                   detail route  n/r       n/r       n/r    0         0    8,573      a0_run2.rst
A0 run 2                   final stage   -9.6      -34.8     -3.0   n/r       n/r  8,573      a0_run2.rst
A0 run 2, closure ECO      sign-off 1    +16.5     0         +3.9   n/r       0    8,573      a0_run2.rst
A0 run 2, closure ECO      sign-off      +16.5     0         +3.9   n/r       0    8,573      a0_run2.rst
B0 round 1                 ECO           +10.8     0         +3.9   n/r       n/r  8,573      b0_rounds.rst
B0 round 1                 sign-off      +10.8     0         +3.9   n/r       0    8,573      b0_rounds.rst
A0 run 2, closure ECO      release       +16.5     0         +3.9   n/r       0    8,573      release.rst
B0 round 1                 release       +10.8     0         +3.9   n/r       0    8,573      release.rst
B0 round 2 trial r2b       ECO route     +10.8     0         +8.5   n/r       n/r  8,574      eco_routing.rst
B0 round 2 on A0 run 2     ECO route     +10.8     0         +8.5   n/r       471  8,574      eco_routing.rst
release 1.1 build          detail route  n/r       n/r       n/r    0         n/r  8,573      route_repeat.rst
B0 round 2, t3c            ECO route     +10.8     0         +8.5   n/r       0    8,574      eco_routing.rst
B0 round 2, t3c            sign-off      +10.8     0         +4.8   n/r       14   8,574      eco_routing.rst
B0 round 2, t4a            ECO route     +10.8     0         +8.5   n/r       0    8,576      eco_routing.rst
B0 round 2, t4a            sign-off      +10.8     0         +6.8   n/r       0    8,576      b0_rounds.rst
B0 trial t4b               ECO route     n/r       n/r       n/r    n/r       n/r  n/r        eco_routing.rst
release 1.1, A0            detail route  n/r       n/r       n/r    0         0    8,573      release.rst
release 1.1, A0            sign-off      +10.4     0         +4.2   n/r       0    8,573      release.rst
release 1.1, B0 round 2    sign-off      +13.9     0         +7.6   n/r       0    8,576      release.rst
release 1.2, A0            clock tree    +23.9     0         +9.0   n/r       n/r  n/r        release.rst
release 1.2, A0            global route  +20.2     0         +9.8   0         n/r  8,569      release.rst
release 1.2, A0            detail route  n/r       n/r       n/r    0         0    8,569      release.rst
release 1.2, A0            final stage   +10.7     0         -0.1   n/r       n/r  8,569      release.rst
release 1.2, A0 no repair  sign-off      +10.7     0         +6.2   n/r       0    8,570      release.rst
release 1.2, A0            sign-off      +10.6     0         +6.2   n/r       0    8,570      release.rst
release 1.2, B0 round 1    ECO           +13.2     0         +5.4   n/r       n/r  8,570      b0_rounds.rst
release 1.2, B0 round 2    sign-off      +13.2     0         +8.1   n/r       0    8,582      b0_rounds.rst
release 1.2, A0            release       +10.6     0         +6.2   n/r       0    8,570      release.rst
release 1.2, B0 round 2    release       +13.2     0         +8.1   n/r       0    8,582      release.rst
clean 293e322, A0          global route  +20.2     0         +9.8   0         n/r  8,569      eco_false_markers.rst
clean 293e322, A0          detail route  n/r       n/r       n/r    0         0    8,569      eco_false_markers.rst
clean 293e322, A0          sign-off      +9.7      0         +5.6   n/r       0    8,570      eco_false_markers.rst
clean 293e322, B0 round 2  ECO route     +14.2     0         +8.2   n/r       n/r  8,583      eco_false_markers.rst
release 1.3, A0            sign-off      +9.7      0         +5.6   n/r       0    8,570      release.rst
release 1.3, B0 round 2    sign-off      +14.1     0         +8.2   n/r       0    8,583      release.rst
=========================  ============  ========  ========  =====  ========  ===  =========  ===========================

Area is the cell area with scan flops, without macros (4,868 um2) and taps.
"n/r" is not reached or not recorded in that run. Hold is in ps. The run with the
SRAM clocks on a leaf net was stopped during hold repair. The first detailed
route, of the netlist before the second review, was stopped in its second
pass with 20,478 violations left by the first. The sign-off row is the
command's own timing with extracted parasitics and 5% OCV, and its DRC count
is the detailed router's (one M4 spacing violation between the fill buffers).
The A0 closure rows from the clock tree on repair setup to +20 ps, and its
ECO row is the flow's extracted timing after the swaps, whose routing was
stopped. The rebuilt first pass ran the first pass's clock tree script on a
placement rebuilt for the closure diagnosis.

The B0 rows are timed at 1.111 ns. The B0 trial ran round 1's settings on
the A0 closure run's database; its sign-off passed setup but not LVS and
routing, since its session had dropped the router's patches. The row with
338 hold buffers was stopped at 30% of the router's first iteration with
879,086 violations. A0 run 2's final stage row is the ECO's own timing of
the final database with the final report's parasitics, and its sign-off 1
row is the first sign-off run, which failed on slew. Its sign-off row and
B0 round 1's sign-off row are the runs that passed (SIGNOFF PASS).
The round 2 rows give the ECO session's timing before routing; none of
them finished detailed routing (DRT-1231), and the DRC figure of the run
on A0 run 2 is the router's marker count after its second iteration. The
release 1.1 build matched A0 run 2 to global routing and was stopped in
the second iteration of detailed routing. The rows of t3c and t4a are
round 2 routed with every other wire held: their ECO route rows give the
session's timing and the router's markers on rerouted nets after the last
attempt, and their sign-off rows the command's timing and its routing
markers (t3c failed routing and DRC on 14 corner-spacing markers).
The t4b row is a trial of 115 cells and 232 nets, whose router's check
was killed for memory after its second routing attempt; its timing was
not recorded.
The release 1.2 rows are the build of the mended RTL. Its "A0 no repair"
row is the sign-off of the closure ECO without design repair, which
failed on slew (40 pins over 0.32 ns at SS), and its final stage row the
flow's own timing before the closure ECO.
The clean 293e322 rows are ``make signoff`` from a clean clone of that
commit. Its B0 round 2 row is the ECO session's timing; the round stopped
on a false marker of the ECO routing check, one marker on rerouted nets
after three attempts. The release 1.3 rows are ``make signoff`` with the
mended check on that build's routed database, which gave the same A0.
