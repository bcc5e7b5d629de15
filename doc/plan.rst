Raichur-EGS design plan
=======================

Raichur-EGS is one embedding gather-and-pool slice of the inference accelerator, and the chip carries 64 of them. Four index streams look up rows of 32 INT8 elements in four banks, and the pooling lane of each stream adds its rows, times their multiplicity, into 24-bit bag sums. Finished bags leave on one 768-bit output stream. The slice takes four lookups per cycle at 1.0625 GHz (941 ps), which is 136 GB/s of rows. The compiler times the streams, so the index streams see no arbitration and no backpressure.

We build it in ASAP7 as four copies of one hardened bank partition around a vertical spine. Ports, registers, resets and the ordering rules are given in the interface specification and are not repeated here.

Levels and instances
--------------------

The design has two levels. ``egs_part`` holds one bank (12 SRAM macros and their ECC) and one pooling lane, and is hardened once. ``egs_top`` holds the spine logic and four copies of the partition. Partition b holds bank b and the pooling lane of stream b.

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 42

   * - instance
     - place
     - orientation
     - end that faces the die centre
   * - ``u_part0``
     - south-west
     - R0
     - north
   * - ``u_part1``
     - south-east
     - MY
     - north
   * - ``u_part2``
     - north-west
     - MX
     - south
   * - ``u_part3``
     - north-east
     - R180
     - south

The east copies mirror the west ones about the vertical axis, and the north pair is also mirrored about the horizontal axis. All partition ports therefore face the spine, and the pins of all four copies sit at the end nearest the die centre, where the crossbar and the pool ports meet.

The requirements estimate 22,000 cells per partition and 16,000 in the spine, about 104,000 in all. Synthesis counts every cell but the macros, and the routed count leaves out the taps.

.. list-table:: Cells by level
   :header-rows: 1
   :widths: 22 16 22 22 18

   * - level
     - estimate
     - synthesis
     - routed, without taps
     - run
   * - ``egs_part``
     - 22,000
     - 21,903
     - 26,572
     - part-9
   * - ``egs_part``, port-register fix
     -
     - 21,903
     - 26,438
     - part-10
   * - ``egs_part``, signed off
     -
     - 21,903
     - 23,493
     - clean-8
   * - spine
     - 16,000
     - 19,277
     - 23,656
     - top-7
   * - spine, signed off
     -
     - 19,277
     - 23,944
     - clean-8
   * - slice, four copies and the spine
     - 104,000
     - 106,889
     - 117,916
     - clean-8

Without buffers and ties, sign-off of run clean-8 counts 100,683 logic cells over both levels. Most of the growth after synthesis is repair. The routed partition of run part-9 holds 12,169 buffers, and the placed database that it was built from holds 6,854.

Pipeline
--------

Edges are counted from E0, the edge that samples an index at the slice port. The flow places no register by hand. The table gives both the planned place of each stage and where the placer put it. Partition places are in the R0 frame of run clean-8 (pins on the east edge at x = 143.856 um, centre end north) and spine places in its die (centre line at y = 213.42 um), both read from the final DEF files.

.. list-table::
   :header-rows: 1
   :widths: 7 23 36 34

   * - edge
     - planned place
     - placed (run clean-8, um)
     - logic ending at this edge
   * - E0
     - spine, south end
     - y 6 to 170, median 49
     - none, the index ports go straight into the capture register
   * - E1
     - spine, south end
     - y 6 to 89, median 52
     - bank compare with lowest-stream priority, steering to four bank requests, write slot
   * - E2
     - spine, about 40 um south of the centre line
     - y 15 to 119, median 62, at least 95 um south of the centre line
     - wire only (relay)
   * - E3
     - partition, beside the ``req_`` pins
     - logic area, y 80 to 131 (``req_`` pins at y 120 to 134)
     - wire only
   * - E4
     - the SRAM's own input register
     - the macros
     - ECC encoding of the write data, wire to the macro pins
   * - E5
     - partition, macro channels
     - 239 of 288 in the channel between columns 3 and 4, 41 above the macros, 8 in the logic area
     - SRAM access and the four-deep group mux
   * - E6
     - partition, beside the ``rd_`` pins
     - x 69 to 78, above columns 3 and 4 (191) and in their channel (65), at least 66 um from the ``rd_`` pins
     - SEC-DED decode and correction
   * - E7
     - spine, beside each lane's ``lane_`` pins
     - as planned, median y 185 for lanes 0 and 1 and 239 for lanes 2 and 3
     - 4:1 data crossbar, drop forcing
   * - E8
     - partition, beside the ``lane_`` pins
     - 269 of 278 above the macros, median y 190 (``lane_`` pins at y 178 to 193), 9 in the logic area
     - wire only
   * - E9
     - partition, lane
     - 300 of 384 above the macros, 84 in the logic area
     - 32 products
   * - E10
     - partition, lane
     - 1,899 of 2,304 in the logic area, 405 above the macros, x 99 to 140
     - accumulate into the current set
   * - E11
     - spine, beside the north pair's pool pins
     - y 250 to 333 (north pool pins at y 249 to 292)
     - pool mux tree and capture
   * - E12
     - spine, north edge
     - y 258 to 340, at least 87 um south of the north edge
     - wire only, output register

The placer moved four stages from their planned places. E2 sits further south, next to E1. E5 and E6 gather around the channel of bits 255:128, and the output register stays near the capture register instead of the north edge. Flat timing of run clean-8 meets setup and hold in both modes with these places (Timing budget).

The latency from an index to the lane input is 8 cycles for all 16 stream and bank pairs, two under the limit of 10. It is the same for all pairs because they pass the same registers and nothing stalls. The near pair also goes through the E2 relay that the far pair needs, and a lookup that loses a bank conflict at E1 keeps its slot as a zero row instead of waiting. The two unused cycles were held back for a path that placed timing might show could not close. No path has needed them, and sign-off of run clean-8 measures 8 cycles for every pair.

For example, an index of stream 2 for bank 1 sampled at edge 100 is steered at 101, relayed at 102 and read in ``u_part1`` at 103 to 106. Its row is handed to lane 2 at 107 and enters ``u_part2`` at 108. If it ends its bag, the set is full at 110, can be captured at 111, and is on ``out_`` after edge 112.

The multiplicity, end-of-bag flag, tag, bank and drop flag of each stream run down a delay line in the spine and meet the row at E7. The crossbar select for lane s is the bank field of stream s from that line. The drop flag forces the row and its uncorrectable flag to zero at E7, because the crossbar would otherwise hand the loser the winner's row.

Bank and memories
-----------------

A row is 256 data bits and 32 check bits. Each 64-bit quarter is one (72,64) SEC-DED code word with its own check byte. The 1,024 rows are split into four groups by ``row[9:8]``, and each group is 256 rows deep, which is the depth of the kit's macros.

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 42

   * - macro
     - size (um)
     - per bank
     - holds, for each group
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 8
     - data bits 127:0, and data bits 255:128
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 4
     - the four check bytes

The macros sit behind the wrappers ``egs_sram_256x128`` and ``egs_sram_256x32``. A lookup or a write enables only the three macros of its group. The kit's models show unknown read data from a macro that was not enabled, so the E5 mux selects by the group number carried with the request, and only the group that was read reaches E5.

The partition encodes the check bytes between E3 and the macro pins, and decodes between E5 and E6. A single-bit error is corrected and counted per bank. A row with an uncorrectable code word goes on as stored, with the uncorrectable flag. Errors are checked and counted for lookups only, because a write slot also brings the old row to E5. A write carries a full row, so no read-modify-write is needed. The ECC injection register flips chosen bits of later writes so that the testbench can exercise correction. While ``scan_en`` is 1 the macros' enables are held low, so a scan shift cannot write a row.

The SRAM timing views are typical only (218 ps clock to data at 0.7 V). Sign-off derates them by 10%, and the figures below that depend on them are estimates. The kit's simulation models OR a write into the stored word, so our own simulations use a model that overwrites.

Pooling lane
------------

The lane input register (E8) holds the row, multiplicity, end-of-bag flag, tag and error flag. At E9 the lane registers 32 products of a signed 8-bit element and the unsigned 4-bit multiplicity (12 bits signed each). At E10 it adds them into the current accumulator set, or writes them when the lookup is the first of its bag.

``ACC_SETS`` sets the number of sets per lane, and 1 to 4 are accepted. The plan started from 2. The first synthesis of the partition for each value (the partition's synthesis script at the slow corner, recorded in the run table as the accumulator sets from the first synthesis, whose three-set count is that of run part-4) gave these counts, and 3 comes nearest the 22,000-cell estimate, so the design has three sets. The synthesis of run clean-8, with the final RTL, gives 21,903 cells without the macros.

.. list-table:: Synthesised partition cells by accumulator sets
   :header-rows: 1
   :widths: 30 35 35

   * - ``ACC_SETS``
     - cells
     - from 22,000
   * - 1
     - 19,385
     - 2,615 under
   * - 2
     - 20,359
     - 1,641 under
   * - 3
     - 21,932
     - 68 under
   * - 4
     - 23,919
     - 1,919 over

A set holds 32 sums of 24 bits, the bag tag and the error flag, and is full after its end-of-bag lookup. The largest sum of a legal bag is 128 x 15 x 4,096 = 7,864,320, which fits 24 bits signed. A bag longer than 4,096 lookups wraps and sets ``out_error``.

Pool handshake and output arbitration
-------------------------------------

Each partition shows its oldest full set on ``pool_valid``, ``pool_data``, ``pool_bag`` and ``pool_error``. These leave the set registers through the set mux with no port register. ``pool_filled`` is a registered pulse in the cycle after a set becomes full. The spine captures at most one set per edge into a 768-bit register and raises that lane's ``pool_grant`` from a spine register in the following cycle. ``pool_grant`` is the one partition input that is not registered on entry. It goes straight into the full flags and the E10 set select, so the loop is two registers long (the spine's grant register and the set's full flag).

Because ``pool_valid`` drops only at the end of the cycle in which ``pool_grant`` is high, the arbiter skips a lane at the edge after its grant. A set may start the next bag in the cycle in which its grant arrives, because its contents were captured at the edge before.

The arbiter grants oldest first. From the ``pool_filled`` pulses the spine keeps, for each lane, the edges at which its full sets became full. At each edge it grants, among the lanes that show a full set and were not granted at the edge before, the one whose set became full earliest, and the lowest lane on a tie.

Round robin is not enough. Take lanes 0 to 2 running 5-lookup bags and lane 3 running 4-lookup bags back to back, all with a full set at edge 0. Round robin grants lanes 0 to 3 at edges 1 to 4. Lane 3 fills its next set at edge 4 and is skipped at edge 5, when nothing else is full yet. Lanes 0 to 2 fill at edge 5 and take edges 6 to 8, so lane 3's set waits until edge 9. Its fourth bag starts at edge 9, finds both sets full, and is discarded. Oldest first captures lane 3's set at edge 6, ahead of the three younger ones.

With two sets and bags of at least 4 lookups on every lane, a set that becomes full at edge F is captured by edge F+4. That is what a lane with back-to-back 4-lookup bags needs, because its bag after next starts at F+5 in the set filled at F. The argument runs by induction over the edges.

- A lane fills its sets at least 4 edges apart. By induction, every set filled at F-4 or earlier is captured by edge F. So each other lane has at most one uncaptured set that is as old as ours, and our lane has none.
- Each edge from F+1 to F+4 at which our set is not taken goes to one of those at most three sets, with one exception. Our lane may be skipped at F+1 after a grant at F.
- The skip never wastes a slot while another lane has a full set, because that slot then goes to one of the others. If no other lane has a set as old as ours, the slot is empty and ours is taken at F+2.

So at most three edges go to other lanes, and ours is taken by F+4. The bound has no slack. Four lanes closing 4-lookup bags on the same edge use all four slots in each round.

The guarantee needs all four lanes to keep to bags of at least 4 lookups. Shorter bags are pooled, but a lane that closes them back to back fills a set every few cycles, and its sets can crowd out a legal bag on another lane. For example, with two sets, 3-lookup bags on lanes 0 to 2, 4-lookup bags on lane 3 and a full set on each lane at edge 0, lane 3's set filled at edge 12 is captured only at edge 17, and the bag that lane 3 starts at edge 17 is discarded. A new bag that finds no free set is discarded whole and counted in the lane's ``DISCARDED`` register.

With one set per lane, a set filled at F is free again at F+5, so a lane needs up to four idle cycles between bags, not one. The argument above holds for any number of sets from two up, and the design has three.

The 4-to-1 output mux is a tree. Its first level sits beside each pair's pool pins, and the second level, the capture register and the arbiter sit beside the north pair's pool pins. The north sets stay north, and only the south pair's 768-bit bus crosses the centre. Each first-level mux is an AND-OR driven by the arbiter's one-hot grant of the same cycle, so the south pair's select makes a round trip from the arbiter and back within the cycle. A select registered a cycle early would avoid that, but it would need the age order one edge ahead, and the routed top of run top-7 meets timing without it (Timing budget). A second register drives the ``out_`` ports on the north edge.

Write stream
------------

A write waits in a holding register at the south end until E1 finds a cycle in which no winning lookup addresses its bank. It then takes that bank slot and follows the lookup path to E4. Each spine stage holds one write-data register that serves all four banks, and E2 broadcasts it to the ``req_wdata`` of all four partitions. The bank sees lookups and writes in the order in which they pass E1. The outcome of a lookup that meets a write is given in the interface specification, Table writes.

``wr_ready`` is the holding register's empty flag ANDed with the registered reset that the holding register sees. It is therefore low at each edge at which that register is held in reset, so no write is taken at such an edge.

Control port and resets
-----------------------

The AHB-Lite slave runs on ``fab_clk`` at the south end of the spine and takes one transfer at a time. Only aligned word transfers to mapped addresses are served. The address, write flag and write data are held in ``fab_clk`` registers that have no reset and load only on an accepted transfer. A four-phase request and acknowledge pair crosses through two-flop synchronizers (wrapper ``egs_sync``), and the read data waits in ``core_clk`` registers until the acknowledge has returned.

The core half of the crossing (request synchronizer, acknowledge, read hold register and in-reset bit) is reset by the fabric reset brought into ``core_clk`` through a synchronizer, and not by the core reset. It therefore finishes each handshake it has started. It sets the in-reset bit if a spine or partition flop is held in reset at any edge from the access's issue to the capture of its response, and the fabric side turns that bit into an ERROR response. The interface specification, AHB-Lite responses, gives both edges.

The spine reaches each partition's registers over ``csr_valid``, ``csr_write``, ``csr_addr``, ``csr_wdata`` and ``csr_rdata`` at a fixed latency. The core half captures a register's data five ``core_clk`` edges after it issues the access.

Each reset port is synchronous to its own clock, as the chip's reset controller drives it. ``core_rst_n`` is registered on entry and fanned out through a pipelined tree, and each partition gets its own registered copy. ``fab_rst_n`` is the AHB reset that the bus master shares, and the AHB block uses it directly as its synchronous reset, so slave and master leave reset at the same edge. Only the copy that goes into ``core_clk`` has an entry register and a synchronizer. All flops use a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The edges at which each reset acts and ends, and the minimum lengths, are given in the interface specification, Resets.

Clocks
------

``core_clk`` enters on the south edge within the spine and runs north as a buffered trunk to the root of the tree. The tree builder roots its tree at the middle of the sinks, and because the partitions' clock and reset pins sit at their centre ends, that middle lies near the spine centre. From the root the tree feeds the south-end port registers, the centre registers, the output registers and the four partition clock pins. It balances the spine registers against the partitions' internal latency, which it reads from their timing views. In run clean-8 the port is at x = 177.296 um, the trunk has two buffers at y = 41 and 112 um, and the root buffer sits at y = 171.5 um, 42 um south of the centre line.

Port budgets count from the mean clock arrival at the registers, and sign-off holds the registers on port paths within 5% of the period (47.05 ps) of that mean. The port registers at both ends of the spine are therefore on the balanced tree and get no useful skew. The tree builder can hang a leaf far from its branch driver, which clocks that leaf's registers late, and a delay buffer could only make such a register later. The top's tree stage therefore moves each port register more than 30 ps after the mean at SS to the nearest other leaf net behind the same clock gate that clocks a register within 30 um of it within 30 ps of the mean (``hasten_late_port_registers``), for up to three rounds; it aims at 30 ps and not at 47 ps because the routed wires add to the tree's figure. A register moves once, and a leaf net takes registers only while it clocks fewer than the largest number of registers that the tree builder gave any leaf net, so that the moves cannot load a leaf beyond the builder's own sizing and slew.

Inside the partition the SRAM clock pins hang on the register tree and not on a separate macro tree. While the tree is built, a flop stands in for each SRAM clock pin, and afterwards the SRAM gets its own buffer on the branch that fed the stand-in. The south tier's clock pins lie far from the flops, so an SRAM whose clock still arrives after the registers' mean at SS moves one branch up, up to three times. The tree builder balances the gated branches only coarsely, so each clock gate whose registers run more than 10 ps ahead of the ungated ones gets one more buffer, and each port register more than 30 ps ahead of the mean gets one too. In run part-9 routing moved one register 7 ps further than the tree stage read it, which is why that step aims at 30 ps and not at the 47 ps of sign-off. The stage stops with an error if the mean insertion at SS is over 320 ps.

The plan started from 200 ps for the partition's latency, and the tree of run clean-8 gives 295.7 ps. At the top's tree stage of run clean-8, the copies' clock pins see 228 to 247 ps at SS, and with the 303.6 ps inside the copy that the partition's view gives, their registers sit at 532 to 551 ps against a spine register mean of 533.4 ps. ``fab_clk`` clocks only the AHB block at the south end through its own small tree, a root buffer and eight branch buffers in run clean-8.

.. list-table:: Clock trees as built, ``core_clk`` at SS unless stated (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``egs_part``, run part-9
     - ``egs_part``, run part-10
     - ``egs_part``, run clean-8
     - ``egs_top``, run clean-8
   * - registers
     - 4,160
     - 4,160
     - 4,160
     - 4,639
   * - mean insertion
     - 295.1
     - 296.1
     - 295.7
     - 511.6
   * - insertion range
     - 239.5 to 314.2
     - 266.4 to 319.4
     - 267.5 to 319.7
     - 477.1 to 544.5
   * - mean insertion at FF
     - 176.3
     - 176.6
     - 177.6
     - 311.4
   * - worst port register from the mean (limit 47.05)
     - 55.6
     - 29.6
     - 28.2
     - 19.5
   * - worst clock pin slew at TT (limit 60)
     - 58.0
     - 46.4
     - 34.3
     - 27.4
   * - clock gates
     - 6
     - 6
     - 6
     - 9

The figures come from the flow's final clock report and the sign-off ``clocks`` check of each run. Run part-9 is the one miss, a single ``rd_row`` register 55.6 ps early, and the port-register step of run part-10 brings it to 29.6 ps. In run clean-8 the partition's port registers lie within 28.2 ps of the mean. At the top, ``fab_clk`` reaches its 81 registers at 74.9 to 76.5 ps, all within 0.9 ps of their mean of 75.7 ps.

Clock gates sit behind the wrapper ``egs_icg`` (the kit's ``ICGx1``). They gate the read word, the lane stages, the crossbar, the accumulator sets and, in the spine, the write-data stages and the capture register. The enables include the reset, so gated state is cleared like the rest, and ``scan_en`` drives the gates' test enable.

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is 1. The ``func`` mode runs ``core_clk`` at 941 ps and ``fab_clk`` at 2 ns, asynchronous to each other.

Scan
----

Scan is full, with chains of at most 1,000 flops that do not mix clocks. We let each chain hold at most 900 flops of the current count, which leaves 10% for growth. No chain ends on a synchronizer's first stage, because after a capture cycle that flop may hold a metastable value and would drive a ``scan_out`` port directly.

.. list-table:: Flops of one partition, two sets (estimate)
   :header-rows: 1
   :widths: 70 30

   * - registers
     - flops
   * - accumulator sets, 2 x (768 sums + tag and flags)
     - 1,570
   * - E9 products and their sideband
     - 402
   * - E8 lane input
     - 278
   * - E3 request
     - 268
   * - E5 read word and E6 row
     - 547
   * - counters, ECC injection, register port
     - 184
   * - control
     - 30
   * - total
     - 3,279

.. list-table:: Spine flops on ``core_clk`` (estimate)
   :header-rows: 1
   :widths: 70 30

   * - registers
     - flops
   * - E0 index capture and write holding register
     - 401
   * - E1 and E2 (bank requests, write data, stream sideband)
     - 800
   * - stream delay line from E3 to E6
     - 384
   * - E7 crossbar, 4 x (257 + 22)
     - 1,116
   * - pool capture and output register
     - 1,574
   * - drop counters, core half of the crossing, arbiter, reset tree
     - 268
   * - total
     - 4,543

The third accumulator set adds about 800 flops to each partition, so the partition has five chains instead of four. Each partition chain comes out on its own top port, which gives 4 x 5 + 6 + 1 = 27 chains at the top.

.. list-table:: Scan chains, planned with two sets and as built
   :header-rows: 1
   :widths: 16 14 16 14 20 20

   * - level
     - clock
     - flops, estimate
     - chains
     - flops per chain, estimate
     - flops per chain, built
   * - ``egs_part``
     - ``core_clk``
     - 3,279
     - 5
     - about 820 (four chains)
     - 5 of 832 (4,160 flops)
   * - spine
     - ``core_clk``
     - 4,543
     - 6
     - about 760
     - 5 of 773 and 1 of 774 (4,639 flops)
   * - spine
     - ``fab_clk``
     - about 120
     - 1
     - about 120
     - 81

The built figures are those of run clean-8, where the scan shift simulation delivers a pattern through all 5 partition chains and all 27 top chains. The longest chain holds 832 flops against the limit of 1,000, which keeps more than the 10% planned for growth.

The chains are first cut from a rough placement, before the clock tree exists. In the partition, the tree stage then restitches them by clock leaf (``flow/scan_leaf.tcl``): the scan flops are ordered leaf by leaf, cut into the same five chains of 832 and reconnected between the same port buffers. Before that step, 2,513 of the partition's 3,669 flop-to-flop scan links crossed leaves in run clean-2 and hold repair buffered 1,562 of them; with it, 3,637 of 4,155 links stay inside one leaf, and 371 scan inputs have a hold cell in run clean-3 (runs/part_hold_cells.rst). The spine's chains are not restitched.

Power
-----

The partition uses M1 and M2 rails and M5 and M6 straps, with its supply pins on the M5 and M6 straps. Most of a cell's drop inside the partition is the 18 nm M1 and M2 rails between the cell and the nearest M5 strap of its rail, so the partition's M5 pairs stand 2.7 um apart. With 5.4 um, run clean-7 read 1.02% on VDD at a clock buffer 2 um from its strap, against the partition's 1.0%. Over the macros the M5 straps cross the macros' M4 rails. The top lays M7 straps over each partition copy across all of its M6 pin stripes, and carries the current from the bumps on an M8 and M9 mesh over the whole die. The spine's own rows get M1 and M2 rails, M5 and M6 straps at 5.4 um and M7 straps at 21.6 um. Its M6 straps end short of the partitions, so they stay off the M6 pins at the spine edge. In run clean-8 they end 2.2 to 2.4 um from the west copies and 2.3 to 2.4 um from the east ones, and the nearest lies 2.2 um from a partition M6 pin. The floorplan note (Power grid and bumps) tables every strap of both built grids.

The requirements allow 3% static IR drop per rail. Since the drops of the two levels add, the limit is split between them.

.. list-table::
   :header-rows: 1
   :widths: 32 10 24 34

   * - part of the path
     - share
     - held by
     - worst rail, as built
   * - inside the partition, pins to cells
     - 1.0%
     - the partition's limits
     - 0.52% (VDD, run clean-8)
   * - bumps to partition pins and spine cells
     - 2.0%
     - the top's limits
     - 1.27% (VSS, run clean-8)
   * - total
     - 3.0%
     - the requirements, Targets
     - 1.73% (VDD, run clean-8)

The IR analysis counts each macro as if it read in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - macro
     - per bank
     - mW each
     - mW per partition
   * - ``fakeram_256x128``
     - 8
     - 3
     - 24
   * - ``fakeram7_256x32``
     - 4
     - 1
     - 4
   * - all macros
     - 12
     -
     - 28 (112 for the slice)

The logic's power comes from the activity of the testbench's workload run. The top is fed at assumed bumps on a 50 um pitch for each rail, with VDD at x and y = 25 + 50k um and VSS at 50k um. That gives 63 VDD and 56 VSS bumps over the die. Each bump is modelled as its 16 um pad footprint on one M9 strap, because a single source point reads more drop than the pad gives.

Top grid
~~~~~~~~

In the power check of run top-4 the slice draws 328.9 mW, which is 470 mA at 0.7 V. Each partition copy draws 78.3 mW (112 mA), so the copies take 447 mA and the spine 22 mA. Over a copy this is 3.7 uA/um2, or 9.3 mA for each 50 x 50 um bump cell, and 2.9 mA for each of its 39 pin stripes per rail.

Run top-4 read 5.93% on VDD and 6.42% on VSS against the top's 2.0%. We split the worst path of each rail from the ir check's own current and voltage files with ``scripts/ir_split.py``. It walks from the worst pin to a bump along the resistor with the most current, and gives each step its drop from the check's sheet and via resistances. The path sums agree with the check's figure within 1%.

.. list-table:: Worst path of run top-4, in mV
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - VDD, u_part3
     - VSS, u_part0
   * - bump pad and M9
     - 0.0
     - 0.0
   * - V8
     - 0.4
     - 0.4
   * - M8
     - 0.1
     - 20.1
   * - V7
     - 0.4
     - 0.4
   * - M7
     - 17.0
     - 2.5
   * - V6 (M6 to M7)
     - 0.3
     - 0.8
   * - partition M6 pin stripe
     - 22.8
     - 20.8
   * - path sum (check)
     - 41.1 (41.5)
     - 45.0 (44.9)

The check draws each copy's current at the midpoint of each of its M6 pin stripes, and every midpoint lies on the copy's centre line, 9 to 12 um from the nearest M7 strap of run top-4. Nearly all of the drop was the pin stripe and the strap that carried the copy's current to its centre line. In the layout the partition draws that current along the stripes through its M5 straps at 5.4 um, so the top grid is sized for that case and also puts a strap pair on every centre line.

.. list-table:: Top grid
   :header-rows: 1
   :widths: 12 14 22 52

   * - layer
     - width
     - pitch per rail
     - placement and reason
   * - M7, copies
     - 0.544 um
     - 10.8 um
     - VDD and VSS 0.616 um apart. One pair straddles the copy's centre line (VDD 0.308 um west, VSS 0.308 um east), and the outer pairs lie 6.8 um inside its edges. Every pin stripe is crossed every 10.8 um, and its midpoint is 0.3 um from a via. The width is the largest that the kit's M7 width table allows.
   * - M7, spine
     - 0.544 um
     - 21.6 um
     - Unchanged, because the spine's routing uses most of its M7 tracks.
   * - M8
     - 2.0 um
     - 6.0 um
     - VDD and VSS alternate 1.0 um apart, the kit's widest M8 at its wide-metal spacing.
   * - M9
     - 2.0 um
     - 7.143 um
     - VDD and VSS 1.571 um apart, so that one strap of each rail runs on every column of that rail's bumps.

The channels between the pairs and the margins at the die edge hold no rows and no cells, so the core grid keeps no strap there below M8. The partition grid's halo reaches 10 um, the channel's limit, above and below each copy, and 1 um at its sides, so every M5, M6 and M7 strap of the core grid ends at the copies or at the spine. With the earlier halo of 1 um on every side, pdngen kept or dropped each channel strap by its distance from the copy's routed obstruction, which moves with the partition's layout, and run clean-6 lost one M6 strap and 54 M5 segments of VDD in the channels while their VSS twins stayed. None of them fed a cell.

The top's floorplan check counts the straps of each rail by layer and region (the spine, each channel and each margin). It fails on any strap below M8 in a channel or margin, and wherever the two rails differ, with two exceptions. The spine's rows alternate from a VSS rail and end on one, so M1 and M2 may hold one more VSS rail than VDD. The M8 and M9 mesh crosses every region whole, and a region that is not a whole number of its pitches wide may show one more strap of either rail.

Each M6 to M7 crossing has 4 x 7 = 28 V6 cuts at a 78 nm pitch (0.29 ohm), each M7 to M8 crossing 26 x 7 = 182 V7 cuts (0.045 ohm) and each M8 to M9 crossing 17 x 18 = 306 V8 cuts at a 114 nm pitch (0.021 ohm). The cut pitches keep the kit's V6 and V8 spacing.

The expected drop of each part follows from the current per strap. A strap that carries i per um and is fed every p um drops i r p^2/8, with r its resistance per um. For the bump we take the M8 and M9 mesh as sheets of 1.2 and 1.4 ohm per square and the bump cell as a disc around a 16 um pad.

.. list-table:: Expected drop of a copy's worst path, current drawn along its stripes
   :header-rows: 1
   :widths: 24 56 20

   * - part
     - current and resistance
     - mV
   * - M6 pin stripe
     - 0.020 mA/um over 10.8 um at 1.32 ohm/um, and 6.8 um past the outer pair
     - 0.4 to 0.6
   * - V6
     - 0.22 mA through 0.29 ohm
     - 0.06
   * - M7
     - 0.040 mA/um over 6.0 um at 0.74 ohm/um
     - 0.13
   * - V7
     - 0.24 mA through 0.045 ohm
     - 0.01
   * - M8 and M9
     - 9.3 mA spread from the pad over a 50 um cell
     - about 3
   * - V8 and pad
     - under the pad
     - under 0.1
   * - total, inside the bump array
     -
     - about 4 (0.6%)

Before the top was rebuilt, we measured the grid on run top-4. The routed top-4 database with its VDD and VSS wiring replaced by this grid went through the sign-off ir check alone, with the bump file written for the new grid. This is a scratch analysis on the routed top-4 database, not a sign-off run. We also reran the check's own solver script on a copy of that database in which small loads at each copy's 1,053 M5 strap crossings per rail draw its current. This is the distributed case.

.. list-table:: Scratch analysis of the new grid on the routed top-4 database
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - VDD
     - VSS
   * - ir check, worst
     - 8.43 mV (1.20%), u_part3
     - 8.84 mV (1.26%), u_part0
   * - its path, M8
     - 6.7
     - 7.2
   * - its path, V6 and M7
     - 1.2
     - 1.2
   * - its path, other parts
     - 0.3
     - 0.4
   * - distributed case, worst
     - 6.40 mV (0.91%)
     - 8.97 mV (1.28%)
   * - distributed case, worst place
     - south-east die corner, u_part1 (367.6, 2.0)
     - south-west die corner, u_part0 (1.2, 7.0)

The first top built with this grid, run top-7, confirms it in sign-off against the top's 2.0%. ``make ir-split`` splits the worst path of each rail.

.. list-table:: Static IR drop of run top-7 in sign-off, worst path by layer (mV)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - VDD
     - VSS
   * - ir check, worst
     - 8.48 mV (1.21%), ``u_part1`` (296.9, 104.6)
     - 8.87 mV (1.27%), ``u_part0`` (72.0, 104.4)
   * - its path, M8
     - 4.22
     - 7.25
   * - its path, M7
     - 3.47
     - 0.25
   * - its path, V6
     - 0.49
     - 0.96
   * - its path, other parts
     - 0.29
     - 0.36

M8 carries more than the estimate above, as in the scratch analysis, because the check draws each copy's current at points on its centre line between bump columns rather than along the stripes.

In the check's model the drop still lands on the centre lines, where the M8 mesh carries each copy's current sideways from the bump columns 21 to 28 um away. In the distributed case the worst pins sit in die corners outside the bump array, 48 um (VDD) and 65 um (VSS) from the nearest bump of their rail, which the estimate above does not cover. The VDD corner path is M8 3.1 mV, M9 1.6 mV, the pin stripe 1.1 mV and M7 0.5 mV. The new grid leaves the bump count unchanged and moves every feed point onto the strap centred on its bump column.

.. list-table:: M7 tracks, 64 nm pitch
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - region
     - tracks
     - power, top-4
     - power, run top-7
     - top-4 signal wires
   * - each partition copy
     - 2,247
     - 196 (7 pairs)
     - 273 (13 pairs)
     - 1.9 um on 5 tracks at the pin edge
   * - spine
     - 1,255
     - 112 (4 pairs)
     - 112 (4 pairs)
     - unchanged

A strap pair with its 72 nm spacing on both sides takes 21 tracks. Over the copies the top of run top-4 routed no M7 apart from a few pin stubs at the spine edge, and the outer pairs stay 6.8 um from that edge.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The core follows from the counted area at 56% utilization, counted over cells and macros together. The kit's row height is 0.27 um and the MX copies must keep their rails, so the height is an even number of rows (a multiple of 0.54 um). The height holds the two 84 um macro tiers with about 38 um of logic rows above them, and gives the spine edge about 206 um for pins. The width is rounded up to a multiple of 0.432 um, so that the site grid and the M3 and M5 tracks come out the same in the mirrored copies. The outline adds one such step at each side and one pair of rows at the top and bottom, so that the rails of the edge rows lie wholly inside it.

The floorplan script repeats this derivation from the synthesized cell area and prints it. The table gives the figures of the first synthesis with three accumulator sets (run part-4 of the run table) and those of run clean-8, whose synthesis has been the same since run part-9. The plan's estimate had been 2,860 um2 of logic and a 139.968 x 205.200 um core.

.. list-table:: Partition outline from the synthesized cell area
   :header-rows: 1
   :widths: 28 36 18 18

   * - figure
     - derivation
     - run part-4
     - run clean-8
   * - logic cells, synthesized
     - the cells' own areas (21,932 and 21,915 cells with the macros)
     - 3,276.7 um2
     - 3,260.5 um2
   * - scan, clock tree and repair (allowance)
     - 20% of the line above
     - 655.3 um2
     - 652.1 um2
   * - macros
     - 8 x 16.72 x 84 + 4 x 8.36 x 42
     - 12,640.3 um2
     - 12,640.3 um2
   * - total placed area
     -
     - 16,572.3 um2
     - 16,552.9 um2
   * - core area at 56%
     - total / 0.56
     - 29,593.4 um2
     - 29,558.9 um2
   * - core height
     - whole row pairs nearest the square root of 1.45 x the core area
     - 207.360 um (768 rows)
     - 206.820 um (766 rows)
   * - core width
     - core area / height, rounded up to 0.432 um steps
     - 142.992 um
     - 142.992 um
   * - utilization
     - total / (height x width)
     - 55.9%
     - 56.0%
   * - aspect ratio
     - height / width
     - 1.45
     - 1.45
   * - outline
     - core and 0.432 um at each side, 0.54 um at top and bottom
     - 143.856 x 208.440 um
     - 143.856 x 207.900 um

The outline of run part-9 is two rows lower than that of run part-4, because its synthesized area is 16 um2 smaller and the height rounds to the nearer row pair. Its cells, taps and macros take 16,694 um2 after placement, 56.4% of the core, which the floorplan check in CI holds within 2 points of 56%. Routed, they take 17,184 um2 (58.1%). The cells and taps then cover 4,405.7 um2, 35% more than the synthesized cells. The 20% allowance held up to placement but not through repair. Run clean-2's final database read 58.1% too, 2.1 points over the target, and hold buffers were 60% of what the stages after placement added. Since commit 1717ad4 the scan chains are restitched by clock leaf after the tree (Scan) and hold repair may use the kit's HB delay cells, which give about twice a BUFx2's delay for their area. Run clean-3's final database reads 57.5%: cells and taps cover 4,361.4 um2, 34% more than the synthesized cells, with 1,106 HB4xp67 hold cells (112.9 um2) where run clean-2 had 3,910 BUFx2 (285.0 um2).

The kit's macros need 50 ps of hold at their inputs, at all corners. The flow's hold repair meets it, and sign-off of run clean-8 finds no hold miss (+12.8 ps at FF). Hold repair alone may use the kit's delay cells HB1xp67 to HB4xp67, which the flow's dont-use list bars everywhere else (partition only, ``PART_HOLD_DELAY_CELLS``).

Area by stage and origin
~~~~~~~~~~~~~~~~~~~~~~~~

The tables below are generated from run clean-10, the first clean build with the spares. Its partition's standard cells grow from 3,260.5 um2 at synthesis to 4,359.2 um2, and the final utilization is 57.33% of the taller core (16,999.6 of 29,650.8 um2 with the macros): the placer sizes up 751 port buffers by 39.2 um2 (the shown set keeps 410 ps of its period), the tree has no dummy loads, the 1,079 hold cells take 110.1 um2 and the spares 28.5 um2. Its spine grows from 2,615.9 to 4,573.0 um2, 305.2 um2 more than in run clean-8; most of it is 6,642 hold cells (484.5 um2, against 4,206 and 306.6 um2), of which 2,220 stand before D pins fed from a partition output, since the top's repair now also meets the partition's early budgets (Partition port budgets). The causes were read in run clean-8, before the spares. In run clean-8 the partition's standard cells grow from 3,260.5 um2 at synthesis to 4,506.3 um2 in the final database. That is 38% where the outline allows 20% (652.1 um2), and it puts the final utilization at 57.98% (17,146.6 of 29,573.6 um2 with the macros) instead of 56%. The floorplan and global placement spend the whole allowance before any repair on routed wires. The floorplan's scan flops add 303.3 um2 over the plain flops of synthesis, and its taps and endcaps add 137.5 um2. Global placement then adds 497.3 um2. Its port buffering puts a BUFx2 at each of the 1,658 ports (120.8 um2), and the timing-driven placer's repair adds 3,473 buffers (314.5 um2) and sizes up or replaces 827 port buffers, nearly all at outputs, for another 150.2 um2, while it removes the 1,208 buffers of synthesis (89.2 um2). The clock tree takes 167.3 um2 in 1,053 cells, of which 109.8 um2 are the tree builder's buffers and 53.9 um2 its dummy loads. Hold repair adds 1,097 HB4xp67 cells (112.0 um2), 1,068 of them at the clock tree stage. By the pin they protect, 587 are before flop D pins fed from an input port (59.9 um2), 377 before scan inputs (38.5 um2), 110 before SRAM inputs, each through the logic of the write path (11.2 um2), and 23 before other D pins (2.3 um2). Setup and electrical repair after placement add 24.3 um2 in all, and sizing up adds 5.1 um2 in 155 cells.

In the spine the standard cells grow from 2,615.9 um2 to 4,267.8 um2 (63%). The scan flops (344.1 um2) again come first, then the placer's repair (254.4 um2, and 22.2 um2 at the ports), electrical repair at global route and at placement (208.3 and 115.0 um2, with 20.9 um2 of fanout repair), the taps (161.2 um2) and the clock tree (200.9 um2). The top's hold repair may not use the HB delay cells, so its 4,206 hold cells are BUFx2 (306.6 um2). Of these, 2,407 are before scan inputs and 1,397 before D pins fed from an input port.

The tables below come from ``make area-table`` (``scripts/area_table.py``), which reads every stage database of a build.

.. include:: area_table.rst

Macro placement
~~~~~~~~~~~~~~~

In the R0 partition the spine is on the east side and the centre end is the north end. The macros take the west part in five columns of two tiers. The kit's macro pins are all on the left edge, on M4, with the read data in the lower 37 um of the macro, the write data above it and the address, enables and clock at the top.

Columns 1 and 2 hold data bits 127:0 and columns 3 and 4 hold bits 255:128. Each pair faces across a 12 um channel meant for the four-deep read mux and the E5 register. Even groups sit in the west column of a pair and odd groups in the east column, with groups 0 and 1 in the south tier and 2 and 3 in the north tier. The west column of a pair is mirrored (MY) so that its pins face the channel. The south tier is also flipped about its horizontal axis (MX), so the read pins of both tiers meet at the tier boundary and all read pins are within about 40 um of their mux. Column 5 holds the four check-byte macros, two per tier, with their pins facing east, and its mux was planned east of it, about 60 um from its farthest read pin. The ECC, the lane and the port registers sit in the east part next to the pins.

The placer kept to this only in part. In run part-9 the channel between columns 3 and 4 holds 221 of the 288 E5 registers, among them 69 of bits 127:0 and 24 of the 32 check bits, while the channel between columns 1 and 2 holds no E5 register at all. The remaining E5 registers of bits 127:0 sit above the macros. The read paths still meet timing (Timing budget).

.. list-table:: Macro columns in the R0 partition, from west to east
   :header-rows: 1
   :widths: 14 46 20 20

   * - column
     - contents
     - south tier
     - north tier
   * - 1
     - data bits 127:0, groups 0 and 2
     - R180
     - MY
   * - channel
     - read mux and E5, bits 127:0
     -
     -
   * - 2
     - data bits 127:0, groups 1 and 3
     - MX
     - R0
   * - 3
     - data bits 255:128, groups 0 and 2
     - R180
     - MY
   * - channel
     - read mux and E5, bits 255:128
     -
     -
   * - 4
     - data bits 255:128, groups 1 and 3
     - MX
     - R0
   * - 5
     - check bytes, groups 0 and 1 in the south tier, 2 and 3 in the north tier
     - R180
     - MY
   * - logic
     - ECC, lane and port registers, 41.5 um wide
     -
     -

The exact macro coordinates are set by the floorplan script and printed in its report, and the floorplan note (Macros and read-mux channels) tables them for run clean-8. A check holds the macros to their columns, tiers and orientations.

The macros are obstructed on M1 to M4 only, so the write data and the E5 outputs cross them on M6. Only the read mux and the E5 registers belong in the channels.

Partition pins
~~~~~~~~~~~~~~

Each partition has 1,673 signal ports, and all of them sit on the spine edge, on every second track of M4 and M6. The pins lie in the 0.432 um margin east of the core, where the partition's M6 straps have already ended, and no slot is lost to a strap. The floorplan script keeps 1 um free at each corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layer
     - slots on 205.9 um
     - pins per um
   * - M4, 48 nm pitch, every second track
     - 2,145
     - 10.42
   * - M6, 64 nm pitch, every second track
     - 1,609
     - 7.81
   * - both
     - 3,754
     - 18.23

The ports take 1,673 of the 3,754 slots (45%). The plan counted 1,671 ports with four scan chains and lost a fifth of the M6 slots to straps, and expected about 100 um of the edge. The partition of run clean-8 fills 92.7 um from the centre end, and the far half of the edge stays free.

.. list-table:: Port order along the spine edge, from the centre end
   :header-rows: 1
   :widths: 8 28 12 14 18 20

   * - order
     - group
     - ports
     - length, estimate (um)
     - from centre end, estimate (um)
     - from centre end, run clean-8 (um)
   * - 1
     - ``core_clk``, ``core_rst_n``
     - 2
     - 0.1
     - 0 to 0.1
     - 1.0
   * - 2
     - ``rd_``
     - 257
     - 15.4
     - 0.1 to 15.5
     - 1.1 to 15.1
   * - 3
     - ``lane_``
     - 278
     - 16.7
     - 15.5 to 32.2
     - 15.2 to 30.4
   * - 4
     - ``pool_``
     - 787
     - 47.2
     - 32.2 to 79.4
     - 30.5 to 73.6
   * - 5
     - ``req_``
     - 268
     - 16.1
     - 79.4 to 95.5
     - 73.6 to 88.3
   * - 6
     - ``csr_``
     - 70
     - 4.2
     - 95.5 to 99.7
     - 88.3 to 92.1
   * - 7
     - ``scan_`` (with ``scan_en``)
     - 11 (9 planned)
     - 0.5
     - 99.7 to 100.3
     - 92.2 to 92.7

Tracks of the mirrored copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A y-mirrored copy whose upper edge is at S puts a pin from local track y at S - y. With tracks at offset o and pitch p on both levels, the pin lands on a top-level track only if S = 2o modulo p. The platform's tracks have M4 at 12 nm on 48 nm and M6 at 16 nm on 64 nm. M4 then needs S = 24 nm modulo 48 and M6 needs S = 32 nm modulo 64. The two differ modulo 16 nm, their common divisor, so no S serves both layers. Both levels therefore make their own tracks with the M6 offset at 12 nm.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 22 24

   * - layer
     - pitch
     - platform offset
     - offset used
     - MX copy on track if S is
   * - M4
     - 48 nm
     - 12 nm
     - 12 nm
     - 24 nm modulo 48 nm
   * - M6
     - 64 nm
     - 16 nm
     - 12 nm
     - 24 nm modulo 64 nm
   * - both
     -
     -
     -
     - 24 nm modulo 192 nm

The south copies keep their orientation in y, so their lower edge sits on a multiple of 192 nm (y = 0.576 um, three steps in from the die edge). The north copies' upper edge is at S = 0.576 um plus two outlines of 207.900 um plus the channel. A 10 um channel would give S = 426.376 um, which is 136 nm modulo 192 nm. The floorplan script narrows the channel by 112 nm to 9.888 um, so S = 426.264 um = 2,220 x 192 nm + 24 nm. In general the channel is the widest one up to 10 um that puts S at 24 nm modulo 192 nm, and it lies within 192 nm of the limit. These are the figures of run clean-8. The floorplan check confirms the phase of all four copies, and a second check finds every pin of all four copies on a top-level track.

Spine width
~~~~~~~~~~~

The spine is sized by its vertical wiring, so we count the nets that cross each horizontal cut through it. A bus counts only where it runs across the cut. Buses that enter a partition turn east or west at their pins and do not cross the cuts beyond them. The count assumes this placement of the spine logic:

- E0, E1, the write holding register and the AHB block in the south-end block,
- E2 about 40 um south of the centre line, beside the south pair's pool pins,
- each lane's crossbar mux and E7 register beside that lane's ``lane_`` pins, so the crossbar band reaches 29 um on each side of the centre line,
- the pool first level beside each pair's pool pins, the arbiter, second level and capture register beside the north pair's pool pins,
- the output register at the north edge.

.. list-table:: Vertical nets at each cut (y from the centre line, north positive)
   :header-rows: 1
   :widths: 26 10 10 54

   * - cut
     - y (um)
     - nets
     - what crosses
   * - south edge
     - -211
     - 545
     - ports 527 (index 132, write 270, AHB 86, clocks and resets 4, scan 35), clock branches 4, spine chains 14
   * - above the south-end block
     - -150
     - 625
     - E1 to E2 requests and write data 304, stream delay line 96, register bus 170, scan 33, resets 4, clock 4, chains 14
   * - south pair's ``req_`` pins
     - -92
     - 822
     - as above less the south pair's register and scan nets, plus E2 to E3 of the south pair 280
   * - south pair's pool pins
     - -60
     - 1,614
     - E1 to E2 304, delay line 96, E2 to E3 south 280, south pool bus 792, register bus north 104, scan 16, resets 4, clock 4, chains 14
   * - crossbar band, centre line
     - -29 to 29
     - 2,290
     - rows of all four banks 1,028, delay line to the north lanes 48, E2 to E3 north 280, south pool bus 792, register bus north 104, scan 16, reset copies 4, clock 4, chains 14
   * - 20 um north of the centre
     - 20
     - 2,286
     - as in the band, less the reset copies
   * - north pair's pool pins
     - 60
     - 1,210
     - E2 to E3 north 280, south pool bus 792, register bus north 104, scan 16, clock 4, chains 14
   * - north of the capture register
     - 100
     - 925
     - output bus 787, register bus north 104, scan 16, clock 4, chains 14
   * - north edge
     - 211
     - 805
     - output bus 787, clock 4, chains 14

The south pool bus is 768 data, 15 tag, error and valid bits plus 7 control nets. The E2 to E3 bus of a pair is the common 256-bit write data and 12 request bits for each bank. The register bus is the common request (40 or 42 nets) and 32 bits of read data for each partition. Each bank's row crosses the band once, because each row must reach the lanes on the far side of the centre line.

Long vertical wires use M3, M5 and M7. We take the pitches from the kit's technology LEF and derate each layer for straps and for the router.

.. list-table:: Usable vertical tracks in the spine
   :header-rows: 1
   :widths: 10 12 14 36 14 14

   * - layer
     - pitch
     - tracks per um
     - left for long wires
     - after router (x 0.75)
     - in 80 um
   * - M3
     - 36 nm
     - 27.78
     - 50%, the rest for the spine cells' pin access
     - 10.42
     - 833
   * - M5
     - 48 nm
     - 20.83
     - 93%, straps take 7%
     - 14.53
     - 1,162
   * - M7
     - 64 nm
     - 15.63
     - 93%, straps take 7%
     - 10.90
     - 872
   * - all
     -
     - 64.24
     -
     - 35.85
     - 2,868

The router factor is the platform's global-route layer adjustment of 0.25. We let the worst cut take at most 80% of the usable tracks, which leaves the rest for the spine's local wiring at that cut (crossbar muxes, repeaters and the clock). The worst cut is the crossbar band with 2,290 nets, so the spine must be at least 2,290 / (0.8 x 35.85) = 79.8 um wide. The floorplan script takes 80 um and rounds the east copies' position up to the next 0.432 um step, which gives 80.352 um. The margin is thin, but the spine is not capped and could widen. It has not needed to. The first global route of run top-7 has no overflow on any layer and uses 40% of M3, 34% of M5 and 23% of M7 over the whole die, and the route after repair has none either.

E2 must stay south of the crossbar band. At the centre line, the E1 to E2 bus (304) would run through the band beside the south pair's returning E2 to E3 bus, for 2,594 nets (90% of the usable tracks). The floorplan check takes the band as the span of the copies' ``rd_`` and ``lane_`` pins, which in run clean-8 runs from y = 178.08 to 248.76 um, 35.3 um on each side of the centre line. All 304 E2 registers lie south of it, the northmost at y = 118.8 um. With E2 that far south, the E1 to E2 bus leaves the cuts north of it, and the E2 to E3 buses run the longer way instead. The output register also sits further south than assumed (Pipeline), but north of the capture register the 787-bit output bus crosses each cut either way, and the count there stays the same. The channels between the pairs carry no signal wiring, since all buses run in the spine.

Die
~~~

The die is two partitions and the spine wide and two partitions and the channel high. The outline was frozen from the floorplan of run top-2, whose partition outline of 208.440 um came from the first synthesis with three sets, and sign-off and the hand-off check hold the slice to it. The partition of run clean-8 is 0.54 um lower, so its die is 1.08 um lower and lies inside the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - figure
     - derivation
     - frozen (run top-2)
     - built (run clean-8)
   * - width
     - 2 partitions + spine + 0.432 um at each side
     - 368.928 um
     - 368.928 um
   * - height
     - 2 partitions + channel + south and north margins
     - 428.220 um
     - 427.140 um
   * - partition outline
     -
     - 143.856 x 208.440 um
     - 143.856 x 207.900 um
   * - spine
     -
     - 80.352 um
     - 80.352 um
   * - channel
     -
     - 9.960 um
     - 9.888 um
   * - margins, south and north
     -
     - 0.576 and 0.804 um
     - 0.576 and 0.876 um
   * - area
     -
     - 157,982 um2
     - 157,584 um2

.. list-table:: Partition placement in run clean-8 (lower-left corner of each copy)
   :header-rows: 1
   :widths: 22 20 58

   * - instance
     - orientation
     - lower-left (um)
   * - ``u_part0``
     - R0
     - 0.432, 0.576
   * - ``u_part1``
     - MY
     - 224.640, 0.576
   * - ``u_part2``
     - MX
     - 0.432, 218.364
   * - ``u_part3``
     - R180
     - 224.640, 218.364

The spine runs from x = 144.288 to 224.640 um over the full height. The index, write and AHB ports, the clocks, the resets, ``scan_en`` and the scan ports of the south copies' and the spine's chains are on the south edge within the spine's width. ``core_clk`` sits near the middle (x = 177.296 um, 7 um west of the spine's centre), so the trunk runs straight north. The output ports and the scan ports of the north copies' chains (10 to 19) are on the north edge within the spine's width. A partition's scan pins sit near the middle of its spine edge, so a north copy's ``scan_out`` pin is about 310 um from the south edge and 115 um from the north one. On the south edge its port missed the functional mode's half-period budget by 27 ps at global route (run top-6). Partitions route M1 to M6 and the top M1 to M7, and M8 and M9 carry power only.

Spare cells
-----------

Both levels carry spare cells so that a late fix can be made in the metal layers alone. They sit in small clusters near the logic they would serve, and every cluster holds the same mix, which covers the fixes this design is likely to need: a counter or register bit (the scan flop with an XOR2 or AND2), a control fix (NAND2, NOR2, inverters, AOI21, OAI21), a data bit (XOR2 and AO22) and a buffer for a net that has to travel further. The cells are ones that synthesis and repair already use, in the LVT and RVT flavours of the design, so the SLVT share does not change. The flop is the design's own scan flop (``SDFHx1_ASAP7_75t_L``).

.. table:: Cells of one cluster

   ======================= ===== =========== ===================
   cell                    count area (um2)  inputs tied to
   ======================= ===== =========== ===================
   ``TIELOx1_ASAP7_75t_L``   1     0.044     (drives the low net)
   ``SDFHx1_ASAP7_75t_L``    1     0.365     low
   ``XOR2x2_ASAP7_75t_R``    2     0.321     low
   ``AND2x2_ASAP7_75t_R``    1     0.087     high
   ``NAND2x1_ASAP7_75t_R``   2     0.175     high
   ``NOR2x1_ASAP7_75t_R``    2     0.175     low
   ``INVx1_ASAP7_75t_R``     2     0.087     one low, one high
   ``AOI21x1_ASAP7_75t_R``   1     0.117     high
   ``OAI21x1_ASAP7_75t_R``   1     0.117     low
   ``AO22x1_ASAP7_75t_R``    1     0.131     high
   ``BUFx5_ASAP7_75t_L``     1     0.117     high
   ``TIEHIx1_ASAP7_75t_L``   1     0.044     (drives the high net)
   total                    16     1.779
   ======================= ===== =========== ===================

Each cluster is two rows high and about 3.5 um wide, with its two tie cells at its ends. Every input of every spare, the flop's clock, scan enable, scan input and data included, is on one of the cluster's two tie nets, and every output is left open.

Placement
~~~~~~~~~

The clusters are spread in proportion to the logic. Each cell of the placed design was given to the unit of the first register or SRAM that its fan-out reaches, and the clusters of a unit were put at the area-weighted centres of its cells after global placement (run clean-8). The partition's bank logic lies in the two SRAM channels and east of the check column, so it gets one cluster in each. The ECC encoder and decoder lie in the middle channel and east of the check column. The spine's units follow the data path from the ingress in the south to the pool output in the north.

.. table:: Partition (``egs_part``): 16 clusters, 224 spares and 32 tie cells, 28.46 um2

   ========= ======= ============ ===============
   region    logic   clusters     corners (um)
             (um2)
   ========= ======= ============ ===============
   lane      2,528   10           (127.3, 71.5), (129.4, 93.7), (125.8, 118.1),
                                  (132.0, 139.4), (112.8, 144.2), (125.6, 167.6),
                                  (100.5, 177.0), (134.1, 190.7), (93.0, 195.7),
                                  (115.2, 196.2)
   ecc       569     2            (68.0, 121.0), (109.0, 95.2)
   bank      374     3            (22.0, 88.5), (67.0, 104.0), (116.7, 108.5)
   csr       116     1            (135.5, 55.0)
   ========= ======= ============ ===============

.. table:: Spine (``egs_top``): 15 clusters, 210 spares and 30 tie cells, 26.68 um2

   ============ ======= ========= ===============
   region       logic   clusters  corners (um)
                (um2)
   ============ ======= ========= ===============
   crossbar     1,000   4         (165.4, 191.7), (204.2, 193.7), (165.2, 229.2), (204.9, 229.7)
   pool_output  920     4         (165.2, 265.7), (200.5, 270.1), (179.4, 291.4), (195.1, 314.8)
   ingress      349     2         (180.5, 36.6), (186.9, 87.1)
   sideband     239     1         (179.7, 137.9)
   regfile      168     1         (187.0, 97.9)
   write_hold   120     1         (185.2, 30.0)
   ahb          80      1         (195.9, 38.1)
   pool_arbiter 70      1         (189.7, 255.5)
   ============ ======= ========= ===============

The counts that the floorplan check holds each level to follow from these tables: per region, each cell of the mix times the region's clusters. For example the lane holds 10 flops, 20 XOR2, 20 NAND2, 20 NOR2 and 20 inverters, and the crossbar 4 flops and 8 of each of those gates.

The corners, the mix and the cluster width are kept in ``flow/spare_cells.txt``, which the insertion and the floorplan check both read. A cluster's cells go left to right from its corner on the site grid of its row, past any tap, and into the row above once the row holds 3.5 um, so the same table gives the same sites at every stage.

Utilisation
~~~~~~~~~~~

The partition's spares add 28.46 um2, or 0.10 points of utilisation. In the final database of run clean-8 the partition stood at 58.0%, the top of its tolerance (56% with 2 points), and with the spares alone run part-16 read 58.05%, so the partition's own area had to come down first (Area by stage and origin). The spine is not capped.

How they are kept
~~~~~~~~~~~~~~~~~

The spares are inserted at the end of global placement, after the port buffers are placed, and are fixed on their sites from then on, so detailed placement and every legalisation step later places around them. The gates, the tie cells and the tie nets are dont-touch, so no repair can resize, buffer or remove them, and the ECO's threshold swaps only change cells on failing paths, which a spare never is. The flops are fixed but not dont-touch, because the clock tree builder stops at a dont-touch register. Their clock pins sit on tie nets, so the tree builder never sees them as sinks, and both scan stitching steps leave them out by name.

The timer lists a flop whose clock pin is tied as an unclocked register. The flow's setup check therefore accepts unclocked registers only where they are the clock pins of spare flops, and fails on any other. Sign-off's constraint check counts no register clock pin without a clock on the placed partition.

The floorplan check of each level finds every spare by name, and fails where one is missing, is of another cell, has left its site, is not fixed, has lost its dont-touch, or has an input off its cluster's tie net or an output connected. It prints the counts by region and cell against the table.

Using a spare flop
~~~~~~~~~~~~~~~~~~

A change that uses a spare flop cuts its clock pin from the cluster's low tie net and connects it to the nearest leaf net of the clock tree that serves the logic it joins: an ungated ``core_clk_regs`` leaf for an ordinary register, or the leaf of the unit's clock gate (``u_lane.g_set[n].u_set_gate``, ``u_bank.u_word_gate``, ``u_lane.input_clk`` and the like) where the new register must stop with its neighbours. In the partition's tree of the build of run part-16, 15 of the 16 clusters have a leaf within 8 um and an ungated leaf within 42 um. The exception is ``bank_0`` in the west SRAM channel, which holds no register, so its flop is 49 um from the nearest leaf and its gates are the ones to use there. In the spine's tree of run clean-8 every cluster has a ``core_clk`` leaf within 19 um, and ``fab_clk`` is near only in the south: 5.8 um from ``ahb_0`` and 13.0 um from ``write_hold_0``, so a fix in the fabric domain uses those two clusters.

The flop's clock pin adds about 0.5 fF to a leaf that carries eight or so registers on a BUFx8, which moves that leaf's arrival by well under a picosecond. The change is then timed like any other ECO: extraction of the changed level, its sign-off timing at every corner in both modes (which holds each port register within 5% of the period of the mean clock arrival), and flat timing across both levels. A hold miss on the new register is fixed with the cluster's own buffer or inverter pair on its data input.

The spare flops stay off the scan chains, because a chain through a flop whose clock is tied cannot shift, and because the chain lengths and the scan shift test should not depend on cells that do nothing. A change that uses a spare flop must also put it on a chain, or it adds a register that scan cannot reach. It connects the flop's scan enable to the ``scan_en`` net of a neighbouring register, cuts one link of the nearest chain (the ``QN`` of a chain flop on the same leaf and the ``SI`` it feeds) and places the spare between the two. That chain grows by one flop, to 833 in the partition against the limit of 1,000, and ``make scan-shift`` must then pass through every chain again.

Timing budget
-------------

The stage estimates are for the slow corner (SS, 0.63 V, 100 C) against 941 ps, with 30 ps of setup uncertainty and the 5% derate. Figures that include the SRAM rest on its typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - path
     - contents
     - estimate
   * - port to E0
     - index arrives 376 ps after the clock, input wire and capture register
     - about 490 ps
   * - E0 to E1
     - bank compare, priority, steering, write slot
     - about 400 ps
   * - E1 to E2
     - up to 200 um of repeated M5 and M6 wire
     - under 250 ps
   * - E2 to E3
     - up to 175 um to the far pair's ``req_`` pins and 20 um inside
     - under 250 ps
   * - E3 to E4
     - ECC encoding, up to 180 um to the farthest macro pin, macro setup of 55 ps (50 ps and 10%)
     - about 450 ps
   * - SRAM clock to E5
     - 240 ps access (218 ps and 10%), about 100 ps of channel wire, 60 ps of mux, 25 ps setup, uncertainty and derate
     - about 500 ps
   * - E5 to E6
     - syndrome, correction and uncorrectable flag, up to 200 um from the channel to the ``rd_`` corner
     - about 550 ps
   * - E6 to E7
     - ``rd_`` out, up to 125 um, 4:1 crossbar mux
     - about 350 ps
   * - E7 to E8
     - ``lane_`` in, short wire
     - about 250 ps
   * - E8 to E9
     - 32 products of 8 by 4 bits
     - about 300 ps
   * - E9 to E10
     - 24-bit prefix adder, 2-to-1 set mux with its 768-bit select fan-out
     - about 650 ps
   * - E10 to E11
     - pool group, 410 ps inside the partition and the remaining 501 ps in the spine for the mux tree and the capture register, except ``pool_valid`` with 275 ps and 636 ps
     - 911 ps budget
   * - ``pool_grant``
     - spine register to the full flags and the E10 set select, 350 ps in the spine and 561 ps inside the partition
     - 911 ps budget
   * - E11 to E12
     - capture register to the north edge, about 150 um
     - about 250 ps
   * - E12 to port
     - output register and port wire, the consumer takes 470 ps
     - 441 ps budget

The pool group was first given 200 ps inside the partition. A trial synthesis of the partition put the set-select fan-out at about 250 ps, while the south pair's path through the spine needs only about 420 ps, so the split moved to 250 ps and 661 ps. After the partition's clock tree and global route (run part-5) the pool outputs still missed 250 ps by 72 ps, mostly wire from the select copies to the sum bits, while the placed top of that time took only 264 ps from the south partition's pins to the capture register (the record of the partition's placement runs), so the split moved to 350 ps and 561 ps. In the routed top of run clean-6 the spine kept at least 149 ps of its share on the data, tag and error bits, but ``pool_valid``, which steers the capture of all 768 data bits, took up to 579 ps from the pin of ``u_part1`` to the capture register. Counted from the clock arrival that the partition's budgets use, the spine missed its 561 ps on ``pool_valid`` in every copy, by up to 66 ps, while the partition kept at least 87 ps of its 350 ps. ``pool_valid`` now has 275 ps inside the partition and 636 ps in the spine. In run clean-8 the placer's repair drove 312 of the 768 ``pool_data`` ports with a BUFx24 to make 350 ps at the 25 fF repair load, while the routed top kept at least 201 ps of the spine's share, so the data, tag and error bits now keep 410 ps inside the partition and leave 501 ps to the spine.

Flat timing of run clean-8 (both levels, extracted parasitics, propagated clocks) meets setup and hold in both modes, and the table gives the thinnest setup figures at SS. Figures on paths through the SRAMs are estimates, because the SRAMs have typical-only views.

The partition's input budgets assume each input driven by a ``BUFx2`` with no wire, and the partition's timing views give its inputs scalar constraints taken at that slew. Run clean-4 (commit 29c8326), whose partition puts an HB delay cell on 574 of its 593 input ports, missed the whole slice by 15.8 ps at SS on E2 to E3 write data of ``u_part3``: a spine buffer beside the E2 registers drives both north copies' pins, 156 um north, and the far end's 704 ps slew takes the HB4 cell from about 140 ps to 373 ps. Since commit 81df610 the views limit the slew at every data input to the kit's 320 ps, so that the top repairs those nets, and flat timing checks slew across the partition edge. The 320 ps still let the budgets' partition side fall short: in run clean-10 ``u_part2``'s ``req_write`` pin read 164.7 ps flat, its HB4xp67 took 202.8 ps against 126.0 ps at 62.4 ps in ``u_part0``, and six groups' partition side was 1.4 to 18.6 ps short of its share. The views now limit the inputs to 150 ps (``VIEW_INPUT_MAX_TRANSITION_PS``), which 131 partition pins of run clean-10's top exceeded. That limit alone left one side short: run top-9, a top built on the 150 ps views, read ``req_write`` of ``u_part3`` 4.3 ps short on the partition's side at 104.5 ps (run top-9's record), since the partition closed its side at the ``BUFx2``'s sharp edge: timed at SS with the slew set on every data input, ``req_write``'s worst input path lost 33.7 ps from an ideal edge to 100 ps. At the head the partition's repair stages read its SDCs with ``input_slew_closure`` set (``PART_REPAIR_INPUT_SLEW_CLOSURE``), which times the setup side of every data input at the views' limit (``set_input_transition -max`` at the SDC's ``input_slew_max``, 150 ps) and keeps the ``BUFx2`` for hold, where the sharp edge is the worse case; the final reports, the views and sign-off keep the ``BUFx2`` on both edges, since sign-off's ``sdc`` check wants a driving cell on both (a trial SDC without it failed there in CI's early run). The views stage fails where the SDC's figure and ``VIEW_INPUT_MAX_TRANSITION_PS`` differ. Read on run clean-11's routed partition at SS, the 150 ps edge leaves four groups short (``csr_addr`` -36.6 ps, ``csr_wdata`` -14.7, ``req_write`` -11.2, ``csr_write`` -8.4), each through an HB4xp67 at the pin, which the partition's repair stages now see, so that its side holds for any slew up to the limit that the top must meet. No build has run it through yet.

The output side had the matching fault. The views' output tables lump the partition's wire from each output's driver to its port into the pin capacitance and leave out its resistance. In run clean-4b, 182 of the 1,080 output drivers sat more than 50 um inside the partition (up to 118 um), because the placer may put a port buffer anywhere on the line from its driver to the port at the same wire length, and flat timing read up to 355 ps of slew on top cells that such outputs drive where the top's own timing read about half. Since commit e37d4ec the global placement stage moves each output's port buffer next to its port (``flow/port_buffers.tcl``), so that the buffer drives only the top's wire, as the view describes it, and the partition's own repair sees and buffers the inner wire. Run clean-5 then missed setup by 7.8 ps on ``lane_valid``, whose input buffer sat 88 um inside the partition, so that the specification's ``BUFx2`` driver drove the inner wire; since commit ece5113 the input port buffers move next to their ports too. In run clean-8 every output driver lies within 9.7 um of its port after placement and within 10.4 um in the final database, and every input's farthest cell within 8.0 and 11.3 um. With the buffer at the port its size no longer follows the inner wire, and at the specification's 5 fF repair would leave a ``BUFx2``, which the top's load slows by up to 120 ps at SS: the top's wire and pins on a partition output measured 13 fF at the median, 26 fF at the 90th percentile and 52 fF at most in run clean-4b. The partition's repair stages therefore size its outputs for 25 fF, while its views, its final reports and sign-off keep the specification's 5 fF.

.. list-table:: Worst setup slack at SS as built, run clean-8 (ps)
   :header-rows: 1
   :widths: 54 16 30

   * - path
     - slack
     - report
   * - whole slice
     - +5.6
     - flat timing
   * - every stage from the index port to the lane input, for each of the 16 pairs (worst at E5 to E6 in every pair)
     - +11.7
     - flat timing
   * - E10 accumulate (``u_lane.operand_select`` to the set sums)
     - +5.6
     - the partition's sign-off
   * - pool group at the partition's pins, against its 350 ps (275 ps for ``pool_valid``)
     - +15.2
     - the partition's sign-off
   * - ``pool_valid`` to the capture register (E11), worst copy (``u_part0``)
     - +44.6
     - flat timing, through the copies' pins
   * - worst path of the top, E6 to E7 (``u_sideband`` to ``u_crossbar``)
     - +14.1
     - the top's sign-off

Hold at FF is thinnest at +5.2 ps over the whole slice in flat timing, +5.8 ps in the top's sign-off and +12.8 ps in the partition's sign-off of run clean-8.

The two paths that the requirements name as single-cycle, the SRAM read into E5 and the accumulate at E10, close with little to spare, and the E8 to E9 estimate was low. In run part-9 that path takes 836 ps from the launching clock pin to the product register. Of that, 143 ps is the buffer tree that carries one multiplicity bit to its 59 loads, and the capture clock arrives 65 ps before the launch clock. The south pair's pool path through the spine, which the placed top had put at 264 ps, took 495 ps from the ``pool_valid`` pin of ``u_part0`` to the capture register in run top-7, and 519 ps from that pin and 579 ps from the pin of ``u_part1`` in run clean-6.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is closed alone, so each port group gets a share of the cycle, measured from the clock edge at the mean register arrival. Every port but the shown set and ``pool_grant`` is registered inside the partition, and there each side gets half the period. Where the routed top of run clean-6 showed that the spine needed more than its half, the partition keeps less (``req_wdata``, ``csr_addr`` and ``scan_out`` in the ``func`` mode). ``lane_valid`` also enables the lane input gate, whose clock arrives about 160 ps before the mean, so the partition keeps more of it, and the shown set's data keeps 410 ps because the spine of run clean-8 used at most 360 ps of its 561 ps. The read outputs, ``pool_filled`` and the shown set's data, tag and error bits are held 40 ps after the partition's clock in both modes, because the spine captures them up to 37 ps after the partition's mean arrival. In the ``shift`` mode the chains' ends at a copy's ``scan_in`` and ``scan_out`` run straight to the slice's scan ports, whose own budget gives the chip half the period, so the spine gets 6000 ps of them. The budgets must hold in all four placements, mirrored ones included.

Both sides are held to the budgets. The partition's sign-off times its own side. The top's stages read budget views of the partition (``TOP_BLOCK_VIEW_KIND``, written by ``scripts/view_budget.py`` with the partition's views), in which each output changes no earlier and no later, and each input is required no later and held no shorter, than the budget gives where that is later than the partition's real timing. The budget counts from the copy's clock pin plus the partition's own mean insertion from its pin, late for setup and early for hold (292.1 ps at SS and 154.8 ps at FF for run clean-8's partition). The top's repair therefore keeps the spine's side of every budget and cannot spend what the partition leaves unused. ``make budget-check``, one of the own checks, splits the flat slack through each copy's pins at the copy's edge in both modes and fails where either side is short.

.. list-table::
   :header-rows: 1
   :widths: 30 9 12 12 12 25

   * - group
     - direction
     - at the pin by
     - partition's share
     - spine's share
     - flat setup / hold, worst of four placements (ps)
   * - ``req_valid``, ``req_write``, ``req_row``, ``lane_`` but ``lane_valid``, ``csr_valid``, ``csr_write``, ``csr_wdata``, ``core_rst_n``, ``scan_en``, ``scan_in``
     - in
     - 470.5 ps
     - 440.5 ps
     - 470.5 ps
     - +75.7 / +37.2
   * - ``lane_valid``
     - in
     - 400 ps
     - 511 ps
     - 400 ps
     - +286.1 / +146.4
   * - ``req_wdata``
     - in
     - 556 ps
     - 355 ps
     - 556 ps
     - +91.5 / +86.9
   * - ``csr_addr``
     - in
     - 486 ps
     - 425 ps
     - 486 ps
     - +176.5 / +116.5
   * - ``csr_rdata``
     - out
     - 440.5 ps
     - 440.5 ps
     - 470.5 ps
     - +235.4 / +112.5
   * - ``rd_``, ``pool_filled``
     - out
     - 440.5 ps, held 40 ps after the clock
     - 440.5 ps
     - 470.5 ps
     - +139.2 / +77.7
   * - ``scan_out``, ``func`` mode
     - out
     - 260 ps
     - 260 ps
     - 651 ps
     - +114.4 / +103.2
   * - ``pool_data``, ``pool_bag``, ``pool_error``
     - out
     - 410 ps, held 40 ps after the clock
     - 410 ps
     - 501 ps
     - +236.3 / +28.7
   * - ``pool_valid``
     - out
     - 275 ps
     - 275 ps
     - 636 ps
     - +44.6 / +121.9
   * - ``pool_grant``
     - in
     - 350 ps
     - 561 ps
     - 350 ps
     - +87.2 / +96.6

The shares of each row add up to the period less the 30 ps uncertainty. In the ``shift`` mode every port gets half the 10 ns period each way but ``scan_in`` and ``scan_out``, where the spine gets 6000 ps and the partition 3970 ps. The budgets are set in the partition's SDC, and the partition's sign-off configuration holds the SDC to them.

Flat timing across both levels decides whether the budgets hold in the slice. The last column gives the worst setup slack at SS and hold slack at FF of the paths through each group's pins in the ``func`` mode, over the four copies of run clean-8. Setup through ``scan_in`` is not constrained in that mode. The thinnest are ``pool_valid`` in ``u_part0`` for setup (+44.6 ps) and ``pool_data`` in ``u_part3`` for hold (+28.7 ps). The integration notes (Partition port budgets) give every group and copy.

Estimates and measured figures
------------------------------

The estimates in this plan come from counting the registers and buses of the pipeline, from the kit's LEF and Liberty, or from the requirements, and each derivation is kept beside the figure that the build gives. The measured figures name their runs. Run clean-8, one ``make signoff`` from a clean checkout of commit c090f8d, is the build of release 1.2, and the as-built figures come from it. Figures of earlier runs (part-9, part-10, top-7 and the clean builds before run clean-8) stay where they explain a decision. Figures on paths through the SRAMs rest on their typical-only timing views with a 10% derate and remain estimates.
