Raichur-EGS design review
=========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a fault shown by a failing case, with the fix that went into the plan and the specification. R1 to R6 and m1 to m13 came from that review. R7 to R10 came from a further pass over the plan and were fixed in the specification. R11 and m14 to m16 were found while the floorplan and budgets were derived.

Bench runs are named by their plusarg. The last column names the run or check that must show each case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - R1
     - The pool handshake loop was one register longer than the skip rule allowed, because every partition port was to be registered. (a) One bag closes on lane 2 with the other lanes idle. A registered ``pool_grant`` keeps ``pool_valid`` high two cycles after the grant, lane 2 is granted again and the bag leaves twice. (b) Four lanes close 4-lookup bags at one edge. The last lane learns of its grant a cycle late, finds both sets full and loses a legal bag in every round.
     - serious
     - The pool group leaves the set registers through the set mux with no port register, and ``pool_grant`` drives the full flags and the E10 set select directly. The loop is two registers.
     - ``+test=latency`` (case a, one bag at a time on every lane, each reported once), ``+test=conflicts`` (case b for many rounds, lane 3 last on every tie), ``+test=bags``, flat timing of ``pool_grant`` in all four placements
   * - R2
     - A ready output stayed high into the first edge at which its logic was held in reset. With ``wr_valid`` and ``wr_ready`` high as the core reset reaches the holding register, the producer retires the write while the register takes its reset value, so the write is lost.
     - serious
     - ``wr_ready`` is the empty flag ANDed with the registered reset that the holding register sees.
     - ``+test=core_reset`` (reset at each offset around a write handshake)
   * - R3
     - A core reset during an AHB crossing gave wrong read data with OKAY. A read of a partition counter has raised the acknowledge when ``core_rst_n`` falls, the reset clears the acknowledge and the read hold register, and the master gets zero or torn data, or a second access after the reset.
     - serious
     - The core half of the crossing is reset only by the synchronized fabric reset, finishes each handshake it started, and marks a request met during core reset with an in-reset bit that becomes ERROR.
     - ``+test=core_reset``, ``+test=both_resets`` (reset in each ``fab_clk`` cycle of a read and of a write)
   * - R4
     - The first index after a core reset could be taken or ignored, depending on synchronizer settling. With ``core_rst_n`` released 20 ps before an edge, a bag's first index is taken in one run and ignored in another, and the bag is pooled one row short with ``out_error`` clear.
     - serious
     - Both reset ports are synchronous to their clocks with an input budget of half the period, and each reset acts and ends a stated number of edges after the port.
     - ``+test=core_reset``, ``+test=both_resets`` (indices at the last ignored and the first taken edge), port budgets of the reset ports in sign-off
   * - R5
     - The spine's wiring was counted at the centre line only. 20 um north of the centre the output bus ran north beside the north pool bus running south, about 2,535 vertical nets against about 3,600 usable tracks in 80 um, before the crossbar's own wiring.
     - serious
     - The arbiter, the second mux level and the capture register sit beside the north pair's pool pins, so the north sets stay north. The plan counts all cuts (2,286 nets at that cut now).
     - first top-level global route, run record with congestion and overflow per layer in the spine
   * - R6
     - The y-mirrored north copies could not have both M4 and M6 pins on the top's tracks. With the platform's offsets an MX copy needs its upper edge S at 24 nm modulo 48 for M4 and 32 nm modulo 64 for M6, which disagree modulo 16 nm.
     - serious
     - Both levels make their own tracks with the M6 offset at 12 nm, and the north copies are placed with S at 24 nm modulo 192 nm.
     - floorplan pin-track check in CI
   * - R7
     - A round-robin output arbiter loses a legal bag when a second full set hides behind a grant. Lanes 0 to 2 run 5-lookup bags and lane 3 back-to-back 4-lookup bags, all full at edge 0. Lane 3 is granted at edge 4, its next set fills at 4 and is skipped at 5, lanes 0 to 2 take edges 6 to 8, and lane 3 waits until edge 9. Its fourth bag starts at 9 and finds no free set.
     - serious
     - Oldest-first grant, with the fill order kept from a ``pool_filled`` pulse of each partition. A set is then captured within 4 edges (the plan, Pool handshake).
     - ``+test=conflicts`` (this case), ``+test=bags``
   * - R8
     - The first AHB transfer after a fabric reset was lost, because the slave left reset later than the master through a registered reset tree. The master's address phase in the first cycle after reset met a slave still in reset.
     - serious
     - The AHB block uses ``fab_rst_n`` directly as its synchronous reset. Only the copy that crosses into ``core_clk`` has an entry register.
     - ``+test=fab_reset`` (access in the first cycle after the reset ends)
   * - R9
     - A fabric reset changed the held AHB address and data while the core half sampled them. A reset that arrives as the core half starts a write clears the held address and data, so the write can land on another register with part of its data.
     - serious
     - The address, write flag and write data registers have no reset and load only on an accepted transfer. The minimum fabric reset length keeps them stable until the core half has dropped the request.
     - ``+test=fab_reset``, ``+test=both_resets`` (reset in each ``fab_clk`` cycle of a transfer), crossings check in sign-off
   * - R10
     - An AHB access already in flight when core reset starts answered OKAY with cleared data. The spine was out of reset when the request arrived, the partition's counter was cleared later in the access, and only the arrival was checked.
     - serious
     - The in-reset bit is set if the spine or any partition is in reset in any cycle from the request's arrival to the capture of its response.
     - ``+test=both_resets`` (core reset in each ``fab_clk`` cycle of a read and of a write), ``+test=ahb``
   * - R11
     - With E2 at the centre line, the E1 to E2 bus (304 nets) runs through the crossbar band beside the south pair's returning E2 to E3 bus. The band then carries 2,594 vertical nets against 2,868 usable tracks in 80 um (90%).
     - serious
     - E2 sits about 40 um south of the centre line, below the crossbar band. The worst cut falls to 2,290 nets (80%).
     - first top-level global route, run record, floorplan check of the placed and final top (every E2 register south of the span of the copies' ``rd_`` and ``lane_`` pins)
   * - m1
     - With one accumulator set, a lane needs up to four idle cycles between bags, not one.
     - minor
     - The design has three sets, the count nearest the cell estimate. The specification states the gap for one set.
     - no run while ``ACC_SETS`` is 2 (the testbench does not override parameters)
   * - m2
     - The tail from lane input to ``out_valid`` grows by up to 3 cycles when other lanes wait at the arbiter, which would spread a latency measured at the output.
     - minor
     - The latency run closes one bag at a time.
     - ``+test=latency``
   * - m3
     - Spine flops are about 4,550, and more sets push the partition past four chains.
     - minor
     - Chain counts follow the counted flops with 10% to spare. One write-data register per spine stage, used by all four banks.
     - scan check in CI, scan shift simulation through every chain
   * - m4
     - Clock-gate enables left out the reset, so gated state could survive a reset.
     - minor
     - The enables include the reset.
     - ``+test=core_reset``, four-state simulation after reset
   * - m5
     - A scan shift drove the macros' enables from the E3 flops and wrote random rows.
     - minor
     - The macros' enables are held low while ``scan_en`` is 1.
     - scan shift simulation through every chain
   * - m6
     - The crossbar handed a dropped lookup the winner's row and uncorrectable flag.
     - minor
     - The drop flag forces both to zero at E7.
     - ``+test=conflicts``
   * - m7
     - A write slot brings the old row through ECC, so table loads would count errors.
     - minor
     - Errors are checked and counted for lookups only.
     - ``+test=ecc``, ``+test=writes``
   * - m8
     - The kit's SRAM models OR a write into the stored word, and the project's simulations did not correct that.
     - minor
     - Our simulations use an SRAM model that overwrites.
     - ``+test=writes`` and the other runs that rewrite a row
   * - m9
     - The response to a non-word or unaligned AHB access was not stated.
     - minor
     - Such an access answers ERROR with no register access.
     - ``+test=ahb``
   * - m10
     - The E10 estimate left out the 768-bit set-select fan-out, and the pool capture path had no budget.
     - minor
     - E10 is estimated at about 650 ps. The pool group gets 200 ps in the partition and about 700 ps in the spine.
     - placed timing of the partition at SS, flat timing of the pool group
   * - m11
     - The north pair's clock pins were at the far end of the partition edge, adding about 150 ps of insertion and unshared tree to each crossing.
     - minor
     - Clock and reset pins sit at the centre end, and the tree is rooted at the spine centre.
     - pin-side and order check in CI, flat timing of the crossings
   * - m12
     - One IR source point per bump reads more drop than the pad gives.
     - minor
     - Each bump is modelled as its 16 um pad footprint on the M9 straps.
     - static IR drop in sign-off at the top
   * - m13
     - The read mux is about 40 um from its farthest macro pin, not 20.
     - minor
     - Corrected in the budget. The SRAM read into E5 still fits at about 500 ps.
     - placed timing of the partition (SRAM to E5 paths)
   * - m14
     - The no-discard guarantee for two sets was stated whatever the other lanes do, but it needs bags of at least 4 lookups on every lane. With 3-lookup bags on lanes 0 to 2, 4-lookup bags on lane 3 and a full set on each lane at edge 0, lane 3's set filled at edge 12 is captured at edge 17 and lane 3's bag starting at 17 is discarded.
     - minor
     - The specification states the condition. The requirements only allow bags of 4 to 4,096 lookups, so no design change.
     - ``+test=bags`` (legal bags, no discard), short bags on three lanes with ``DISCARDED`` checked against the model
   * - m15
     - If the arbiter beside the north pool pins also selects the south pair's first mux level, the select travels south and the data north in the same cycle. The estimate is 200 ps in the partition, 130 ps north, 100 ps of age compare, 200 ps back south with the 785-bit fan-out, 160 ps for the mux and the way north, 55 ps for the second level and setup, about 910 ps with uncertainty and derate, which leaves about 30 ps of the 941.
     - minor
     - Each first-level mux selects with its own pair's ``pool_valid`` and age bits registered by the arbiter at the edge before.
     - flat timing of the pool group in all four placements
   * - m16
     - A spine grid built like the partition's, with M6 strap pairs every 4.32 um, ends its straps on the partition edge and lands on about a sixth of the M6 pin slots, where pins cannot be reached or short to the strap.
     - minor
     - The spine's M6 straps end 2 um short of the partitions, so none lies against an M6 pin slot.
     - floorplan pin-track check in CI, floorplan check of the placed and final top (no top M6 power strap within the M6 spacing of a partition M6 pin), first top-level global route (pin access)
