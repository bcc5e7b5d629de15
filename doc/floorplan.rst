Raichur-EGS floorplan
=====================

The slice is one hard block, ``egs_top``, that holds four copies of one hardened bank partition, ``egs_part``. The copies form two pairs stacked along a vertical spine, with one copy of each pair on either side of it. The spine holds the index crossbar, the data crossbar, the pooled-output mux and the control port, and every wire between a partition and the spine crosses the partition's spine-facing edge. The plan derives the sizes (the plan, Floorplan), and the interface specification gives the ports and their meaning.

Every figure in the tables is read from the layout and not copied from the plan. The tables committed with this note come from the final databases of run clean-8, the clean ``make signoff`` of commit c090f8d, and from the bump file of the top's IR analysis.

Data flow
---------

The floorplan follows the path of a lookup. The index streams, the write stream, the AHB-Lite port, both clocks and both resets enter on the south edge within the spine's width, and so do the scan ports of every chain but those of the north copies (the plan, Die). The south-end block of the spine captures each index (E0), compares the banks and steers each lookup to its bank (E1). It also holds the write holding register and the AHB block. Partition b holds bank b, so the index crossbar sends a row request to one of the four copies, on either side of the spine. A relay register (E2) sits south of the centre line, and from there the requests reach the ``req_`` pins of the south pair directly and those of the north pair across the centre (the plan, Pipeline). The E2 registers must stay south of the crossbar band, and the floorplan check holds every one of them there (the plan, Spine width).

Inside a partition the request is registered in the logic area near its pins, encoded and carried over the macros to their pins. The row is read through the four-deep mux into the E5 register, decoded and corrected, and leaves on the ``rd_`` pins. The floorplan leaves a channel between the two columns of each data pair for the mux and its register (Macros and read-mux channels). The data crossbar sits in a band around the centre line of the spine, where each lane's 4:1 mux lies beside that lane's ``lane_`` pins, and the row goes back into the partition of the requesting stream. Pooled bags leave the partitions on the ``pool_`` pins. The first level of the output mux sits beside each pair's pool pins, and the arbiter, the second level and the capture register beside the north pair's, so only the south pair's pool bus crosses the centre. The output register drives the ``out_`` ports on the north edge (the plan, Pool handshake and output arbitration).

The top's floorplan script puts these ports on every second track of M5 and M7, centred on the spine. It orders the ports of one pattern by bit index, so buses that share a pattern (``idx_data`` and ``idx_valid``, for example) interleave at their low bits.

.. include:: floorplan_tables.rst
   :start-after: .. table top_pins start
   :end-before: .. table top_pins end

Outline and mirrored copies
---------------------------

The partition is hardened once and placed four times. In its own frame (R0) all of its pins are on the east edge, grouped at the north end, which we call the centre end. ``u_part0`` in the south-west corner uses it as it is. ``u_part1`` is mirrored about the vertical axis (MY), which turns the pin edge to the west, towards the spine. ``u_part2`` is mirrored about the horizontal axis (MX), which moves the centre end to the south, next to the die centre. ``u_part3`` is turned by 180 degrees (R180), which does both. Every copy therefore has its pins on the spine side and at the middle of the die, where the crossbar and the pool mux sit.

One hardened partition means one netlist, one layout, one abstract and one sign-off for all four banks. The price is that the mirrored copies must see the same sites and tracks as the R0 one. The partition's width is a whole number of 0.432 um steps, which keeps both the 54 nm site grid and the 48 nm M5 tracks in an MY copy, and its height is a whole number of row pairs, so that an MX copy keeps its rails in order (the plan, Partition outline). Both levels make their own M4 and M6 tracks with the same 12 nm offset, so an MX copy puts every pin on a top-level track if its upper edge lies 24 nm above a multiple of 192 nm (the plan, Tracks of the mirrored copies). The port budgets must hold in all four placements (the plan, Partition port budgets), and flat timing across both levels checks them.

.. include:: floorplan_tables.rst
   :start-after: .. table outline start
   :end-before: .. table outline end

.. include:: floorplan_tables.rst
   :start-after: .. table copies start
   :end-before: .. table copies end

The agreement table compares the partition database with the abstract that the top was built with, and tests every pin of every copy against the top's tracks. After a full build its first two rows read "equal". If they do not, the die coordinates in the tables of this note follow the top's abstract, and the top has to be rebuilt on the new partition before the slice is handed over.

.. include:: floorplan_tables.rst
   :start-after: .. table agreement start
   :end-before: .. table agreement end

Channels, spine and margins
---------------------------

Two things fix the channel between the pairs. The requirements allow at most 10 um, and the north copies' upper edge must keep the 192 nm track phase given above. The top's floorplan script takes the widest channel up to the limit that keeps that phase (the plan, Tracks of the mirrored copies). The channel carries no signal wiring, because every bus runs in the spine, and the top's grid script closes it to the router (Keep-outs).

The spine is sized by its vertical wiring. The busiest cut is the crossbar band at the centre line, where the plan counts 2,290 nets against about 35.85 usable tracks per um on M3, M5 and M7, and lets the cut take 80% of them, which gives 79.8 um (the plan, Spine width). The floorplan script starts from a target of 80 um and rounds the east copies' position up to the next 0.432 um step. The requirements put no cap on the spine, so it can widen if a global route shows congestion in the band, which no route up to run clean-8 has shown (the plan, Spine width).

The west and east margins are one 0.432 um step. The south margin is the first multiple of 192 nm at or above one row pair (0.576 um), so that the south copies start on the track phase. At the north, the core ends at the first row-pair boundary above the north copies and the die adds one more row pair.

.. include:: floorplan_tables.rst
   :start-after: .. table widths start
   :end-before: .. table widths end

Partition pins
--------------

The pins take every second track of M4 and M6, merged by height. From the centre end they are ordered by where the spine logic that each group talks to sits, nearest first. The clock and reset pins come first, close to the root of the top's clock tree, which run clean-2 placed about 37 um south of the south copies' clock pins. The ``rd_`` and ``lane_`` groups follow, because they talk to the crossbar band at the centre line. The ``pool_`` groups come next, beside the first level of the output mux, and the ``req_`` groups after them, fed from the relay south of the band. The slow ``csr_`` and scan groups come last. The ports fill less than half of the edge, and the far end stays free.

.. include:: floorplan_tables.rst
   :start-after: .. table pins start
   :end-before: .. table pins end

Each copy sees the same order along its spine-facing edge. The south copies keep it running south from the centre end, and the north copies run it north. The next table gives each group's span in die coordinates, as the top places it.

.. include:: floorplan_tables.rst
   :start-after: .. table copy_pins start
   :end-before: .. table copy_pins end

Macros and read-mux channels
----------------------------

The 12 macros stand in five columns of two tiers on the side away from the spine (the plan, Macro placement). The kit's macros have all of their pins on one side edge, so the two columns of each data pair face each other across a 12 um channel meant for the four-deep read mux and its register. The west column of a pair is mirrored so that its pins face the channel, and the south tier is also flipped so that the read pins of both tiers meet at the tier boundary, near the mux. The fifth column holds the check-byte macros with their pins facing east, into the logic area, where the ECC, the lane and the port registers sit. The macros are obstructed on M1 to M4 only, so the write data and the read-mux outputs cross them on M6. The placer need not keep to the channels. In run part-9 it put 221 of the 288 E5 registers in the channel between columns 3 and 4 and none in the one between columns 1 and 2 (the plan, Macro placement).

.. include:: floorplan_tables.rst
   :start-after: .. table macros start
   :end-before: .. table macros end

.. include:: floorplan_tables.rst
   :start-after: .. table channels start
   :end-before: .. table channels end

Keep-outs
---------

The databases store no halo on the macros or the copies, so the keep-outs come from the floorplan and grid scripts and from the rows that they leave. In the partition, tap insertion stops the rows 2 um short of every macro, which keeps cells off the macro pins on the channel side and leaves room for the macro supply vias, and the SRAM grid is defined with the same 2 um halo. At the top, the rows stop 2 um short of every copy. The partition grid has a halo of 1 um at the copies' sides and of 10 um, the channel's limit, above and below them, so the core grid keeps no strap below M8 in the channels and margins (the plan, Top grid).

The channels and the margins around the copies have no reason to hold top-level cells or wires, because every partition pin faces the spine. In run top-5 the legaliser still moved repair buffers of scan nets from the north copies into the west channel, and the router took one of those nets around the die edge, as the top's floorplan script records. The top's floorplan script therefore cuts the rows in the channels back to the spine, and its grid script puts routing obstructions on M1 to M7 over the channels and the margins. The obstructions are made after the grid, because the grid generator would keep its straps out of them. The keep-out table shows whether the top database has them.

.. include:: floorplan_tables.rst
   :start-after: .. table keepouts start
   :end-before: .. table keepouts end

Power grid and bumps
--------------------

The partition's supply pins are its own M5 and M6 straps. The M6 straps are horizontal stripes across the whole width of the core, and the vertical M5 straps join them to the M1 and M2 rails. They end at the core's east edge, 0.24 um short of the pins in the east margin. Over the macros the M5 straps cross the macros' M4 supply rails, and the SRAM grid adds the vias.

The top feeds those M6 stripes from above. Bumps on a 50 um pitch for each rail sit on M9, which runs vertically, and M8 runs horizontally under it. M7 runs vertically over each copy and crosses every M6 stripe, so each stripe is fed at 13 points per rail along its length. In the committed grid script the M7 straps over a copy come in VDD and VSS pairs, with one pair on the copy's centre line (the plan, Top grid). The spine has its own rails and M5, M6 and M7 straps, and its M6 straps end short of the copies so that they stay clear of the M6 pins. The static IR limit is shared out between the levels (the plan, Power).

Each grid table groups the straps of a layer by width and gives the pitch between straps of one rail. The last two columns hold the strap settings of the grid script and say whether the database agrees with them. A "no" marks a database built before the script was changed.

.. include:: floorplan_tables.rst
   :start-after: .. table grid_part start
   :end-before: .. table grid_part end

.. include:: floorplan_tables.rst
   :start-after: .. table grid_top start
   :end-before: .. table grid_top end

The bump pattern is an assumption of the IR analysis until the chip's bump map is known. The bump file is written from the top's grid, so a column of bumps sits on an M9 strap of its rail. Its last column shows whether that holds for the top database of the tables.

.. include:: floorplan_tables.rst
   :start-after: .. table bumps start
   :end-before: .. table bumps end

Clock entry
-----------

``core_clk`` enters on the south edge within the spine and runs north as a trunk to the root of the tree near the spine centre. From there the tree feeds the spine's registers at both ends and the clock pins of the four copies (the plan, Clocks). ``fab_clk`` enters on the same edge and clocks only the AHB block at the south end, through its own small tree. Each copy's clock and reset pins sit at its centre end, so the four partition clock pins lie at the inner corners of the copies, where the spine meets the channel. The first table follows each clock port through single-load cells to the first net that fans out, where the tree proper starts.

.. include:: floorplan_tables.rst
   :start-after: .. table clock_ports start
   :end-before: .. table clock_ports end

.. include:: floorplan_tables.rst
   :start-after: .. table clock_pins start
   :end-before: .. table clock_pins end

Deriving a variant
------------------

A variant that changes the partition's contents keeps this floorplan if the partition keeps its outline rules and its pins. The width must stay a whole number of 0.432 um steps and the height a whole number of row pairs, and all pins must stay on the spine-facing edge, on every second M4 and M6 track, in the order above. The top's floorplan script then places the copies, re-derives the channel from the new height and the spine position from the new width, and puts the top's ports within the spine. A new height moves the channel within the last 192 nm below its limit, because of the track phase. More spine wiring calls for a wider spine, which is a setting of the top's floorplan script.

After each build, ``make floorplan-note`` regenerates the tables from the final databases and the bump file. The script stops with an error if a database is missing or unreadable, if the top does not hold the four copies ``u_part0`` to ``u_part3``, if the partition does not hold its 12 SRAM macros, or if a table would be empty. ``make floorplan-note-fault`` runs it on a partition with one macro removed and on a missing top database, and passes only if both runs fail.
