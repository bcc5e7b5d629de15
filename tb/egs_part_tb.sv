// Raichur-EGS partition testbench at the egs_part ports

module egs_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FOREVER = 32'h7fff_ffff;
  localparam int BAG_LIMIT = 4096;
  localparam logic [31:0] ECCINJ_MASK = 32'h007F_7F0F;
  localparam int CORRECTED = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int ECCINJ = 3;

  typedef logic [287:0] word_t;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         req_valid;
  logic         req_write;
  logic [9:0]   req_row;
  logic [255:0] req_wdata;
  logic [255:0] rd_row;
  logic         rd_uncorrectable;
  logic         lane_valid;
  logic [255:0] lane_row;
  logic [3:0]   lane_mult;
  logic         lane_last;
  logic [14:0]  lane_tag;
  logic         lane_error;
  logic         pool_valid;
  logic [767:0] pool_data;
  logic [14:0]  pool_bag;
  logic         pool_error;
  logic         pool_filled;
  logic         pool_grant;
  logic         csr_valid;
  logic         csr_write;
  logic [3:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  egs_part dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_row          (req_row),
    .req_wdata        (req_wdata),
    .rd_row           (rd_row),
    .rd_uncorrectable (rd_uncorrectable),
    .lane_valid       (lane_valid),
    .lane_row         (lane_row),
    .lane_mult        (lane_mult),
    .lane_last        (lane_last),
    .lane_tag         (lane_tag),
    .lane_error       (lane_error),
    .pool_valid       (pool_valid),
    .pool_data        (pool_data),
    .pool_bag         (pool_bag),
    .pool_error       (pool_error),
    .pool_filled      (pool_filled),
    .pool_grant       (pool_grant),
    .csr_valid        (csr_valid),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings and failure reporting

  string test_name;
  int    seed;
  real   period_ns;
  int    period_ps;
  int    max_errors;
  int    error_count;
  int    watchdog_edges;
  bit    verbose;
  bit    clock_on;
  int    core_edge;

  function automatic void fail(string reason);
    error_count++;
    $display("BENCH FAIL %s (test %s, edge %0d, %0t)", reason, test_name, core_edge, $time);
    if (error_count >= max_errors) begin
      $error("%s", reason);
      clock_on = 1'b0;
    end
  endfunction

  function automatic void note(string text);
    if (verbose) begin
      $display("[%0d] %s", core_edge, text);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Hsiao SEC-DED code, one check byte for each 64 bits

  logic [7:0] ecc_column [64];
  int         ecc_bit_of [256];

  function automatic void ecc_build();
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      ecc_bit_of[i] = -1;
    end
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int v = 0; v < 256 && count < 64; v++) begin
        if ($countones(v[7:0]) == weight) begin
          ecc_column[count] = v[7:0];
          count++;
        end
      end
    end
    for (int i = 0; i < 64; i++) begin
      ecc_bit_of[ecc_column[i]] = i;
    end
  endfunction

  function automatic logic [7:0] ecc_check(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) begin
        check ^= ecc_column[i];
      end
    end
    return check;
  endfunction

  function automatic word_t ecc_store(logic [255:0] row, logic [31:0] setting);
    word_t word;
    int    position;
    word[255:0] = row;
    for (int j = 0; j < 4; j++) begin
      word[256 + 8 * j +: 8] = ecc_check(row[64 * j +: 64]);
    end
    for (int j = 0; j < 4; j++) begin
      if (!setting[j]) continue;
      for (int k = 0; k < 2; k++) begin
        position = k == 0 ? int'(setting[14:8]) : int'(setting[22:16]);
        if (k == 1 && position == int'(setting[14:8])) continue;
        if (position < 64) begin
          word[64 * j + position] = ~word[64 * j + position];
        end else if (position < 72) begin
          word[256 + 8 * j + position - 64] = ~word[256 + 8 * j + position - 64];
        end
      end
    end
    return word;
  endfunction

  function automatic void ecc_decode(input word_t word, output logic [255:0] row, output bit corrected, output bit uncorrectable);
    logic [7:0] syndrome;
    row = word[255:0];
    corrected = 1'b0;
    uncorrectable = 1'b0;
    for (int j = 0; j < 4; j++) begin
      syndrome = word[256 + 8 * j +: 8] ^ ecc_check(word[64 * j +: 64]);
      if (syndrome == 0) continue;
      if ($countones(syndrome) % 2 == 0) begin
        uncorrectable = 1'b1;
      end else if (ecc_bit_of[syndrome] >= 0) begin
        row[64 * j + ecc_bit_of[syndrome]] = ~row[64 * j + ecc_bit_of[syndrome]];
        corrected = 1'b1;
      end else if ($countones(syndrome) == 1) begin
        corrected = 1'b1;
      end else begin
        uncorrectable = 1'b1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model state

  typedef struct {
    int           acc_edge;
    logic [255:0] row;
    logic [3:0]   mult;
    bit           last;
    logic [14:0]  tag;
    bit           error;
  } lookup_t;

  typedef struct {
    logic [767:0] data;
    logic [14:0]  tag;
    bit           error;
    int           lookups;
  } bag_t;

  typedef struct {
    int seen_edge;
    int row;
  } read_t;

  // lane
  lookup_t lane_pipe [$];
  bit      in_bag;
  bag_t    open_bag;
  bag_t    full_sets [$];
  bit      filled_now;
  int      bags_out;

  // bank and registers
  word_t       table_word [1024];
  bit          table_known [1024];
  int          last_write_edge [1024];
  int unsigned counter_value [3];
  logic [31:0] eccinj_value;
  int          eccinj_edge;
  read_t       bank_reads [$];
  int          csr_expect_edge;
  logic [31:0] csr_expect;
  int          lookups_checked;
  int          reads_checked;

  // reset holds from the second edge after core_rst_n is sampled low up to
  // the first edge after it is sampled high again
  typedef struct {
    int first_low;
    int last_low;
  } interval_t;

  interval_t reset_plan [$];
  bit        sampled_low_1;
  bit        sampled_low_2;
  bit        in_reset;
  bit        was_in_reset;
  int        resets_seen;
  bit        checks_on;

  function automatic bit planned_low(int edge_number);
    foreach (reset_plan[i]) begin
      if (edge_number >= reset_plan[i].first_low && edge_number <= reset_plan[i].last_low) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit planned_in_reset(int edge_number);
    return planned_low(edge_number - 2);
  endfunction

  function automatic logic [767:0] pool_add(logic [767:0] sums, logic [255:0] row, logic [3:0] mult, bit first);
    logic [767:0] result;
    byte          element;
    int           product;
    for (int e = 0; e < 32; e++) begin
      element = row[8 * e +: 8];
      product = int'(element) * int'(mult);
      result[24 * e +: 24] = first ? 24'(product) : sums[24 * e +: 24] + 24'(product);
    end
    return result;
  endfunction

  function automatic void count_event(int id);
    if (counter_value[id] != 32'hFFFF_FFFF) begin
      counter_value[id]++;
    end
  endfunction

  function automatic logic [31:0] register_value(int addr);
    if (addr == ECCINJ) return eccinj_value & ECCINJ_MASK;
    if (addr < 3) return counter_value[addr];
    return '0;
  endfunction

  function automatic void reset_flush();
    lane_pipe.delete();
    in_bag = 1'b0;
    full_sets.delete();
    filled_now = 1'b0;
    bank_reads.delete();
    csr_expect_edge = -1;
    for (int id = 0; id < 3; id++) begin
      counter_value[id] = 0;
    end
    eccinj_value = '0;
  endfunction

  // The partition has no register that gives ACC_SETS, so the bench starts a
  // bag only once no set is full, which holds for any accepted set count.
  function automatic void lane_step(lookup_t item);
    bit first;
    first = !in_bag;
    if (first) begin
      if (full_sets.size() > 0) begin
        fail("bench: a bag started while a set was still full");
      end
      in_bag = 1'b1;
      open_bag.lookups = 0;
      open_bag.error = 1'b0;
      open_bag.data = '0;
    end
    open_bag.lookups++;
    open_bag.error |= item.error;
    open_bag.data = pool_add(open_bag.data, item.row, item.mult, first);
    if (open_bag.lookups > BAG_LIMIT) begin
      open_bag.error = 1'b1;
    end
    if (item.last) begin
      in_bag = 1'b0;
      open_bag.tag = item.tag;
      full_sets.push_back(open_bag);
      filled_now = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of what the partition drove in the cycle before this edge

  function automatic void check_pool();
    bag_t head;
    if (pool_valid !== (full_sets.size() > 0)) begin
      fail($sformatf("pool_valid %0d, expected %0d", pool_valid, full_sets.size() > 0));
      return;
    end
    if (pool_filled !== filled_now) begin
      fail($sformatf("pool_filled %0d, expected %0d", pool_filled, filled_now));
    end
    if (full_sets.size() == 0) return;
    head = full_sets[0];
    if (pool_bag !== head.tag || pool_error !== head.error) begin
      fail($sformatf("pool bag 0x%h error %0d, expected bag 0x%h error %0d", pool_bag, pool_error, head.tag, head.error));
      return;
    end
    for (int e = 0; e < 32; e++) begin
      if (pool_data[24 * e +: 24] !== head.data[24 * e +: 24]) begin
        fail($sformatf("bag 0x%h element %0d sum 0x%h, expected 0x%h", head.tag, e, pool_data[24 * e +: 24], head.data[24 * e +: 24]));
        return;
      end
    end
  endfunction

  function automatic void check_bank(int edge_number);
    read_t        item;
    logic [255:0] row;
    bit           corrected;
    bit           uncorrectable;
    while (bank_reads.size() > 0 && bank_reads[0].seen_edge < edge_number) begin
      void'(bank_reads.pop_front());
    end
    if (bank_reads.size() == 0 || bank_reads[0].seen_edge != edge_number) return;
    item = bank_reads.pop_front();
    ecc_decode(table_word[item.row], row, corrected, uncorrectable);
    lookups_checked++;
    if (rd_uncorrectable !== uncorrectable) begin
      fail($sformatf("row %0d rd_uncorrectable %0d, expected %0d", item.row, rd_uncorrectable, uncorrectable));
    end else if (rd_row !== row) begin
      fail($sformatf("row %0d read 0x%h, expected 0x%h", item.row, rd_row, row));
    end
  endfunction

  function automatic void check_csr(int edge_number);
    if (csr_expect_edge != edge_number) return;
    reads_checked++;
    if (csr_rdata !== csr_expect) begin
      fail($sformatf("csr_rdata 0x%h, expected 0x%h", csr_rdata, csr_expect));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus queues

  typedef struct {
    bit           valid;
    logic [255:0] row;
    logic [3:0]   mult;
    bit           last;
    logic [14:0]  tag;
    bit           error;
  } lane_slot_t;

  typedef struct {
    bit           valid;
    bit           write;
    int           row;
    logic [255:0] data;
  } bank_slot_t;

  typedef struct {
    bit          valid;
    bit          write;
    int          addr;
    logic [31:0] data;
  } csr_slot_t;

  lane_slot_t lane_q [$];
  bank_slot_t bank_q [$];
  csr_slot_t  csr_q [$];
  int         grant_delay_max;
  int         grant_wait;
  bit         noise_in_reset;
  bit         traffic_on;

  int         next_tag;

  function automatic void push_bag(int length, bit with_error);
    lane_slot_t slot;
    for (int i = 0; i < length; i++) begin
      slot.valid = 1'b1;
      slot.row = {8{$urandom}};
      slot.mult = 4'($urandom);
      slot.last = i == length - 1;
      slot.tag = i == length - 1 ? 15'(next_tag) : 15'($urandom);
      slot.error = with_error && $urandom_range(length - 1) == i;
      lane_q.push_back(slot);
      if ($urandom_range(3) == 0) begin
        lane_q.push_back('{1'b0, '0, '0, 1'b0, '0, 1'b0});
      end
    end
    next_tag = (next_tag + 1) % 32768;
  endfunction

  function automatic void push_write(int r, logic [255:0] data);
    bank_q.push_back('{1'b1, 1'b1, r, data});
  endfunction

  function automatic void push_lookup(int r);
    bank_q.push_back('{1'b1, 1'b0, r, '0});
  endfunction

  function automatic void push_bank_idle(int cycles);
    repeat (cycles) bank_q.push_back('{1'b0, 1'b0, 0, '0});
  endfunction

  function automatic void push_csr(bit write, int addr, logic [31:0] data);
    csr_q.push_back('{1'b1, write, addr, data});
  endfunction

  function automatic void push_csr_idle(int cycles);
    repeat (cycles) csr_q.push_back('{1'b0, 1'b0, 0, '0});
  endfunction

  function automatic void push_traffic();
    if (lane_q.size() == 0 && lane_pipe.size() == 0 && !in_bag && full_sets.size() == 0) begin
      push_bag($urandom_range(8, 1), $urandom_range(3) == 0);
    end
    if (bank_q.size() == 0 && $urandom_range(1) == 0) begin
      push_lookup($urandom_range(19));
    end
    if (csr_q.size() == 0 && $urandom_range(7) == 0) begin
      push_csr(1'($urandom), ECCINJ, $urandom);
      push_csr_idle(1);
    end
  endfunction

  function automatic void drive_inputs(int edge_number);
    bit noise;
    noise = noise_in_reset && planned_in_reset(edge_number + 1);
    if (traffic_on && !noise) push_traffic();

    // lane, held busy through a reset when asked
    if (noise) begin
      lane_valid <= 1'b1;
      lane_row <= {8{$urandom}};
      lane_mult <= 4'($urandom_range(15, 1));
      lane_last <= 1'($urandom);
      lane_tag <= 15'($urandom);
      lane_error <= 1'($urandom);
    end else if (lane_q.size() > 0) begin
      lane_slot_t slot;
      slot = lane_q.pop_front();
      lane_valid <= slot.valid;
      lane_row <= slot.valid ? slot.row : {8{$urandom}};
      lane_mult <= slot.valid ? slot.mult : 4'($urandom);
      lane_last <= slot.valid ? slot.last : 1'($urandom);
      lane_tag <= slot.valid ? slot.tag : 15'($urandom);
      lane_error <= slot.valid ? slot.error : 1'($urandom);
    end else begin
      lane_valid <= 1'b0;
      lane_row <= {8{$urandom}};
      lane_mult <= 4'($urandom);
      lane_last <= 1'($urandom);
      lane_tag <= 15'($urandom);
      lane_error <= 1'($urandom);
    end

    // bank
    req_wdata <= {8{$urandom}};
    if (noise) begin
      req_valid <= 1'b1;
      req_write <= 1'b0;
      req_row <= 10'($urandom);
    end else if (bank_q.size() > 0) begin
      bank_slot_t slot;
      slot = bank_q.pop_front();
      req_valid <= slot.valid;
      req_write <= slot.write;
      req_row <= 10'(slot.row);
      if (slot.write) req_wdata <= slot.data;
    end else begin
      req_valid <= 1'b0;
      req_write <= 1'($urandom);
      req_row <= 10'($urandom);
    end

    // registers
    csr_wdata <= $urandom;
    if (noise) begin
      csr_valid <= 1'b1;
      csr_write <= 1'b1;
      csr_addr <= 4'(ECCINJ);
      csr_wdata <= $urandom | 32'h1;
    end else if (csr_q.size() > 0) begin
      csr_slot_t slot;
      slot = csr_q.pop_front();
      csr_valid <= slot.valid;
      csr_write <= slot.write;
      csr_addr <= 4'(slot.addr);
      if (slot.write) csr_wdata <= slot.data;
    end else begin
      csr_valid <= 1'b0;
      csr_write <= 1'($urandom);
      csr_addr <= 4'($urandom);
    end

    // grant of the shown set after a random wait
    if (full_sets.size() > 0 && !planned_in_reset(edge_number + 1)) begin
      if (grant_wait < 0) grant_wait = $urandom_range(grant_delay_max);
      pool_grant <= grant_wait == 0;
      grant_wait = grant_wait == 0 ? -1 : grant_wait - 1;
    end else begin
      pool_grant <= 1'b0;
      grant_wait = -1;
    end

    core_rst_n <= !planned_low(edge_number + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Core engine: check, sample at the edge, update the model, drive

  function automatic void core_step(int edge_number);
    bit low_now;
    low_now = core_rst_n !== 1'b1;
    in_reset = sampled_low_2;

    if (checks_on) begin
      check_pool();
      check_bank(edge_number);
      check_csr(edge_number);
    end
    filled_now = 1'b0;

    if (in_reset && !was_in_reset) begin
      resets_seen++;
      note("partition reset takes effect");
    end
    was_in_reset = in_reset;

    if (in_reset) begin
      reset_flush();
      checks_on = 1'b1;
    end else if (checks_on) begin
      // grant of the set shown in the last cycle
      if (pool_grant === 1'b1) begin
        if (full_sets.size() == 0) begin
          fail("bench: pool_grant without a shown set");
        end else begin
          void'(full_sets.pop_front());
          bags_out++;
        end
      end

      // lane input, accumulated two edges later
      if (lane_valid === 1'b1) begin
        lookup_t item;
        item.acc_edge = edge_number + 2;
        item.row = lane_row;
        item.mult = lane_mult;
        item.last = lane_last;
        item.tag = lane_tag;
        item.error = lane_error;
        lane_pipe.push_back(item);
      end
      while (lane_pipe.size() > 0 && lane_pipe[0].acc_edge <= edge_number) begin
        lane_step(lane_pipe.pop_front());
      end

      // bank slot at E3, corrected row seen at E6 + 1
      if (req_valid === 1'b1) begin
        int r;
        r = int'(req_row);
        if (req_write === 1'b1) begin
          table_word[r] = ecc_store(req_wdata, eccinj_value);
          table_known[r] = 1'b1;
          last_write_edge[r] = edge_number;
          if (edge_number - eccinj_edge <= 2) fail("bench: table write too close to an ECCINJ write");
        end else if (table_known[r]) begin
          logic [255:0] row;
          bit corrected;
          bit uncorrectable;
          if (edge_number - last_write_edge[r] <= 2) fail("bench: lookup too close to a write of its row");
          ecc_decode(table_word[r], row, corrected, uncorrectable);
          if (uncorrectable) begin
            count_event(UNCORRECTABLE);
          end else if (corrected) begin
            count_event(CORRECTED);
          end
          bank_reads.push_back('{edge_number + 4, r});
        end else begin
          fail("bench: lookup of a row never written");
        end
      end

      // register access, read data seen two edges later
      if (csr_valid === 1'b1) begin
        if (csr_write === 1'b1) begin
          if (int'(csr_addr) == ECCINJ) begin
            eccinj_value = csr_wdata;
            eccinj_edge = edge_number;
          end
        end else begin
          csr_expect_edge = edge_number + 2;
          csr_expect = register_value(int'(csr_addr));
        end
      end
    end

    drive_inputs(edge_number);
    sampled_low_2 = sampled_low_1;
    sampled_low_1 = low_now;
  endfunction

  always @(posedge core_clk) begin : core_engine
    core_edge = core_edge + 1;
    if (core_edge > watchdog_edges && clock_on) begin
      fail("watchdog: the run did not finish");
      clock_on = 1'b0;
    end
    core_step(core_edge);
  end

  task automatic run_clock();
    real low_ns;
    real high_ns;
    low_ns = real'(period_ps / 2) / 1000.0;
    high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    while (clock_on) begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test tasks, called between edges

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // pushes made now reach the ports for this sample edge
  function automatic int next_sample();
    return core_edge + 2;
  endfunction

  // the slot driven last is not in the model until its edge
  task automatic wait_lane();
    while (lane_q.size() > 0 || lane_valid === 1'b1 || lane_pipe.size() > 0 || in_bag || full_sets.size() > 0) begin
      core_wait(1);
    end
  endtask

  task automatic wait_quiet();
    while (lane_q.size() > 0 || lane_valid === 1'b1 || lane_pipe.size() > 0 || in_bag || full_sets.size() > 0
           || bank_q.size() > 0 || req_valid === 1'b1 || bank_reads.size() > 0
           || csr_q.size() > 0 || csr_valid === 1'b1 || csr_expect_edge >= core_edge) begin
      core_wait(1);
    end
  endtask

  task automatic reset_at(int first_low, int cycles);
    reset_plan.push_back('{first_low, first_low + cycles - 1});
  endtask

  task automatic start_up();
    reset_at(0, 6);
    while (!checks_on || in_reset) core_wait(1);
    core_wait(2);
  endtask

  // one bag after another, each sent before the next starts
  task automatic bags(int count, int longest);
    for (int i = 0; i < count; i++) begin
      push_bag($urandom_range(longest, 1), $urandom_range(4) == 0);
      wait_lane();
      core_wait($urandom_range(2));
    end
  endtask

  task automatic fill_rows(int first, int count);
    for (int r = first; r < first + count; r++) begin
      push_write(r, {8{$urandom}});
    end
    push_bank_idle(3);
    wait_quiet();
  endtask

  task automatic read_registers();
    push_csr_idle(4);
    for (int addr = 0; addr < 4; addr++) begin
      push_csr(1'b0, addr, '0);
      push_csr_idle(2);
    end
    wait_quiet();
  endtask

  // ECC cases: clean, one data flip, one check flip, a double flip
  task automatic ecc_rows(int first);
    logic [31:0] setting [4];
    setting[0] = '0;
    setting[1] = {9'd0, 7'd127, 1'b0, 7'($urandom_range(63)), 4'd0, 4'($urandom_range(15, 1))};
    setting[2] = {9'd0, 7'd127, 1'b0, 7'($urandom_range(71, 64)), 4'd0, 4'($urandom_range(15, 1))};
    setting[3] = {9'd0, 7'($urandom_range(71)), 1'b0, 7'($urandom_range(71)), 4'd0, 4'($urandom_range(15, 1))};
    if (setting[3][22:16] == setting[3][14:8]) setting[3][22:16] = (setting[3][14:8] + 1) % 72;
    for (int k = 0; k < 4; k++) begin
      push_csr(1'b1, ECCINJ, setting[k]);
      push_csr_idle(3);
      wait_quiet();
      push_write(first + k, {8{$urandom}});
      push_bank_idle(3);
      wait_quiet();
    end
    push_csr(1'b1, ECCINJ, '0);
    push_csr_idle(3);
    for (int k = 0; k < 8; k++) begin
      push_lookup(first + $urandom_range(3));
    end
    wait_quiet();
    read_registers();
  endtask

  task automatic run_pooling();
    fill_rows(0, 16);
    ecc_rows(16);
    for (int k = 0; k < 40; k++) begin
      push_lookup($urandom_range(15));
    end
    bags(60, 8);
    grant_delay_max = 0;
    bags(30, 3);
    wait_quiet();
    read_registers();
  endtask

  // Resets in mid-traffic, most with every input busy up to the last edge in
  // reset, then a lookup, a bank slot and register reads from the first edge after
  task automatic run_resets();
    int first_low;
    int length;
    int first_normal;
    fill_rows(0, 16);
    ecc_rows(16);
    for (int round = 0; round < 12; round++) begin
      noise_in_reset = round % 3 != 2;
      traffic_on = 1'b1;
      core_wait($urandom_range(30, 4));
      first_low = core_edge + 2;
      length = $urandom_range(8, 4);
      first_normal = first_low + length + 2;
      reset_at(first_low, length);
      note($sformatf("reset sampled low from %0d for %0d cycles", first_low, length));
      while (core_edge < first_low) core_wait(1);
      traffic_on = 1'b0;
      lane_q.delete();
      bank_q.delete();
      csr_q.delete();
      while (next_sample() < first_normal) core_wait(1);
      push_bag($urandom_range(5, 1), 1'b0);
      push_lookup($urandom_range(15));
      push_csr(1'b0, ECCINJ, '0);
      push_csr_idle(1);
      push_csr(1'b0, round % 2 == 0 ? CORRECTED : UNCORRECTABLE, '0);
      wait_quiet();
      bags(2, 5);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin : main
    test_name = "pooling";
    seed = 1;
    period_ns = 0.941;
    max_errors = 1;
    watchdog_edges = 20000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);

    error_count = 0;
    core_edge = 0;
    in_bag = 1'b0;
    filled_now = 1'b0;
    bags_out = 0;
    lookups_checked = 0;
    reads_checked = 0;
    eccinj_value = '0;
    eccinj_edge = -10;
    csr_expect_edge = -1;
    sampled_low_1 = 1'b0;
    sampled_low_2 = 1'b0;
    in_reset = 1'b0;
    resets_seen = 0;
    checks_on = 1'b0;
    grant_delay_max = 3;
    grant_wait = -1;
    noise_in_reset = 1'b0;
    traffic_on = 1'b0;
    was_in_reset = 1'b0;
    next_tag = $urandom_range(32767);
    for (int r = 0; r < 1024; r++) begin
      table_known[r] = 1'b0;
      last_write_edge[r] = -10;
    end
    ecc_build();

    core_clk = 1'b0;
    core_rst_n = 1'b0;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_row = '0;
    req_wdata = '0;
    lane_valid = 1'b0;
    lane_row = '0;
    lane_mult = '0;
    lane_last = 1'b0;
    lane_tag = '0;
    lane_error = 1'b0;
    pool_grant = 1'b0;
    csr_valid = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    clock_on = 1'b1;
    fork
      run_clock();
    join_none

    $display("run %s, seed %0d, period %0d ps", test_name, seed, period_ps);
    start_up();
    case (test_name)
      "pooling": run_pooling();
      "resets": run_resets();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_quiet();
    core_wait(4);

    if (resets_seen == 0 || bags_out == 0 || lookups_checked == 0 || reads_checked == 0) fail("bench: checks never armed");
    $display("run %s: %0d bags, %0d lookups, %0d register reads, %0d resets, %0d edges", test_name, bags_out, lookups_checked,
             reads_checked, resets_seen, core_edge);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", error_count);
    end
    clock_on = 1'b0;
  end

endmodule
