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

The run went on to detailed routing (0 router violations, 0 antenna nets) and the threshold swaps, timed with its own extraction:

.. code-block:: text

   egs_top ECO: 231 threshold swaps; setup -885.7 to -885.7 ps, hold -11.6 to -4.5 ps with extracted parasitics

   Pin                                    Limit    Slew   Slack
   wire14345/A                           320.00 1615.87 -1295.87 (VIOLATED)
   wire14349/A                           320.00 1314.48 -994.48 (VIOLATED)
   _29330_/A                             320.00  570.82 -250.82 (VIOLATED)

The extraction confirms the global route's estimate: the scan output net into ``wire14345`` reaches 1.6 ns of slew at about 85 fF, so it runs a long way on a resistive route, and 12 pins break the slew limit before the resizing round. A trial of the same global route stage in a scratch folder with the old 20% margin (4 threads, not finished when this was written) also started setup repair at -961 ps on ``scan_out[10]`` after its slew repair, so the margin is not the cause. What is left are the fitted layer capacitance, the new top grid and the early views.

The placement of that net gives a more direct lead. ``wire14593`` was legalised at (24.7, 215.7) um, at the west end of the 10 um channel between ``u_part0`` and ``u_part2``, 120 um west of the spine, and ``wire14345`` at (146.4, 92.1) um in the spine. Over a copy the top has only vertical M7, so the net runs back east along the channel on the lower layers before it turns south. The top's legalisation may move a repair buffer 160 um in x (``TOP_MAX_DISPLACEMENT``), which lets the twice larger number of buffers spill into the channels. Keeping the channels free of cells, so that repair buffers land in the spine, is the first fix to try at global route from this run's tree database.

The resizing round was running when this record was written, so top-5 has no sign-off run, and the new grid's IR drop has still been measured only in the scratch analysis of the plan's Power section.
