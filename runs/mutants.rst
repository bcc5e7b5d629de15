Mutants on both levels
======================

The first mutant run (``signoff run --only mutants``, seed 0) after the bench passed on the RTL failed on the partition: 22 of 30 mutants caught, where 26 are needed. Most survivors sat in the SEC-DED decoder's compare of the syndrome with one data column, in code words 1 to 3.

::

  fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
  survivor 1 (all): rtl/egs_ecc_decode.sv:30: bit 3 of a constant inverted in 'syndrome == COLUMNS[8*bit_index +: 8]'
  survivor 104 (control): rtl/egs_sat_counter.sv:9: u_csr.u_corrected.count[13] stuck at 0

The cause was the bench, not the design. The ``ecc`` run injected single errors at a handful of positions, so a decoder that miscorrected one other position of one code word went unseen, and no counter ever passed a few hundred counts. The ``ecc`` run now sweeps single errors over all 72 positions in each of the four code words, injects a double error for each of the 127 even syndromes, and drives every bank's corrected and uncorrectable counters past 2\ :sup:`14` with an exact read-back. The ``conflicts`` run does the same for the drop counters.

.. list-table::
   :header-rows: 1

   * - level
     - first run, two sets
     - after the bench change, two sets
     - three sets
   * - ``egs_part``, all
     - 22 of 30
     - 27 of 30
     - 28 of 30
   * - ``egs_part``, control
     - 18 of 20
     - 19 of 20
     - 19 of 20
   * - ``egs_top``, all
     - 25 of 30
     - 28 of 30
     - 28 of 30
   * - ``egs_top``, control
     - 20 of 20
     - 20 of 20
     - 20 of 20

The 12 runs together still take about 1.4 s of simulation. The survivors that remain, and why no short test from the top ports reaches them:

- the saturation constant of a 32-bit counter with one bit inverted, which shows only after about 4 x 10\ :sup:`9` events;
- the reset values of the lane's shown-set select and of the second entry of its order queue, which reach only the pool outputs while ``pool_valid`` is low, so the spine never captures them;
- the reset of the lane input's valid flag, which is redundant in place, because the spine clears its pipeline three edges before the partition and keeps ``lane_valid`` low until after the partition's reset has ended;
- a high bit of the discarded-bag counter's increment (2\ :sup:`26` events);
- the enable of the register-access capture in the spine, whose word does not change between request and acknowledge.

With three sets the top also keeps a survivor in the crossbar, where the reset term that zeroes a lane's row is redundant because the row's valid flag is cleared by the same reset. CI repeats the mutant check on every landing with the current design.

At the frozen RTL (commit 0a97ba0, with the late-grant lane and the E7 corrected count) the check gave the partition 28 of 30 and 19 of 20 in control, and the top 27 of 30 and 20 of 20 in control, both above the bars. The partition's survivors were the counter's saturation constant, a bit of the order queue's written reset value (``u_lane.queue``), and the reset of the lane input's valid flag, all three of the kinds listed above. The top's list includes the crossbar's redundant row reset and the register-access capture enable.

Survivors at the frozen RTL
---------------------------

We ran ``signoff run signoff/egs_part.toml --only bench,coverage,mutants -j 4`` and the same for ``signoff/egs_top.toml`` on the current RTL (commit 526c910), which is the frozen RTL with the lane's queue update written through a packed ``queue_next`` vector of the same function. The draw takes the default seed and each expression's own text, so it stays fixed while the RTL does, and both runs of each level drew the same mutants. A mutant is only replaced when its equivalence proof finishes in time, so a slow machine could still count one that is equivalent.

::

  survivor 6 (all): rtl/egs_sat_counter.sv:12: bit 27 of a constant inverted in 'count != 32'hFFFF_FFFF', in the logic of u_csr.u_uncorrectable.count
  survivor 17 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_lane.queue (Yosys's $memwr_v2, pin DATA, bit 0 of 2)
  survivor 100 (control): rtl/egs_lane.sv:46: reset_n stuck at 1 in 'valid_e8 <= 1'b0;', in the logic of u_lane.valid_e8
  survivor 7 (all): rtl/egs_sat_counter.sv:13: bit 26 of 'count + 32'd1' stuck at 0 in 'count <= count + 32'd1;', in the logic of u_part1.u_csr.u_discarded.count
  survivor 8 (all): rtl/egs_crossbar.sv:35: '!rst_n' stuck at 0, in the logic of u_crossbar.g_lane[3].zero_row
  survivor 27 (all): rtl/egs_regfile.sv:52: u_ahb_core.issue inverted as the condition of 'if (issue) begin', in the logic of u_regfile.access_word

The first three are the partition's and the last three the top's. Only the lane's valid flag can be caught by a short test, and only at the partition's own ports, since the spine keeps ``lane_valid`` low until the partition's reset has ended. The partition therefore has a bench of its own, ``egs_part_tb``, listed as an extra bench in its sign-off configuration. It drives the ``egs_part`` ports from the partition port table of the interface specification. Its model checks the pool outputs in every cycle in which ``pool_valid`` is high, ``pool_filled`` in every cycle, the corrected row of every lookup and every register read. The partition has no register that gives the number of sets, so a bag starts only once no set is full. Run ``pooling`` sends 90 bags with random grant delays and covers ECC correction and the counters. Run ``resets`` resets the partition 12 times in mid-traffic. In 8 of them a lane lookup, a bank lookup and an ``ECCINJ`` write are offered in every cycle of the reset up to its last edge, and every reset is followed by a lookup, a bank slot and a register read at the first edge after it.

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - 100, lane input valid flag keeps no reset
     - caught by ``egs_part_tb`` run ``resets``, where the lookup offered at the last edge in reset starts a bag that the model does not expect
   * - 6, uncorrectable counter stops at 0xF7FF_FFFF
     - not caught, since it needs about 4.2 x 10\ :sup:`9` uncorrectable lookups and the specification gives no way to preset a counter
   * - 17, order queue entry 1 resets to set 1
     - not caught, since it shows only on the pool outputs while ``pool_valid`` is low
   * - 7, discarded-bag counter of ``u_part1`` loses bit 26 of its increment
     - not caught, since it needs 2\ :sup:`26` discarded bags
   * - 8, crossbar row of lane 3 not zeroed in reset
     - equivalent at the top ports
   * - 27, register-access capture loads in every cycle but the issue cycle
     - equivalent for every input sequence that the specification allows

The long counters stay as survivors. A preset by the testbench is no way round it either, because the mutant check builds the bench against a flattened netlist in which the counter registers have no hierarchical names (a ``force`` on ``dut.u_csr.u_uncorrectable.count`` stops Verilator with "Can't find definition of 'u_csr'" on the mutant check's own file list, and builds on the RTL). The partition bench runs at about 213,000 cycles a second (Verilator reports 200 µs of simulated time a second for both runs), so the uncorrectable counter would take about 5.4 hours. The top's bench runs at 31 to 69 µs a second, so 2\ :sup:`26` discarded bags would take at least 15 minutes even at one a cycle.

Mutant 17 is not equivalent in the strict sense, but no test written from the specification can catch it. The entries at and above the queue's count are never read for a release, and they reach the head only when the queue empties. The shown set then follows the stale entry while no set is full, so the mutant changes ``pool_data``, ``pool_bag`` and ``pool_error`` only while ``pool_valid`` is low, where the specification leaves them undefined. A copy of the bench that printed ``pool_bag`` in those cycles showed the reset tag of set 1 where the RTL shows the tag of the set just released. The spine never captures a partition's pool outputs without a grant, so the top cannot see the difference either.

Mutant 8 lets the crossbar load a bank's read row into lane 3's row register during the spine's reset. That row reaches the partition's lane input register during the partition's longer reset and is written into the sums, but the first lookup of every later bag writes its set instead of adding, and the lane input register is reloaded with every new lookup. The spine captures a set only when it is granted, which needs a full set, so no input sequence at the top ports shows the stale sums.

Mutant 27 holds the access registers at the issue edge and loads them from the fabric holding registers at every other edge. The holding registers are loaded no later than the ``fab_clk`` edge that raises the request, and the request passes two ``core_clk`` edges of its synchronizer before the issue, so both forms take the same word and data. They change next only at the following transfer's address phase, which comes after the acknowledge, or after a fabric reset. A fabric reset of the specified 8 ``fab_clk`` cycles (16 ns) outlasts any access that the core half issued before its own reset, which ends within about 9 ``core_clk`` cycles of the reset's first edge. Only a shorter fabric reset, which the specification does not allow, could change the holding registers under an access.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before
     - after
   * - ``egs_part``, all
     - 28 of 30 (2 proved equivalent)
     - 28 of 30 (2 proved equivalent)
   * - ``egs_part``, control
     - 19 of 20
     - 20 of 20
   * - ``egs_top``, all
     - 27 of 30
     - 27 of 30
   * - ``egs_top``, control
     - 20 of 20
     - 20 of 20

The check counts an extra bench only outside a release. By the design's own bench alone the partition keeps 19 of 20 in control, which still meets the bar. The two new runs add 1,776 ``core_clk`` cycles and 0.008 s of simulation to the partition's 1.9 s, and coverage stays at 100% of lines and branches.

Survivors answered at the frozen RTL
------------------------------------

Each survivor of the frozen RTL (the list above) is answered below, by a test that catches it, or by the reason why no test at its level's ports can. Only mutant 8 is written down as equivalent; no proof tool decided it.

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - 6, uncorrectable counter stops at 0xF7FF_FFFF (constant bit 27 inverted in ``egs_sat_counter``)
     - caught by the counter's own test, ``make counter-test`` (below): the copy of the counter with this change fails at cycle 262, where it counts on from 0xFFFF_FFFF to 0. The design's benches cannot reach it: about 4.2 x 10\ :sup:`9` uncorrectable lookups, and the benches may not reach inside ``dut``.
   * - 7, discarded-bag counter of ``u_part1`` loses bit 26 of its increment (same module)
     - caught by the same test: the copy with bit 26 of the increment stuck at 0 fails at cycle 201, where it goes from 0x03FF_FFFF to 0. ``make counter-full`` also fails it at cycle 76,695,850 (2\ :sup:`26` events) counting from reset without a preset.
   * - 17, order queue entry 1 resets to set 1
     - not equivalent, and no test written from the specification can catch it: it changes ``pool_data``, ``pool_bag`` and ``pool_error`` only while ``pool_valid`` is low (reasoning above). The interface specification (Partition ports) now says that these outputs are undefined in those cycles; before, it gave them no value either. A test of them would hold the partition to the stale entry that the RTL happens to show.
   * - 8, crossbar row of lane 3 not zeroed in reset
     - equivalent at the top ports by the reasoning above (the stale row reaches only sums that the first lookup of every bag overwrites, and the spine captures a set only with a grant); the mutant check's own proof did not decide it within its time.
   * - 27, register-access capture loads in every cycle but the issue cycle
     - a survivor: only a fabric reset shorter than the specified 8 ``fab_clk`` cycles, arriving under an access, can change the holding registers before the access ends (reasoning above). The bench drives only resets of the specified length, so no test catches it.

The counter's own test
~~~~~~~~~~~~~~~~~~~~~~

``tests/counter/egs_sat_counter_test.cpp`` drives ``egs_sat_counter`` alone under Verilator and compares its output with an exact model at every edge: one more at each event, no change without one, a stop at 0xFFFF_FFFF, and a clear on reset, also with an event in the reset cycle. In ``preset`` mode it sets the count register through Verilator's public access to 2\ :sup:`k` - 3 for every bit k from 2 to 31, to 0xFFFF_FFF0, and to 4,096 random values (a quarter of them within 256 of saturation), and counts from each. In ``full`` mode it counts from reset through every value into saturation and 1,000 events past it, with one cycle in eight idle.

``make counter-test`` (part of ``make ci``) builds the RTL and two changed copies, the saturation constant with bit 27 inverted (mutant 6) and the increment with bit 26 stuck at 0 (mutant 7). The RTL passes and both copies fail. ``make counter-full`` runs the full count on the RTL and on the second copy. Both ran on this machine at the commit that added them:

::

  COUNTER preset: 1229146 cycles
  COUNTER PASS
  counter-test: the check fails on the damaged input, as it must
  counter-test: the check fails on the damaged input, as it must

  COUNTER full: 4908535201 cycles
  COUNTER PASS
  counter-full: the check fails on the damaged input, as it must

The preset run takes under a second and the three builds about 35 s. The full run on the RTL took 3 min 20 s with the machine otherwise idle, and 7 min 42 s beside two flow runs. Neither counts in sign-off's mutant check, which runs only the design's benches on each level's top.
