First placement
===============

We took the complete RTL through synthesis, floorplan, scan insertion and
placement with the flow in ``flow/`` and the constraints in ``constraints/``.
The first synthesis was run at 48, 40, 36 and 32 entries to choose
``ENTRIES``, and the fill queue was then set to 32. Timing below is at the
slow corner (SS, 0.63 V, 100 C) with placement parasitics, ideal clocks, the
functional constraints and their 5% derates. Setup is repaired only at the
floorplan, before anything is placed, so the slack is what placement and its
slew and capacitance repair leave. Paths through an SRAM rest on its typical-only Liberty with a 10%
derate, and those figures are estimates.

.. image:: first_placement.png
   :width: 60%

The picture is made by ``make report-place`` (``flow/layout_boxes.tcl`` and
``flow/layout_image.py``) from ``build/flow/placed.odb`` at 32 entries. Macros
are orange, the pin channels green, the reserved M7 bands blue, flops dark
blue and the other cells grey.

Floorplan from the synthesized area
-----------------------------------

``flow/floorplan.tcl`` counts every flop as its scan twin and sizes the core
for 52% with the macros, at 1.3 tall to 1 wide. ``flow/macros.tcl`` sizes each
pin channel from the pins on the macro's edge (one M3 or M5 track for each
pin to turn on) and from five hold buffers per input at half density::

  Core: cells 7616 um2 with scan, macros 4868 um2, core 24007 um2, 136.080 x 177.120 um
  fakeram7_64x256: 520 signal pins on 46.80 um, channel 15.77 um (turning 10.70, buffers 4.93)
  fakeram7_64x28: 64 signal pins on 6.00 um, channel 6.70 um (turning 1.32, buffers 5.25)
  fakeram7_256x32: 74 signal pins on 42.00 um, channel 2.59 um (turning 1.52, buffers 0.87)
  M7: 5 bands of 147 tracks, 735 of 2194 tracks

=================================  ===========================================
item                               value at 32 entries
=================================  ===========================================
cells with scan flops              7,616 um2
macros                             4,868 um2
core                               136.08 x 177.12 um (1.302 to 1), 24,102 um2
die                                140.40 x 181.44 um (2.16 um margin)
fill buffer channel                15.77 um derived, 16.0 um left to the filters
waiter channel                     6.70 um
filter pair channel                2 x 2.59 um
M7 reservation                     5 bands, 33.5% of the die width
utilization after placement        52.4% (cells, taps and macros over the core)
=================================  ===========================================

The plan's estimate was 135 x 175 um for 7,400 um2 of cells, and 32 entries
land within about 2% of it. At 48 entries the cells took 9,029 um2 and the core
143.42 x 185.76 um.

Choice of ENTRIES
-----------------

Each row is one run of the same flow on the same RTL. Cell counts are Yosys's
``stat`` before the scan swap, and "logic" leaves out buffers and tie cells.
The loop is the lookup stage, from the demand register through the compares
with every entry to the entry registers. Its slack at 1.111 ns is the slack at
1.156 ns less 45 ps of period plus 1.4 ps of uncertainty.

=======  ======  ======  =====  ======  ========  =========  =========  =========
entries  cells   logic   flops  placed  WNS (ps)  TNS (ps)   loop at    loop at
                                                             1.156 ns   1.111 ns
=======  ======  ======  =====  ======  ========  =========  =========  =========
32       52,965  48,481  8,587  52,735  +12.0     0          +78.1      +34.5
36       55,729  51,027  8,871  55,509  +24.7     0          +38.5      -5.1
40       58,589  53,427  9,143  58,183  +11.4     0          +112.2     +68.6
48       63,992  58,258  9,687  64,410  -90.4     -940.3     +39.0      -4.6
=======  ======  ======  =====  ======  ========  =========  =========  =========

Note that the loop slack does not fall steadily with the entry count. The
placement of the entry array moves from run to run, and the loop's share of
wire and buffering with it, so a single run is good to about 40 ps. At 48
entries the worst path is not the loop but the mesh stop request address in
``fq_issue`` (-90 ps). The worst loop path at 32 entries::

  Startpoint: u_lookup.demand_addr[15]$_DFF_P_
  Endpoint: u_lookup.g_entry[13].u_entry.addr[0]$_DFFE_PP_
      9   15.5  156.6  122.4  122.4 v u_lookup.demand_addr[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     17   24.1   50.0   73.4  195.7 v place9046/Y (BUFx6f_ASAP7_75t_L)
     49   50.1  113.1   71.5  673.6 ^ place7433/Y (BUFx6f_ASAP7_75t_L)
                            1019.6   data arrival time
                              78.1   slack (MET)

A fifth of the loop is the demand register driving 32 compares, a fifth the
compare itself and a fifth the match tree. A third is the decision fanning out
to every entry through three buffers in series, which timing repair after the
clock tree will have to shorten.

The filter read path (review finding F11), from a filter macro's output
through the hit logic to the entry registers, had 148.7 ps of slack at 1.156 ns
at 32 entries.

Flow runtime
------------

The first run through placement at 67,000 cells took 26 minutes, against a
CI budget of about 15. Two steps took most of it.

- ABC spent 330 s of the 380 s of synthesis in the ORFS speed script, which
  maps five times over. One pass of the same mapping, buffering and sizing
  (``flow/abc.script``) took 86 s, with slightly less area, and the loop had
  453 ps of slack before placement against 431 ps with the stock script.
- Timing-driven global placement with routability passes and both corners
  took 677 s. Without the routability passes it took 448 s, and with the slow
  corner alone 310 s, with the loop within 9 ps of the two-corner result.
  Global placement without timing took 133 s but left the loop at -299 ps
  after detailed placement, against -114 ps with it, so timing-driven
  placement stays.

==================================  ========================  ==================
run                                 before                    after
==================================  ========================  ==================
ABC, 67,000 cells                   330 s                     86 s
global placement, 63,000 cells      677 s                     310 s
``make ci-flow``, 48 entries        16 min 45 s               11 min 42 s
``make ci-flow``, 32 entries                                  9 min 18 s
==================================  ========================  ==================

The last run, from an empty build folder at 8 threads, spent 1 min 39 s in
synthesis, 1 min 2 s on the floorplan, 4 min 18 s in global placement, 25 s in
the checks of ``flow/check_flow.tcl`` and ``scripts/check_floorplan.tcl`` and
about 2 min in sign-off's early run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 12 s
  PASS  exceptions   3 of 3 items passed, 103 s
  PASS  constrained  19 of 19 items passed, 103 s
  PASS  sdc          21 of 21 items passed, 105 s
  SIGNOFF PARTIAL akermanite_fq (not signed off): 5 passed; ...

Two earlier clean runs stalled for about eight minutes before Yosys started.
We could not repeat it or find the cause, and the figures above leave those
runs out.

What was not run or judged
--------------------------

- No setup repair runs after placement, and hold was not looked at. Only the
  slow corner is loaded up to placement.
- Routability-driven placement is off to fit the CI budget. Congestion has
  not been judged and global routing has not been run.
- Shift-mode endpoints are left to sign-off's early run, because OpenSTA
  passes no clock edge through an ICG whose SE is held at 1.
- The power grid's V6 and V8 cut pitches are those known to pass the kit's
  rules, but the grid has not been through DRC, and static IR drop has not
  been run.
- The chains are traced by ``scripts/check_floorplan.tcl`` but have not been
  shifted in simulation.
- The M7 band pitch of about 27 um is our assumption until the top gives its
  mesh wire pitch.
