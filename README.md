# Raichur-EGS

Raichur-EGS is one embedding gather-and-pool slice of an inference accelerator, built in ASAP7 for a 1.0625 GHz core clock. Four 32-bit index streams look up rows of 32 INT8 elements in four SRAM banks with SEC-DED, and the pooling lane of each stream adds its rows, times their multiplicity, into 24-bit bag sums that leave on one 768-bit output stream. The slice is four mirrored bank partitions (`egs_part`, 12 SRAM macros each) around a spine (`egs_top`) that holds the crossbars, the output arbiter, the write stream and an AHB-Lite control port on its own 500 MHz clock.

![egs_top routed: four partitions around the spine, run top-4](runs/egs_top_route.png)

The slice is not signed off. The partition is: its routed GDS passes the full `signoff run` (SIGNOFF PASS, run part-7, figures in `runs/signoff.csv`). The top is routed and has its GDS (run top-4), and its full `signoff run` passes 27 checks, including slack, clocks, LVS, routing and DRC, but fails two: static IR drop (5.9% on VDD and 6.4% on VSS, against 2.0%) and slew (17 pins over 320 ps at SS). Flat timing across both levels reads hold misses of up to -13.2 ps on one stream and bank pair and -28.6 ps over the whole slice. Every miss stands in `signoff/pending` with its figure ([runs/signoff_top_1.rst](runs/signoff_top_1.rst)).

The RTL is frozen at commit 0a97ba0. From there on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4 lookups per cycle, 136 GB/s | 4.0 lookups per cycle, 136.0 GB/s | bench `test=workload`, signoff `bench` |
| latency, index to lane input | at most 10 cycles, equal for all 16 pairs | 8 cycles for all 16 pairs | bench `test=latency` |
| bench on the RTL | every run passes | 12 of 12 runs pass on both levels | signoff `bench`, CI |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20, top 27 of 30 and 20 of 20 (frozen RTL) | [runs/mutants.rst](runs/mutants.rst), CI |
| partition cells | about 22,000 | 22,091 at synthesis (three accumulator sets), 26,170 routed without taps | [runs/acc_sets.rst](runs/acc_sets.rst), run part-7 |
| spine cells | about 16,000 | 19,277 at synthesis, 22,757 routed without taps | run top-4 |
| setup at SS, placed | WNS no worse than -47 ps at this stage | partition +4.7 ps, top -21.5 ps | runs part-7 and top-4 |
| partition utilisation | 56% | 56.5% | run part-4, `make check-floorplan` |
| partition aspect | 1:1 to 1:2 | 1.45 (142.992 x 207.360 um core) | run part-4 |
| channel between partitions | at most 10 um | 9.960 um on both sides | run top-4, `make check-channels` |
| SLVT share | at most 35% of cells | partition 3.1%, spine 1.0%, both routed | runs part-7 and top-4 |
| scan chains | at most 1,000 flops | partition 5 of at most 832, spine 6 of about 773 and 1 of 81 | runs part-4 and top-2 |
| partition pins on track | all four placements | 1,673 pins on M4 and M6, on track in R0, MY, MX and R180 | `make check-floorplan` |
| partition after routing | setup and hold met | setup +9.8 ps at SS, hold +4.1 ps at FF, 0 router violations, 0 antenna nets | run part-7, [runs/signoff_part_2.rst](runs/signoff_part_2.rst) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, power 78.3 mW | run part-7, [runs/signoff_part_2.rst](runs/signoff_part_2.rst) |
| coverage | 90% of lines and branches | 100% of lines and branches on both levels | signoff `coverage`, CI |
| top after routing | setup and hold met | setup +3.2 ps at SS, hold +6.1 ps at FF, 0 router violations; 17 pins over the slew limit | run top-4, [runs/top_route.rst](runs/top_route.rst) |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass (slack, clocks, LVS, DRC among them); IR drop 5.93% VDD and 6.42% VSS (limit 2.0%) and slew miss, both pending; power 328.9 mW | run top-4, [runs/signoff_top_1.rst](runs/signoff_top_1.rst) |
| flat timing, both levels, extracted | no negative slack | every stream and bank pair meets setup; hold -0.9 to -13.2 ps on stream 2 to banks 1 and 3 (E6-E7); whole slice hold -28.6 ps, setup -1.3 ps | run top-4, `make flat-timing` |
| port registers against the mean clock arrival | within 47 ps (5% of the period) | partition 41.8 ps, top 27.4 ps at SS (own clock report) | runs part-7 and top-4, `make clock-report` |

Figures that pass through the SRAMs rest on their typical-only timing views with a 10% derate, so they are estimates. The placed figures use ideal clocks and no parasitics. The run table is [runs/runs.rst](runs/runs.rst), and the open items with their figures are in `signoff/pending`.

## What is closed and what is open

Closed: the specification, the reference model, the RTL of both levels at full size (frozen), the testbench (all runs pass, with the mutant bars met on both levels), the constraints of both modes, the flow of both levels from synthesis to GDS and views with its ECO stage, the partition's sign-off, and a full sign-off run of the top.

Open, each in `signoff/pending` with its figure: the top's static IR drop and its 17 slew misses, the hold misses that flat timing reads across the levels, and the four-state check's RTL runs, which Icarus cannot elaborate (the same check passes on both synthesised netlists). `make own-checks` therefore fails in `four-state`, `four-state-fault` (its RTL part) and `flat-timing`; its other checks and fault tests pass. The steps of `make signoff` have each been run on the current build: the top's stages, `make signoff-top`, `make own-checks` and `make check-floorplan-final`, with the partition's sign-off from run part-7 on the same database. `make signoff` itself has not been run as one command, nor from a clean checkout.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow through placement of the partition and synthesis of the top, `signoff run --early` on both, the floorplan check with its own test on a damaged copy, and `make bumps-check`. It takes about 20 minutes on 8 threads. `make place` builds both levels through placement (about 15 minutes). Each stage keeps a database under `build/<level>/` and is redone only when the content of its inputs changes.

The full sign-off run is

    make signoff

which builds both levels to GDS from a clean checkout, with the partition's views taken from its routed database. It then runs `signoff run` on the partition and on the top (reports in `build/signoff/<level>/`), the own checks of `make own-checks` on the final databases, and the floorplan check on the final partition and top. Every step runs even when an earlier one has failed, and the run fails at the end with the names of the failed steps. A level whose misses all stand in `signoff/pending` gets SIGNOFF OPEN, which does not fail the run, and the verdict of each level is printed last. The run takes hours. `THREADS` sets the flow's threads (8 by default), and `SIGNOFF_JOBS` the jobs of `signoff run`, which follow `THREADS` unless given.

`make handoff` copies the views of the last build into `build/handoff/`, and fails with a list of the missing files if any view has not been built.

| file | contents |
|---|---|
| `egs_top.gds` | the slice, with the partition's layout merged in |
| `egs_part.gds`, `egs_part.lef` | the partition's layout and its abstract |
| `egs_part_ss.lib`, `egs_part_tt.lib`, `egs_part_ff.lib` | the partition's timing model at each corner |
| `egs_top.v`, `egs_part.v` | final netlists of the top and the partition |
| `egs_top_flat.v` | both netlists flattened into one module `egs_top` by `scripts/flat_netlist.tcl`, with the cells and SRAMs as black boxes |
| `egs_top_<corner>.spef`, `egs_part_<corner>.spef` (ss, tt, ff) | parasitics of each level at each corner |
| `egs_top_<mode>.sdc`, `egs_part_<mode>.sdc` (func, shift) | constraints of each level in both modes |
| `MANIFEST.txt` | the SHA-256 of every file, as `sha256sum -c` reads it, with the commit and whether the tree held changes that were not committed |

The top's IR analysis is fed at the assumed bumps, whose points are listed in `signoff/egs_top_bumps.toml`. `make bumps` writes that file again from the top's power grid (`build/egs_top/3_pdn.odb`), and it must be rerun and committed whenever the top's outline or grid changes, because `make bumps-check` in CI fails when the committed file differs from a fresh one.

Tools that the project needs, all used where they are installed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest, and the ORFS platform for ASAP7 under `$FLOW_HOME/platforms/asap7`.

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the review table and integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the top-level testbench, and SRAM and clock-gate models for the project's own simulations |
| `model/` | the Python reference model, its tests and the pool arbiter search |
| `flow/` | synthesis and OpenROAD scripts by stage, settings, and the SDCs by level and mode |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | the flow's helpers and the floorplan check |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs for the project's own checks |
