# Raichur-EGS

Raichur-EGS is one embedding gather-and-pool slice of an inference accelerator, built in ASAP7 for a 1.0625 GHz core clock. Four 32-bit index streams look up rows of 32 INT8 elements in four SRAM banks with SEC-DED, and the pooling lane of each stream adds its rows, times their multiplicity, into 24-bit bag sums that leave on one 768-bit output stream. The slice is four mirrored bank partitions (`egs_part`, 12 SRAM macros each) around a spine (`egs_top`) that holds the crossbars, the output arbiter, the write stream and an AHB-Lite control port on its own 500 MHz clock.

![egs_top routed: four partitions around the spine, run clean-8](runs/egs_top_route.png)

Run clean-8, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit c090f8d with an empty `build/`, gave SIGNOFF PASS on `egs_part` (28 checks) and on `egs_top` (29 checks), with flat timing in both modes giving positive setup and hold slack at SS and FF for all 16 stream and bank pairs, for the segments of each pair that cross the partition edge, for the far pair and for the whole slice ([runs/clean_8.rst](runs/clean_8.rst)). Every own check with its fault test passed, the final floorplan check of both levels and `ir-split` too, except the fault test of the new grid-strap count, whose make call broke on a comma in its expected lines; with that fixed (commit c5155af, no stage input changed) it passed on the same build. Release 1.2 is signed off on that build. The head's last full build, run clean-11, is not (Since release 1.2), and its misses stand in `signoff/pending` with their figures.

Against run clean-6 (release 1.1), every top port now meets its buffer next to the port, sized for a load that the top's SDC derives from where the port's partner sits; the top grid keeps no core strap below M8 in the channels and margins, and the top's floorplan check counts the straps of each rail by layer and region; the partition budgets moved where the routed top showed that a split no longer held; the partition's M5 straps stand 2.7 um apart, after run clean-7 read 1.02% of VDD drop against the partition's 1.0% ([runs/clean_7.rst](runs/clean_7.rst)); the ECO stages print figures of a fresh timer and guard each swap against the current figures; and `make handoff` delivers SDCs that load without the sign-off command.

Flat timing across both levels had found what neither level's sign-off sees: slew on the nets that cross the partition edge (233 violators at SS in run clean-4, 389 in the release build of run clean-2). Commit 81df610 gives every data input of the views the kit's 320 ps slew limit and adds a slew and capacitance check to flat timing, and commits e37d4ec and ece5113 move every port buffer of the partition next to its port ([runs/clean_5.rst](runs/clean_5.rst)). Flat timing of run clean-8 reads no slew violator at any corner or mode.

The RTL is frozen at commit 0a97ba0. From there on an RTL change needs a reason from a report, a review or a failing test.

## Since release 1.2

The flow at the head of `main` adds spare cells to both levels (224 in the partition, 210 in the spine, the plan's Spare cells), recovers the partition's area for them (the shown set's budget moved, no dummy loads in the partition's tree, one more row pair inside the frozen outline), times and repairs the top against the partition's budgets as well as its real arrivals, and fails `make signoff` where either side of a budget is short (`make budget-check`).

Two clean builds meant for release 1.3 have not made it. Run clean-10 (commit a6deca3) passed the partition's sign-off and release runs but failed the top's sign-off on one slew miss and four own checks ([runs/clean_10.rst](runs/clean_10.rst)); the commits after it fixed each cause, and run top-9, a top built on clean-10's partition with those fixes, cleared them all but one partition side of the budget check, `req_write` of `u_part3` 4.3 ps short at 104.5 ps of slew ([runs/top_9.rst](runs/top_9.rst)). Run clean-11 (commit 8112fbe) again passed the partition's sign-off and release runs (57.33% with the spares, setup +5.3 ps, hold +12.2 ps) and gave SIGNOFF FAIL on `egs_top` on one check, `clocks`: one port register, `u_pool_output.out_valid`, is clocked 54.7 ps after the mean at SS against the 47.05 ps bound, behind a leaf buffer 76 um from its branch driver; the clock report failed on it too, and the budget check on the same `req_write` side as top-9 (-15.0 ps at 110.0 ps of slew), while flat timing passed ([runs/clean_11.rst](runs/clean_11.rst)). The head now closes the partition's setup side of every input at the views' 150 ps slew limit in its repair stages (sign-off keeps the `BUFx2` driver), and the top's tree stage moves a port register clocked over 30 ps late to a nearby leaf that clocks near the mean. A full build of those two changes (commit 427f2fe) failed sign-off on a slew miss at one partition port buffer (348.6 ps against 320 ps), on 60 of the top's register clock pins (163.0 ps at TT against 60 ps, registers that the tree stage had moved onto one leaf net) and on both levels' records ([runs/clean_13.rst](runs/clean_13.rst)). The head sizes the drivers of slew misses on their extracted wires in the resizing round and bounds the tree stage's moves: run part-18, the partition's resizing round and sign-off on that build, gave SIGNOFF PASS on `egs_part` (28 checks; setup +6.4 ps, hold +6.1 ps) and renewed its record in `runs/signoff.csv`; a top on part-18's views (run top-11) reached global route with no overflow, setup +6.9 ps, hold +12.2 ps, its port registers within 28.9 ps of the mean and no register clock pin over 100 ps at SS; it has not been routed or signed off. Release 1.2 stays the signed-off release, and the figures below are still release 1.2's.

## Targets and results

Every figure below comes from run clean-8 on commit c090f8d ([runs/clean_8.rst](runs/clean_8.rst), sign-off reports in `build/signoff/<level>/report.json`, figures in `runs/signoff.csv`), unless its row names another run. Figures that pass through the SRAMs rest on their typical-only timing views with a 10% derate, so they are estimates.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 4 lookups per cycle, 136 GB/s | 4.0 lookups per cycle, 136.0 GB/s | sign-off `bench`, both levels |
| latency, index to lane input | at most 10 cycles, equal for all 16 pairs | 8 cycles for all 16 pairs | sign-off `bench` and `goals` of `egs_top` |
| bench, coverage and mutants | every run passes, 90% lines and branches, 26 of 30 mutants and 14 of 20 in control | 15 and 16 bench items pass; 100% lines and branches; partition 28 of 30 and 20 of 20, top 27 of 30 and 20 of 20 | sign-off `bench`, `coverage`, `mutants` |
| setup, `func`, SS | no negative slack | partition +5.6 ps, top +14.1 ps | sign-off `slack` |
| hold, `func`, FF | no negative slack | partition +12.8 ps, top +5.8 ps | sign-off `slack` |
| setup and hold, `shift`, SS and FF | no negative slack | setup at least +4,445.0 ps (partition) and +512.4 ps (top), hold as in `func` | sign-off `slack` |
| slew, capacitance, fanout | no miss at any corner or mode | each level's sign-off: 0 slew and capacitance misses, worst slew 268.1 ps against 320 ps (top, SS); neither Liberty nor the SDC limits fanout. Across the partition edge, flat timing reads 0 slew and capacitance violators at SS and FF in both modes (worst 268.1 ps at SS); it read 233 at SS in run clean-4, 6 in run clean-4b and 389 on the release build of run clean-2 | sign-off `electrical`; `make flat-timing` |
| port registers against the mean clock arrival | within 47.05 ps (5% of the period) | partition 28.2 ps, top 19.5 ps at SS | sign-off `clocks`, `make clock-report` |
| partition port budgets | the specification's, in all four placements | flat slack through every port group met in R0, MY, MX and R180 in both modes, with the slack that each side keeps; table in the integration notes (Partition port budgets) | `make budget-table RUN=clean-8` |
| flat timing, both levels extracted | no negative slack at SS and FF in both modes | met in both modes: every one of the 16 stream and bank pairs (worst setup +11.7 ps at SS, worst hold +8.7 ps at FF), their segments across the partition edge (far pair +200.3 ps into `u_part3` and +139.2 ps out of bank 2 at SS), the far pair (+11.7 ps, +8.7 ps) and the whole slice (setup +5.6 ps at SS, hold +5.2 ps at FF in `func`; setup +512.4 ps in `shift`) | `make flat-timing` |
| partition cells | about 22,000 | 21,903 at synthesis, 23,493 routed without taps | sign-off `size`, final cell report |
| spine cells | about 16,000 | 19,277 at synthesis, 23,944 routed without taps | sign-off `size`, final cell report |
| slice cells | about 104,000 | 106,889 at synthesis, 117,916 routed without taps | four partitions and the spine |
| partition utilisation | 56% | 58.0% in the final database (2-point tolerance) | `make check-floorplan`, `make check-floorplan-final` |
| partition aspect | 1:1 to 1:2 | 1.45 (142.992 x 206.820 um core) | `make check-floorplan-final` |
| slice outline | frozen at 368.928 x 428.220 um | 368.928 x 427.140 um | sign-off `placement`, `make handoff-timing` |
| channel between partitions | at most 10 um | 9.888 um on both sides | `make check-channels` |
| SLVT share | at most 35% of cells | partition 5.1% (floorplan check), spine 1.1% (final cell report) | final databases |
| scan chains | at most 1,000 flops | 27 chains: 5 of 832 per partition, 5 of 773, 1 of 774 and 1 of 81 in the spine; a pattern passes through every chain | `make scan-shift` |
| static IR drop, partition | 1.0% of 0.7 V per rail | 0.52% VDD, 0.40% VSS | sign-off `ir` of `egs_part` |
| static IR drop, top | 2.0% per rail (3% shared with the partition) | 1.21% VDD, 1.27% VSS | sign-off `ir` of `egs_top`, `make ir-split` |
| power at TT, sustained workload | none set | 328.9 mW, of which 313.2 mW in the partitions (78.3 mW each) | sign-off `power` (estimate) |
| sign-off | SIGNOFF PASS on each level | `egs_part` SIGNOFF PASS, `egs_top` SIGNOFF PASS | sign-off of run clean-8 |

The run table is [runs/runs.rst](runs/runs.rst). The misses of runs clean-11 and clean-13 that the head has not been built to clear stand in `signoff/pending`, each with its figure.

## What is closed and what is open

Closed: the specification, the reference model, the RTL of both levels at full size (frozen, with one line changed for the four-state check), the testbench, the constraints of both modes, the flow of both levels from synthesis to GDS and views with its ECO stages (the top's resizing round routes again in a session of its own after a router error), and sign-off of both levels with every own check and flat timing from one clean `make signoff` (run clean-8, with one fault test's make call fixed on the same build; runs clean-2 and clean-4 had passed sign-off of both levels with own checks failing, and run clean-6 had passed every step).

Open (none of them a sign-off miss):

- Mutant survivors: two long-counter mutants are caught by the counter's own test (`make counter-test`) but not by the design's benches; the order queue's reset value shows only on pool outputs that the specification leaves undefined; the access capture enable shows only under a fabric reset shorter than specified ([runs/mutants.rst](runs/mutants.rst)).
- The SRAM views are typical only, so every figure through the macros is an estimate, and the macros have no layout in the kit.
- Sign-off DRC runs on sampled windows, LVS traces metal and vias to the cells' pins without device extraction, and the kit has no antenna rules.
- The bumps of the IR analysis are assumed until the chip's bump map is known.
- Partition budgets as routed: in run clean-8 the spine's side of `pool_valid` is short by 27.3 ps in `u_part0` and 4.1 ps in `u_part2` of its 636 ps, and that of `csr_wdata` by 40.5 and 38.7 ps in the north copies, with positive flat slack through every pin (budget table in the integration notes). The flow at the head times the top against the budgets, and run top-8 on clean-8's partition left no side short ([runs/top_8.rst](runs/top_8.rst)); in run clean-10 every spine side held and six partition sides did not (slow slews at the partition's input pins, [runs/clean_10.rst](runs/clean_10.rst)).
- Thin margins in run clean-8: the partition's setup slack is +5.6 ps at SS, the top's hold slack +5.8 ps at FF on the index inputs (+5.2 ps flat), and the partition's final utilisation 58.0% against 56% with a 2-point tolerance.

## Release 1.2

Release 1.2 is the build of run clean-8 (commit c090f8d, record committed as 33d2c21, tag `release-1.2`). `signoff run --release` on that build gave SIGNOFF PASS on `egs_part` (29 checks) and on `egs_top` (30 checks), with the record check holding every figure to run clean-8, and `make handoff-timing` found every endpoint slack of the delivered SDCs equal to that of the flow's SDCs ([runs/release_1_2.rst](runs/release_1_2.rst)). Against release 1.1 it changes the hand-off as the chip reads it: plain SDCs by corner with the port reference named, a buffer next to every top port sized for a derived load, no core strap in the channels, partition budgets moved from the routed top, and the partition's M5 straps every 2.7 um. Open in the release: the typical-only SRAM views, the sampled DRC and trace-only LVS of sign-off, the assumed bumps, the spine's side of two partition budgets short in the routed top with positive flat slack, and the thin margins listed above.

## Release 1.1

Release 1.1 is the build of run clean-6 (commit ece5113, record committed as 94016c4, tag `release-1.1`). `signoff run --release` on that build gave SIGNOFF PASS on `egs_part` (28 checks) and on `egs_top` (29 checks; `lock` not applicable in the clone, passed in the project's folder), with the record check holding every figure to run clean-6 ([runs/release_1_1.rst](runs/release_1_1.rst)). Open in the release: the typical-only SRAM views behind every figure through the macros, the sampled DRC and trace-only LVS of sign-off, the assumed bumps of the IR analysis, the VDD shapes missing from the channels between the pairs, which hold no cells, and thin partition margins (setup +5.8 ps at SS, VDD drop 0.95%, utilisation 58.0%).

## Release 1.0

Release 1.0 is the build of run clean-2 (commit d59faba, record committed as e50ab09). `signoff run --release` on that build gave SIGNOFF PASS on `egs_part` (29 checks) and on `egs_top` (30 checks), with the record check holding every figure to run clean-2 ([runs/release_1_0.rst](runs/release_1_0.rst)). Open in the release: the partition's final utilisation of 58.1% against 56% with a 2-point tolerance (placed, 56.4%), which makes the floorplan check of `make signoff` fail; 389 slew violators at SS on the nets that cross the partition edge, found later by the flat slew check (run clean-4's record), which neither level's sign-off sees; the typical-only SRAM views behind every figure through the macros; the sampled DRC and trace-only LVS of sign-off; and the assumed bumps of the IR analysis.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow through placement of the partition and synthesis of the top, `signoff run --early` on both, the saturating counter's own test with its two faulty copies (`make counter-test`; `make counter-full` counts through all 2^32 values in a few minutes and is not part of CI), the floorplan check with its own test on a damaged copy, and `make bumps-check`. Clean clones of commits 1717ad4, 0807a66, dda7784, f78dbe3 and 1db968b passed it in 11 to 19 minutes with `THREADS=4` and `SIGNOFF_JOBS=3`, with an empty HOME. `make place` builds both levels through placement. Each stage keeps a database under `build/<level>/` and is redone only when the content of its inputs changes.

The full sign-off run is

    make signoff

which builds both levels to GDS from a clean checkout, with the partition's views taken from its routed database. It then runs `signoff run` on the partition (beside the top's build) and on the top (reports in `build/signoff/<level>/`), and beside the latter the own checks of `make own-checks` on the final databases and the floorplan check on the final partition and top. Every step runs even when an earlier one has failed, and the run fails at the end with the names of the failed steps. A level whose misses all stand in `signoff/pending` gets SIGNOFF OPEN, which does not fail the run, and the verdict of each level is printed last. Run clean-2 took 3 hours 36 minutes with the defaults, run clean-4 3 hours 4 minutes, run clean-8 2 hours 59 minutes and run clean-10, with the spares and the partition's release run beside it, 4 hours 23 minutes. `make area-table RUN=<run>` writes the cell area of both levels by stage and origin into `doc/area_table.rst`, and `make spare-image` draws each level's final database with its spare cells into `build/<level>/reports/spares.png`. `THREADS` sets the flow's threads (8 by default), `SIGNOFF_JOBS` the jobs of `signoff run` (6 by default), and `SIGNOFF_FLAGS` extra flags of both signoff runs, `--record` for the run whose figures go into `runs/signoff.csv`.

`make handoff` copies the views of the last build into `build/handoff/`, and fails with a list of the missing files if any view has not been built. `make handoff` also writes the delivered SDCs, which name each port reference as a register clock pin, one file a level, mode and corner, so that they load without the sign-off command. `make handoff-timing` checks the copies against their manifest, holds the slice GDS to the frozen outline (368.928 x 428.220 um), requires every endpoint slack of the delivered SDCs to equal that of the flow's SDCs at SS, TT and FF in both modes, and runs flat timing on the delivered netlists, SPEF and SDC in both modes.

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
| `egs_top_<mode>_<corner>.sdc`, `egs_part_<mode>_<corner>.sdc` (func, shift; ss, tt, ff) | constraints of each level in both modes, by corner, in plain SDC |
| `MANIFEST.txt` | the SHA-256 of every file, as `sha256sum -c` reads it, with the commit that the build was made from and the commit at which the hand-off was written, each with its tree state, and the SHA-256 of the final databases of both levels, which are not delivered |

The top's IR analysis is fed at the assumed bumps, whose points are listed in `signoff/egs_top_bumps.toml`. `make bumps` writes that file again from the top's power grid (`build/egs_top/3_pdn.odb`), and it must be rerun and committed whenever the top's outline or grid changes, because `make bumps-check` in CI fails when the committed file differs from a fresh one.

Tools that the project needs, all used where they are installed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest, and the ORFS platform for ASAP7 under `$FLOW_HOME/platforms/asap7`.

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the review table and integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the top-level testbench, a partition-level testbench, a directed bench of core resets that cut corrected lookups (`egs_reset_tb.sv`, an extra bench of both sign-off configurations), and SRAM and clock-gate models for the project's own simulations |
| `model/` | the Python reference model, its tests and the pool arbiter search |
| `flow/` | synthesis and OpenROAD scripts by stage, settings, and the SDCs by level and mode |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | the flow's helpers and the floorplan check |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs for the project's own checks |
