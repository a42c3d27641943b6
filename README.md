# Akermanite-FQ

Akermanite-FQ is the fill queue and prefetch pollution filter of one LLC slice.
It merges demand misses and prefetches to lines already in flight, sends line
reads to the mesh stop, writes the returning lines to the data banks, wakes
the merged requesters, drops prefetches to lines recently evicted unused, and
steps each of 16 prefetcher sources among five aggressiveness levels. It is
implemented flat in ASAP7 as the level `akermanite_fq`, with 32 fill queue
entries and ten SRAM macros.

<img src="doc/floorplan.png" width="420" alt="akermanite_fq floorplan: macros, pin channels, reserved M7 bands and pins by interface">

The floorplan picture is written by `make report-floorplan`
(`flow/floorplan_image.py`) from the A0 closure run's placement.

The block is **signed off** for both steppings. Release 1.1's build,
`make signoff SIGNOFF_FLAGS=--record` run once in a clean clone of commit
`883cdf8` with the locked limits beside it (5 h 41 min, exit 0,
`runs/release.rst`), gave **SIGNOFF PASS** for `akermanite_fq` (A0, 865
MHz, 28 checks passed) and for `akermanite_fq_b0` (B0 round 2, 900 MHz,
29 passed), and every one of our own checks in that target passed. Its
`signoff run --release` runs and the DRC draws with other seeds have not
been run yet, so release 1.0 (`runs/release.rst`), with B0 round 1, is
the last release that passed the release bars. `signoff/pending` is empty.

The A0 database is the routed design after the closure ECO, which swaps
cells for their SLVT twins with every wire kept; B0 round 1 is one ECO
round of Vt swaps on it, and B0 round 2 (`eco/round2.tcl`) adds 27 cells
for hold and slew margin and routes their nets on the routed database.
The ECO stage routes in a session of its own that holds every other net
as fixed special metal; the router's checker then looks at the copied
wires, and a held net named in a marker with a new wire is routed again
as an ordinary net (`runs/eco_routing.rst`). Detailed routing does not
repeat between builds here (`runs/route_repeat.rst`), so each build's
figures after routing differ by a few picoseconds.

## Targets and results

Figures are from release 1.1's build (commit `883cdf8`, `runs/release.rst`),
timed by `signoff run` (SS, 5% OCV, extracted parasitics). Figures in
brackets are those of A0 run 2 (`runs/a0_run2.rst`, released as 1.0) and
of the rebuild of `511271e` where they differ, which shows the spread
between builds. B0 is round 2 of that build, on its round 1 (575 Vt
swaps); round 1's own figures are from release 1.0.

| target | specification | A0, 865 MHz | B0, 900 MHz |
|---|---|---|---|
| core clock | 1.156 ns / 1.111 ns at SS 0.63 V 100 C, 5% OCV | setup +10.4 ps, TNS 0 (+16.5, +14.2 ps) | setup +13.9 ps, TNS 0 (run t4a: +10.8 ps) |
| hold | 8 ps uncertainty, met at FF | +4.2 ps on a scan input (+3.9, +3.6 ps) | +7.6 ps, `scan_in[15]` (run t4a: +6.8 ps; round 1: +3.9 ps) |
| control clock | half the core clock, synchronous | no miss on ctl_clk paths; mean insertion 25.4 ps after clk's at SS, 7.7 ps at FF (final extraction) | tree frozen |
| clock skew | targets in `doc/plan.rst` | clk register arrivals spread 101.4 ps at SS, 59.0 ps at FF (final extraction); gated and free means 2.5 ps apart at SS (flow, global route) | tree frozen |
| slew, capacitance, port buffers | limits of the kit, a buffer on every port | pass in both modes at every corner (worst slew 0.294 ns at SS against 0.32; 0.317, 0.301 ns) | pass (worst slew 0.274 ns at FF; round 1: 0.317 ns) |
| scan shift | 100 MHz, full scan, 16 chains | 8,898 scan flops; shift simulation passes through all chains of the final netlist | passes on the B0 netlist |
| outline | 1.3 to 1 at 52%, die 26,100 to 26,650 um2 | die 143.424 x 185.76 um (26,642 um2), 51.9% at floorplan, 53.3% after routing | frozen |
| pins | tp_ and db_ west, ms_ east, control south | floorplan check passes | frozen |
| routing layers | M2 to M7, a third of M7 reserved | 5 bands, 33.5% of the width, no wire in a band; detailed routing 0 violations | frozen; 70 nets rerouted (42 A0 wires changed, each with its reason), 61,892 A0 wires kept; 0 router markers |
| SLVT share | at most 35% of cells | 8.8% | 9.7% |
| static IR drop | 3% per rail | 2.26% VDD, 1.77% VSS, at the waiter macros (estimate: SRAM power from the specification's figures) | 2.33% VDD, 1.82% VSS (estimate) |
| power | | 55.0 mW on the workload (estimate) | 56.5 mW on the workload at 900 MHz (estimate) |
| DRC and LVS | no error beyond a stock block's | pass (DRC on 57 of 285 windows; on release 1.0's databases four more seeds covered 155 windows, every draw passing, `runs/release.rst`) | pass (DRC on 57 of 285 windows) |
| cells | about 50,000 | 58,630 synthesized, 60,963 placed and routed | 27 added in round 2 (2.6 um2, 0.03% of the A0 cell area: 2 slew buffers, 7 hold buffers on scan inputs, 18 on port inputs), 575 swapped in round 1, 0% moved |
| demand lookups | 1 per cycle | `bench_lookup_rate_pct` 100 | same RTL |
| prefetch admissions | 1 per cycle | `bench_admit_rate_pct` 100 | same RTL |
| fill lines | 1 per 2 cycles | `bench_fill_rate_pct` 50 | same RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (round 1 in release 1.0, round 2 in release 1.1's build) |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so those figures are estimates, and so are the power and IR drop,
which take the SRAM powers from the specification's figures.

Equivalence of each final netlist with the synthesized one (sign-off's
`equiv` check) proves every compare point (869 outputs, 8,898 registers,
850 macro inputs). Against the RTL (its `rtl` check) the proof is not
complete: 8,932 of 8,976 registers' next states are proved, and 44 of
28,499 compare points rest on 20,000 random cycles (64 runs, no
difference). The 44 are bit 5 of 6-bit entry numbers (`u_fill.beat1_entry[5]`,
`u_fill.blocked_entry[5]`, `u_fill.delay_entry[0][11]` and 41 more), which
is always 0 with 32 entries and whose data input synthesis removed, so the
command's prover leaves them undecided (`runs/closure_diagnosis.rst`). This
holds for A0 and for every B0 round, so "proved equivalent to the frozen
RTL" means proved against the synthesized netlist, which is proved against
the RTL except at those 44 points.

Known weaknesses, none of which fails a check:

* Margins at A0 are thin and move between builds: hold +3.6 to +4.2 ps at
  FF (the notes of `signoff help closing` report hold inside a block
  reading 4 to 6 ps worse in flat timing at a top), worst slew 0.294 to
  0.317 ns against 0.32 ns, setup +10.4 to +16.5 ps. B0 round 2 widens
  them for B0 only.
* The ECO session times paths from input ports 5.5 ps better at FF than
  sign-off (its port budgets refer to a register chosen for both corners
  at once), so round 2 gives those paths a margin of 14 ps by its own
  figures. Scan inputs are classed as scan paths there and get the
  ordinary 8 ps, and the worst hold in sign-off is such a path.
* ECO routing converges by attempts: each held net that the router's
  check names with a new wire is routed again as an ordinary net, and a
  moved net can meet the next held wire (four attempts and 48 minutes on
  round 2). The branch that frees nets for a pin without access point
  has not run.
* `make signoff` with round 2 ran once from a clean checkout, in 5 h 41
  min; its detailed routing of A0 took 2 h 29 min there, three times the
  time of an earlier build at the same thread count.
* The router's check of an ECO round merges boxes around the rerouted
  wires; on a trial of 232 nets it took 38 GB and was killed, so a round
  is kept to tens of nets (`runs/eco_routing.rst`).
* Detailed routing does not repeat between builds of the same inputs
  (`runs/route_repeat.rst`), so every figure after it is that of one
  build.
* The B0 limits file is our own, since the locked limits cover A0 only.

Three mutants survive the bench, and no port behaviour can show them:

* a fill buffer enable held at 1, which only adds reads, while the buffer's
  output is used only in the cycle after a drain read,
* a waiter write let through in bank 1 during a completion read of that
  macro, which overwrites only the completing line's own slot word after the
  macro has returned it, and the next allocation or merge writes that word
  before any later read,
* entry 29's closed state coded as filling, where the two codes differ only
  in state bit 0, which only the compare with the sent state reads, and both
  codes fail it.

## Using the repository

The test command is `make test`, which `.ci/run` calls. It runs
`signoff run signoff/akermanite_fq.toml --only lock,design,bench,coverage,mutants`
and our four-state reset check as background jobs beside `make ci-flow`,
which takes the RTL through synthesis, floorplan, scan and global
placement, fails on an unconstrained endpoint, an unmatched constraint, an
illegal macro or an unconnected supply, runs `signoff run --early` on the
placed database and holds the layout to the floorplan and scan targets.
It then shifts patterns through all 16 scan chains of the placed netlist.
On an otherwise idle machine, with an empty HOME and a fresh clone,
`.ci/run` took 860 s at commit `5ffabce` (on the machine of release 1.1's
build, `runs/release.rst`), 584 s at commit `80dfd4d`, and 1,196 s at commit `511271e`,
when the parts ran one after another.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route` | flow stages, each saving a database under `build/flow/` |
| `make route`, `make final` | detailed routing, antenna repair and fill, then extraction, reports and GDS |
| `make views`, `make views-b0` | hand-off views of A0 and of the last B0 round: GDS, LEF, netlist, and for each corner Liberty, SPEF and the SDC of each mode |
| `make check-views`, `make check-views-b0`, `make check-views-bad` | each view read back into a fresh session and compared with its database, and the same against planted faults |
| `make check-routed`, `make check-routed-bad` | SLVT share, empty M7 bands and clock insertion on the final database, and the same against planted faults |
| `make report-place`, `make report-congestion`, `make report-routed` | pictures of the placement, the global-route congestion and the routed layout |
| `make eco` | the closure ECO on the final database (`eco/repair.tcl`), Vt swaps only; its result is the A0 database |
| `make b0`, `make check-eco`, `make check-eco-bad` | the B0 ECO rounds (`eco/roundN.tcl`) on the A0 database, round 2 with its new nets routed (`eco/route_nets.tcl`, `eco/check_routes.tcl`), and our check of added area, macros, grid and wires against A0 (each rerouted net listed with its reason), also against planted faults |
| `make report-floorplan` | the floorplan picture |
| `make signoff` | from a clean checkout: A0 to GDS with its views, the B0 rounds and views, `signoff run` on both configurations and our own checks (several hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make model` | the two Murphi protocol models and their planted faults |
| `make bench-faults` | the testbench against 22 planted port faults and one allowed change |
| `make check-floorplan-bad`, `make check-flow-bad` | the floorplan and flow checks against spoiled layouts |
| `make reset-xcheck`, `make scan-shift` | four-state reset check of the RTL (Icarus) and scan shift simulation of the netlist |
| `make reset-xcheck-bad`, `make scan-shift-bad` | the same checks against planted faults |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, jq, and `rumur` for `make model`
(`apt-get install rumur`).

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block; `rtl/macros/` holds simulation models of the SRAM macros |
| `tb/`, `model/` | the self-checking testbench and its reference model |
| `murphi/` | protocol models |
| `constraints/` | SDC for the `func` and `shift` modes, and in `constraints/b0/` the B0 period |
| `flow/` | flow settings and our floorplan, macro, pin, power-grid, scan and clock scripts |
| `eco/` | the shared ECO repair script, its routing and check sessions, the B0 round scripts and their make rules |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations of A0 (with the locked limits) and B0 (`akermanite_fq_b0`, with its own limits), and `signoff/pending` |
| `doc/` | plan, interface specification, design review, integration notes, protocol models |
| `runs/` | run records |
