Raichur-EGS design review
=========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a fault shown by a failing case, with the fix that went into the plan and the specification. R1 to R6 and m1 to m13 came from that review. R7 to R10 came from a further pass over the plan and were fixed in the specification. R11 and m14 to m16 were found while the floorplan and budgets were derived. m17 to m21 were found in a reading of the spare cells, the area they need and the budgets held on both sides, before that work started.

Bench runs are named by their plusarg, checks by their ``make`` target, and runs such as top-7 are rows of the runs table. The last column names the run or check that must show each case.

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
     - ``+test=latency`` (one bag at a time on every lane, each reported once, any second ``out_valid`` fails), ``+test=conflicts`` (case a, one bag on lane 2 alone gives exactly one output, and case b, four lanes closing 4-lookup bags at one edge for 60 rounds with lane 3 last on every tie and ``DISCARDED`` unchanged), flat slack of ``pool_grant`` through each of the four copies in the port budget table of the integration notes (``make budget-table``, run top-7)
   * - R2
     - A ready output stayed high into the first edge at which its logic was held in reset. With ``wr_valid`` and ``wr_ready`` high as the core reset reaches the holding register, the producer retires the write while the register takes its reset value, so the write is lost.
     - serious
     - ``wr_ready`` is the empty flag ANDed with the registered reset that the holding register sees.
     - ``+test=core_reset`` (core reset at each offset from -4 to +6 around a write handshake, with the write taken and held, and ``wr_ready`` checked at every edge)
   * - R3
     - A core reset during an AHB crossing gave wrong read data with OKAY. A read of a partition counter has raised the acknowledge when ``core_rst_n`` falls, the reset clears the acknowledge and the read hold register, and the master gets zero or torn data, or a second access after the reset.
     - serious
     - The core half of the crossing is reset only by the synchronized fabric reset, finishes each handshake it started, and marks a request met during core reset with an in-reset bit that becomes ERROR.
     - ``+test=both_resets`` (a core reset starting in each ``fab_clk`` cycle from -2 to 13 of a read of ``ID`` or ``PARAMS``, 4 and 40 cycles long, and of an ``ECCINJ[0]`` write, 4 cycles long, with the read data of every OKAY checked)
   * - R4
     - The first index after a core reset could be taken or ignored, depending on synchronizer settling. With ``core_rst_n`` released 20 ps before an edge, a bag's first index is taken in one run and ignored in another, and the bag is pooled one row short with ``out_error`` clear.
     - serious
     - Both reset ports are synchronous to their clocks with an input budget of half the period, and each reset acts and ends a stated number of edges after the port.
     - ``+test=core_reset`` (indices and a write at the last ignored and the first taken edge), port budgets of ``core_rst_n`` and ``fab_rst_n`` in sign-off at the top (half the period each)
   * - R5
     - The spine's wiring was counted at the centre line only. 20 um north of the centre the output bus ran north beside the north pool bus running south, about 2,535 vertical nets against about 3,600 usable tracks in 80 um, before the crossbar's own wiring.
     - serious
     - The arbiter, the second mux level and the capture register sit beside the north pair's pool pins, so the north sets stay north. The plan counts all cuts (2,286 nets at that cut now).
     - global routes of runs top-3, top-4 and top-7 in the runs table: the 29 overflowing edges of top-3 lay at the four inner corners beside the partitions' densest pins, and top-4 and top-7 routed with no overflow. No run record gives the congestion per layer inside the spine
   * - R6
     - The y-mirrored north copies could not have both M4 and M6 pins on the top's tracks. With the platform's offsets an MX copy needs its upper edge S at 24 nm modulo 48 for M4 and 32 nm modulo 64 for M6, which disagree modulo 16 nm.
     - serious
     - Both levels make their own tracks with the M6 offset at 12 nm, and the north copies are placed with S at 24 nm modulo 192 nm.
     - ``make check-floorplan`` in CI (every partition pin on an M4 or M6 track of the top in R0, MY, MX and R180, failing on a damaged copy in ``make check-floorplan-fault``), and the same check on the top (``make check-channels``, ``make check-floorplan-final``) for the copies' edges at 0 and 24 nm modulo 192 nm
   * - R7
     - A round-robin output arbiter loses a legal bag when a second full set hides behind a grant. Lanes 0 to 2 run 5-lookup bags and lane 3 back-to-back 4-lookup bags, all full at edge 0. Lane 3 is granted at edge 4, its next set fills at 4 and is skipped at 5, lanes 0 to 2 take edges 6 to 8, and lane 3 waits until edge 9. Its fourth bag starts at 9 and finds no free set.
     - serious
     - Oldest-first grant, with the fill order kept from a ``pool_filled`` pulse of each partition. A set is then captured within 4 edges (the plan, Pool handshake).
     - ``+test=conflicts`` (this case: every lane full at one edge, then 5-lookup bags on lanes 0 to 2 and 4-lookup bags on lane 3 for 200 cycles, ``DISCARDED`` unchanged), the round-robin case of the pool arbiter search in ``make ci-model``
   * - R8
     - The first AHB transfer after a fabric reset was lost, because the slave left reset later than the master through a registered reset tree. The master's address phase in the first cycle after reset met a slave still in reset.
     - serious
     - The AHB block uses ``fab_rst_n`` directly as its synchronous reset. Only the copy that crosses into ``core_clk`` has an entry register.
     - ``+test=fab_reset`` (a transfer whose address phase ends at the first edge after the reset must answer OKAY and take effect, and one presented at the last edge in reset must not)
   * - R9
     - A fabric reset changed the held AHB address and data while the core half sampled them. A reset that arrives as the core half starts a write clears the held address and data, so the write can land on another register with part of its data.
     - serious
     - The address, write flag and write data registers have no reset and load only on an accepted transfer. The minimum fabric reset length keeps them stable until the core half has dropped the request.
     - ``+test=fab_reset`` (fabric reset in each of 14 ``fab_clk`` cycles of an ``ECCINJ[3]`` write, which must then read back old or new, never mixed), ``+test=both_resets`` (both resets around an access), crossings check in sign-off (the held transfer as a qualified crossing)
   * - R10
     - An AHB access already in flight when core reset starts answered OKAY with cleared data. The spine was out of reset when the request arrived, the partition's counter was cleared later in the access, and only the arrival was checked.
     - serious
     - The in-reset bit is set if a spine or partition flop is held in reset at any edge from the access's issue to the capture of its response (the interface specification, AHB-Lite responses).
     - ``+test=core_reset`` (minimum-length core resets starting at 18 successive core edges around reads of ``CORRECTED[2]`` and ``DROPS[1]``, with ERROR required wherever the core half of the access surely meets edges n+2 to k+4, and an OKAY accepted only with the count from before the reset or one made since its clear), ``+test=both_resets`` (core resets starting in each fabric cycle of an access, under the same rule)
   * - R11
     - With E2 at the centre line, the E1 to E2 bus (304 nets) runs through the crossbar band beside the south pair's returning E2 to E3 bus. The band then carries 2,594 vertical nets against 2,868 usable tracks in 80 um (90%).
     - serious
     - E2 sits south of the centre line, below the crossbar band (planned about 40 um south, at least 86 um south as placed in run top-7). The worst cut falls to 2,290 nets (80%).
     - ``scripts/check_floorplan.tcl`` on the placed and final top (``make check-channels``, ``make check-floorplan-final``): every E2 register south of the span of the copies' ``rd_`` and ``lane_`` pins, with its fault test ``make check-review-fault``, global routes of runs top-4 and top-7 with no overflow
   * - m1
     - With one accumulator set, a lane needs up to four idle cycles between bags, not one.
     - minor
     - The design has three sets, the count nearest the cell estimate. The specification states the gap for one set.
     - ``make ci-model``: the reference model's tests of one set with 3 and 4 idle cycles under contention, and the pool arbiter search (one set with 4 idle cycles holds, with 3 fails). The RTL is not simulated with one set, because ``ACC_SETS`` is 3 and the testbench does not override parameters
   * - m2
     - The tail from lane input to ``out_valid`` grows by up to 3 cycles when other lanes wait at the arbiter, which would spread a latency measured at the output.
     - minor
     - The latency run closes one bag at a time.
     - ``+test=latency`` (one bag at a time, 8 cycles for all 16 pairs)
   * - m3
     - Spine flops are about 4,550, and more sets push the partition past four chains.
     - minor
     - Chain counts follow the counted flops with 10% to spare. One write-data register per spine stage, used by all four banks.
     - ``make check-floorplan`` in CI (partition chains of at most 1,000 flops), ``make scan-shift`` through every chain of both levels (run top-7: 5 partition chains of 832 flops, 27 top chains of 81 to 832)
   * - m4
     - Clock-gate enables left out the reset, so gated state could survive a reset.
     - minor
     - The enables include the reset.
     - ``+test=core_reset`` (resets in mid-traffic, every output checked afterwards), ``make four-state`` (no control output unknown after reset, RTL and synthesised netlists of both levels, failing on damaged copies in ``make four-state-fault``)
   * - m5
     - A scan shift drove the macros' enables from the E3 flops and wrote random rows.
     - minor
     - The macros' enables are held low while ``scan_en`` is 1.
     - ``make scan-shift``, which checks every macro's ``ce_in`` at each clock edge of the shift on both final netlists, with its fault test (``make scan-shift-fault``, one enable driven from the E3 flop). The write enable carries scan data during a shift and is not watched, because the macros ignore it while ``ce_in`` is low
   * - m6
     - The crossbar handed a dropped lookup the winner's row and uncorrectable flag.
     - minor
     - The drop flag forces both to zero at E7.
     - ``+test=conflicts`` (every set of two to four streams on each bank, on an inner and on an end-of-bag lookup, with the sums checked)
   * - m7
     - A write slot brings the old row through ECC, so table loads would count errors.
     - minor
     - Errors are checked and counted for lookups only.
     - ``+test=ecc`` (an uncorrectable row rewritten, counters read unchanged), ``+test=writes`` (counters read after writes mixed with lookups)
   * - m8
     - The kit's SRAM models OR a write into the stored word, and the project's simulations did not correct that.
     - minor
     - Our simulations use an SRAM model that overwrites.
     - ``+test=writes`` and the other runs that rewrite a row, on SRAM models that overwrite (the project's own in its simulations, the kit's corrected one in sign-off)
   * - m9
     - The response to a non-word or unaligned AHB access was not stated.
     - minor
     - Such an access answers ERROR with no register access.
     - ``+test=ahb`` (every size but a word and every unaligned offset, read and write, answer ERROR and leave ``ECCINJ`` unchanged)
   * - m10
     - The E10 estimate left out the 768-bit set-select fan-out, and the pool capture path had no budget.
     - minor
     - E10 is estimated at about 650 ps. The pool group gets 200 ps in the partition and about 700 ps in the spine. The budgets as built are 410 ps and 501 ps (the plan, Partition port budgets).
     - setup at SS in sign-off of the partition (run part-10, +5.2 ps), flat slack of the pool group through each copy in the port budget table of the integration notes (``make budget-table``, run top-7)
   * - m11
     - The north pair's clock pins were at the far end of the partition edge, adding about 150 ps of insertion and unshared tree to each crossing.
     - minor
     - Clock and reset pins sit at the centre end, and the tree is rooted near the spine centre (42 um south of it in run top-7).
     - ``make check-floorplan`` in CI (every partition pin on its spine edge, though not the order along it), ``make clock-report`` (run top-7: the top's port registers within 31.1 ps of the mean, bound 47 ps), ``make flat-timing`` in both modes (run top-7, no negative slack)
   * - m12
     - One IR source point per bump reads more drop than the pad gives.
     - minor
     - Each bump is modelled as its 16 um pad footprint on the M9 straps.
     - static IR drop in sign-off at the top, fed from the points of ``make bumps`` (each bump as points every 2 um along its M9 strap within the 16 um pad), which ``make ci-bumps`` holds to the grid in CI (run top-7: 1.21% and 1.27% against 2%)
   * - m13
     - The read mux is about 40 um from its farthest macro pin, not 20.
     - minor
     - Corrected in the budget. The SRAM read into E5 still fits at about 500 ps.
     - setup at SS in sign-off of the partition (run part-10), stage E4-E5 of ``make flat-timing`` for every stream and bank pair (run top-7). Both rest on the typical-only SRAM views, so they are estimates
   * - m14
     - The no-discard guarantee for two sets was stated whatever the other lanes do, but it needs bags of at least 4 lookups on every lane. With two sets, 3-lookup bags on lanes 0 to 2, 4-lookup bags on lane 3 and a full set on each lane at edge 0, lane 3's set filled at edge 12 is captured at edge 17 and lane 3's bag starting at 17 is discarded.
     - minor
     - The specification states the condition. The requirements only allow bags of 4 to 4,096 lookups, so no design change.
     - ``+test=workload`` and ``+test=conflicts`` (bags of 4 or more on every lane, ``DISCARDED`` unchanged), ``+test=bags`` (back-to-back bags of 1 to 3 lookups on every lane, ``DISCARDED`` checked against the testbench's model), in ``make ci-model`` the reference model's tests of short bags that cause a discard on another lane, and the pool arbiter search (two sets with bags of 3 or more fails)
   * - m15
     - If the arbiter beside the north pool pins also selects the south pair's first mux level, the select travels south and the data north in the same cycle. The estimate is 200 ps in the partition, 130 ps north, 100 ps of age compare, 200 ps back south with the 785-bit fan-out, 160 ps for the mux and the way north, 55 ps for the second level and setup, about 910 ps with uncertainty and derate, which leaves about 30 ps of the 941.
     - minor
     - Each first-level mux selects with its own pair's ``pool_valid`` and age bits registered by the arbiter at the edge before.
     - flat slack of ``pool_valid``, ``pool_data``, ``pool_bag``, ``pool_error`` and ``pool_grant`` through each of the four copies in the port budget table of the integration notes (``make budget-table``, run top-7). The fix was not built: each first-level mux takes the arbiter's grant of the same cycle (the plan, Pool handshake and output arbitration), and the round trip meets setup in flat timing and in the top's sign-off
   * - m16
     - A spine grid built like the partition's, with M6 strap pairs every 4.32 um, ends its straps on the partition edge and lands on about a sixth of the M6 pin slots, where pins cannot be reached or short to the strap.
     - minor
     - The spine's M6 straps end 2 um short of the partitions, so none lies against an M6 pin slot.
     - ``scripts/check_floorplan.tcl`` on the placed and final top (``make check-channels``, ``make check-floorplan-final``): no top M6 power strap within the M6 spacing of a partition M6 pin, with its fault test ``make check-review-fault``, detailed route of run top-7 with 0 violations
   * - m17
     - The spine's side of a partition budget was judged from the reference register's flat arrival, which moves with each build, and the top was timed and repaired only against the partition's real arrivals, so the spine could spend what the partition left unused. In run clean-8 the spine's side of ``pool_valid`` (``u_part0``) and ``csr_wdata`` (north copies) was short although flat slack was positive.
     - minor
     - Every budget counts from the copy's clock pin plus the partition's own mean insertion from its pin, late at SS and early at FF, which the partition's views stage measures. The top's stages read budget views that hold each port to the later of its budget and its real timing, so the top's repair keeps the spine's side.
     - ``make budget-check`` in the own checks (both sides of every group, copy and mode, fails where either is short) and its fault test ``make budget-table-fault`` (a side made 20 ns short); run top-8 on run clean-8's partition (no short side in either mode, ``pool_valid`` of ``u_part0`` +28.0 ps and ``csr_wdata`` of the north copies +61.7 and +60.3 ps on the spine's side)
   * - m18
     - The ``shift`` SDC held every output only 0 ps after the partition's clock, while the ``func`` SDC holds the read and pool outputs 40 ps, so the spine's side of their hold read about 40 ps short in the ``shift`` mode by construction, although hold does not depend on the period.
     - minor
     - The ``shift`` SDC holds ``rd_``, ``pool_filled`` and the shown set 40 ps after the partition's clock, as the ``func`` SDC does.
     - ``make budget-check`` (hold sides in both modes); run top-8 (no short hold side in the ``shift`` mode)
   * - m19
     - About 200 spare cells take 25 to 35 um2, while the partition's final utilization in run clean-8 (57.98%) was 5.7 um2 inside the floorplan check's 58.0%. The spares alone gave 58.05% (run part-16).
     - minor
     - Area was recovered at its causes before the spares went in: the shown set's port buffers (its budget moved), the tree's dummy loads, and one more row pair inside the frozen outline (the plan, Area by stage and origin).
     - the floorplan check on the final partition of run clean-9 (57.3% with 224 spares, 28.46 um2), ``make check-floorplan-final``
   * - m20
     - A spare flop is a scan flop, so the scan stitching and restitching would put it on a chain with its inputs tied, the floorplan check's traced-chain count would count it, and a spare flop marked ``dont_touch`` stops the clock tree builder.
     - minor
     - The scan scripts skip the spares, the floorplan check counts spare flops apart from the traced chains, and spare flops are kept by a fixed placement status instead of ``dont_touch``.
     - the floorplan check on the final partition of run clean-9 (5 chains of at most 832 flops, 16 spare flops off the chains) and its fault test in ``make check-floorplan-fault`` (a spare moved, resized and removed); ``make scan-shift`` (every chain at its planned length, a spare flop off the chains only where a tie cell drives its clock)
   * - m21
     - Meeting the SRAMs' 50 ps input hold by an earlier SRAM clock moves time from the path E3 to the macro inputs to the read path into E5, and the shift grows from FF to SS with the tree's insertion, so a trial judged at FF or before the tree would misjudge it.
     - minor
     - Such a trial is judged after the tree by setup from E3 to the macro inputs at SS and by the macros' hold at SS and FF. The area table shows 110 hold cells before SRAM inputs in run clean-8 (11.2 um2) and 81 in run clean-9, so the SRAM clocks were left as they are.
     - ``make area-table`` (hold cells by protected pin), runs clean-8 and clean-9
