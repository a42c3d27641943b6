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

The block is **not signed off**. The A0 closure run took the frozen RTL
(commit `cb2a37f`, see "RTL freeze" in `doc/plan.rst`) to GDS with every fix
of the closure diagnosis, and the full `signoff` run on it passed 23 checks,
among them DRC, LVS, equivalence, gate simulation, hold in both modes at
every corner, slew, capacitance and the port buffers. Two misses remain in
`signoff/pending`: static IR drop of 3.02% against 3% at the waiter macros,
and setup -0.2 ps on one endpoint. The closure ECO that would swap that
path's Vt could not be routed: every swap dropped the wires around the cell,
and the detailed router ran away on them (`runs/a0_closure.rst`). B0 has its
configuration, round script and own check, and no round has run. `make
signoff` has not been run from a clean checkout in one go: the stages ran one
by one, as the run record says.

## Targets and results

A0 figures are from the A0 closure run (`runs/a0_closure.rst`): the frozen
RTL of commit `cb2a37f` through the flow scripts of commit `0368f0b`, timed
by `signoff run` (SS, 5% OCV, extracted parasitics).
The B0 column is empty because no B0 round has run.

| target | specification | A0, 865 MHz | B0, 900 MHz |
|---|---|---|---|
| core clock | 1.156 ns / 1.111 ns at SS 0.63 V 100 C, 5% OCV | setup -0.2 ps on 1 of 18,685 endpoints (the lookup loop); open | not run |
| hold | 8 ps uncertainty, met at FF | +5.3 ps (func and shift, FF) | not run |
| control clock | half the core clock, synchronous | no miss on ctl_clk paths; insertion means 10.0 ps apart at SS, -0.7 ps at FF (flow, global route) | not run |
| clock skew | set from the routed design | clk register arrivals spread 64.4 ps at SS, 37.5 ps at FF; gated and free means 8 ps apart (flow, global route) | tree frozen |
| slew, capacitance, port buffers | limits of the kit, a buffer on every port | pass in both modes at every corner | not run |
| scan shift | 100 MHz, full scan, 16 chains | 8,898 scan flops; shift simulation passes through all chains of the placed netlist | not run |
| outline | 1.3 to 1 at 52%, die 26,100 to 26,650 um2 | die 143.424 x 185.76 um (26,642 um2), 51.7% at floorplan, 53.2% after routing | frozen |
| pins | tp_ and db_ west, ms_ east, control south | floorplan check passes | frozen |
| routing layers | M2 to M7, a third of M7 reserved | 5 bands, 33.5% of the width; detailed routing 0 violations | frozen |
| SLVT share | at most 35% of cells | 8.7% | not run |
| static IR drop | 3% per rail | 3.02% VDD at a waiter macro (estimate: SRAM power from the specification's figures); open | not run |
| power | | 54.9 mW on the workload (estimate) | not run |
| DRC and LVS | no error beyond a stock block's | pass (DRC on the 57 windows the command drew) | not run |
| cells | about 50,000 | 58,630 synthesized, 60,656 placed and routed, 2,153 of them hold buffers | added under 2% |
| demand lookups | 1 per cycle | `bench_lookup_rate_pct` 100 | same RTL |
| prefetch admissions | 1 per cycle | `bench_admit_rate_pct` 100 | same RTL |
| fill lines | 1 per 2 cycles | `bench_fill_rate_pct` 50 | same RTL |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: IR drop and setup open; the other fails were stale pending rows, scan input net names (fixed in the scripts since) and the record file | not run |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so those figures are estimates, and so are the power and IR drop,
which take the SRAM powers from the specification's figures.

Equivalence of the final netlist with the RTL leaves 44 of 28,499 compare
points to the command's 20,000 random cycles. Each is bit 5 of a 6-bit entry
number, always 0 with 32 entries, whose data input synthesis removed
(`runs/closure_diagnosis.rst`).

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
and `make ci-flow`, which takes the RTL through synthesis, floorplan, scan
and global placement, fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply, runs
`signoff run --early` on the placed database and holds the layout to the
floorplan and scan targets. It then runs our four-state reset check and shifts
patterns through all 16 scan chains of the placed netlist. It took 18 minutes on
this machine with a detailed route running beside it.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route` | flow stages, each saving a database under `build/flow/` |
| `make route`, `make final` | detailed routing, antenna repair and fill, then extraction, reports and GDS |
| `make views`, `make views-b0` | hand-off views of A0 and of the last B0 round: GDS, LEF, netlist, and for each corner Liberty, SPEF and the SDC of each mode |
| `make check-views`, `make check-views-b0`, `make check-views-bad` | each view read back into a fresh session and compared with its database, and the same against planted faults |
| `make check-routed`, `make check-routed-bad` | SLVT share, empty M7 bands and clock insertion on the final database, and the same against planted faults |
| `make report-place`, `make report-congestion`, `make report-routed` | pictures of the placement, the global-route congestion and the routed layout |
| `make eco` | the closure ECO on the final database (`eco/repair.tcl`), Vt swaps only; its result is the A0 database |
| `make b0`, `make check-eco`, `make check-eco-bad` | the B0 ECO rounds (`eco/roundN.tcl`) on the A0 database, and our check of added area, macros, grid and untouched wires against A0, also against planted faults |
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
| `eco/` | the shared ECO repair script, the B0 round scripts and their make rules |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations of A0 (with the locked limits) and B0 (`akermanite_fq_b0`, with its own limits), and `signoff/pending` |
| `doc/` | plan, interface specification, design review, integration notes, protocol models |
| `runs/` | run records |
