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

The block is **signed off** for both steppings. Release 1.3's build
(`runs/release.rst`) gave **SIGNOFF PASS** for `akermanite_fq` (A0, 865
MHz, 28 checks passed) and for `akermanite_fq_b0` (B0 round 2, 900 MHz,
29 passed) in `make signoff SIGNOFF_FLAGS=--record` at commit `7f8a608`
(exit 0), and every one of our own checks in that target passed. Its
database to detailed routing came from `make signoff` in a clean clone of
commit `293e322`, whose B0 round 2 had stopped on a false marker of the
ECO routing check (`runs/eco_false_markers.rst`); the flow's inputs to
routing are the same at both commits, so make kept those stages. `signoff
run --release` then gave SIGNOFF PASS on both configurations. `make
signoff` has not yet run to its end in one invocation from a clean
checkout of the mended check (`runs/eco_false_markers.rst`).
`signoff/pending` lists one miss of our own, the `clk` arrival spread
(`clock_skew`, below).

The A0 database is the routed design after the closure ECO, which swaps
cells for their SLVT twins, buffers nets near the slew limit and paths
from input ports with under 6 ps of hold, and routes the new nets with
every other wire held. B0 round 1 is one ECO round of Vt swaps on it, and
B0 round 2 (`eco/round2.tcl`) adds hold buffers for margin and routes
their nets the same way. The ECO stage routes in a session of its own
that holds every other net as fixed special metal. The router's checker
then looks at the copied wires at two tile sizes, and a held net named in
or lying beside a marker with a new wire is routed again as an ordinary
net (`runs/eco_routing.rst`, `runs/eco_false_markers.rst`).
Detailed routing does not repeat between builds here
(`runs/route_repeat.rst`), so each build's figures after routing differ by
a few picoseconds.

## Targets and results

Figures are from release 1.3's build (`runs/release.rst`), timed by
`signoff run` (SS, 5% OCV, extracted parasitics). Figures in brackets are
those of release 1.2's build (`1c3cb37`, the same RTL), which shows the
spread between builds. B0 is round 2 of that build, on its round 1 (649 Vt
swaps).

| target | specification | A0, 865 MHz | B0, 900 MHz |
|---|---|---|---|
| core clock | 1.156 ns / 1.111 ns at SS 0.63 V 100 C, 5% OCV | setup +9.7 ps, TNS 0 (+10.6 ps) | setup +14.1 ps, TNS 0 (+13.2 ps) |
| hold | 8 ps uncertainty, met at FF | +5.6 ps on a scan input (+6.2 ps) | +8.2 ps on a scan input (+8.1 ps) |
| control clock | half the core clock, synchronous | no miss on ctl_clk paths; mean insertion 21.8 ps after clk's at SS, 6.1 ps at FF (final extraction) | tree frozen |
| clk to ctl_clk skew at the pins | integration notes: nearly equal latency at the pins | ctl_clk from 68.0 ps early to 0.8 ps late, from the views' timing of the paths between the domains (`make report-crossing`) | from 68.0 ps early to 9.1 ps late |
| clock skew | plan: clk arrivals spread at most 90 ps at SS, 50 ps at FF | **missed**: 111.6 ps at SS, 66.9 ps at FF (final extraction), set by the SRAMs, which are clocked early for hold; sign-off's skew of the flops alone 55.8 ps at SS (`signoff/pending`) | tree frozen |
| slew, capacitance, port buffers | limits of the kit, a buffer on every port | pass in both modes at every corner (worst slew 0.281 ns at FF against 0.32; 0.275 ns) | pass (worst slew 0.281 ns at FF; 0.275 ns) |
| scan shift | 100 MHz, full scan, 16 chains | 8,898 scan flops; shift simulation passes through all chains of the final netlist | passes on the B0 netlist |
| outline | 1.3 to 1 at 52%, die 26,100 to 26,650 um2 | die 143.424 x 185.76 um (26,642 um2), 51.8% at floorplan, 53.2% after routing | frozen |
| pins | tp_ and db_ west, ms_ east, control south | floorplan check passes | frozen |
| routing layers | M2 to M7, a third of M7 reserved | 5 bands, 33.5% of the width, no wire in a band; detailed routing 0 violations | frozen; 389 nets rerouted (208 A0 wires changed, each with its reason), 61,782 A0 wires kept |
| SLVT share | at most 35% of cells | 7.9% | 9.0% |
| static IR drop | 3% per rail | 2.27% VDD, 1.77% VSS, at the waiter macros (estimate: SRAM power from the specification's figures) | 2.33% VDD, 1.83% VSS (estimate) |
| power | | 54.9 mW on the workload (estimate) | 56.5 mW on the workload at 900 MHz (estimate) |
| DRC and LVS | no error beyond a stock block's | pass (DRC on sign-off's default 57 of 285 windows; release 1.2's A0 passed five draws covering 155) | pass (DRC on 57 of 285 windows; release 1.2's B0 passed five draws covering 154) |
| cells | about 50,000 | 58,103 synthesized, 61,014 placed and routed | 178 added in round 2 (13.0 um2, 0.15% of the A0 cell area, all hold buffers: 31 from hold repair of the endpoints under 8 ps, 11 of them scan inputs, and 147 on paths from input ports under 14 ps), 649 swapped in round 1, 0% moved |
| demand lookups | 1 per cycle | `bench_lookup_rate_pct` 100 | same RTL |
| prefetch admissions | 1 per cycle | `bench_admit_rate_pct` 100 | same RTL |
| fill lines | 1 per 2 cycles | `bench_fill_rate_pct` 50 | same RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | SIGNOFF PASS, and with `--release` |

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

* Margins at A0 move between builds: hold +3.6 to +6.2 ps at FF over the
  last five builds (the notes of `signoff help closing` report hold inside
  a block reading 4 to 6 ps worse in flat timing at a top), worst slew
  0.275 to 0.317 ns against 0.32 ns, setup +9.7 to +16.5 ps. In release
  1.2's and 1.3's A0 the closure ECO's slew repair split one net of 99
  loads.
* The block takes `ctl_clk` at most 0.8 ps after `clk` at A0's pins and
  9.1 ps at B0's. That figure is the views' own timing, of
  `u_throttle.toggle_seen` at FF for A0 (2.3 ps in release 1.2's build).
  Sign-off, with its own extraction, reads no hold under +5.6 ps anywhere
  in the block, but it does not report the paths between the domains by
  themselves.
* The ECO session times paths from input ports 5.5 ps better at FF than
  sign-off (its port budgets refer to a register chosen for both corners
  at once), so the closure ECO repairs those paths to 6 ps and round 2 to
  14 ps by its own figures. Scan inputs are classed as scan paths there
  and get the ordinary margins, and the worst hold in sign-off is such a
  path.
* ECO routing converges by attempts: each held net that the router's
  check names with a new wire is routed again as an ordinary net (two
  attempts for the closure ECO and three for round 2 in release 1.3). The
  branch that frees nets for a pin without access point has not run, and
  the one that frees held nets beside a marker that names none has run
  only on planted markers.
* The router's check of an ECO round runs at tiles of 16 and 25 um and
  keeps the markers that both report; the checker's false markers lie on
  lines that move with the tile size (`runs/eco_false_markers.rst`). Each
  check took up to 11 minutes on round 2. It merges boxes around the
  rerouted wires, and a trial of 232 nets (t4b) took 38 GB in the earlier
  check and was killed (`runs/eco_routing.rst`). Markers between held
  wires alone are listed and not judged; sign-off's routing and DRC checks
  judge the result.
* `make signoff` has not run to its end in one invocation from a clean
  checkout of the commit that mended the check; two such runs were killed
  by the kernel for memory in detailed routing, beside other runs.
  Release 1.3's A0 came from such a run of the commit before it, whose
  flow inputs to routing are the same.
* DRC has run on sign-off's default 57 of the 285 windows of release
  1.3's databases. Release 1.2's A0 and B0 passed five draws covering 155
  and 154 windows; the other windows have not been checked.
* Detailed routing does not repeat between builds of the same inputs
  (`runs/route_repeat.rst`), so every figure after it is that of one
  build, and another build can meet other routing markers in its ECO
  rounds.
* The B0 limits file is our own, since the locked limits cover A0 only.

Two of the 30 mutants in sign-off's draw survive the bench in release
1.3's runs, as in release 1.2's, and no port behaviour can show them:

* a fill buffer enable held at 1, which only adds reads, while the buffer's
  output is used only in the cycle after a drain read,
* a waiter write let through in bank 1 during a completion read of that
  macro, which overwrites only the completing line's own slot word after the
  macro has returned it, and the next allocation or merge writes that word
  before any later read.

An earlier draw also left entry 29's closed state coded as filling, where
the two codes differ only in state bit 0, which only the compare with the
sent state reads, and both codes fail it.

## Using the repository

The test command is `make test`, which `.ci/run` calls. It runs
`signoff run signoff/akermanite_fq.toml --only lock,design,bench,coverage,mutants`
and our four-state reset check as background jobs beside `make ci-flow`,
which takes the RTL through synthesis, floorplan, scan and global
placement, fails on an unconstrained endpoint, an unmatched constraint, an
illegal macro or an unconnected supply, runs `signoff run --early` on the
placed database and holds the layout to the floorplan and scan targets.
It then shifts patterns through all 16 scan chains of the placed netlist.
With an empty HOME and a fresh clone, `.ci/run` passed in 322 s at
commit `108b500` on an otherwise idle machine, and in 483 s at `7eeb37d`
beside a detailed routing and two sign-off runs. On an idle machine it
took 348 s at commit `c3c4b6d` (after release
1.2's build, `runs/release.rst`), 860 s at commit `5ffabce` on the slower
machine of release 1.1's build, and 1,196 s at commit `511271e`, when the
parts ran one after another.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route` | flow stages, each saving a database under `build/flow/` |
| `make route`, `make final` | detailed routing, antenna repair and fill, then extraction, reports and GDS |
| `make views`, `make views-b0` | hand-off views of A0 and of the last B0 round: GDS, LEF, netlist, and for each corner Liberty, SPEF and the SDC of each mode |
| `make check-views`, `make check-views-b0`, `make check-views-bad` | each view read back into a fresh session and compared with its database, and the same against planted faults |
| `make check-routed`, `make check-routed-bad` | SLVT share, empty M7 bands, clock insertion and the clk spread against the plan's targets on the final database, and the same against planted faults |
| `make report-crossing`, `make report-crossing-bad` | worst slack each way between clk and ctl_clk in the corner views of A0 and B0, and the pin-to-pin skew that it leaves; the same against a spoiled file |
| `make report-place`, `make report-congestion`, `make report-routed` | pictures of the placement, the global-route congestion and the routed layout |
| `make eco` | the closure ECO on the final database (`eco/repair.tcl`): Vt swaps, slew and hold buffers with their nets routed; its result is the A0 database |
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
