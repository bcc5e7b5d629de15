First full sign-off run of the top, flat timing and own checks
==============================================================

Run top-4 (``top_route.rst``) gave the top's final database, netlist, SPEF and merged GDS. ``make signoff-top`` (8 jobs, 36 minutes) ran every check of ``signoff/egs_top.toml`` on it, and ``signoff run signoff/egs_top.toml --record`` then ran them again after two configuration entries and wrote the top's figures to ``runs/signoff.csv``.

First run: SIGNOFF FAIL, 25 passed; failed structure, crossings, ir, electrical and record.

- structure: ``ahb_htrans[0]`` is read by nothing. A transfer starts on NONSEQ and SEQ alike, which bit 1 tells from IDLE and BUSY, so the configuration now lists the input under ``[[allow]]`` with that reason.
- crossings: the 20 scan inputs that feed a partition's ``scan_in`` count as asynchronous in the functional mode, since the func SDC cuts their setup. The configuration now lists ``scan_in`` as a static crossing in that mode, with the reason that the SDC gives (each reaches one scan input pin, which ``scan_en = 0`` deselects; proved by ``make scan-in-loads``).
- record: the top had no row in ``runs/signoff.csv`` yet.

Second run (``--record``, 8 jobs): SIGNOFF FAIL, 27 passed; failed ir and electrical, both now in ``signoff/pending``.

Figures of the second run::

  setup_slack_ns=0.003234 hold_slack_ns=0.006291 power_mw=328.9
  timed_endpoints=25169 exceptions=11 excepted_endpoints=339
  cell_area_um2=3896.9 wire_length_um=8.4487e+05 die_area_um2=1.5798e+05
  SIGNOFF FAIL egs_top (not signed off): 27 passed; failed: ir, electrical

Passed, among others: slack in both modes at every corner, clocks (tree, clock-pin slew, port registers against the mean), equivalence, the bench and gate-level simulation, LVS, routing (no router marker, no open or short) and DRC on the merged GDS (the deck ran on 319 of the die's 1,591 windows; 127,632 markers in 16 rules that stock blocks also break were not judged).

Misses:

- electrical: 17 pins over the 320 ps slew limit at SS in both modes (worst ``input210/Y`` at 406.6 ps) and 2 at TT. The global-route estimate after repair had none.
- ir: 5.93% on VDD and 6.42% on VSS, against 2.0%. The worst nodes lie on the partition copies' centre lines. The spine's own cells read at most 1.2% (from the check's voltage file). In the check's current file, the M6 VDD pin stripe at y 323.379 um in ``u_part3`` has a node at x 296.568 um, which is the copy's centre, and current flows to that node from both sides. So the check draws each copy's current at the midpoint of each of its pin stripes, whereas the partition's cells draw it along the stripe through its M5 straps every 5.4 um. This record does not work out how much of the figure comes from the grid and how much from that model.

Flat timing
-----------

``make flat-timing`` times the final netlists of both levels together in OpenSTA, with each level's extracted SPEF. Its first run read 26 hold misses of up to -90.7 ps inside the partition copies. That was wrong. This OpenSTA keeps only the last ``read_spef`` of a corner, so the top's nets and three of the four copies were timed without wires (``report_parasitic_annotation``: 124,933 drivers unannotated). ``scripts/spef_copy.py`` now merges the top's SPEF and the four copies' SPEFs into one file for each corner, with each copy's names under its instance path. The check fails if more than 5,000 drivers lack wires. In this run 2,323 lacked them, the drivers of constant nets and of nets without wires, and 6,353 were partly annotated, the nets that cross a copy's edge, whose wires on the partition's side stay out.

Result (func mode, ps; every stream and bank pair, the far pair being banks 2 and 3 in the north partitions):

- setup at SS: 9.2 (stream 0, sideband) to 23.6 (E5-E6) on every pair; setup at FF at least 366.7
- hold at SS at least 17.8 on every pair except stream 2 to bank 3 (-6.5 at E6-E7)
- hold at FF: stream 2 to bank 1 -0.9 and to bank 3 -13.2 (E6-E7), stream 3 to bank 3 +0.1, all others at least +2.1
- far pair: setup 9.2 at SS, hold -6.5 at SS and -13.2 at FF
- whole slice: setup -1.3 at SS (``u_pool_output.capture_data[243]``), hold -17.5 at SS and -28.6 at FF, on registers next to ports (``u_pool_output.capture_bag``, ``u_ingress.e0_index``) and on the pool arbiter's stamps

The func-mode table, as ``make flat-timing`` printed it (slack in ps, and the stage pair that gives it)::

  stream bank  setup ss (ps)        setup ff (ps)        hold ss (ps)         hold ff (ps)
  0      0     9.2 sideband         386.3 sideband       39.5 sideband        12.2 sideband
  0      1     9.2 sideband         386.3 sideband       38.6 E1-E2           12.2 sideband
  0      2     9.2 sideband         386.3 sideband       39.5 sideband        12.2 sideband
  0      3     9.2 sideband         386.3 sideband       39.5 sideband        12.2 sideband
  1      0     23.6 E5-E6           366.7 sideband       31.3 sideband        12.6 sideband
  1      1     23.6 E5-E6           366.7 sideband       31.3 sideband        12.6 sideband
  1      2     23.6 E5-E6           366.7 sideband       31.3 sideband        12.6 sideband
  1      3     23.6 E5-E6           366.7 sideband       31.3 sideband        12.6 sideband
  2      0     23.6 E5-E6           422.3 sideband       18.9 E6-E7           2.1 E6-E7
  2      1     23.6 E5-E6           422.3 sideband       18.7 E6-E7           -0.9 E6-E7
  2      2     23.6 E5-E6           422.3 sideband       38.0 sideband        13.2 sideband
  2      3     23.6 E5-E6           422.3 sideband       -6.5 E6-E7           -13.2 E6-E7
  3      0     23.6 E5-E6           421.5 sideband       30.2 E6-E7           6.9 E6-E7
  3      1     23.6 E5-E6           421.5 sideband       38.3 sideband        12.2 sideband
  3      2     23.6 E5-E6           421.5 sideband       38.3 sideband        12.2 sideband
  3      3     23.6 E5-E6           421.5 sideband       17.8 E6-E7           0.1 E6-E7
  far pair     9.2                  366.7                -6.5                 -13.2
  whole slice setup ss: -1.3 ps
  whole slice setup ff: 144.2 ps
  whole slice hold ss: -17.5 ps
  whole slice hold ff: -28.6 ps

The shift-mode table::

  stream bank  setup ss (ps)        setup ff (ps)        hold ss (ps)         hold ff (ps)
  0      0     9366.4 sideband      9636.0 sideband      39.5 sideband        12.2 sideband
  0      1     9366.4 sideband      9636.0 sideband      38.6 E1-E2           12.2 sideband
  0      2     9366.4 sideband      9636.0 sideband      39.5 sideband        12.2 sideband
  0      3     9364.0 E2-E3         9634.3 E2-E3         39.5 sideband        12.2 sideband
  1      0     9388.9 E0-E1         9642.4 E3-E4         40.2 sideband        13.0 sideband
  1      1     9360.8 E0-E1         9642.4 E3-E4         38.6 E1-E2           13.0 sideband
  1      2     9361.7 E0-E1         9642.4 E3-E4         40.2 sideband        13.0 sideband
  1      3     9350.6 E0-E1         9634.3 E2-E3         40.2 sideband        13.0 sideband
  2      0     9397.3 E0-E1         9642.4 E3-E4         38.0 sideband        13.2 sideband
  2      1     9363.8 E0-E1         9642.4 E3-E4         38.0 sideband        13.2 sideband
  2      2     9340.3 E6-E7         9640.3 E6-E7         38.0 sideband        13.2 sideband
  2      3     9353.8 E0-E1         9634.3 E2-E3         38.0 sideband        13.2 sideband
  3      0     9321.3 E0-E1         9642.1 E0-E1         38.3 sideband        12.2 sideband
  3      1     9293.3 E0-E1         9630.2 E0-E1         38.3 sideband        12.2 sideband
  3      2     9294.2 E0-E1         9631.2 E0-E1         38.3 sideband        12.2 sideband
  3      3     9283.1 E0-E1         9624.1 E0-E1         38.3 sideband        12.2 sideband
  far pair     9283.1               9624.1               38.0                 12.2
  whole slice setup ss: 470.9 ps
  whole slice setup ff: 696.9 ps
  whole slice hold ss: -25.0 ps
  whole slice hold ff: -28.6 ps

In shift mode, every pair met setup and hold, and the whole slice's hold was -25.0 ps at SS and -28.6 ps at FF.

In flat timing the port paths count from a mean clock arrival that takes in the partitions' registers, while the top's own timing times the copies by their views. The E6-E7 misses run from a partition's read-row register into a crossbar lane register. All of these stand in ``signoff/pending`` (``slice-flat-timing``).

Own checks
----------

``make own-checks`` ran on the final databases of both levels:

- scan shift: every chain delivers its pattern (5 in the partition, 27 at the top). The first run failed, because the partition's ECO had moved five flops to RVT and the simulation shells delayed only LVT and SLVT storage cells. ``scripts/cell_models.py`` now wraps all three flavours around a renamed copy of the kit's model, and the check passes.
- scan_in loads, clock report (every level, mode and corner within its bound; the top's port registers at most 27.4 ps from the mean of all at SS, against 47 ps), channels (9.960 um on both sides), and every fault test except as below: passed.
- four-state: passes on the synthesised netlists of both levels. Its RTL runs stop in Icarus (``egs_lane.sv`` line 278, a variable index inside a generate loop), and so does the RTL part of its fault test. Listed in ``signoff/pending`` (``four-state-rtl``).
- flat timing: fails with the misses above. Its fault test failed once on a damaged netlist that did not parse (an escaped net name without its closing space). ``tests/cases/damage_flat.py`` now writes the space, and the test fails as it must.

With those rows in ``signoff/pending``, ``signoff run signoff/egs_top.toml --only electrical,ir`` gave both checks as OPEN (SIGNOFF PARTIAL, as ``--only`` gives). A full run with the rows in place has not been made since.
