Flat timing against the top's timing with the partition's views
================================================================

Flat timing of run top-4 missed hold at E6-E7 from stream 2 to banks 1 and 3, while the top, timed with the partition's Liberty views, met hold with 6.1 ps at FF after its ECO. The 6.1 ps belong to an index port path (``idx_data[76]`` to ``u_ingress.e0_index[76]``), not to E6-E7, so we timed the same E6-E7 path both ways and compared it point by point. We used OpenSTA 3.1 with one corner loaded per session and the top's functional SDC with propagated clocks. Flat means both final netlists of run top-4 with the SPEF that ``scripts/spef_copy.py`` merges. Top with views means the top's final netlist, ``egs_part_CORNER.lib`` of the routed partition and the top's SPEF.

The path
--------

The launch register is E6 of bank 3, ``u_bank.rd_row[93]`` in ``u_part3``, a partition register. The capture register is E7 of lane 2, ``u_crossbar.g_lane[2].row_q[93]``, in the spine. It is clocked by lane 2's gated clock, which passes 17 delay buffers (``delaybuf_10`` to ``delaybuf_26``) that the top's clock tree added to meet the partitions' latency. So E7 is clocked about 80 ps after E6, and the data path from the ``rd_`` pins through the 4:1 crossbar has to cover that for hold. This bit is the worst E6-E7 path of the pair with correct wires and within 2 ps of the worst in the top (60.1 ps at ``rd_row[94]``).

Both ways share the top's clock tree up to ``clkbuf_0_core_clk``, so clock reconvergence pessimism removal gives 9.4 ps in both, and the capture side is the same to the last digit. Clocks are propagated in both. The view's arc holds the partition's own tree, written with source latency 0, behind the top's tree at the ``core_clk`` pin.

Points of the path at FF, hold (ps). The third column times the flat netlists with each net that crosses a copy's edge written as one net of the top (see below).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - point
     - top with views
     - flat, merged SPEF
     - flat, nets joined
   * - ``core_clk`` at ``u_part3``
     - 125.5
     - 116.7
     - 125.0
   * - E6 clock pin
     - in the view
     - 265.4
     - 275.3
   * - output buffer ``output1650/Y``
     - in the view
     - 313.2
     - 325.7
   * - ``u_part3/rd_row[93]`` (view arc 242.1)
     - 367.6
     - 313.2
     - 325.7
   * - first crossbar gate ``_25053_/A1``
     - 373.7
     - 313.2
     - 347.9
   * - E7 data pin
     - 421.0
     - 351.6
     - 397.0
   * - E7 clock pin
     - 356.7
     - 356.7
     - 356.7
   * - uncertainty, pessimism removal, hold time
     - 8.0, -9.4, 3.8
     - 8.0, -9.4, 3.8
     - 8.0, -9.4, 3.8
   * - slack
     - 61.9
     - -7.5
     - 37.8

At SS the same path reads 113.1, 1.9 and 65.6 ps. Flat timing is 69.4 ps worse than the top on this path at FF, not 19 ps. Two causes add up to that figure.

Wires lost in the merge (45.3 ps)
---------------------------------

The merged SPEF writes each net that crosses a copy's edge as two nets, the top's part under the top's name and the copy's part under the copy's name. OpenSTA 3.1 then leaves such a net without some or all of its wires. A net driven from inside a copy gets no wire at all. ``report_net`` gives about 2 fF of pins and no wire on ``u_part3/rd_row[40]``, whereas the two SPEFs give that net 15.6 fF on the top's side and 14.1 fF on the partition's side. A net driven from the top keeps its top wire and loses the copies' port wires, so ``core_clk`` reaches ``u_part3`` 8.3 ps early. Those are the 6,353 partly annotated drivers of every flat run. We wrote a second merge in a scratch folder, outside the repository, that appends each copy's port net to the top's net at the copy's pin. With it ``report_parasitic_annotation`` finds no partly annotated driver, ``u_part3/rd_row[40]`` carries 28.6 fF of wire, and the path gains 45.3 ps.

The view's clock-to-output arc (24.1 ps)
----------------------------------------

``write_timing_model`` in OpenSTA 3.1 writes one arc for each output and clock edge, taken from the latest arrival at the pin, with the derates set aside while it measures. A session of our own on the partition wrote the same timing tables as ``egs_part_ff.lib``. In the top, the early derate of 0.95 applies once to that arc (242.1 ps in the path, from 255.3 ps in the table at an effective load of 24.4 fF), and flat timing applies it once to every cell and wire. No derate applies twice. The SRAMs' 10% is set aside with the others, so an arc through a macro carries only the top's 5%, but no SRAM is on this path.

The error is that the top times hold with a maximum arc. The partition alone, without derates, makes ``rd_row[93]`` fall 236.9 ps after the clock edge at its ``core_clk`` pin on the early path and 245.5 ps on the late one. The view puts the data 25.8 ps late at the first crossbar gate. About 8 ps of that is the late arrival in place of the early one. The rest comes from the view's output model, which times the output buffer for a lumped load at the pin instead of the joined net with its resistance.

Over all partition outputs, the view's arrival at the first spine load minus the flat arrival with joined nets, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - outputs
     - FF median
     - FF worst
     - SS median
     - SS worst
   * - ``rd_row``
     - 14.1
     - 37.3
     - 25.4
     - 55.1
   * - ``rd_uncorrectable``
     - 11.0
     - 19.0
     - 21.3
     - 28.7
   * - ``pool_data``
     - 67.3
     - 104.7
     - 95.7
     - 142.5
   * - ``pool_bag``
     - 119.2
     - 124.5
     - 158.3
     - 164.9
   * - ``pool_valid``, ``pool_error``, ``pool_filled``
     - 24.4 to 44.4
     - 44.4
     - 41.0 to 88.6
     - 88.7
   * - ``csr_rdata``
     - 26.2
     - 40.6
     - 41.3
     - 57.2
   * - ``scan_out``
     - 16.0
     - 18.4
     - 28.7
     - 34.7

The pool outputs leave the set registers through the set-select mux, so their fastest and slowest paths differ most. The top's worst hold through ``pool_data`` reads 54.5 ps at FF with the views and 0.8 ps flat with joined nets (``u_part3/pool_data[754]``).

Port reference
--------------

The top's SDC counts every port delay from the clock pin of one spine register, the one nearest the mean latency of the spine's own registers at both corners. The partitions do not count, since in the top they are views without registers. Flat timing let every register of both levels into that mean, which at FF was 300.4 ps instead of 322.5 ps. It chose ``u_part0/u_lane.g_set[0].tag[0]`` at 279.2 ps, where the top's own timing counts from 301.3 ps. ``scripts/flat_timing.tcl`` now hides the copies' registers while it reads the SDC and prints the reference. In func mode it chose ``u_pool_output.out_data[724]`` at 300.5 ps, and ``idx_data[76]`` to ``e0_index[76]`` now reads 5.3 ps at FF, against 6.1 ps in the top's own final report. Port paths alone, from a session that reads the merged SPEF with each reference (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - port paths
     - corner
     - all registers
     - spine only
   * - func, input hold
     - SS, FF
     - -16.0, -16.0
     - 22.6, 5.3
   * - func, input setup
     - SS, FF
     - 113.0, 290.1
     - 70.8, 267.2
   * - func, output setup
     - SS, FF
     - 9.0, 144.2
     - 51.2, 167.1
   * - shift, input hold
     - SS, FF
     - -25.0, -14.9
     - 33.0, 15.0

Flat timing before and after
----------------------------

``scripts/flat_timing.tcl`` on the run top-4 files in both modes (ps). The last column is the same script reading the scratch SPEF with joined nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - before
     - spine reference
     - and joined nets
   * - func, whole slice setup SS, FF
     - -1.3, 144.2
     - -1.3, 167.1
     - 2.0, 132.2
   * - func, whole slice hold SS, FF
     - -17.5, -28.6
     - -17.5, -28.6
     - 9.3, 0.8
   * - func, far pair setup SS, hold SS, FF
     - 9.2, -6.5, -13.2
     - 9.2, -6.5, -13.2
     - 9.2, 22.7, 9.1
   * - func, pair hold misses
     - 3 (stream 2 to banks 1 and 3)
     - 3 (the same)
     - none, worst 9.1 at FF
   * - shift, whole slice setup SS, FF
     - 470.9, 696.9
     - 470.9, 696.9
     - 470.9, 696.9
   * - shift, whole slice hold SS, FF
     - -25.0, -28.6
     - -10.9, -28.6
     - 33.0, 11.6

The pairs start at the E0 registers, so the reference leaves them unchanged. With the merged SPEF the remaining misses start at ``u_part3`` outputs (``u_lane.pool_filled`` to ``u_pool_arbiter.g_lane[3].stamps[7]`` at -28.6 ps, ``u_lane.g_set[0].tag[6]`` to ``u_pool_output.capture_bag[6]``), and with joined nets these two endpoints read 27.5 ps and 6.8 ps at FF. The fault test (the damaged top netlist with 40 buffers before ``u_part3/req_valid``) still fails the script, with every stream's lookup to bank 3 at -354.1 ps of setup at SS. With the copies' registers let back into the mean, the script stops at its new check that the reference lies outside the copies.

Fix
---

The flat misses at E6-E7 come from the merge and not from the design. ``scripts/spef_copy.py`` should write each net that crosses a copy's edge as one net of the top, with the copy's port net appended at the copy's pin, and flat timing should then fail on any partly annotated driver, which it does not count today.

The view error calls for a fix in the views, because the top's repair sees only the view. ``flow/views.tcl`` can write a second library per corner whose clock-to-output tables are lowered, pin by pin, by the late minus early arrival measured in the same session, and the top reads it with ``read_liberty -min``. The error to remove is up to 37 ps (FF) and 55 ps (SS) on ``rd_row`` and up to 125 ps and 165 ps on ``pool_bag``. Such a library removes the late-against-early part and leaves the output model's part. Raising ``HOLD_MARGIN_PS`` or ``ECO_HOLD_TARGET_PS`` would need 125 ps on every path of the top to cover the pool outputs, and a hold requirement in the partition's budgets would not reach the top, because ``write_timing_model`` sets port delays aside too. E6-E7 itself needs no margin, since it keeps 37.8 ps at FF flat with joined nets.

Not checked: the joined-net merge is a scratch script, not the flow's, and sign-off reads its own extraction. The view fix was not built or run.
