Raichur-EGS interface
=====================

Raichur-EGS is one embedding gather-and-pool slice. Four index streams look up rows in four banks, and the pooling lane of each stream adds its rows, times their multiplicity, into a bag sum. The slice leaves each finished bag on one output stream. Tables are loaded through a write stream, and a 32-bit AHB-Lite port on the fabric clock gives access to the identification word, the counters and the ECC injection control.

This page gives what is seen at the ports of both levels (``egs_top`` and ``egs_part``) and at the registers. Edges are rising edges of ``core_clk`` unless the text names ``fab_clk``. "Sampled at edge n" means that the slice reads the port value that is stable before edge n.

Top-level ports
---------------

All ``core_clk`` ports are synchronous to ``core_clk``, and all ``ahb_`` ports to ``fab_clk``. The two clocks are asynchronous to each other. Either clock may run at its rated frequency or slower, at any ratio and phase to the other.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0625 GHz (941 ps)
   * - ``fab_clk``
     - in
     - 1
     - fabric clock for the AHB-Lite port, 500 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - fabric reset, active low, synchronous to ``fab_clk``, shared with the bus master
   * - ``idx_valid``
     - in
     - 4
     - bit s: stream s presents an index in this cycle
   * - ``idx_data``
     - in
     - 128
     - index word of stream s in bits 32s+31 to 32s
   * - ``wr_valid``
     - in
     - 1
     - a table write is offered
   * - ``wr_bank``
     - in
     - 2
     - bank of the write
   * - ``wr_row``
     - in
     - 10
     - row of the write
   * - ``wr_data``
     - in
     - 256
     - the new row, element e in bits 8e+7 to 8e
   * - ``wr_ready``
     - out
     - 1
     - the slice can take a write in this cycle
   * - ``out_valid``
     - out
     - 1
     - a pooled bag is on the output stream in this cycle
   * - ``out_lane``
     - out
     - 2
     - the lane (and stream) that pooled the bag
   * - ``out_bag``
     - out
     - 15
     - tag of the bag's end-of-bag index
   * - ``out_error``
     - out
     - 1
     - the bag had a dropped lookup, an uncorrectable row, or more than 4,096 lookups
   * - ``out_data``
     - out
     - 768
     - sum of element e in bits 24e+23 to 24e, two's complement
   * - ``ahb_hsel``
     - in
     - 1
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
   * - ``ahb_hwrite``
     - in
     - 1
     - write transfer
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, only 2 (word) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - the previous transfer on the bus has ended
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave ends its data phase in this cycle
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 27
     - scan chain inputs (20 partition chains, 6 ``core_clk`` spine chains, 1 ``fab_clk`` chain)
   * - ``scan_out``
     - out
     - 27
     - scan chain outputs

Index word
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - row
     - 9:0
     - row within the bank
   * - bank
     - 11:10
     - bank, and so the partition that holds the row
   * - mult
     - 15:12
     - multiplicity, 1 to 15 in use (0 is accepted and adds nothing)
   * - last
     - 16
     - end of bag
   * - tag
     - 31:17
     - bag tag; only the tag of the end-of-bag index is reported

A row holds 32 signed 8-bit elements. Element e of a row is bits 8e+7 to 8e of ``wr_data`` when it was written.

Lookups and pooling
-------------------

Stream s presents an index by setting ``idx_valid[s]``. There is no backpressure, and every index that the slice takes is a lookup of stream s. A bag is the run of lookups of one stream up to and including an index with ``last`` set. The first lookup after reset, and the first after each end-of-bag lookup, starts a bag.

Each lookup is taken at the edge at which it is sampled (E0). Its row reaches the stream's pooling lane at the lane input register, which is loaded at edge E0+8, for every stream and every bank. The lane multiplies the 32 elements by ``mult`` (signed element times unsigned multiplicity) and adds the products into a set of 32 sums of 24 bits. The first lookup of a bag writes its products into the set instead of adding them. Sums wrap modulo 2\ :sup:`24`.

When the bag's end-of-bag lookup has been added (edge E0+10 for that lookup), the set is full and waits for the output stream. The output register is loaded at edge E0+12 at the earliest, and a consumer that samples on ``core_clk`` sees ``out_valid`` at edge E0+13. The tail from the lane input register to the consumer's sample of ``out_valid`` is therefore 5 cycles when no other lane waits for the output. While every lane's bags have at least 4 lookups, other lanes add at most 3 cycles. Shorter bags can add more. With a one-lookup bag on every lane in every cycle, a bag waits up to 10 cycles beyond the tail. ``out_valid`` is high for exactly one cycle for each reported bag, with ``out_lane``, ``out_bag``, ``out_error`` and ``out_data`` valid in that cycle. The other output fields are undefined while ``out_valid`` is low.

``out_error`` is set for a bag if any of these held:

- a lookup of the bag was dropped by a bank conflict,
- the row of a lookup of the bag had an uncorrectable ECC error,
- the bag had more than 4,096 lookups (the sums then wrap as stated).

A bag of fewer than 4 lookups is pooled like any other, with ``out_error`` clear, but it can be discarded as described below.

Bank conflicts
~~~~~~~~~~~~~~

A bank serves one lookup per cycle. If two or more streams address the same bank with indices sampled at the same edge, the lowest-numbered stream wins. Every other stream's lookup is dropped and counted in that stream's drop counter. A dropped lookup keeps its place in its bag: its ``last`` flag and tag still count, its row is taken as zero (it adds nothing), and it sets ``out_error`` for its bag. A dropped lookup counts towards the 4,096-lookup bound.

Accumulator sets and discarded bags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has ``ACC_SETS`` accumulator sets. The design has 3, and the value can be read in the ``PARAMS`` register. A bag takes a free set at the accumulate edge (E0+10) of its first lookup. A set is free if it is not full, or if it is full and is being released in that cycle because the output stream has just captured it. If no set is free at the first lookup, the whole bag is discarded. Its lookups are still read and still count as drops and ECC events, but nothing is reported for it, and the lane's discarded-bag counter is incremented once.

With two or more sets, no bag is ever discarded while the bags of all four lanes have at least 4 lookups. Shorter bags on one lane can delay the other lanes' sets, so that a bag of another lane is then discarded. With one set, a lane needs up to 4 idle cycles between the end of one bag and the first lookup of the next.

Output arbitration
~~~~~~~~~~~~~~~~~~

The output stream takes at most one full set in each cycle. Among the lanes that have a full set, it takes the set that became full at the earliest edge. Sets that became full at the same edge are taken in lane order, lane 0 first. A lane whose set was taken at one edge is not taken again at the next edge, so a lane with two full sets sends them at least two cycles apart. A set that became full at edge F is captured at edge F+1 at the earliest and is never sent twice.

Fixed latency
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register loaded
   * - E0
     - index capture at the slice port
   * - E1
     - conflict resolution, bank steering and the write slot
   * - E2
     - relay in the spine
   * - E3
     - bank request in the partition
   * - E4
     - the SRAM's own input register
   * - E5
     - 288-bit read word after the four-deep read mux
   * - E6
     - corrected row and uncorrectable flag
   * - E7
     - data crossbar output, one row for each lane
   * - E8
     - lane input register (row, multiplicity, end of bag, tag, error)
   * - E9
     - products
   * - E10
     - accumulate, set full
   * - E11
     - output capture (earliest)
   * - E12
     - output register driving the ``out_`` ports

The latency from index to lane input is 8 cycles for all 16 stream and bank pairs.

Table writes
------------

A write is offered with ``wr_valid`` and taken at an edge at which ``wr_valid`` and ``wr_ready`` are both sampled high (the handshake). The slice holds one write at a time. ``wr_ready`` is low from the cycle after a handshake until the write has left its holding register, and low while the spine is held in reset (see Core reset). ``wr_data`` is stored as given, with the ECC check bytes added by the bank.

The held write takes a bank slot at the first edge E1 at which no winning lookup addresses its bank. A write can pass E1 at the edge after its handshake, so ``wr_ready`` is low for one cycle when no lookup holds its bank. Lookups always win over the write, so a write to a bank that is looked up in every cycle waits as long as that lasts. The bank sees lookups and writes in the order in which they pass E1:

- a lookup sampled at the same edge as the write's handshake, or earlier, returns the old row;
- a lookup sampled once ``wr_ready`` is high again after the handshake returns the new row;
- a lookup sampled in between returns the old row if it passes E1 before the write, and the new row if it passes E1 at the same edge as the write or later. It passes E1 one edge after it is sampled.

A write changes no counter and is never checked for ECC errors, even though its bank slot reads the old row.

ECC
---

Each 64-bit quarter of a row (elements 8j to 8j+7, quarter j) is one (72,64) SEC-DED code word with its own check byte. The code is a Hsiao code. Bit i of the check byte is the even parity of the data bits whose column has bit i set. The 64 data columns are, in order for data bits 0 to 63, the 56 8-bit values with three bits set in increasing numerical order, then the 8 smallest values with five bits set in increasing order. Check bit i has the column with only bit i set.

On a lookup, each code word is decoded from the stored 72 bits:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - syndrome
     - outcome for the code word
   * - zero
     - data used as stored
   * - equal to the column of one data bit
     - that bit is corrected
   * - equal to the column of one check bit
     - data used as stored, counted as corrected
   * - other, odd number of bits set
     - uncorrectable, data used as stored
   * - even number of bits set, not zero
     - uncorrectable, data used as stored

For each lookup that is not dropped, the bank adds at most one count: to the uncorrectable counter if any code word of the row is uncorrectable, else to the corrected counter if any code word was corrected. Each code word is decoded on its own, so in a row with one uncorrectable and one correctable code word the first goes to the lane as stored and the second corrected. A row with an uncorrectable code word sets ``out_error`` for its bag. A dropped lookup's row is not checked and not counted.

ECC injection
~~~~~~~~~~~~~

The bank's ``ECCINJ`` register flips chosen bits of each later write as it is stored, so that the bench can test correction. For each code word j whose bit is set in ``WORDS``, the stored bit at position ``BIT0`` is inverted, and so is the one at ``BIT1``. Equal positions invert that bit once. A position p from 0 to 63 is data bit p of the code word, 64 to 71 is check bit p-64, and 72 or more flips nothing. With ``WORDS`` at 0 injection is off. A write takes the setting that the register holds just after the edge at which the write passes E3. A table write that passes E3 after an AHB write to ``ECCINJ[b]`` has received its OKAY response is stored with the new setting, and one that passes E3 before that transfer's address phase with the old one. Between the two the order is free.

Registers
---------

The AHB-Lite port serves 32-bit transfers at word-aligned addresses. A register read returns its value as of some edge from the access's issue to the capture of its response (AHB-Lite responses); a counter that counts in that time may read either value. A counter includes its event from edge E0+11 of the lookup that causes it (the bag's first lookup for ``DISCARDED``).

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - address
     - name
     - access
     - reset value
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4547_5301
     - identification word
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x0000_0003
     - bits 2:0 ``ACC_SETS`` (3), other bits 0
   * - 0x010 + 4s
     - ``DROPS[s]``
     - RO
     - 0
     - lookups of stream s dropped by a bank conflict
   * - 0x100 + 0x40 × b
     - ``CORRECTED[b]``
     - RO
     - 0
     - lookups of bank b with a corrected code word and none uncorrectable
   * - 0x104 + 0x40 × b
     - ``UNCORRECTABLE[b]``
     - RO
     - 0
     - lookups of bank b with an uncorrectable code word
   * - 0x108 + 0x40 × b
     - ``DISCARDED[b]``
     - RO
     - 0
     - bags of lane b discarded for want of a free set
   * - 0x10C + 0x40 × b
     - ``ECCINJ[b]``
     - RW
     - 0
     - bits 3:0 ``WORDS``, 14:8 ``BIT0``, 22:16 ``BIT1``, other bits 0

Counters are 32 bits wide and saturate at 0xFFFF_FFFF. A write to a read-only register is ignored and answers OKAY. Any other address answers ERROR.

AHB-Lite responses
~~~~~~~~~~~~~~~~~~

A transfer is started by an address phase with ``ahb_hsel``, ``ahb_htrans`` NONSEQ or SEQ, and ``ahb_hready`` all sampled high. IDLE and BUSY transfers, and address phases with ``ahb_hsel`` low, answer OKAY with no wait state. The slave takes one transfer at a time and inserts wait states (``ahb_hreadyout`` low) while the transfer crosses into the core domain and back. ``ahb_hwdata`` is sampled in the first cycle of the data phase. The core half issues a mapped access at the third or fourth ``core_clk`` edge after the ``fab_clk`` edge that ends the first cycle of its data phase, but not before the fifth or sixth ``core_clk`` edge after ``fab_clk`` edge k of a fabric reset (the second edge after the core half's first normal edge, see Resets), and later while the previous transfer's acknowledge returns. It captures the response five ``core_clk`` edges after issue. A mapped access ends within 8 ``fab_clk`` cycles plus 13 ``core_clk`` cycles after its address phase, and one ``fab_clk`` cycle later when it answers ERROR.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - transfer
     - response
   * - word, aligned, mapped address, no spine or partition flop held in reset from issue to capture
     - OKAY, after wait states; a read returns the register
   * - ``ahb_hsize`` other than 2
     - ERROR with no wait state, and no register access
   * - ``ahb_haddr[1:0]`` not zero
     - ERROR with no wait state, and no register access
   * - unmapped address
     - ERROR with no wait state, and no register access
   * - word, aligned, mapped address, with a spine or partition flop held in reset (edges n+2 to k+4, see Core reset) at any edge from issue to capture
     - ERROR; a write may or may not have taken effect, a read returns 0

ERROR takes the standard two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. ``ahb_hrdata`` is 0 in both cycles of every ERROR and with every write.

Resets
------

Each reset port is synchronous to its own clock and is sampled at that clock's rising edges. Let n be the first edge at which a reset port is sampled low, and k the first edge after it at which it is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - reset
     - takes effect
     - ends (first normal edge)
     - minimum length
   * - ``core_rst_n``, spine
     - ``core_clk`` edge n+2
     - ``core_clk`` edge k+2
     - 4 ``core_clk`` cycles
   * - ``core_rst_n``, partitions
     - ``core_clk`` edge n+5
     - ``core_clk`` edge k+5
     - (the same pulse)
   * - ``fab_rst_n``, AHB port
     - ``fab_clk`` edge n
     - ``fab_clk`` edge k
     - 8 ``fab_clk`` cycles
   * - ``fab_rst_n``, core half of the crossing
     - 3 to 4 ``core_clk`` edges after ``fab_clk`` edge n
     - 3 to 4 ``core_clk`` edges after ``fab_clk`` edge k
     - (the same pulse)

A reset takes effect at an edge when the flip-flops that it clears load their reset values at that edge. Table contents are never cleared by a reset. A row that has never been written holds an unknown word, so a lookup of it gives undefined sums, an undefined ``out_error`` and undefined ECC counts for its bag and bank.

Core reset
~~~~~~~~~~

The core reset alone clears the index, lookup, write and pooling pipelines, the accumulator sets, the output stream, the drop, ECC and discarded-bag counters and the ECC injection control. The ``ID`` and ``PARAMS`` registers are constants. While the spine is in reset:

- an index sampled at edges n+2 to k+1 is ignored and not counted; an index sampled at k+2 is the first lookup of a new bag;
- ``wr_ready`` is low in every cycle that ends at an edge from n+2 to k+1, so no write is taken then; a write in the holding register at edge n+2 is lost, and a write that passed E1 before edge n+2 is stored or lost, never partly stored;
- ``out_valid`` is low from the cycle after edge n+2 until a bag pooled after the reset is sent;
- every lookup and bag in flight is lost. The one exception is a bag that is in the output register at edge n+1, which is still sent at edge n+2.

The core half of the AHB crossing is not reset by the core reset, so an AHB access always finishes. It answers ERROR if a spine or partition flop is held in reset at any edge from its issue to its capture, as given under AHB-Lite responses. The minimum of 4 cycles keeps the spine's pool arbiter in reset up to edge n+5, where the partitions' reset clears the lanes' full accumulator sets. With a shorter pulse the arbiter could grant a set filled before the reset, and its bag would leave after the reset. A shorter pulse is not allowed.

Fabric reset
~~~~~~~~~~~~

The fabric reset alone clears the AHB port's state: the transfer in flight ends with no response, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from edge n. The AHB port uses ``fab_rst_n`` directly, so it leaves reset at the same edge k as the bus master, and a transfer whose address phase ends at edge k+1 is served. The held address, write flag and write data of the transfer are not reset, so a request that the core half has already taken is carried out intact, or not at all, and never with mixed bits. The core half of the crossing is reset by the fabric reset through a two-flop synchronizer and drops its request without a second register access. The core pipeline, the counters and the tables are not affected.

The minimum of 8 ``fab_clk`` cycles (16 ns) keeps the port in reset until the core half has taken the reset through its entry register and synchronizer (at most 4 ``core_clk`` edges after edge n) and has cleared its acknowledge. Until then the core half can still issue the request that it holds, so the held transfer must stay as it is, and the port can load a new one from edge k on. An access that the core half issued before its reset took effect is completed by the register file from the values captured at issue, and its response is dropped.

Both resets
~~~~~~~~~~~

During operation the two resets can be asserted in any order and any overlap, each for at least its minimum length. After both have ended, the slice behaves as after power-up reset.

At power-up and after a scan test, the AHB port and the core half of the crossing hold an arbitrary state, which can include a request that no master made, and the core reset does not clear them. ``core_rst_n`` must then be released no earlier than ``fab_rst_n``. Otherwise such a request can write an ``ECCINJ`` register after the core reset has ended.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - meeting
     - outcome
   * - two or more streams on one bank at one edge
     - lowest stream wins, the others are dropped and counted
   * - a lookup and the held write on one bank at E1
     - the lookup wins, the write waits; order as in Table writes
   * - a new write while one is held
     - not possible: ``wr_ready`` is low
   * - two lanes with full sets
     - the set that became full first goes first, lane order on a tie
   * - a lane's two full sets
     - oldest first, at least two cycles apart
   * - a new bag with no free set
     - discarded whole and counted
   * - AHB write to ``ECCINJ[b]`` and a table write to bank b
     - new setting once the AHB write has answered OKAY, old before its address phase, free in between
   * - AHB read of a counter and the event that it counts
     - the order is free; the value is that of some edge from issue to capture
   * - two counted events on one counter at one edge
     - not possible: each counter counts at most one event a cycle
   * - AHB access and core reset
     - ERROR, as above
   * - AHB access and fabric reset
     - carried out intact or not at all, with no response
   * - a second AHB transfer during a transfer
     - waits in its address phase while ``ahb_hreadyout`` is low

Scan
----

``scan_en`` is 0 in functional operation. While it is 1, the SRAMs' enables are held low, so a shift never writes or reads a row. Every clock gate is open during a shift, so pipeline, lane and counter state is lost. Capture cycles run with ``scan_en`` at 0, so they can write table rows. After a scan test both resets must be applied, in the order given under Both resets, and the tables written again. Every partition chain comes out on its own top port: chains 5b to 5b+4 are those of ``u_partb``, chains 20 to 25 the spine's ``core_clk`` chains and chain 26 its ``fab_clk`` chain.

Partition ports
---------------

``egs_part`` is placed four times (``u_part0`` to ``u_part3``). Partition b holds bank b and the pooling lane of stream b. Every functional input but ``pool_grant`` is registered on entry, and every output but the pool group leaves a register. ``lane_valid`` also enables the clock gate of the lane input register, and ``scan_en`` goes straight to the clock gates and the SRAM enables.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - registered copy of the core reset from the spine
   * - ``req_valid``
     - in
     - 1
     - a bank slot (lookup or write), loaded at E3
   * - ``req_write``
     - in
     - 1
     - the slot is a write
   * - ``req_row``
     - in
     - 10
     - row
   * - ``req_wdata``
     - in
     - 256
     - write data
   * - ``rd_row``
     - out
     - 256
     - corrected row (E6)
   * - ``rd_uncorrectable``
     - out
     - 1
     - uncorrectable row; only for a lookup
   * - ``lane_valid``
     - in
     - 1
     - a lookup of this lane's stream, loaded at E8
   * - ``lane_row``
     - in
     - 256
     - its row (zero if dropped)
   * - ``lane_mult``
     - in
     - 4
     - multiplicity
   * - ``lane_last``
     - in
     - 1
     - end of bag
   * - ``lane_tag``
     - in
     - 15
     - bag tag
   * - ``lane_error``
     - in
     - 1
     - dropped or uncorrectable
   * - ``pool_valid``
     - out
     - 1
     - the lane has a full set, shown on the pool outputs
   * - ``pool_data``
     - out
     - 768
     - the oldest full set's sums
   * - ``pool_bag``
     - out
     - 15
     - its bag tag
   * - ``pool_error``
     - out
     - 1
     - its error flag
   * - ``pool_filled``
     - out
     - 1
     - pulse: a set became full at the last edge
   * - ``pool_grant``
     - in
     - 1
     - the shown set was captured at the last edge
   * - ``csr_valid``
     - in
     - 1
     - register access to this partition
   * - ``csr_write``
     - in
     - 1
     - write access
   * - ``csr_addr``
     - in
     - 4
     - word index (0 ``CORRECTED``, 1 ``UNCORRECTABLE``, 2 ``DISCARDED``, 3 ``ECCINJ``), other values read 0
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_rdata``
     - out
     - 32
     - read data of the last read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 5
     - chain inputs
   * - ``scan_out``
     - out
     - 5
     - chain outputs

The partition samples ``csr_*`` at edge c. A write takes effect at edge c+1, and a read loads ``csr_rdata`` at edge c+1, so the spine samples it at c+2. The partition's own core reset takes effect at the second edge after it samples ``core_rst_n`` low and ends at the second edge after it samples it high.

The pool group is not registered at the boundary. ``pool_valid`` is the OR of the sets' full flags, and ``pool_data``, ``pool_bag`` and ``pool_error`` come from the set registers through the set-select mux. ``pool_filled`` leaves a register of its own, which is loaded at the same edge as the full flag. ``pool_grant`` goes straight into the full flags and the set select: when it is high in a cycle, the shown set is free at the end of that cycle, and the partition may start a new bag in it at that edge. ``pool_valid`` stays high in the cycle in which ``pool_grant`` is high, showing the same set. While ``pool_valid`` is low, ``pool_data``, ``pool_bag`` and ``pool_error`` are undefined; the spine grants a lane, and captures its set, only while its ``pool_valid`` is high.
