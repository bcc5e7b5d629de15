Raichur-EGS integration notes
=============================

Raichur-EGS is handed to chip integration as one hard block, ``egs_top``, with its four bank partitions (``egs_part``) inside. The chip places 64 copies. Each copy has its own AHB-Lite slave with a 12-bit address space, so the chip's bus decodes ``ahb_hsel`` for each copy. The ports, registers and reset behaviour are specified in the interface specification, and the design and its floorplan in the plan. The figures in these notes come from run clean-8, one ``make signoff`` from a clean checkout of commit c090f8d, which gave SIGNOFF PASS at both levels, unless a sentence names another run.

Views
-----

``make handoff`` collects the views below from the final databases in ``build/`` into ``build/handoff/``, writing the flat netlist and the top's abstract on the way, and lists the SHA-256 of every file in ``MANIFEST.txt``. Before it builds anything, ``make signoff`` writes ``build/build_record.txt`` with the commit it builds from and whether the tree held changes that were not committed (listed by path), and once both levels are built it adds the SHA-256 of each level's ``6_final.odb`` and ``6_final.def``. ``make handoff`` fails when that record is missing or when a final database no longer matches its sum, so a build that was changed after sign-off cannot be handed off under the commit of another. The manifest names the build commit and its tree state, the commit at which ``make handoff`` ran and whether the flow's SDCs still equal those of the build commit, and, as comment lines, the sums of the final databases. The databases themselves are not delivered, but a metal-only change must start from the databases with these sums.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - view
     - use
     - file in the hand-off
   * - GDS of ``egs_top``, partitions merged in
     - chip assembly, DRC and LVS
     - ``egs_top.gds``
   * - LEF abstract of ``egs_top``
     - chip floorplan and routing
     - ``egs_top.lef``, written by OpenROAD's ``write_abstract_lef`` from the final top database
   * - GDS and LEF abstract of ``egs_part``
     - reuse of the partition, checks of the merge
     - ``egs_part.gds``, ``egs_part.lef``
   * - Liberty of ``egs_part`` at SS, TT and FF
     - timing of the top by its blocks
     - ``egs_part_ss.lib``, ``egs_part_tt.lib``, ``egs_part_ff.lib``, written one session a corner from the routed partition, without a driving cell, with a ``max_transition`` on every data input (from commit 81df610: the inputs' constraints are scalars taken at the SDC's driving cell, so the chip must hold the slew at the pin; 320 ps up to release 1.2, 150 ps at the head since run clean-10, and at the head the partition's repair closes the setup side of its input budgets at that slew, while its delivered SDCs keep the ``BUFx2`` driving cell, the plan's Partition port budgets), and ``egs_part_<corner>_early.lib`` with each output's early arrival, for hold (read with ``read_liberty -min``)
   * - final netlists of both levels and the flat slice
     - gate simulation, equivalence, chip timing
     - ``egs_top.v``, ``egs_part.v``, ``egs_top_flat.v``
   * - SPEF of each level at SS, TT and FF
     - flat timing in the chip
     - ``egs_top_<corner>.spef``, ``egs_part_<corner>.spef``
   * - SDC of each level for the ``func`` and ``shift`` modes
     - chip timing, and the budgets below
     - ``egs_top_<mode>_<corner>.sdc``, ``egs_part_<mode>_<corner>.sdc``, with the port reference named (Port timing)

No timing model of ``egs_top`` itself is handed off, so the chip times the slice flat from its netlists, SPEF and SDC. ``make handoff-timing`` checks the copies against the manifest, holds the GDS inside the frozen outline (Floorplan) and runs flat timing on the delivered files in both modes. On the hand-off of run clean-2 it passed, with no negative slack in either mode, and on the hand-off of run clean-6 (commit ece5113, tree clean) it passed with no negative slack and no slew or capacitance violator in either mode. The hand-off of run clean-8 was written at commit 33d2c21 (tree clean), which differs from c090f8d only in the run records and one make target of a fault test. There the delivered SDCs gave every endpoint the same slack as the flow's SDCs at SS, TT and FF in both modes, and flat timing at SS and FF read no negative slack and no slew or capacitance violator in either mode.

The SRAM macros are the kit's ``fakeram_256x128`` and ``fakeram7_256x32``. Their timing views are typical only and the partition's SDC derates them by 10%, so every timing figure that passes through them is an estimate. The kit has no layout for them either. The GDS holds each as an empty cell of its name, and the partition's DRC and LVS take them as their LEF pins.

Clocks and resets
-----------------

The chip provides two clocks, asynchronous to each other, and one reset synchronous to each.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - port
     - frequency
     - notes
   * - ``core_clk``
     - 1.0625 GHz (941 ps)
     - enters on the south edge within the spine (x 177.296 um) and runs north as a trunk to the root near the spine centre
   * - ``fab_clk``
     - 500 MHz (2 ns)
     - clocks only the AHB block at the south end
   * - ``core_rst_n``
     - synchronous to ``core_clk``
     - active low, from the chip's reset controller
   * - ``fab_rst_n``
     - synchronous to ``fab_clk``
     - active low, the same reset that the AHB master sees

In the ``shift`` mode both clocks run at 10 ns (100 MHz).

Reset lengths
~~~~~~~~~~~~~

Every reset in the slice is synchronous, so a clock must run while its reset is asserted. ``core_clk`` must also run during a fabric reset, because the core half of the AHB crossing is reset on that clock, while ``fab_clk`` need not run during a core reset. Let n be the first edge at which a reset port is sampled low and k the first edge after it at which it is sampled high. The spine is then held in reset at ``core_clk`` edges n+2 to k+1, the partitions at n+5 to k+4 and the AHB slave at ``fab_clk`` edges n to k-1 (the interface specification, Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - reset
     - hold for at least
     - because
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (sampled low at edges n to n+3)
     - the spine's pool arbiter must still be in reset at edge n+5, where the partitions' reset clears their full accumulator sets
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles (16 ns), with ``core_clk`` at 941 ps
     - the reset must reach the core half of the crossing before the slave can load a new transfer over the one that the core half may still issue

``core_rst_n`` is registered on entry and passes one tree stage before it reaches the spine's flops. Each partition gets its own copy from a register beside its pins and adds its own entry register and tree stage, so its reset comes three edges after the spine's. One reset edge is enough to clear each register, because every clock gate opens while its reset is asserted. The minimum length comes from the three edges between the levels. Up to edge n+5 a lane can still hold a full set from before the reset and show it on ``pool_valid``. If the arbiter is out of reset at that edge, it grants the set, and a bag from before the reset leaves on the output stream after the reset. The spine must therefore be held up to edge n+5 (k+1 at least n+5), which takes four edges sampled low.

``fab_rst_n`` resets the AHB slave directly, so slave and master leave reset at the same edge. A registered copy of it passes a two-flop synchronizer into ``core_clk`` and resets the core half of the crossing, and clears its acknowledge, 3 to 4 ``core_clk`` edges after ``fab_clk`` edge n. Until then the core half can still issue the request that it holds, with the address and data that the slave holds for it, so the slave must not load a new transfer before that. An access that the core half issued before its reset is completed by the register file from the values that it captured at issue, and its response is dropped. The 16 ns keep the slave in reset well past the 4 ``core_clk`` cycles (3.8 ns) that the core half needs. With a slower ``core_clk``, ``fab_rst_n`` must also last at least 4 ``core_clk`` cycles.

During operation the resets can be asserted in any order and overlap (the interface specification, Both resets). At power-up and after a scan test, however, the flops of the AHB slave and of the core half of the crossing hold an arbitrary state, which can include a request that no master made, and the core reset does not clear them. ``core_rst_n`` must then be released no earlier than ``fab_rst_n``, so that the crossing is quiet before the core domain leaves reset. Otherwise such a request can write an ``ECCINJ`` register after the core reset has ended, and the setting stays until the next core reset.

One reset alone
~~~~~~~~~~~~~~~

The table gives what the slice's neighbours see when one reset is asserted while the other port stays high, with n and k as above. Most of it is stated in the interface specification, Core reset and Fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - interface
     - ``core_rst_n`` alone
     - ``fab_rst_n`` alone
   * - AHB-Lite master
     - The port keeps answering. An access ends with ERROR after its wait states if a spine or partition flop is held in reset (edges n+2 to k+4) at any edge from its issue in the core half to the capture of its response (both edges as in the interface specification, AHB-Lite responses). A read then returns 0, and a write may or may not have taken effect. Other accesses answer as usual.
     - The master is in reset with the slave. From edge n the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY, and a transfer in flight gets no response. The first address phase after the reset (ending at edge k+1) is served.
   * - AHB crossing in flight
     - The core half runs on the fabric reset, so it finishes its handshake. Its in-reset bit turns the response into ERROR.
     - The core half can still issue its request until the reset reaches it, 3 to 4 ``core_clk`` edges after edge n, and then drops it. An access that it has issued is completed by the register file from the values captured at issue, so a write takes effect whole or not at all, and no response reaches the master.
   * - write stream
     - ``wr_ready`` is low in every cycle that ends at an edge from n+2 to k+1. A write is stored whole if ``wr_ready`` is sampled high again after its handshake at edge n+1 or earlier, which means that it passed its E1 slot by edge n. A write still held then, one taken at edge n+1 included, is lost and must be sent again. The first write after the reset can be taken at edge k+2.
     - not affected
   * - index streams
     - Indices sampled at edges n+2 to k+1 are ignored and not counted, and every lookup in flight is lost. The first index sampled at edge k+2 or later starts a new bag.
     - not affected
   * - output stream
     - A bag that is in the output register by edge n+1 is still sent (``out_valid`` sampled high at edge n+2 at the latest). ``out_valid`` then stays low until a bag pooled after the reset is sent, and every other bag from before the reset is lost.
     - not affected
   * - state that survives
     - Table contents and all ``fab_clk`` state, with the core half of the crossing. The drop, ECC and discarded-bag counters and ``ECCINJ`` are cleared, and ``ID`` and ``PARAMS`` are constants.
     - Table contents, the pipelines, the counters and ``ECCINJ``. The slave's transfer state and the core half of the crossing are cleared.

Port timing
-----------

The budgets are the specification's limits. They count from the mean clock arrival at the slice's own registers, not from the clock port. A chip register that exchanges data with a port must therefore be clocked at that arrival, and the chip's clock tree sees each copy's clock port as a sink with that insertion delay. Minimum delays are 0 on all ports, and each input is driven by a ``BUFx2_ASAP7_75t_R``. Both SDCs put 30 ps of setup and 8 ps of hold uncertainty on every clock, with derates of 0.95 (early) and 1.05 (late).

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - ports
     - clock
     - budget
     - notes
   * - ``idx_valid``, ``idx_data``
     - ``core_clk``
     - input 376 ps
     - the stream unit is adjacent
   * - ``wr_valid``, ``wr_bank``, ``wr_row``, ``wr_data``
     - ``core_clk``
     - input 423 ps
     -
   * - ``wr_ready``
     - ``core_clk``
     - output 470 ps
     - the producer is across a channel
   * - ``out_valid``, ``out_lane``, ``out_bag``, ``out_error``, ``out_data``
     - ``core_clk``
     - output 470 ps
     - the consumer is across a channel
   * - ``ahb_`` inputs and outputs
     - ``fab_clk``
     - 1.1 ns each way
     -
   * - ``core_rst_n``
     - ``core_clk``
     - input, half the period
     -
   * - ``fab_rst_n``
     - ``fab_clk``
     - input, half the period
     -
   * - ``scan_en``, ``scan_in[25:0]``, ``scan_out[25:0]``
     - ``core_clk``
     - half the period each way
     - in ``func`` the SDC sets ``scan_en`` to 0 and cuts the setup check from ``scan_in``
   * - ``scan_in[26]``, ``scan_out[26]``
     - ``fab_clk``
     - half the period each way
     - in ``func`` the SDC cuts the setup check from ``scan_in``
   * - every port in ``shift``
     - both
     - half of 10 ns each way
     -

The SDCs load each port group"), down to the end of the
.. table "Port loads in the SDCs". Only the paragraph's last two sentences and the
.. table's last two rows change.

The SDCs load each port group with the wire to its partner. The chip may order the partner's pins differently, so that wire is taken as the span of the group's pins along the die edge, plus the 10 um channel where the partner is across one, at the top's largest fitted wire capacitance (M6, 0.218 fF/um). The specification places the index streams' unit next to the slice and the output stream's consumer across a channel, and we take every other group across a channel too. On an input the wire loads the partner's ``BUFx2``. An output also drives one ``BUFx2`` input (0.51 fF) and keeps at least the specification's 5 fF, which is the load of the AHB outputs and ``scan_out``. The spans were measured on the routed top of run clean-8. ``wr_ready`` and the AHB outputs sit among the inputs of their bus and take the bus's span, and ``scan_out`` takes the longer of its two runs, the 17 pins on the south edge.

.. list-table:: Port loads in the SDCs
   :header-rows: 1
   :widths: 40 16 22 22

   * - ports
     - pin span
     - partner
     - load
   * - ``idx_valid``, ``idx_data``
     - 7.2 um
     - next to the slice
     - 1.57 fF
   * - ``wr_valid``, ``wr_bank``, ``wr_row``, ``wr_data``
     - 14.7 um
     - across a channel
     - 5.38 fF
   * - ``ahb_`` inputs
     - 4.7 um
     - across a channel
     - 3.20 fF
   * - ``core_rst_n``, ``fab_rst_n``, ``scan_en``, ``scan_in``
     - 1.8 um
     - across a channel
     - 2.57 fF
   * - ``out_valid``, ``out_lane``, ``out_bag``, ``out_error``, ``out_data``
     - 43.1 um
     - across a channel
     - 12.09 fF
   * - ``wr_ready``
     - 14.7 um
     - across a channel
     - 5.89 fF
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 4.7 um
     - across a channel
     - 5 fF (derived 3.71 fF)
   * - ``scan_out``
     - 1.8 um
     - across a channel
     - 5 fF (derived 3.08 fF)

Every top port meets one buffer of the slice next to it (``flow/port_buffers.tcl``, as in the partition): an input drives that buffer's pin, and an output is driven by that buffer, which the flow's repair sizes for the load above. The final stage reports the distance from each port to its driver or farthest cell (``final_port_cells.txt``). In run clean-8 every output port lies within 4.5 um of its driver (1.7 um at the median) and every input port within 7.2 um of its farthest cell (3.7 um at the median).

The table below gives the mean arrival, and how far the port registers lie from it, as the sign-off clock check of run clean-8 read them. For example, at SS a chip register that launches an index must be clocked 511.6 ps after the edge at the slice's ``core_clk`` port, and its data may then take 376 ps to the port. Index data must not be launched earlier than that arrival, because the index inputs carry the top's thinnest hold (+5.8 ps at FF on ``idx_data[89]``).

.. list-table:: Mean clock arrival at the spine's registers, run clean-8 (ps)
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - clock
     - SS
     - TT
     - FF
     - port registers from the mean at SS
   * - ``core_clk``
     - 511.6
     - 382.8
     - 311.4
     - at most 19.5 (limit 47.05)
   * - ``fab_clk``
     - 75.7
     - 54.2
     - 42.6
     - at most 0.9 (limit 100)

The delivered SDCs name this reference as a register clock pin (``-clock core_clk -reference_pin`` with that pin), so they load in a plain OpenSTA or OpenROAD session with nothing else sourced. The flow's own SDCs take the reference from a procedure of the sign-off command (``at_mean_arrival``), and ``make handoff`` resolves it as sign-off does: on the final netlist with the extracted parasitics and propagated clocks of each corner, the top with the partition's timing view of that corner. The reference is the clock pin of the spine register whose latency, taken midway between its early and late arrival, is nearest the mean of all the spine's registers. The partitions' registers are not part of that mean, because the top is timed with the partition's views, which contain no registers, and flat timing across both levels leaves them out in the same way, so each port path carries the same budget there. The nearest register can differ between corners, so each level and mode is delivered as one SDC per corner (``egs_top_func_ss.sdc``, for example), and a chip session must read the SDC of its own corner. A delivered SDC keeps the flow's text and comments, and its header names the chosen pin with its latency and the mean. ``make handoff-timing`` reads each delivered SDC in a session that has not loaded the procedure, and requires every endpoint's worst setup and hold slack to equal the slack that the flow's SDC gives on the same netlist and parasitics, at SS, TT and FF in both modes. Sign-off extracts the parasitics again and can pick another register, within a fraction of a picosecond of the delivered reference's latency. Before the clock tree is built, the flow's SDCs count the delays from the ideal clock edge. In run top-4 at FF a mean over the registers of both levels chose a register 21 ps earlier, and the index inputs' hold read 21 ps worse with it.

In run clean-8 each corner picked the registers below, the same in the ``func`` and ``shift`` modes. The latency of each lies within 0.005 ps of the mean.

.. list-table:: Reference clock pins of the delivered SDCs, run clean-8
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - level
     - clock
     - SS
     - TT
     - FF
   * - ``egs_top``
     - ``core_clk``
     - ``u_pool_output.capture_data[730]$_DFF_P_/CLK``
     - ``u_crossbar.g_lane[1].row_q[236]$_SDFF_PP0_/CLK``
     - ``u_pool_output.capture_data[250]$_DFF_P_/CLK``
   * - ``egs_top``
     - ``fab_clk``
     - ``u_ahb_slave.phase[0]$_DFF_P_/CLK``
     - ``u_ahb_slave.hold_wdata[5]$_DFFE_PP_/CLK``
     - ``u_ahb_slave.hold_wdata[12]$_DFFE_PP_/CLK``
   * - ``egs_part``
     - ``core_clk``
     - ``u_lane.g_set[2].sum[7]$_DFF_P_/CLK``
     - ``u_lane.g_set[2].sum[167]$_DFF_P_/CLK``
     - ``u_lane.g_set[0].sum[709]$_DFF_P_/CLK``

The index ports go straight into capture registers, and the outputs leave registers (``wr_ready`` through one AND gate), so the port paths stay short and sit at the south and north ends of the spine. Every path between the two clocks ends in a two-flop synchronizer or in held AHB data, and the SDCs bound these paths to one core period without clock latency and drop their hold check.

Partition port budgets
----------------------

Each partition is closed alone against budgets at its ports, and the same budgets must hold in all four placements (Floorplan). Like the slice's own, they count from the mean clock arrival at the registers. Every port but the shown pool set and ``pool_grant`` meets a register just inside the partition, so each side gets half the period. Where the routed top of run clean-6 showed that the spine needed more than its half, the partition keeps less: 355 ps of ``req_wdata``, 425 ps of ``csr_addr`` and, in the ``func`` mode, 260 ps of ``scan_out``. The shown set leaves the set registers through the set-select mux and keeps 350 ps inside the partition, except ``pool_valid``, which steers the spine's capture of all 768 data bits and keeps 275 ps, and ``pool_grant`` arrives 350 ps after the clock. The read outputs, ``pool_filled`` and the shown set's data, tag and error bits are held 40 ps after the partition's clock (``-min -40``), because the spine captures them up to 37 ps after the partition's mean arrival. In the ``shift`` mode every port gets half of 10 ns each way. The derivation is in the plan, Partition port budgets, and sign-off holds the partition's SDC to these budgets.

The table below sets each budget beside the slack that flat timing across both levels reads through each copy's pins, and ``make budget-table RUN=NAME`` regenerates it from the build's final netlists and parasitics. Setup through ``scan_in`` is not constrained in the ``func`` mode, because the slice's SDC cuts the setup check from its ``scan_in`` ports, and scan shift is timed in the ``shift`` mode. ``csr_addr[3:2]`` are held at 0 by the spine's register file, and the ``csr_wdata`` bits that ECCINJ does not have are not read, so those bits have no timed path.

Each partition port meets one buffer of the partition next to it (from commit ece5113, ``flow/port_buffers.tcl``): an input drives that buffer's pin, and an output is driven by that buffer, so the views' pin capacitances and output tables describe the port itself and not a wire inside the partition. The budgets assume the specification's 5 fF on each output, while the partition's repair sizes its output buffers for 25 fF, which is about the 90th percentile of the top's load on a partition output (run clean-4b: median 13 fF, largest 52 fF).

.. include:: budget_table.rst

Scan
----

Scan is full, with 27 chains that each stay on one clock. Each partition's five chains come out on top ports of their own, and the spine has six ``core_clk`` chains and one ``fab_clk`` chain. The flop counts are those that the scan-shift check traced in run clean-8, which delivered a pattern through every chain.

.. list-table::
   :header-rows: 1
   :widths: 12 36 14 14 12 12

   * - chains
     - ports
     - flops in
     - clock
     - flops each
     - edge
   * - 0 to 4
     - ``scan_in[0]`` to ``scan_in[4]``, ``scan_out[0]`` to ``scan_out[4]``
     - ``u_part0``
     - ``core_clk``
     - 832
     - south
   * - 5 to 9
     - ``scan_in[5]`` to ``scan_in[9]``, ``scan_out[5]`` to ``scan_out[9]``
     - ``u_part1``
     - ``core_clk``
     - 832
     - south
   * - 10 to 14
     - ``scan_in[10]`` to ``scan_in[14]``, ``scan_out[10]`` to ``scan_out[14]``
     - ``u_part2``
     - ``core_clk``
     - 832
     - north
   * - 15 to 19
     - ``scan_in[15]`` to ``scan_in[19]``, ``scan_out[15]`` to ``scan_out[19]``
     - ``u_part3``
     - ``core_clk``
     - 832
     - north
   * - 20 to 24
     - ``scan_in[20]`` to ``scan_in[24]``, ``scan_out[20]`` to ``scan_out[24]``
     - spine
     - ``core_clk``
     - 773
     - south
   * - 25
     - ``scan_in[25]``, ``scan_out[25]``
     - spine
     - ``core_clk``
     - 774
     - south
   * - 26
     - ``scan_in[26]``, ``scan_out[26]``
     - spine (AHB slave)
     - ``fab_clk``
     - 81
     - south

Each scan flop passes its inverted output to the next, so a chain with an odd number of flops (20 to 24 and 26) inverts its pattern. ``scan_en`` selects the shift path of every scan flop, opens every clock gate and holds the SRAM enables low, so a shift neither reads nor writes a row. It reaches those pins without a register, so in functional operation it must be held at 0, without glitches, for the whole time. Each ``scan_in`` bit drives only the first flop of its chain and may be held at any constant value in functional operation. Each ``scan_out`` follows the last flop of its chain and toggles with it, so it carries no meaning outside a shift.

Capture cycles run with ``scan_en`` at 0, when the SRAM enables follow whatever the shift left in the banks' request registers, so a scan test can write rows. After a scan test both resets must be applied, in the order given under Reset lengths, and the tables loaded again.

Power
-----

The slice has one supply pair, ``VDD`` and ``VSS``, joined to the chip on the M9 mesh. The IR analysis assumes bumps on a 50 um pitch for each rail over the block (63 for VDD and 56 for VSS, listed in ``signoff/egs_top_bumps.toml``), each a 16 um pad on the M9 straps. The static IR drop limit is 3% per rail in all, shared out as 1.0% inside each partition and 2.0% from the bumps to the partition pins and the spine's cells (the plan, Power).

.. list-table:: Sign-off power and static IR drop
   :header-rows: 1
   :widths: 20 12 28 13 13 14

   * - level
     - run
     - power at TT, workload
     - drop, VDD
     - drop, VSS
     - limit
   * - ``egs_part``
     - clean-8
     - 78.3 mW (63.9 mW in the macros)
     - 0.52%
     - 0.40%
     - 1.0%
   * - ``egs_top``
     - clean-8
     - 328.9 mW
     - 1.21%
     - 1.27%
     - 2.0%

The power is that of the sign-off power check, on the testbench's sustained workload in the ``func`` mode. Its activity comes from a simulation without cell delays, so glitch power is left out. The top counts each copy with the 78.3 mW of the partition's own run, which leaves 15.6 mW for the spine, and the slice draws 470 mA at 0.7 V. The two levels' drops add up to at most 1.73% (VDD). Power and IR analysis add 3 mW for each ``fakeram_256x128`` and 1 mW for each ``fakeram7_256x32`` to what the macros' Liberty files give, as if each macro read in every cycle (28 mW per partition, 112 mW for the slice). The macro share and the drops are therefore estimates.

Floorplan
---------

The outline of the slice is frozen at 368.928 x 428.220 um (157,983 um2), the die-area goal of the slice's limits. The die of run clean-8 is 368.928 x 427.140 um with its lower-left corner at the origin, 1.080 um lower than the frozen outline, because each partition is two rows (0.540 um) lower than its own frozen outline of 143.856 x 208.440 um. The LEF abstract gives the die of the final database, so the die of a later build may differ, but it stays within the frozen outline.

The four copies are placed R0 (``u_part0``, south-west), MY (``u_part1``, south-east), MX (``u_part2``, north-west) and R180 (``u_part3``, north-east) around a vertical spine of 80.352 um, with a channel of 9.888 um between the pairs. The index, write and AHB ports, both clocks, both resets, ``scan_en`` and the scan ports of chains 0 to 9 and 20 to 26 are on the south edge within the spine's width. The output ports and the scan ports of chains 10 to 19 are on the north edge within the spine's width. The partitions route M1 to M6, the top M1 to M7, and M8 and M9 carry power only.

The floorplan note (Raichur-EGS floorplan) gives the port positions, the copies' outlines and pins, the channels and margins, the macro placement, the keep-outs, the power grid, the bumps and the clock entry in tables generated from the final databases.

Open items
----------

- Release 1.2 delivers the hand-off of run clean-8, release 1.1 delivered that of run clean-6, and release 1.0 the views of run clean-2, whose partition's final database read 58.1% utilisation against the 56% target with its 2-point tolerance, whose views carry no slew limit on their inputs, and whose flat netlist reads 389 slew violators at SS on the nets that cross the partition edge. The hand-offs of runs clean-6 (commit ece5113) and clean-8 (commit c090f8d) have the input slew limit, a partition buffer next to every port and no flat slew violator.
- In the views of runs up to clean-4b, the output transition tables lump the partition's wire from each output driver to its port into the pin capacitance: 182 of the 1,080 output ports had their driver more than 50 um inside (up to 118 um), and on six top nets that such outputs drive, flat timing read up to 355 ps of slew at SS where the top's timing with the views read about half (run clean-4b). The partition of commit ece5113 puts a buffer next to every port (Partition port budgets).
- In the routed top of run clean-8 the spine's side of two partition budgets is short, while the flat slack through the pins stays positive: ``pool_valid`` by 27.3 ps in ``u_part0`` and 4.1 ps in ``u_part2`` of its 636 ps, and ``csr_wdata`` by 40.5 and 38.7 ps in the north copies of its half period (Partition port budgets). The budgets were moved once, from the routed top of run clean-6, and the top's own repair follows the partition's real arrival rather than its budget, so the spine's side moves with each build.
- The SRAM views are typical only and the macros have no layout (Views).
- The bumps are an assumption of the IR analysis until the chip's bump map is known. Another bump map needs ``make bumps`` and a new IR run.
- Sign-off DRC ran on sampled windows (319 of 1,591 on the top and 63 of 315 on the partition in run clean-8), and LVS traced the metal and vias to the cells' pins without extracting devices, because the kit has no LVS deck. The kit has no antenna rules. The chip's DRC and LVS of the merged GDS must cover the rest.
