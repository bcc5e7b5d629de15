Four-state check on the RTL
===========================

The four-state check's RTL runs stopped in Icarus after the RTL freeze, at ``egs_lane.sv`` line 278:

.. code-block:: systemverilog

   queue[entry] <= queue_next_r[release_set][entry];

Icarus does not elaborate a variable index on a packed three-dimensional array inside a generate loop. The netlist runs of both levels passed, and the fault test's RTL part stopped the same way. The failing check is the reason for the change under the freeze. The release-set selection now goes through a packed wire ``queue_next``, as the lane's other release-set selections (``load``, ``fill``, ``shown_next``) already did, and each queue entry takes its element.

.. list-table:: After the change
   :header-rows: 1

   * - what was run
     - result
   * - ``signoff run signoff/egs_part.toml --only equiv,rtl,bench``, the new RTL against run part-7's final netlist
     - PASS: equiv 6 of 6, rtl 6 of 6, bench 15 of 15 (latency 8 for all pairs)
   * - ``signoff run signoff/egs_top.toml --only bench``
     - PASS: 16 of 16
   * - ``make four-state``
     - no control output unknown after reset, on the RTL of both levels and both synthesised netlists
   * - ``make four-state-fault``
     - fails on each damaged input, the RTL copy included, as it must

The equivalence run compares with ``scan_en`` at 0 and leaves the partition's five ``scan_out`` ports out, as every run of the check does. Synthesis of the new RTL gives a netlist that differs from the old one (the names of Yosys's internal wires move), so the partition is rebuilt from synthesis and signed off again.
