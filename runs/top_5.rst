Run top-5: the top with the new grid, fitted capacitance and early views
=======================================================================

Run top-5 built the top from floorplan on run part-8's views (copied, see runs/part_8.rst), with the top grid from the plan's Power section, the layer capacitance of ``flow/rc_egs_top.tcl``, repair at 30% under the slew limit, and the partition's early views for hold. The tree stage read -55.2 ps of setup at SS before repair (run top-4: -16.3 ps), and the first global route had no overflow.

The repair at global route then went wrong. Its three slew and fanout passes inserted 1,213 buffers (run top-4: 608), the incremental reroute of the repaired nets ended with 13 overflowing edges, and the full reroute that follows in that case needed 29 extra rounds to clear them. The stage's own report afterwards:

.. code-block:: text

   egs_top after groute, clocks propagated
   corner      setup WNS      setup TNS     hold WNS       hold TNS
   ss            -1145.7        -5130.5          0.0            0.0
   ff             -941.1        -2265.6         -5.9          -42.9

The worst paths run from the north-west copy's scan outputs to the south-edge ports. On ``scan_out[14]`` the net from ``wire14593/Y`` (85.7 fF) to ``wire14345`` adds about 800 ps of wire delay. The buffers were placed for the routes before the full reroute, and the reroute changed the routes of the repaired nets without a repair after it. Before that reroute the setup repair had ended at -539 ps on ``scan_out[10]``, also far worse than run top-4's -7.8 ps, so the larger slew margin and the higher layer capacitance together already left the scan output nets hard to repair.

Not done in this run, and the next steps: repair again after a full reroute, and find why the scan output nets of the north copies need so much more buffering than in run top-4 (the layer capacitance of M6 and M7 rose by 24 and 30%, and the margin from 20 to 30%). The run was left to route so that the new grid's IR drop and the resizing round could be measured, and its figures were not available when this record was written.
