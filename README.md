# Akermanite-FQ

Akermanite-FQ is the fill queue and prefetch pollution filter of one LLC slice.
It merges demand misses and prefetches to lines already in flight, sends line
reads to the mesh stop, writes the returning lines to the data banks, wakes
the merged requesters, drops prefetches to lines recently evicted unused, and
steps each of 16 prefetcher sources among five aggressiveness levels. It is
implemented flat in ASAP7 as the level `akermanite_fq`, with 32 fill queue
entries and ten SRAM macros.

<img src="runs/first_placement.png" width="260" alt="placed akermanite_fq">

The block is **not signed off**. The design has been taken through clock
trees and global routing. Detailed routing, GDS and the full `signoff` run are
the next work.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, A0 | 1.156 ns at SS 0.63 V 100 C | WNS +12.0 ps, TNS 0 after placement, ideal clocks, setup repaired only at the floorplan (estimate) | runs/first_placement.rst |
| core clock, A0, routed globally | 1.156 ns, hold at FF | setup +0.7 ps, hold +9.6 ps, no overflow after global routing (estimate) | runs/first_route.rst |
| core clock, B0 | 1.111 ns by timing ECO | lookup loop +34.5 ps after placement, about -37 ps after global routing (estimate) | runs/first_route.rst |
| clock trees | ctl_clk insertion matched to clk | 338.5 and 333.2 ps at SS after global routing | runs/first_route.rst |
| control clock | half the core clock, synchronous | constrained; `signoff --early` sdc and constrained pass | runs/first_placement.rst |
| scan shift | 100 MHz, 16 chains | 8,587 scan flops in 16 chains; shift timing not yet judged | runs/first_placement.rst |
| outline | 1.3 to 1 at 52% | 136.08 x 177.12 um, 52.4% after detailed placement | runs/first_placement.rst |
| pins | tp_ and db_ west, ms_ east, control south | floorplan check passes | runs/first_placement.rst |
| routing layers | M2 to M7, a third of M7 reserved | 5 bands, 33.5% of the width | runs/first_placement.rst |
| SLVT share | at most 35% of cells | 8.9% of the cells after global routing | runs/first_route.rst |
| cells | about 50,000 | 52,965 synthesized | runs/first_placement.rst |
| demand lookups | 1 per cycle | `bench_lookup_rate_pct` 100 | bench, test=workload |
| prefetch admissions | 1 per cycle | `bench_admit_rate_pct` 100 | bench, test=workload |
| fill lines | 1 per 2 cycles | `bench_fill_rate_pct` 50 | bench, test=workload |
| static IR drop | 3% per rail | not run | |
| sign-off | SIGNOFF PASS | not run beyond `--only lock,design,bench,coverage,mutants` and `--early` | |

Figures marked estimate rest on placement parasitics and on the SRAMs'
typical-only timing models with a 10% derate.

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
| `make route`, `make final` | detailed routing, fill and GDS (written, not yet run) |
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
