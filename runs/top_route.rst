Top clock tree and global route
===============================

Run top-3 built ``egs_top`` from its floorplan on the signed-off partition's views. Placement left -4.6 ps at SS with ideal clocks. After the clock tree and repair, setup was +1.9 ps at SS and hold +13.2 ps, with the scan inputs' setup cut at the core period (see the func SDC). The scan inputs had been the worst paths, at -87.1 ps, in a trial on the earlier views.

Global routing itself finished with 29 overflows (M3 and M2 the most), and the estimate before repair read -2,431.8 ps of setup at SS. Repair then inserted 329 slew buffers, 61 timing buffers and 319 hold buffers, and the detailed placement that follows failed::

  [INFO DPL-0035]  wire15614
  [INFO DPL-0035]  wire15668
  [INFO DPL-0035]  wire15669
  [ERROR DPL-0036] Detailed placement failed.

The cells it could not place are repeaters that ``repair_design`` put on long nets. The spine's channels run at 79% of their area, so those repeaters probably landed over a partition with no free site within reach. That cause has not been confirmed. The stage has no database, and the top has no detailed routing, GDS or views yet.

Next: read where the repeaters sit against the partitions, keep long-net repair inside the channels (placement blockages over the partitions before repair, or a wire length limit), find the path behind the -2.4 ns estimate, and route again.
