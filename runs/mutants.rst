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
