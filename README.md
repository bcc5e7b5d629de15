# Raichur-EGS

Raichur-EGS is one embedding gather-and-pool slice of an inference accelerator, built in ASAP7 for a 1.0625 GHz core clock. Four 32-bit index streams look up rows of 32 INT8 elements in four SRAM banks with SEC-DED, and the pooling lane of each stream adds its rows, times their multiplicity, into 24-bit bag sums that leave on one 768-bit output stream. The slice is four mirrored bank partitions (`egs_part`, 12 SRAM macros each) around a spine (`egs_top`) that holds the crossbars, the output arbiter, the write stream and an AHB-Lite control port on its own 500 MHz clock.

![egs_top routed: four partitions around the spine, run top-7](runs/egs_top_route.png)

The slice is not signed off: `make signoff` has not yet been run from a clean checkout. Run top-7, the top built on the partition of run part-9 with the current top flow, passes every check of its sign-off run that concerns its own layout and timing: setup +32.1 ps at SS, hold +6.6 ps at FF, no slew, capacitance or fanout miss, static IR drop 1.21% on VDD and 1.27% on VSS against 2.0%, LVS, the sampled DRC and equivalence ([runs/top_7.rst](runs/top_7.rst)). Its verdict is SIGNOFF FAIL only because run part-9 missed port-register skew (55.6 ps against 47.05 ps, [runs/part_9.rst](runs/part_9.rst)) and because the figures moved from those recorded at run top-4. Run part-10, the partition rebuilt with the fix to the tree stage in a scratch folder, passes every sign-off check (port skew 29.6 ps) but the record, which a scratch run name cannot pass ([runs/part_10.rst](runs/part_10.rst)). Flat timing of runs part-9 and top-7, on the hand-off files themselves too, meets setup and hold at SS and FF in both modes for every stream and bank pair and the far pair. The one open item in `signoff/pending` is flat timing on the build of a clean `make signoff`.

The RTL is frozen at commit 0a97ba0. From there on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4 lookups per cycle, 136 GB/s | 4.0 lookups per cycle, 136.0 GB/s | bench `test=workload`, signoff `bench` |
| latency, index to lane input | at most 10 cycles, equal for all 16 pairs | 8 cycles for all 16 pairs | bench `test=latency` |
| bench on the RTL | every run passes | 12 of 12 runs pass on both levels | signoff `bench`, CI |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 20 of 20 with its own bench, top 27 of 30 and 20 of 20 (commit 526c910) | [runs/mutants.rst](runs/mutants.rst), CI |
| partition cells | about 22,000 | 22,091 at synthesis (three accumulator sets), 26,572 routed without taps | [runs/acc_sets.rst](runs/acc_sets.rst), run part-9 |
| spine cells | about 16,000 | 19,277 at synthesis, 23,656 routed without taps | run top-7 |
| setup at SS, placed | WNS no worse than -47 ps at this stage | partition +4.7 ps, top -21.5 ps | runs part-7 and top-4 |
| partition utilisation | 56% | 56.5% | run part-4, `make check-floorplan` |
| partition aspect | 1:1 to 1:2 | 1.45 (142.992 x 207.360 um core) | run part-4 |
| channel between partitions | at most 10 um | 9.888 um on both sides | run top-7, `make check-channels` |
| SLVT share | at most 35% of cells | partition 3.4%, spine 1.1%, both routed | runs part-9 and top-7 |
| scan chains | at most 1,000 flops | partition 5 of 832, spine 5 of 773, 1 of 774 and 1 of 81; `make scan-shift` delivers a pattern through all 27 | runs part-9 and top-7 |
| partition pins on track | all four placements | 1,673 pins on M4 and M6, on track in R0, MY, MX and R180 | `make check-floorplan` |
| partition after routing | setup and hold met | setup +2.0 ps at SS, hold +7.0 ps at FF, 0 router violations, 0 antenna nets | run part-9, [runs/part_9.rst](runs/part_9.rst) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (run part-7); after the RTL line change, run part-9 SIGNOFF FAIL on port skew (55.6 ps over 47.05) and run part-10 with the fix 28 checks passed, record not applicable (scratch run name) | [runs/part_9.rst](runs/part_9.rst), [runs/part_10.rst](runs/part_10.rst) |
| coverage | 90% of lines and branches | 100% of lines and branches on both levels | signoff `coverage`, CI |
| top after routing | setup and hold met | setup +32.1 ps at SS, hold +6.2 ps at FF, 0 router violations, 0 slew misses (worst 292 ps) | run top-7, [runs/top_7.rst](runs/top_7.rst) |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass, among them slack, electrical, clocks, IR, LVS and DRC; levels fails on the partition's port skew and record on figures moved since run top-4; power 329.2 mW | run top-7, [runs/top_7.rst](runs/top_7.rst) |
| flat timing, both levels, extracted | no negative slack | every stream and bank pair, the far pair and the whole slice meet setup and hold at SS and FF in func and shift; thinnest whole slice setup +2.0 ps at SS and hold +6.2 ps at FF | runs part-9 and top-7, commit a44edb1, [runs/top_7.rst](runs/top_7.rst) |
| port registers against the mean clock arrival | within 47 ps (5% of the period) | partition 29.6 ps at SS (run part-10; run part-9 55.6 ps); top 31.1 ps at SS (own clock report) | runs part-9, part-10 and top-7, `make clock-report` |
| static IR drop of the top | 2.0% of 0.7 V per rail (3% shared with the partition's 1.0%) | 1.21% VDD, 1.27% VSS in sign-off; partition 0.90% of its 1.0% | runs top-7 and part-9, the plan (Power) |

Figures that pass through the SRAMs rest on their typical-only timing views with a 10% derate, so they are estimates. The placed figures use ideal clocks and no parasitics. The run table is [runs/runs.rst](runs/runs.rst), and the open items with their figures are in `signoff/pending`.

## What is closed and what is open

Closed: the specification, the reference model, the RTL of both levels at full size (frozen, with one line changed for the four-state check), the testbench (all runs pass, with the mutant bars met on both levels), the constraints of both modes, the flow of both levels from synthesis to GDS and views with its ECO stages, the top's static IR drop, slew and timing (run top-7), flat timing of runs part-9 and top-7 in both modes, and the own checks on those databases except the partition's clock report.

Open: one clean `make signoff` with `--record`, which gives each level its SIGNOFF verdict from the current flow and closes the last pending item (flat timing on that build). The fix of the partition's port-register skew and the swaps after the resizing round have passed only in scratch runs (run part-10 and its resized database).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow through placement of the partition and synthesis of the top, `signoff run --early` on both, the floorplan check with its own test on a damaged copy, and `make bumps-check`. It takes about 20 minutes on 8 threads. `make place` builds both levels through placement (about 15 minutes). Each stage keeps a database under `build/<level>/` and is redone only when the content of its inputs changes.

The full sign-off run is

    make signoff

which builds both levels to GDS from a clean checkout, with the partition's views taken from its routed database. It then runs `signoff run` on the partition (beside the top's build) and on the top (reports in `build/signoff/<level>/`), and beside the latter the own checks of `make own-checks` on the final databases and the floorplan check on the final partition and top. Every step runs even when an earlier one has failed, and the run fails at the end with the names of the failed steps. A level whose misses all stand in `signoff/pending` gets SIGNOFF OPEN, which does not fail the run, and the verdict of each level is printed last. The run takes hours. `THREADS` sets the flow's threads (8 by default), `SIGNOFF_JOBS` the jobs of `signoff run` (6 by default), and `SIGNOFF_FLAGS` extra flags of both signoff runs, `--record` for the run whose figures go into `runs/signoff.csv`.

`make handoff` copies the views of the last build into `build/handoff/`, and fails with a list of the missing files if any view has not been built. `make handoff-timing` checks the copies against their manifest, holds the slice GDS to the frozen outline (368.928 x 428.220 um) and runs flat timing on the delivered netlists, SPEF and SDC in both modes.

| file | contents |
|---|---|
| `egs_top.gds` | the slice, with the partition's layout merged in |
| `egs_top.lef` | the slice's abstract, written by `scripts/write_lef.tcl` from the final top database |
| `egs_part.gds`, `egs_part.lef` | the partition's layout and its abstract |
| `egs_part_ss.lib`, `egs_part_tt.lib`, `egs_part_ff.lib` | the partition's timing model at each corner |
| `egs_part_<corner>_early.lib` | the same with each output's early arrival, which the top reads with `read_liberty -min` for hold |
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
| `tb/` | the top-level testbench, a partition-level testbench, and SRAM and clock-gate models for the project's own simulations |
| `model/` | the Python reference model, its tests and the pool arbiter search |
| `flow/` | synthesis and OpenROAD scripts by stage, settings, and the SDCs by level and mode |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | the flow's helpers and the floorplan check |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs for the project's own checks |
