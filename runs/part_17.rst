Part-17: the partition with its input setup closed at the views' slew limit
===========================================================================

Run part-17 builds the partition alone, in a scratch folder, from commit 8112fbe with the partition SDCs changed so that the setup side of every data input is timed at 150 ps of input slew (``set_input_transition -max``) and the hold side at the ``BUFx2`` driving cell (``set_driving_cell -min``), in every stage that it ran. That is what the repair stages read at the head since commit 0de30be, where the final reports, the views and sign-off keep the ``BUFx2`` on both edges. It ran with 6 threads up to the ECO stage, beside run clean-11; its first detailed route was stopped by the memory watchdog and run again. The resizing round, the final stage and sign-off were not run, so no sign-off figure comes from it.

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-11 (``BUFx2`` on both edges)
     - run part-17 (150 ps for setup)
   * - setup / hold after the clock tree (ps)
     - -13.2 / +0.6
     - -14.5 / -14.5
   * - setup / hold after global route (ps)
     - -45.2 / +15.1
     - -147.0 / -1.7
   * - design area after global route (um2)
     - 16,997
     - 17,005
   * - routed, extracted, before the ECO (ps)
     - -69.9 / +0.6
     - -139.1 / +6.2
   * - after the ECO's swaps (ps)
     - +5.1 / +5.9
     - -54.8 / +12.3

After the ECO one endpoint misses: ``pool_data[545]``, whose ``INVx1`` drives 37.5 fF at 422 ps of slew into the port buffer (499.8 ps at its input), the one pair of slew misses in the stage's electrical report, which the resizing round repairs; the next endpoint keeps +5.0 ps. The partition's global-route figure of -147.0 ps was read after the incremental route; a fresh global route of the same database read -46.6 ps on another ``pool_data`` net with a 321 ps slew. Timed after the ECO with the 150 ps edge, every input group keeps positive setup slack at SS: ``csr_addr`` +25.9 ps, ``csr_wdata`` +12.8, ``csr_write`` +43.9, ``req_write`` +29.4, ``req_wdata`` +10.4, ``lane_row`` +19.5, ``pool_grant`` +22.2 ps, the rest more. On run clean-11's partition the same edge had left ``csr_addr`` -36.6, ``csr_wdata`` -14.7, ``req_write`` -11.2 and ``csr_write`` -8.4 ps. The partition's repair closed them, with 8 um2 more at global route than clean-11.
