Run clean-7: the partition's IR drop over its limit after the budget moves
==========================================================================

Run clean-7 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit f78dbe3 with an empty ``build/``, at 8 threads. It carries the top's port buffers at the ports with the derived port loads, the channel-free top grid, the swap guard on current figures, and the partition budgets moved where the routed top of run clean-6 showed that a split no longer held. Two earlier starts, from commits 9640441 and 3b9e276, were stopped within the partition's first stages when the budget figures changed, and left nothing to compare.

Partition
---------

The partition closed timing with more margin than in run clean-6, and the ECO stage's summary now reads the figures of a fresh timer:

.. code-block:: text

   egs_part after groute: worst setup slack 11.5 ps, worst hold slack 14.8 ps
   egs_part ECO: 14 threshold swaps; setup -14.2 to 7.4 ps, hold 6.8 to 13.7 ps with extracted parasitics
   egs_part resizing round: 18 cells new or resized, 1 threshold swaps after routing; slew, capacitance
     and fanout misses 1 to 0; setup 7.4 to 8.4 ps, hold 13.7 to 13.6 ps with extracted parasitics
   egs_part after final: 1080 output ports, port to driver median 3.6 um, largest 10.4 um, 0 over 20 um

The ECO's "after" figure (+7.4 ps) is the figure that the resizing round reads when it loads the database in a new session. In run clean-6 the same summary read -401.5 ps.

Sign-off failed on one item:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  sdc          20 of 20 items passed
   FAIL  ir           1 of 2 items passed, 692 s
           fail drop/VDD: 1.0249 % (at most 1), 7.17 mV at clkbuf_2_2_0_u_lane.product_clk (104.49, 159.57)
   SIGNOFF FAIL egs_part (not signed off): 27 passed; failed: ir

Setup was +9.4 ps at SS and hold +13.6 ps at FF, the port registers lay within 27.7 ps of the mean arrival, and utilisation was 58.0%. The ``sdc`` check held the SDC to the new port entries of ``signoff/egs_part.toml`` (the ``-min`` of -40 ps on the read and pool outputs among them).

Cause and fix
-------------

The partition's VDD drop had been 0.85% in run clean-4 and 0.95% in run clean-6, each time at a clock buffer. The grid feeds the cells from the M6 pin straps through M5 straps at 5.4 um per rail and via stacks of two or three cuts to the M1 and M2 rails. The V1 connections are continuous arrays along the rails (1,098 cuts on a 39.5 um rail), so the rails themselves carry the rest: at 18 nm they have 70 and 46 ohm/um, and a cell can sit 2.7 um from the nearest M5 strap of its rail. This clock buffer sat 2 um from it.

Commit c090f8d sets the partition's M5 straps at 2.7 um per rail. That halves the longest rail run and doubles the via stacks (9,584 V2 stacks instead of 4,668 on run clean-6's floorplan). The partition's global route had used 21.5% of M5, and the east-most strap and the pins at the edge are unchanged.

Top
---

The run was stopped in the top's global route to start the next one. Placement put every top port buffer next to its port (output port to driver median 1.6 um, largest 3.8 um; inputs largest 2.1 um), against a median of 109.6 um at the outputs in run clean-6.
