Top slew: estimated against extracted wires
============================================

Run top-4 passed repair at global route with no slew miss, yet the sign-off run read 17 pins over the 320 ps limit at SS (2 at TT), worst ``input210/Y`` at 406.6 ps. We compared the two views of the same nets on the routed top (``6_final.odb`` of run top-4): the global-route estimate (``estimate_parasitics -global_routing`` on the kit's layer figures) and the sign-off extraction at SS.

.. list-table:: The 17 pins, SS
   :header-rows: 1

   * - pin
     - net
     - wire cap estimated (fF)
     - wire cap extracted (fF)
     - ratio
     - slew estimated (ps)
     - slew extracted (ps)
   * - ``input210/Y``
     - ``net209``
     - 50.6
     - 72.9
     - 1.44
     - 282.8
     - 406.6
   * - ``_16098_/A1``
     - ``net7558``
     - 26.7
     - 38.8
     - 1.45
     - 244.1
     - 386.7
   * - ``_20917_/Y``
     - ``req_row[37]``
     - 40.4
     - 67.7
     - 1.68
     - 228.8
     - 383.3
   * - ``_16162_/A2``
     - ``net7532``
     - 30.3
     - 42.5
     - 1.40
     - 245.5
     - 372.1
   * - ``_20918_/Y``
     - ``req_row[36]``
     - 40.3
     - 63.4
     - 1.57
     - 226.2
     - 359.9
   * - ``place6311/Y``
     - ``net6303``
     - 37.4
     - 58.2
     - 1.56
     - 244.1
     - 359.6
   * - ``_16110_/A2``
     - ``net7563``
     - 30.7
     - 39.3
     - 1.28
     - 254.8
     - 354.4
   * - ``place6118/Y``
     - ``net6110``
     - 38.0
     - 47.5
     - 1.25
     - 283.1
     - 351.6
   * - ``place6315/Y``
     - ``net6307``
     - 38.5
     - 47.8
     - 1.24
     - 282.0
     - 347.3
   * - ``place6112/Y``
     - ``net6104``
     - 39.1
     - 48.1
     - 1.23
     - 286.8
     - 346.3
   * - ``place6317/Y``
     - ``net6309``
     - 41.5
     - 56.3
     - 1.36
     - 256.1
     - 341.0
   * - ``place6123/Y``
     - ``net6115``
     - 35.8
     - 45.5
     - 1.27
     - 252.0
     - 325.5
   * - ``_17705_/B2``
     - ``net8729``
     - 29.8
     - 36.3
     - 1.22
     - 265.8
     - 325.3
   * - ``place7319/Y``
     - ``net7311``
     - 31.1
     - 38.7
     - 1.25
     - 271.5
     - 324.0
   * - ``_16973_/B2``
     - ``net8433``
     - 29.8
     - 36.8
     - 1.24
     - 245.3
     - 322.4
   * - ``place6092/Y``
     - ``net6084``
     - 38.8
     - 45.3
     - 1.17
     - 277.1
     - 321.0
   * - ``place6094/Y``
     - ``net6086``
     - 39.0
     - 46.5
     - 1.19
     - 265.7
     - 320.9

Every one of these nets carries 17 to 68% more wire capacitance once extracted, and its slew grows by about the same share. Part of that is the layer figures. ``scripts/rc_fit.py`` fits capacitance per um of each layer to the extracted total of each net over the routed lengths in the DEF (10,612 nets of 20 um or more):

.. list-table:: Capacitance per layer, top-4 extraction against the kit
   :header-rows: 1

   * - layer
     - routed (um)
     - fitted (fF/um)
     - kit (fF/um)
     - ratio
   * - M2
     - 64,317
     - 0.2094
     - 0.1845
     - 1.13
   * - M3
     - 223,805
     - 0.1542
     - 0.1540
     - 1.00
   * - M4
     - 130,956
     - 0.2126
     - 0.1894
     - 1.12
   * - M5
     - 168,993
     - 0.1876
     - 0.1716
     - 1.09
   * - M6
     - 71,974
     - 0.2179
     - 0.1761
     - 1.24
   * - M7
     - 78,256
     - 0.1911
     - 0.1470
     - 1.30

The same fit on the partition's extraction (run part-7) scatters around the kit's figures (0.92 to 1.16), so the correction is the top's alone: ``flow/rc_egs_top.tcl`` holds the fitted figures and every stage of the top reads them after the kit's. What remains after the layer correction is the detour of the routed net over its guide, up to about 1.3 on these nets. The top's repair at global route therefore aims 30% under the limit (``TOP_SLEW_MARGIN_PCT``, was 20%), and a resizing round after the threshold swaps (``flow/eco_resize.tcl``) repairs what the extraction still shows, with a 20% margin (``ECO_SLEW_MARGIN_PCT``), and routes its changes incrementally.

A trial of that round on a copy of run top-4's ECO database, with a 10% margin, resized 8 cells and added 39 buffers on 71 nets, routed them in about 35 minutes on 4 threads with no violation, and left 4 of the 17 misses (worst 367 ps) with setup +2.8 ps and hold +5.8 ps. The new buffers' nets have no extraction while the round repairs, which is why the stage's margin is larger. Resistance was not fitted; the kit's figures stand.
