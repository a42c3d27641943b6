# Akermanite-FQ

Akermanite-FQ is the fill queue and prefetch pollution filter of one LLC slice.
It merges demand misses and prefetches to lines already in flight, sends line
reads to the mesh stop, writes the returning lines to the data banks, wakes
the merged requesters, drops prefetches to lines recently evicted unused, and
steps each of 16 prefetcher sources among five aggressiveness levels. It is
implemented flat in ASAP7 as the level `akermanite_fq`, with 32 fill queue
entries and ten SRAM macros.

<img src="runs/first_full_pass.png" width="260" alt="routed akermanite_fq, M2 to M7">

The block is **not signed off**. It is routed to GDS at full size from the
frozen RTL (commit `cb2a37f`, see "RTL freeze" in `doc/plan.rst`), and the
full `signoff` run ends SIGNOFF OPEN: every failing item is listed in
`signoff/pending` with its figure. The misses are a few picoseconds of setup
and hold, slew at 124 pins, missing input buffers on 12 scan inputs, and one
spacing violation between the two fill buffers
(`runs/first_full_pass.rst`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, A0 | 1.156 ns at SS 0.63 V 100 C, 5% OCV | setup WNS -4.3 ps, TNS -13.4 ps on 5 endpoints (sign-off, func, SS) | runs/first_full_pass.rst |
| hold | 8 ps uncertainty, met at FF | -10.8 ps on 17 endpoints (sign-off, func and shift, FF) | runs/first_full_pass.rst |
| core clock, B0 | 1.111 ns by timing ECO | lookup loop +47.6 ps after placement; not timed after routing | runs/first_full_pass.rst |
| control clock | half the core clock, synchronous | timed with clk as related clocks; no miss on ctl_clk paths | runs/first_full_pass.rst |
| clock trees | ctl_clk insertion matched to clk | means 24.7 ps apart at SS, 11.4 ps at FF (own check) | runs/first_full_pass.rst |
| scan shift | 100 MHz, full scan, 16 chains | 8,898 scan flops; shift simulation passes through all chains of the routed netlist | runs/first_full_pass.rst |
| outline | 1.3 to 1 at 52% | 139.10 x 181.44 um core, 52.0% after placement, 55.3% routed | runs/first_full_pass.rst |
| pins | tp_ and db_ west, ms_ east, control south | floorplan check passes | runs/first_full_pass.rst |
| routing layers | M2 to M7, a third of M7 reserved | 5 bands, 33.5% of the width, no wire in a band (own check) | runs/first_full_pass.rst |
| SLVT share | at most 35% of cells | 7.8% (own check) | runs/first_full_pass.rst |
| static IR drop | 3% per rail | 2.76% VDD, 2.55% VSS (estimate: SRAM power from the specification's figures) | runs/first_full_pass.rst |
| DRC and LVS | no error beyond a stock block's | deck clean on the 57 windows it ran; the router reports 1 M4 spacing violation; LVS passes | runs/first_full_pass.rst |
| cells | about 50,000 | 57,278 synthesized with scan flops, 67,279 routed | runs/first_full_pass.rst |
| demand lookups | 1 per cycle | `bench_lookup_rate_pct` 100 | bench, test=workload |
| prefetch admissions | 1 per cycle | `bench_admit_rate_pct` 100 | bench, test=workload |
| fill lines | 1 per 2 cycles | `bench_fill_rate_pct` 50 | bench, test=workload |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN | runs/first_full_pass.rst |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so those figures are estimates. The figures come from one flow run
of the RTL of commit `cb2a37f` with the flow scripts of commit `ec7938e`.

## Using the repository

The test command is `make test`, which `.ci/run` calls. It runs
`signoff run signoff/akermanite_fq.toml --only lock,design,bench,coverage,mutants`
and `make ci-flow`, which takes the RTL through synthesis, floorplan, scan
and global placement, fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply, runs
`signoff run --early` on the placed database and holds the layout to the
floorplan and scan targets. It then runs our four-state reset check and shifts
patterns through all 16 scan chains of the placed netlist. It takes about 16
minutes on 8 cores.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route` | flow stages, each saving a database under `build/flow/` |
| `make route`, `make final` | detailed routing, antenna repair and fill, then extraction, reports and GDS |
| `make views` | hand-off views: GDS, LEF, netlist, and Liberty, SPEF and SDC for each corner |
| `make check-routed`, `make check-routed-bad` | SLVT share, empty M7 bands and clock insertion on the final database, and the same against planted faults |
| `make report-place`, `make report-congestion`, `make report-routed` | pictures of the placement, the global-route congestion and the routed layout |
| `make eco` | a timing ECO round on the final database; its first run stopped in detailed routing (`runs/first_eco_attempt.rst`) |
| `make signoff` | from a clean checkout: the flow to GDS, the views, `signoff run` in full and our own checks (several hours) |
| `make model` | the two Murphi protocol models and their planted faults |
| `make bench-faults` | the testbench against fourteen planted port faults |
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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and our floorplan, macro, pin, power-grid and scan scripts |
| `scripts/` | our own checks |
| `signoff/` | sign-off configuration, with the locked limits |
| `doc/` | plan, interface specification, design review, integration notes, protocol models |
| `runs/` | run records |
