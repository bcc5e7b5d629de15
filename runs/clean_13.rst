Clean-13: the sign-off misses of commit 427f2fe, and their fixes
================================================================

A full build and sign-off of commit 427f2fe, made on two other machines, failed on four items that ``signoff/pending`` did not list:

.. code-block:: text

   egs_part:electrical:slew/func/SS: 1 pins over; worst place5376/A 0.3486 ns (at most 0.32)
   egs_part:electrical:slew/shift/SS: 1 pins over; worst place5376/A 0.3486 ns (at most 0.32)
   egs_part:record:cell_area_um2: 4227.8, recorded as 4368.8 (within 87.4)
   egs_top:clocks:slew/func/TT: 162.96 ps (at most 60), u_ingress.e0_index[72]$_DFF_P_/CLK; 60 of 4720 pins over
   egs_top:clocks:slew/shift/TT: 162.96 ps (at most 60), u_ingress.e0_index[72]$_DFF_P_/CLK; 60 of 4720 pins over
   egs_top:record:cell_area_um2: 4397.9, recorded as 4106.6 (within 82.1)

Run clean-13 repeats that build here: ``make final-part views-part THREADS=8`` from a fresh checkout of 427f2fe with an empty ``build/``, then ``make signoff-part SIGNOFF_JOBS=4``, and the top through its tree stage (``make cts-top``). Its partition sign-off gave the same three partition lines and ``SIGNOFF FAIL egs_part: 27 passed; failed: electrical, record`` (setup +5.2 ps, hold +6.1 ps, 77.5 mW). The top's sign-off was not run here; its tree stage shows the cause of the clock slew miss.

Partition slew: ``place5376/A``
-------------------------------

``place5376`` is the port buffer of ``pool_data[545]`` (``BUFx6f``), at the partition's east edge; ``_25930_``, an ``INVx1`` 40 um to the south, drives it through 36.3 fF of wire. The global-route stage's timing repair left that net at 536.3 ps (before that repair the level's worst slew was 322.2 ps, on another pin), and the ECO stage at 499.8 ps. In the resizing round, ``repair_design`` sized ``_25930_`` to an ``INVx2`` and took the net as repaired; timed on the same extracted wire, an ``INVx2`` gives 409.9 ps at the buffer's input and an ``INVx3`` 340.1 ps. After the round's threshold swap to SLVT the input read 348.6 ps, the sign-off figure.

Fix (commit 1552124): the resizing round first sizes each driver of a slew miss on its extracted wire to the smallest cell of its function and flavour that keeps the net within the limit less the round's margin (20%, so 256 ps), before ``repair_design``. On clean-13's ECO database it takes ``_25930_`` to ``INVx11_ASAP7_75t_SL`` (255.0 ps before the reroute).

Run part-18 is that resizing round and the stages after it on clean-13's ECO database (``make views-part THREADS=8``; every earlier stage's inputs are those of the head, whose other flow change is a procedure that only the top's tree stage calls). Its incremental detailed route stopped on a pin access error (DRT-1231, as in clean-13) and the level was routed again in a session of its own (2,300 s):

.. code-block:: text

   egs_part resizing round: 14 cells new or resized, 10 threshold swaps after routing;
     slew, capacitance and fanout misses 2 to 0; setup -54.8 to 5.3 ps, hold 12.3 to 6.1 ps
   final: worst setup slack 6.4 ps, worst hold slack 6.1 ps; no slew, capacitance or fanout miss

Its sign-off, ``make signoff-part SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` with the head's sign-off configuration (the directed bench below among its extra benches), gave ``SIGNOFF PASS egs_part: 28 passed`` (not applicable: frozen, antenna, rebuilt, levels, faults, record): electrical 13 of 13, setup +6.4 ps at SS, hold +6.1 ps at FF, 77.5 mW at TT, gatesim 24 of 24, DRC 3 of 3 on 63 sampled windows, mutants 28 of 30 and 20 of 20. Its ``--record`` wrote the partition's figures into ``runs/signoff.csv`` in place of release 1.2's: cell area 4,227.9 um2 (was 4,368.8), core 29,650.8 um2 (the extra row pair), hold +6.1 ps (was +12.8), setup +6.4 ps (was +5.6), 77.5 mW (was 78.3). The partition's release run was not made. The final layout is ``part_18_final.png``.

Top clock slew: the port register moves
---------------------------------------

The top's tree stage moves port registers clocked more than 30 ps after the mean at SS to a nearby leaf net that clocks near the mean (``hasten_late_port_registers``, added after run clean-11 for one late register). On clean-13's placement the tree left the port registers up to 36.2 ps from the mean, and many of the ingress's index registers 30 to 36 ps after it. The stage moved 44 of them in its first round, most to one leaf net (``clknet_leaf_129_core_clk_regs``), and in the next two rounds moved the registers that had become late there on to other leaf nets. After the stage the port registers stood up to 64.5 ps from the mean, and 57 register clock pins read over 100 ps of slew at SS with the placement estimate (worst 128.7 ps at ``u_ingress.e0_index[72]``, the pin of the sign-off miss).

Fix (commit 1552124): a register moves once, and a leaf net takes registers only while it clocks fewer than the largest number of registers that the tree builder gave any leaf net (12 here). Run top-10 is the head's tree stage on clean-13's placement and views (a scratch folder, 4 threads): 43, 24 and 3 registers moved in its three rounds, the port registers stand up to 37.5 ps from the mean after the stage, and no register clock pin is above 100 ps at SS (worst 79.1 ps, at the lane 0 input gate's clock pin); setup +8.7 ps and hold +8.3 ps after the stage's repair, as in clean-13 (+8.7 / +7.8). The bounded moves thus gain nothing on this placement over the tree alone (36.2 ps), and no longer harm it.

Run top-11 is the head's top on part-18's views (``make -o build/egs_part/views/egs_part.lef groute-top THREADS=6``, in ``build/`` beside the partition): its tree left the port registers up to 37.4 ps from the mean at SS, the stage moved one register, and after it they stood up to 29.2 ps from the mean (setup +10.4 ps, hold +12.4 ps), with no register clock pin over 100 ps at SS (worst 79.6 ps, the same clock gate pin as in top-10; placement estimate). Its global route (1,039 s) left no overflow, setup +6.9 ps and hold +12.2 ps after the stage's repair, the port registers up to 28.9 ps from the mean at SS (clean-11 read 49.1 ps at the same stage), and no register clock pin over 100 ps at SS (worst 79.7 ps at the same clock gate pin, timed with the placement estimate); one fanout miss (43 against 40, ``fanout17854/Y``) stays for the later stages. Its detailed route, ECO stages and sign-off were not run, so the top's clock slew at TT after routing is not measured.

Records
-------

``runs/signoff.csv`` held release 1.2's figures (run clean-8) for both levels. The partition's record is renewed from part-18's sign-off with ``--record`` (above). The top's cell area has grown since release 1.2 by the spares (26.7 um2), the hold cells of the repairs against the budget views and the resizing round's slew buffers (runs clean-10 and clean-11); no top of the head has been built to sign-off, so its record stays release 1.2's and the miss stands in ``signoff/pending`` with its figure.

A fault that passed every test
------------------------------

With the reset of ``corrected_e6`` in ``egs_bank`` removed (``corrected_e6 <= '0;`` replaced by an empty statement), a core reset that starts while a corrected lookup is in E6 leaves ``corrected_e6`` set, ``corrected_event`` rises once at the first edge after the reset, and the bank's CORRECTED counter reads 1 where it must read 0. The design's bench never starts a core reset while a corrected lookup is in flight, and its files are locked by the specification. The new directed bench ``tb/egs_reset_tb.sv`` (an extra bench of both levels' sign-off configurations) writes a row with one flipped data bit, checks that one lookup of it counts 1, then starts 12 core resets, each 6 to 17 cycles into a stream of one lookup of that row a cycle, and reads CORRECTED after each. On the RTL it passes (1,053 core edges); on a copy with the fault, every trial fails:

.. code-block:: text

   BENCH FAIL CORRECTED[2] reads 1 after a core reset 6 cycles into corrected lookups, expected 0 (core edge 204)

(Verilator 5.046, built by hand in a scratch folder with the same files.) ``signoff run --only lock,design,bench,coverage,mutants`` with the bench among the extra benches passed on both levels, with the same mutant figures as before (``egs_top`` 27 of 30 and 20 of 20, ``egs_part`` 28 of 30 and 20 of 20).

Found on the way, and left open
-------------------------------

A probe of the design's bench run ``core_reset`` over 64 other seed and phase pairs failed on the RTL in two: ``+seed=606 +fab_phase_ps=1913`` (``lane 3 bag 0x79ec element 0 sum 0x000443, expected 0x0004ac``, core edge 6319) and ``+seed=1506 +fab_phase_ps=0`` (``lane 1 bag 0x2749 element 0 sum 0x0001fa, expected 0xfffdae``, core edge 2361), both on a bag's pooled sum after core resets in the run. Whether the bench's model or the RTL is wrong has not been found. The bench is locked, its own twelve runs pass, and the README lists the two failures as open.
