First full pass to GDS and sign-off
===================================

We took the frozen RTL (commit ``cb2a37f``, 32 entries, with the way
request, install done and release delay of the second review) from
synthesis to GDS with the flow in ``flow/``, and ran the sign-off command on
it in full, in both modes at every corner. The block is routed, LVS-clean
and equivalent to its RTL, and it is not signed off. The misses are a few
picoseconds of setup and hold, slew at 124 pins, input buffers on 12 scan
inputs and one spacing violation between the two fill buffers, each listed
in ``signoff/pending`` with its figure.

.. image:: first_full_pass.png
   :width: 60%

The picture shows M2 (grey), M3 (light blue), M4 (green), M5 (orange), M6
(red) and M7 (dark blue) of ``6_final.gds``, drawn by ``make report-routed``
(``flow/gds_image.py``). The 512-bit line crosses the fill buffers westward
on M6 in the north-west, the M7 signal wires stay between the reserved
bands, and the thick M7 pairs are the power straps in the gaps.

Runs
----

The stages ran in ``build/flow_b`` with ``make place``, ``make cts``,
``make global-route`` and ``make route``, at 4 threads up to the clock tree,
6 for global routing and 12 for detailed routing. The final stage was run
again in a copy, ``build/flow_d``, after the first sign-off run failed to
read the netlist (see below). Sign-off ran as
``signoff run signoff/akermanite_fq.toml -D flow=build/flow_d -j 8 --record``.

==================  ==========  =====================================================
stage               time        notes
==================  ==========  =====================================================
synthesis to place  13 min      57,278 cells, 8,898 scan flops
clock tree          29 min      of which 15 min timing repair
global route        22 min      of which 10 min pin access
detailed route      1 h 55 min  61 passes, 18,052 violations after the first
final and GDS       9 min       names, extraction, reports, GDS
sign-off            37 min      8 checks in parallel
==================  ==========  =====================================================

Figures by stage
----------------

Setup is at the slow corner (SS) against 1.156 ns and hold at the fast
corner (FF). Up to global routing the parasitics are the flow's estimates.
The last column is the sign-off command on the final database, with its own
extraction and 5% OCV. Paths through an SRAM rest on its typical-only
Liberty with a 10% derate, so those figures are estimates.

=====================  ==========  ==========  ============  ==========
figure                 placement   clock tree  global route  sign-off
=====================  ==========  ==========  ============  ==========
WNS, slow (ps)         +11.0       -0.0        -1.3          -4.3
TNS, slow (ps)         0           -0.0        -2.3          -13.4
worst hold, fast (ps)  n/r         +9.2        +6.2          -10.8
lookup loop (ps)       +91.2       +28.5       +15.8         -4.3
overflow               n/r         n/r         0             n/r
DRC (router)           n/r         n/r         n/r           1
cell area (um2)        8,151       9,066       9,093         9,093
hold buffers           0           7,659       8,020         8,020
SLVT share of cells    n/r         7.9%        7.8%          7.8%
=====================  ==========  ==========  ============  ==========

The lookup loop at placement is +47.6 ps against 1.111 ns. The sign-off
figure of the loop is its worst setup path, which is also the block's worst.

Detailed routing
----------------

The first attempt routed the earlier netlist (before the second review) from
``build/flow_full`` with the platform's 25% adjustment on every layer. The
first pass left 20,478 violations, almost all on M2 and M3::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  EOL                  0   1148      0    216      0    106      0     16
  Metal Spacing       29    491      0   1191      0    217      0     61
  Recheck             18   3246      0   1996      0    464      0     53
  Short                0   1871     78    479     10    193     13     54
  eolKeepOut           0   6909      0    797      0    446      0     57

The second pass ran at half the speed of the first, and we stopped the run
after 86 minutes. M2 carries every cell's pin access and was 39% used after
global routing, against 14 to 28% on M4 to M6, so ``flow/global_route.tcl``
now offers the global router 50% of M2, 65% of M3 and 80% of M4 to M7. On
the frozen netlist this gave no overflow, M2 at 47% of the reduced capacity
and M4 at 33%, and the first pass of the detailed router left 18,052
violations. Passes 2 to 4 took them to 2,286, 1,428 and 37, pass 7 reached
one, and the remaining 54 passes could not remove it::

  violation type: Metal Spacing
    srcs: inst:u_fill.u_line_low.u_macro net:u_fill.high_data\[0\]
    bbox = (35.3740, 136.8000) - (35.4100, 136.8480) on Layer M4

The two fill buffers abut (the low half from y 90.0 to 136.8 um, the high
half from 136.8 to 183.6 um), and the lowest read pin of the upper one sits
48 nm above the lower one's M4 obstruction. No wire on that pin can keep the
spacing, so the fix is a gap between the two macros in ``flow/macros.tcl``,
which needs a new floorplan and full rerun. Antenna repair found nothing.

The netlist names
-----------------

The first sign-off run on ``build/flow_b`` could not read the final netlist::

  ERROR: Cannot add cell `\u_fill_u_line_high_u_macro_clock' because a
  signal with the same name was already created

``flow/cts_repair.tcl`` names each SRAM clock buffer after the net that it
drives, and Verilog keeps instances and nets in one name space. The final
stage now runs ``flow/final_names.tcl`` on the filled database before the
reports and the GDS, which gives each of the ten buffers a ``_buffer``
suffix. The final stage took 9 minutes in ``build/flow_d``, and sign-off ran
again there. The clock script itself still makes the clashing names, because
a change to it would rebuild the clock tree.

Sign-off
--------

The first run ended SIGNOFF FAIL with 23 checks passed and five failed. Two
of those were configuration, fixed in ``signoff/akermanite_fq.toml`` and run
again with ``--only structure,crossings`` on the same database, where both
passed:

* structure: five port bits are constant by the interface (response bit 0,
  entry bit 5 at 32 entries) and ten inputs are never read (address bits
  1:0, write data above bit 25). They are now listed under ``[[allow]]``
  with those reasons.
* crossings: the reset entry for the ``shift`` mode matched nothing, since
  sign-off does not search a mode that only shifts. It was removed.

The other three are the block's own misses and stand in ``signoff/pending``::

  FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.004255 ns (at least 0), u_lookup.demand_addr[23]$_DFF_P_/QN to
             u_lookup.g_entry[19].u_entry.waiters[0]$_DFFE_PP_/D; 5 of 18685 endpoints miss, by 0.01338 ns in all
        fail hold/func/FF: -0.010757 ns (at least 0), u_fill.port_data[233]$_DFF_P_/QN to
             u_fill.u_line_high.u_macro/wd_in[233]; 17 of 18683 endpoints miss, by 0.05408 ns in all
  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 124 pins over; worst _065162_/A1 0.3454 ns (at most 0.32)
        fail slew/func/FF: 40 pins over; worst u_fill.db_wr_data[471]$_DFF_P_/SE 0.3379 ns (at most 0.32)
        fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[10], ...
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 1 ... inst:u_fill.u_line_low.u_macro and u_fill.high_data[0]

Passed, among others: bench and gate simulation of the synthesized and
final netlists (24 runs), coverage (99.7% of lines, 99.0% of branches),
mutants (27 of 30, 19 of 20 in control logic), equivalence of the final
netlist with the synthesized one and with the RTL (44 of 28,499 compare
points by 20,000 random cycles rather than proof), LVS, DRC, the grid,
static IR drop (2.76% on VDD and 2.55% on VSS, worst at waiter macro 2),
clocks, port budgets, exceptions and the goals. Power on the workload is
56.8 mW. The DRC deck ran on 57 of the die's 285 windows, which the command
chooses, and found no marker outside the 15 rules that stock blocks also
break. The figures are recorded in ``runs/signoff.csv``.

With those fixes and ``signoff/pending`` in place, the whole command ran
again on the same database (44 minutes, ``build/signoff/full_d2``)::

  OPEN  electrical   6 of 13 items passed
  OPEN  slack        33 of 36 items passed
  OPEN  routing      5 of 6 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF OPEN akermanite_fq (not signed off): 26 passed; open: routing, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

The four mutants that survive are a fill buffer enable held at 1 (power
only), a waiter write let through while its macro is read (the word it
overwrites was just read and is written again before its next read), the
closed state of one entry coded as filling (no port behaviour found that
depends on the code), and the reset of the first release delay stage (its
inputs are all low in reset).

Timing misses. The worst setup path is the lookup loop, from
``u_lookup.demand_addr[23]`` (behind the demand port's clock gate, clocked at
348.5 ps) to ``u_lookup.g_entry[19].u_entry.waiters[0]``, 5 endpoints and
-13.4 ps in all. The hold misses are the fill beat register into the upper
fill buffer, ``u_fill.port_data[233]`` to ``u_fill.u_line_high.u_macro/wd_in[233]``,
17 endpoints, the same at FF in both modes. The flow's repair met both with
its own parasitics (setup -1.3 ps, hold +6.2 ps at global routing), so the
difference is the extraction. Slew misses 0.32 ns at 124 pins in func at SS
(worst 0.345 ns), and at the ``SE`` pins of the data-bank output register in
shift at TT and FF, where ``scan_en`` fans out to 512 flops. Twelve scan
inputs go straight to a flop's ``SI`` pin without an input buffer.

These are the kind of misses that the plan leaves to a scripted ECO on the
routed database (slew repair with a margin, setup and hold repair at both
corners, an input buffer on each scan input, incremental routing).

Our own checks
--------------

``make check-routed`` on the final database (``scripts/check_routed.tcl``,
one session for each corner, with the flow's extracted SPEF)::

  PASS slvt_share: 5274 of 67279 cells SLVT, 7.8% (at most 35%)
  NOTE utilization: 55.3% of the core after routing, macros included (sized for 52% at the floorplan)
  PASS m7_reservation: 5 bands, 558 M7 signal segments routed, 0 nets in a band
  NOTE insertion clk at slow: 7617 sinks, min 254.8 ps, mean 301.5 ps, max 378.6 ps, skew 123.9 ps
  NOTE insertion ctl_clk at slow: 1291 sinks, min 315.6 ps, mean 326.2 ps, max 334.5 ps, skew 18.9 ps
  PASS insertion_match: slow: mean ctl_clk insertion less mean clk insertion 24.7 ps (within 30 ps, ...)
  NOTE insertion clk at fast: 7617 sinks, min 154.6 ps, mean 180.8 ps, max 234.7 ps, skew 80.1 ps
  NOTE insertion ctl_clk at fast: 1291 sinks, min 185.0 ps, mean 192.2 ps, max 198.3 ps, skew 13.3 ps
  PASS insertion_match: fast: mean ctl_clk insertion less mean clk insertion 11.4 ps (within 30 ps, ...)

``make check-routed-bad`` swaps four cells in ten to SLVT, puts a VDD strap
piece and a signal wire on M7 in the first band, and delays ``ctl_clk`` by
60 ps. All three items fail there (44.7% SLVT, two nets in a band, 86.5 ps
apart). The clock insertion of ``clk`` spreads by 124 ps at SS, mostly
between the gated branches and the free ones. The mean of ``ctl_clk`` sits
24.7 ps after that of ``clk``. The flow's own report put them 11.9 ps apart after global routing, with
its mean over registers and macros, while the mean used here counts the
registers only.

``make check-floorplan`` passed on the placed database (52.0%, 139.10 x
181.44 um, 1.304 to 1), ``make reset-xcheck`` passed with the new ports
(19 control outputs known from cycle 8 of reset), and
``make scan-shift`` passed through all 16 chains of the placed netlist and
again on the final routed netlist (``SCAN_DB=build/flow_d/final.odb``), with
the hold buffers in the chains. The netlist for the shift simulation is now
written without fill, tap and decap cells, which have no model.

Hand-off views
--------------

``make views`` wrote the GDS, the LEF, the netlist, and the Liberty, SPEF
and SDC for the slow and the fast corner, each corner in an openroad session
of its own. The LEF obstructs M1 to M9 over the whole block except the five
reserved M7 bands, which are open::

    LAYER M7 ;
      RECT 0.000 0.000 9.520 185.760 ;
      RECT 19.120 0.000 38.192 185.760 ;
      ...
      RECT 133.872 0.000 143.424 185.760 ;

The timing models and SDC files rest on the kit's one set of RC rules, so
the two SPEF files are the same. Nothing reads the views back yet.

Not run or not checked
----------------------

* The lookup loop at 1.111 ns (B0) was not timed after routing.
* The SRAM clock buffer naming in ``flow/cts_repair.tcl`` is worked around in
  the final stage, not fixed at its source.
* ``make signoff`` was not run from a clean checkout in one go. The stages
  ran one by one as described, with the same targets.
