// Raichur-EGS top-level testbench with its own reference model of the interface

module egs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FOREVER = 32'h7fff_ffff;
  localparam logic [31:0] ID_VALUE = 32'h4547_5301;
  localparam int BAG_LIMIT = 4096;
  localparam int LANE_EDGE = 10;
  localparam int TAIL = 5;
  localparam logic [31:0] ECCINJ_MASK = 32'h007F_7F0F;
  // long counts pass 2^14, so that bit 13 of a counter rises, falls and carries
  localparam int LONG_COUNT = 16500;

  typedef logic [287:0] word_t;

  // Ports
  logic         core_clk;
  logic         fab_clk;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic [3:0]   idx_valid;
  logic [127:0] idx_data;
  logic         wr_valid;
  logic [1:0]   wr_bank;
  logic [9:0]   wr_row;
  logic [255:0] wr_data;
  logic         wr_ready;
  logic         out_valid;
  logic [1:0]   out_lane;
  logic [14:0]  out_bag;
  logic         out_error;
  logic [767:0] out_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [26:0]  scan_in;
  logic [26:0]  scan_out;

  egs_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .idx_valid     (idx_valid),
    .idx_data      (idx_data),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .out_valid     (out_valid),
    .out_lane      (out_lane),
    .out_bag       (out_bag),
    .out_error     (out_error),
    .out_data      (out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings and failure reporting

  string test_name;
  int    seed;
  real   period_ns;
  int    core_period_ps;
  int    fab_period_ps;
  int    fab_phase_ps;
  int    max_errors;
  int    error_count;
  int    watchdog_edges;
  bit    verbose;
  bit    clocks_on;

  int    core_edge;
  int    fab_edge;

  function automatic void fail(string reason);
    error_count++;
    $display("BENCH FAIL %s (test %s, core edge %0d, fab edge %0d, %0t)", reason, test_name, core_edge, fab_edge, $time);
    if (error_count >= max_errors) begin
      $error("%s", reason);
      clocks_on = 1'b0;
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
    for (int v = 0; v < 256; v++) begin
      if ($countones(v[7:0]) == 3) begin
        ecc_column[count] = v[7:0];
        count++;
      end
    end
    for (int v = 0; v < 256 && count < 64; v++) begin
      if ($countones(v[7:0]) == 5) begin
        ecc_column[count] = v[7:0];
        count++;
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

  function automatic word_t ecc_encode(logic [255:0] row);
    word_t word;
    word[255:0] = row;
    for (int j = 0; j < 4; j++) begin
      word[256 + 8 * j +: 8] = ecc_check(row[64 * j +: 64]);
    end
    return word;
  endfunction

  function automatic word_t flip_position(word_t word, int j, int position);
    if (position < 64) begin
      word[64 * j + position] = ~word[64 * j + position];
    end else if (position < 72) begin
      word[256 + 8 * j + position - 64] = ~word[256 + 8 * j + position - 64];
    end
    return word;
  endfunction

  function automatic word_t ecc_inject(word_t word, logic [31:0] setting);
    for (int j = 0; j < 4; j++) begin
      if (setting[j]) begin
        word = flip_position(word, j, int'(setting[14:8]));
        word = flip_position(word, j, int'(setting[22:16]));
      end
    end
    return word;
  endfunction

  function automatic void ecc_decode(input word_t word, output logic [255:0] row, output bit corrected, output bit uncorrectable);
    logic [255:0] fixed;
    logic [7:0]   syndrome;
    fixed = word[255:0];
    corrected = 1'b0;
    uncorrectable = 1'b0;
    for (int j = 0; j < 4; j++) begin
      syndrome = word[256 + 8 * j +: 8] ^ ecc_check(word[64 * j +: 64]);
      if (syndrome != 0) begin
        if ($countones(syndrome) % 2 == 0) begin
          uncorrectable = 1'b1;
        end else if (ecc_bit_of[syndrome] >= 0) begin
          fixed[64 * j + ecc_bit_of[syndrome]] = ~fixed[64 * j + ecc_bit_of[syndrome]];
          corrected = 1'b1;
        end else if ($countones(syndrome) == 1) begin
          corrected = 1'b1;
        end else begin
          uncorrectable = 1'b1;
        end
      end
    end
    // an uncorrectable code word goes out as stored, the others corrected
    row = fixed;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model state

  // table contents as stored, with the other candidate of a write that a reset may have lost
  word_t table_word [4][1024];
  bit    table_known [4][1024];
  bit    table_doubt [4][1024];
  word_t table_other [4][1024];
  int    table_version [4][1024];

  // counters: drops 0-3, corrected 4-7, uncorrectable 8-11, discarded 12-15
  typedef struct {
    int          edge_number;
    int unsigned value;
  } change_t;

  int unsigned counter_value [16];
  change_t     counter_log [16][$];

  // ECC injection settings that the bank may hold
  logic [31:0] eccinj_allowed [4][$];

  int acc_sets;

  typedef struct {
    int          e0;
    int          lane;
    int          bank;
    int          row;
    int          version;
    bit          last;
    logic [14:0] tag;
    logic [3:0]  mult;
    bit          error;
    bit          doubt;
    logic [255:0] data;
  } lookup_t;

  typedef struct {
    int           full_edge;
    int           lane;
    logic [14:0]  tag;
    bit           error;
    bit           doubt;
    logic [767:0] data;
    int           lookups;
    int           last_e0;
    bit           single;
    int           bank;
    int           row;
    int           version;
    logic [3:0]   mult;
  } bag_t;

  typedef struct {
    int   sample_edge;
    bag_t bag;
  } expect_t;

  lookup_t lane_pipe [$];
  bit      lane_in_bag [4];
  bit      lane_discard [4];
  bag_t    lane_bag [4];
  bag_t    lane_sets [4][$];
  expect_t expected_out [$];
  int      last_grant_lane;
  int      last_grant_edge;

  // held write and writes recently past E1
  typedef struct {
    int           bank;
    int           row;
    logic [255:0] data;
  } write_t;

  typedef struct {
    int    bank;
    int    row;
    int    pass_edge;
    bit    old_known;
    word_t old_word;
    word_t new_word;
  } passed_write_t;

  bit            held_valid;
  write_t        held_write;
  int            ready_low_until;
  passed_write_t passed_writes [$];
  int            writes_stored;

  // core reset bookkeeping, in core edges: spine in reset from n+2 to k+1, domain from n+2 to k+4
  typedef struct {
    int first_edge;
    int last_edge;
  } interval_t;

  interval_t core_reset_log [$];
  interval_t core_reset_plan [$];
  interval_t fab_reset_plan [$];
  bit        sampled_low_1;
  bit        sampled_low_2;
  bit        spine_in_reset;
  bit        wr_checks_on;
  bit        out_checks_on;
  int        core_resets_seen;

  // statistics
  int stat_first_edge;
  int stat_last_edge;
  int stat_presented_cycles;
  longint stat_pooled_lookups;
  int stat_bags_out;
  int stat_discarded;
  int seen_edge [int];
  int outputs_seen;

  // ---------------------------------------------------------------------------
  // Model functions

  function automatic void count_event(int id);
    if (counter_value[id] != 32'hFFFF_FFFF) begin
      counter_value[id]++;
    end
    counter_log[id].push_back('{core_edge, counter_value[id]});
  endfunction

  function automatic void counters_clear();
    for (int id = 0; id < 16; id++) begin
      if (counter_value[id] != 0 || counter_log[id].size() == 0) begin
        counter_value[id] = 0;
        counter_log[id].push_back('{core_edge, 0});
      end
    end
  endfunction

  function automatic void counter_range(int id, int first_edge, int last_edge, output int unsigned low, output int unsigned high);
    int unsigned value;
    value = 0;
    foreach (counter_log[id][i]) begin
      if (counter_log[id][i].edge_number <= first_edge) begin
        value = counter_log[id][i].value;
      end
    end
    low = value;
    high = value;
    foreach (counter_log[id][i]) begin
      if (counter_log[id][i].edge_number > first_edge && counter_log[id][i].edge_number <= last_edge) begin
        if (counter_log[id][i].value < low) low = counter_log[id][i].value;
        if (counter_log[id][i].value > high) high = counter_log[id][i].value;
      end
    end
  endfunction

  function automatic bit eccinj_has(int bank, logic [31:0] value);
    foreach (eccinj_allowed[bank][i]) begin
      if (eccinj_allowed[bank][i] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void eccinj_add(int bank, logic [31:0] value);
    if (!eccinj_has(bank, value)) begin
      eccinj_allowed[bank].push_back(value);
    end
  endfunction

  function automatic void eccinj_only(int bank, logic [31:0] value);
    eccinj_allowed[bank].delete();
    eccinj_allowed[bank].push_back(value);
  endfunction

  function automatic logic [31:0] eccinj_for_write(int bank);
    bit active;
    active = 1'b0;
    foreach (eccinj_allowed[bank][i]) begin
      if (eccinj_allowed[bank][i][3:0] != 0) active = 1'b1;
    end
    if (!active) return '0;
    if (eccinj_allowed[bank].size() != 1) begin
      fail($sformatf("bench: ECC injection of bank %0d is uncertain at a table write", bank));
    end
    return eccinj_allowed[bank][0];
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

  function automatic bit reset_touches(int first_edge, int last_edge);
    foreach (core_reset_log[i]) begin
      if (core_reset_log[i].first_edge <= last_edge && core_reset_log[i].last_edge >= first_edge) return 1'b1;
    end
    return 1'b0;
  endfunction

  // edge times, edge e at index e - 1
  realtime core_edge_time [$];
  realtime fab_edge_time [$];

  // number of core edges before a time, or at and before it
  function automatic int core_edges_by(realtime moment, bit inclusive);
    int low;
    int high;
    low = 0;
    high = core_edge_time.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (core_edge_time[middle] < moment || (inclusive && core_edge_time[middle] == moment)) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  function automatic bit core_planned_low(int edge_number);
    foreach (core_reset_plan[i]) begin
      if (edge_number >= core_reset_plan[i].first_edge && edge_number <= core_reset_plan[i].last_edge) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit fab_planned_low(int edge_number);
    foreach (fab_reset_plan[i]) begin
      if (edge_number >= fab_reset_plan[i].first_edge && edge_number <= fab_reset_plan[i].last_edge) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core stimulus queues

  typedef struct {
    bit          valid;
    logic [31:0] word;
  } slot_t;

  slot_t  stream_q [4][$];
  write_t write_q [$];
  int     write_gap_pct;

  // ---------------------------------------------------------------------------
  // Core engine: sample at the edge, update the model, drive for the next edge

  function automatic void reset_flush(int edge_number);
    note("spine reset takes effect");
    foreach (passed_writes[i]) begin
      if (passed_writes[i].pass_edge >= edge_number - 3) begin
        int b;
        int r;
        b = passed_writes[i].bank;
        r = passed_writes[i].row;
        if (!passed_writes[i].old_known) begin
          table_known[b][r] = 1'b0;
        end else if (table_word[b][r] == passed_writes[i].new_word) begin
          table_doubt[b][r] = 1'b1;
          table_other[b][r] = passed_writes[i].old_word;
        end
      end
    end
    passed_writes.delete();
    held_valid = 1'b0;
    ready_low_until = 0;
    lane_pipe.delete();
    for (int l = 0; l < 4; l++) begin
      lane_in_bag[l] = 1'b0;
      lane_discard[l] = 1'b0;
      lane_sets[l].delete();
    end
    while (expected_out.size() > 0 && expected_out[$].sample_edge > edge_number) begin
      void'(expected_out.pop_back());
    end
    last_grant_lane = -1;
    last_grant_edge = -10;
    counters_clear();
    for (int b = 0; b < 4; b++) begin
      eccinj_only(b, '0);
    end
  endfunction

  function automatic void check_outputs(int edge_number);
    bit      expected;
    expect_t item;
    logic [767:0] other;
    if (!out_checks_on) return;
    expected = expected_out.size() > 0 && expected_out[0].sample_edge == edge_number;
    if (expected_out.size() > 0 && expected_out[0].sample_edge < edge_number) begin
      fail("bench: an expected output was skipped");
      void'(expected_out.pop_front());
      return;
    end
    if (out_valid !== expected) begin
      if (expected) begin
        fail($sformatf("out_valid low, expected lane %0d bag 0x%h", expected_out[0].bag.lane, expected_out[0].bag.tag));
        void'(expected_out.pop_front());
      end else begin
        fail($sformatf("unexpected out_valid (lane %0d bag 0x%h error %0d)", out_lane, out_bag, out_error));
      end
      return;
    end
    if (!expected) return;
    item = expected_out.pop_front();
    outputs_seen++;
    seen_edge[{out_lane, out_bag}] = edge_number;
    if (out_lane !== 2'(item.bag.lane) || out_bag !== item.bag.tag || out_error !== item.bag.error) begin
      fail($sformatf("output fields: lane %0d bag 0x%h error %0d, expected lane %0d bag 0x%h error %0d",
                     out_lane, out_bag, out_error, item.bag.lane, item.bag.tag, item.bag.error));
      return;
    end
    if (item.bag.doubt && item.bag.single) begin
      // a single lookup of a row that a reset may have left old or new, so the data tells which
      logic [255:0] row;
      bit corrected;
      bit uncorrectable;
      int b;
      int r;
      b = item.bag.bank;
      r = item.bag.row;
      ecc_decode(table_other[b][r], row, corrected, uncorrectable);
      other = pool_add('0, row, item.bag.mult, 1'b1);
      if (out_data === item.bag.data && out_data === other) begin
        // both rows give these sums (multiplicity 0), so the row stays in doubt unless they are one word
        if (table_version[b][r] == item.bag.version && table_word[b][r] == table_other[b][r]) table_doubt[b][r] = 1'b0;
      end else if (out_data === item.bag.data) begin
        if (table_version[b][r] == item.bag.version) table_doubt[b][r] = 1'b0;
      end else if (out_data === other) begin
        if (table_version[b][r] == item.bag.version) begin
          table_word[b][r] = table_other[b][r];
          table_doubt[b][r] = 1'b0;
        end
      end else begin
        fail($sformatf("bank %0d row %0d is neither its old nor its new row after a reset", b, r));
        return;
      end
    end else if (!item.bag.doubt && out_data !== item.bag.data) begin
      for (int e = 0; e < 32; e++) begin
        if (out_data[24 * e +: 24] !== item.bag.data[24 * e +: 24]) begin
          fail($sformatf("lane %0d bag 0x%h element %0d sum 0x%h, expected 0x%h", item.bag.lane, item.bag.tag, e,
                         out_data[24 * e +: 24], item.bag.data[24 * e +: 24]));
          return;
        end
      end
    end
    stat_bags_out++;
    if (item.bag.last_e0 >= stat_first_edge && item.bag.last_e0 <= stat_last_edge) begin
      stat_pooled_lookups += item.bag.lookups;
    end
  endfunction

  function automatic void check_wr_ready(int edge_number);
    bit expected;
    if (!wr_checks_on) return;
    expected = !(spine_in_reset || held_valid || edge_number <= ready_low_until);
    if (wr_ready !== expected) begin
      fail($sformatf("wr_ready %0d, expected %0d (spine in reset %0d, write held %0d)", wr_ready, expected, spine_in_reset, held_valid));
    end
  endfunction

  int winner [4];

  function automatic void take_lookups(int edge_number);
    for (int s = 0; s < 4; s++) begin
      logic [31:0] word;
      lookup_t     item;
      bit          corrected;
      bit          uncorrectable;
      if (idx_valid[s] !== 1'b1) continue;
      word = idx_data[32 * s +: 32];
      item.e0 = edge_number;
      item.lane = s;
      item.row = int'(word[9:0]);
      item.bank = int'(word[11:10]);
      item.mult = word[15:12];
      item.last = word[16];
      item.tag = word[31:17];
      item.doubt = 1'b0;
      item.version = table_version[item.bank][item.row];
      if (winner[item.bank] >= 0) begin
        count_event(item.lane);
        item.data = '0;
        item.error = 1'b1;
      end else begin
        winner[item.bank] = s;
        if (!table_known[item.bank][item.row]) begin
          fail($sformatf("bench: lookup of bank %0d row %0d, which holds no known row", item.bank, item.row));
        end
        ecc_decode(table_word[item.bank][item.row], item.data, corrected, uncorrectable);
        if (table_doubt[item.bank][item.row]) begin
          logic [255:0] other;
          bit other_corrected;
          bit other_uncorrectable;
          ecc_decode(table_other[item.bank][item.row], other, other_corrected, other_uncorrectable);
          if (other_corrected != corrected || other_uncorrectable != uncorrectable) begin
            fail("bench: a row in doubt differs in its ECC outcome");
          end
          item.doubt = 1'b1;
        end
        if (uncorrectable) begin
          count_event(8 + item.bank);
        end else if (corrected) begin
          count_event(4 + item.bank);
        end
        item.error = uncorrectable;
      end
      lane_pipe.push_back(item);
    end
  endfunction

  function automatic void pass_write(int edge_number);
    passed_write_t record;
    int b;
    int r;
    b = held_write.bank;
    r = held_write.row;
    record.bank = b;
    record.row = r;
    record.pass_edge = edge_number;
    record.old_known = table_known[b][r] && !table_doubt[b][r];
    record.old_word = table_word[b][r];
    record.new_word = ecc_inject(ecc_encode(held_write.data), eccinj_for_write(b));
    passed_writes.push_back(record);
    while (passed_writes.size() > 8) begin
      void'(passed_writes.pop_front());
    end
    table_word[b][r] = record.new_word;
    table_known[b][r] = 1'b1;
    table_doubt[b][r] = 1'b0;
    table_version[b][r]++;
    held_valid = 1'b0;
    ready_low_until = edge_number;
    writes_stored++;
    note($sformatf("write bank %0d row %0d passes E1 at %0d", b, r, edge_number));
  endfunction

  function automatic void lane_step(lookup_t item, int edge_number);
    int l;
    bit first;
    l = item.lane;
    first = !lane_in_bag[l];
    if (first) begin
      lane_in_bag[l] = 1'b1;
      lane_discard[l] = lane_sets[l].size() >= acc_sets;
      if (lane_discard[l]) begin
        count_event(12 + l);
        stat_discarded++;
        note($sformatf("lane %0d discards the bag starting at %0d", l, item.e0));
      end
      lane_bag[l].lane = l;
      lane_bag[l].lookups = 0;
      lane_bag[l].error = 1'b0;
      lane_bag[l].doubt = 1'b0;
      lane_bag[l].data = '0;
      lane_bag[l].bank = item.bank;
      lane_bag[l].row = item.row;
      lane_bag[l].version = item.version;
      lane_bag[l].mult = item.mult;
    end
    lane_bag[l].lookups++;
    lane_bag[l].error |= item.error;
    lane_bag[l].doubt |= item.doubt;
    lane_bag[l].data = pool_add(lane_bag[l].data, item.data, item.mult, first);
    if (lane_bag[l].lookups > BAG_LIMIT) begin
      lane_bag[l].error = 1'b1;
    end
    if (item.last) begin
      lane_in_bag[l] = 1'b0;
      if (!lane_discard[l]) begin
        lane_bag[l].full_edge = edge_number;
        lane_bag[l].tag = item.tag;
        lane_bag[l].last_e0 = item.e0;
        lane_bag[l].single = lane_bag[l].lookups == 1;
        lane_sets[l].push_back(lane_bag[l]);
      end
    end
  endfunction

  function automatic void arbitrate(int edge_number);
    int best;
    best = -1;
    for (int l = 0; l < 4; l++) begin
      if (lane_sets[l].size() == 0) continue;
      if (lane_sets[l][0].full_edge > edge_number - 1) continue;
      if (l == last_grant_lane && last_grant_edge == edge_number - 1) continue;
      if (best < 0 || lane_sets[l][0].full_edge < lane_sets[best][0].full_edge) best = l;
    end
    if (best >= 0) begin
      expect_t item;
      item.sample_edge = edge_number + 2;
      item.bag = lane_sets[best].pop_front();
      expected_out.push_back(item);
      last_grant_lane = best;
      last_grant_edge = edge_number;
    end
  endfunction

  function automatic void drive_core(int edge_number);
    logic [127:0] data;
    logic [3:0]   valid;
    data = {$urandom, $urandom, $urandom, $urandom};
    valid = '0;
    for (int s = 0; s < 4; s++) begin
      if (stream_q[s].size() > 0) begin
        slot_t slot;
        slot = stream_q[s].pop_front();
        valid[s] = slot.valid;
        if (slot.valid) data[32 * s +: 32] = slot.word;
      end
    end
    idx_valid <= valid;
    idx_data <= data;
    if (write_q.size() > 0 && (wr_valid || $urandom_range(99) >= write_gap_pct)) begin
      wr_valid <= 1'b1;
      wr_bank <= 2'(write_q[0].bank);
      wr_row <= 10'(write_q[0].row);
      wr_data <= write_q[0].data;
    end else begin
      wr_valid <= 1'b0;
      wr_bank <= 2'($urandom);
      wr_row <= 10'($urandom);
      wr_data <= {8{$urandom}};
    end
    core_rst_n <= !core_planned_low(edge_number + 1);
  endfunction

  function automatic void core_step(int edge_number);
    bit low_now;
    bit in_reset_next;
    low_now = core_rst_n !== 1'b1;
    spine_in_reset = sampled_low_2;
    in_reset_next = sampled_low_1;

    // reset entry and exit
    if (spine_in_reset && (core_reset_log.size() == 0 || core_reset_log[$].last_edge != FOREVER)) begin
      core_reset_log.push_back('{edge_number, FOREVER});
      core_resets_seen++;
      reset_flush(edge_number);
      wr_checks_on = 1'b1;
    end
    if (!spine_in_reset && core_reset_log.size() > 0 && core_reset_log[$].last_edge == FOREVER) begin
      core_reset_log[$].last_edge = edge_number + 2;
      out_checks_on = 1'b1;
    end
    if (spine_in_reset && core_reset_log.size() > 0 && edge_number > core_reset_log[$].first_edge) begin
      out_checks_on = 1'b1;
    end

    // outputs seen by the consumer at this edge
    check_outputs(edge_number);
    check_wr_ready(edge_number);

    // write handshake
    if (wr_valid === 1'b1 && wr_ready === 1'b1 && wr_checks_on) begin
      write_t taken;
      taken = write_q.pop_front();
      if (!spine_in_reset) begin
        held_valid = 1'b1;
        held_write = taken;
        note($sformatf("write bank %0d row %0d taken", taken.bank, taken.row));
      end
    end

    // lookups sampled at this edge pass E1 at the next
    for (int b = 0; b < 4; b++) begin
      winner[b] = -1;
    end
    if (!spine_in_reset) begin
      take_lookups(edge_number);
      if (idx_valid != 0 && edge_number >= stat_first_edge && edge_number <= stat_last_edge) begin
        stat_presented_cycles++;
      end
    end
    if (held_valid && !in_reset_next && winner[held_write.bank] < 0) begin
      pass_write(edge_number + 1);
    end

    // lanes at E10, then the output capture
    if (!spine_in_reset) begin
      while (lane_pipe.size() > 0 && lane_pipe[0].e0 + LANE_EDGE <= edge_number) begin
        lane_step(lane_pipe.pop_front(), edge_number);
      end
      arbitrate(edge_number);
    end

    drive_core(edge_number);
    sampled_low_2 = sampled_low_1;
    sampled_low_1 = low_now;
  endfunction

  always @(posedge core_clk) begin : core_engine
    core_edge = core_edge + 1;
    core_edge_time.push_back($realtime);
    if (core_edge > watchdog_edges && clocks_on) begin
      fail("watchdog: the run did not finish");
      clocks_on = 1'b0;
    end
    core_step(core_edge);
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master and response checks

  typedef struct {
    int          id;
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          other_waits;
    int          start_edge;
    bit          probe;
    int          core_first;
    int          fab_first;
    logic [127:0] snapshot;
    int          snapshot_count;
  } ahb_item_t;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_LOST = 2;

  ahb_item_t ahb_q [$];
  int        ahb_status [int];
  logic [31:0] ahb_data [int];
  int        ahb_next_id;

  bit        addr_active;
  ahb_item_t addr_item;
  bit        data_active;
  ahb_item_t data_item;
  bit        error_first;
  int        wait_count;
  int        other_left;
  bit        data_ours;
  bit        other_ready;
  bit        fab_in_reset;
  bit        fab_checks_on;
  int        ahb_errors_seen;
  int        ahb_okay_seen;
  int        ahb_lost_seen;
  int        ahb_longest_wait;

  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  function automatic bit ahb_mapped(logic [11:0] addr);
    if (addr == 12'h000 || addr == 12'h004) return 1'b1;
    if (addr >= 12'h010 && addr <= 12'h01C) return 1'b1;
    if (addr[11:8] == 4'h1 && addr[5:4] == 2'b00) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int counter_of(logic [11:0] addr);
    if (addr >= 12'h010 && addr <= 12'h01C) return int'(addr[3:2]);
    if (addr[11:8] == 4'h1 && addr[5:4] == 2'b00 && addr[3:2] != 2'd3) return 4 + 4 * int'(addr[3:2]) + int'(addr[7:6]);
    return -1;
  endfunction

  function automatic bit ahb_is_eccinj(logic [11:0] addr);
    return addr[11:8] == 4'h1 && addr[5:4] == 2'b00 && addr[3:2] == 2'd3;
  endfunction

  function automatic void ahb_finish(ahb_item_t item, int status, logic [31:0] rdata);
    if (status == AHB_OKAY && item.sel && item.trans[1]) ahb_okay_seen++;
    if (status == AHB_LOST) ahb_lost_seen++;
    ahb_status[item.id] = status;
    ahb_data[item.id] = rdata;
  endfunction

  function automatic void ahb_lost(ahb_item_t item);
    if (item.sel && item.trans[1] && item.write && item.size == 3'd2 && ahb_is_eccinj(item.addr)) begin
      eccinj_add(int'(item.addr[7:6]), item.wdata & ECCINJ_MASK);
    end
    ahb_finish(item, AHB_LOST, '0);
  endfunction

  // core half of an access, as far as the fabric side can place it, and the one core reset that may meet it
  typedef struct {
    int issue_first;
    int capture_first;
    int capture_last;
    int window;
  } placement_t;

  localparam int NO_WINDOW = -1;
  localparam int SEVERAL_WINDOWS = -2;

  function automatic placement_t ahb_place(ahb_item_t item, bit resp);
    placement_t place;
    int         sample_edge;

    // The request rises one fabric edge after the address phase at the earliest and is issued two
    // core edges after its first synchronizer flop takes it. The response is captured before the
    // fabric edge 3 edges ahead of an OKAY (4 ahead of an ERROR) and after the one before that, or
    // one fabric edge earlier still if the acknowledge synchronizer settles late.
    sample_edge = fab_edge - (resp ? 4 : 3);
    place.issue_first = core_edges_by(fab_edge_time[item.fab_first], 1'b0) + 3;
    place.capture_first = core_edges_by(fab_edge_time[sample_edge - 3], 1'b0) + 1;
    place.capture_last = core_edges_by(fab_edge_time[sample_edge - 1], 1'b1);
    if (place.capture_first <= place.issue_first) place.capture_first = place.issue_first + 1;
    if (place.capture_last <= place.issue_first) begin
      fail($sformatf("response for addr 0x%h captured by core edge %0d, before its request could be issued at %0d",
                     item.addr, place.capture_last, place.issue_first));
      place.capture_last = place.issue_first + 1;
    end

    place.window = NO_WINDOW;
    foreach (core_reset_log[i]) begin
      if (place.capture_last >= core_reset_log[i].first_edge && place.issue_first <= core_reset_log[i].last_edge) begin
        place.window = place.window == NO_WINDOW ? i : SEVERAL_WINDOWS;
      end
    end
    return place;
  endfunction

  // a reset that surely meets the core half: the capture is at or after its start, the issue before its end
  function automatic int ahb_certain_window(placement_t place);
    foreach (core_reset_log[i]) begin
      if (place.capture_first >= core_reset_log[i].first_edge && place.capture_last - 1 <= core_reset_log[i].last_edge) begin
        return i;
      end
    end
    return NO_WINDOW;
  endfunction

  function automatic void ahb_check_read(ahb_item_t item, logic [31:0] rdata, int first_edge, int last_edge, placement_t place);
    int id;
    int lower;
    int reset_first;
    int reset_last;
    bit old_count;
    bit new_count;
    int unsigned low;
    int unsigned high;
    int unsigned new_low;
    int unsigned new_high;
    if (item.addr == 12'h000) begin
      if (rdata !== ID_VALUE) fail($sformatf("ID read 0x%h", rdata));
      return;
    end
    if (item.addr == 12'h004) begin
      if (rdata[31:3] !== 0 || rdata[2:0] < 1 || rdata[2:0] > 4) fail($sformatf("PARAMS read 0x%h", rdata));
      if (acc_sets == 0) acc_sets = int'(rdata[2:0]);
      if (rdata !== 32'(acc_sets)) fail($sformatf("PARAMS read 0x%h, earlier %0d", rdata, acc_sets));
      return;
    end
    if (ahb_is_eccinj(item.addr)) begin
      int b;
      bit allowed;
      b = int'(item.addr[7:6]);
      allowed = eccinj_has(b, rdata);
      for (int i = 0; i < item.snapshot_count; i++) begin
        if (item.snapshot[32 * i +: 32] === rdata) allowed = 1'b1;
      end
      if (!allowed) begin
        fail($sformatf("ECCINJ[%0d] read 0x%h, expected 0x%h%s", b, rdata, eccinj_allowed[b][0],
                       eccinj_allowed[b].size() > 1 ? " or another candidate" : ""));
      end else if (!reset_touches(first_edge - 1, last_edge + 1)) begin
        eccinj_only(b, rdata);
      end
      return;
    end
    id = counter_of(item.addr);

    // counts from before a reset that ended ahead of the issue are gone
    lower = first_edge - 12;
    foreach (core_reset_log[i]) begin
      if (core_reset_log[i].last_edge < place.issue_first && core_reset_log[i].first_edge > lower) begin
        lower = core_reset_log[i].first_edge;
      end
    end
    if (place.window < 0) begin
      counter_range(id, lower, place.capture_last, low, high);
      if (rdata < low || rdata > high) begin
        fail($sformatf("counter at 0x%h read %0d, expected %0d to %0d", item.addr, rdata, low, high));
      end
      return;
    end

    // An OKAY that a core reset may have met: the core half lay wholly before the reset or wholly
    // after it, so the value is an old count or one made since the clear, never one in between.
    reset_first = core_reset_log[place.window].first_edge;
    reset_last = core_reset_log[place.window].last_edge;
    counter_range(id, lower, reset_first - 1, low, high);
    counter_range(id, reset_first, place.capture_last, new_low, new_high);
    old_count = place.capture_first < reset_first && rdata >= low && rdata <= high;
    new_count = place.capture_last - 1 > reset_last && rdata >= new_low && rdata <= new_high;
    if (!old_count && !new_count) begin
      string expected;
      expected = "ERROR";
      if (place.capture_first < reset_first) expected = $sformatf("%0d to %0d from before it", low, high);
      if (place.capture_last - 1 > reset_last) begin
        expected = place.capture_first < reset_first ? {expected, " or "} : "";
        expected = {expected, $sformatf("%0d to %0d from after it", new_low, new_high)};
      end
      fail($sformatf("counter at 0x%h read %0d with OKAY next to a core reset, expected %0s", item.addr, rdata, expected));
    end
  endfunction

  function automatic void ahb_complete(ahb_item_t item, bit resp, logic [31:0] rdata);
    int         first_edge;
    int         last_edge;
    bit         touched;
    int         certain;
    placement_t place;
    first_edge = item.core_first;
    last_edge = core_edge;
    if (!item.sel || !item.trans[1]) begin
      ahb_finish(item, resp ? AHB_ERROR : AHB_OKAY, rdata);
      return;
    end
    if (item.size != 3'd2 || item.addr[1:0] != 2'b00 || !ahb_mapped(item.addr)) begin
      if (!resp) fail($sformatf("OKAY for addr 0x%h size %0d, expected ERROR", item.addr, item.size));
      if (rdata !== 0) fail($sformatf("hrdata 0x%h with ERROR", rdata));
      ahb_finish(item, resp ? AHB_ERROR : AHB_OKAY, rdata);
      return;
    end
    place = ahb_place(item, resp);
    if (place.window != NO_WINDOW) begin
      note($sformatf("AHB 0x%h answers %0s near a core reset: issue from core edge %0d, capture at %0d to %0d",
                     item.addr, resp ? "ERROR" : "OKAY", place.issue_first, place.capture_first, place.capture_last));
    end
    if (resp) begin
      if (place.window == NO_WINDOW) begin
        fail($sformatf("ERROR for addr 0x%h with the core domain out of reset from core edge %0d to %0d", item.addr,
                       place.issue_first, place.capture_last));
      end
      if (rdata !== 0) fail($sformatf("hrdata 0x%h with ERROR", rdata));
    end else begin
      certain = ahb_certain_window(place);
      if (certain != NO_WINDOW) begin
        if (core_reset_log[certain].first_edge > first_edge) begin
          fail($sformatf("OKAY for addr 0x%h although a core reset began during the access (in reset from core edge %0d, issue from %0d, capture at %0d to %0d)",
                         item.addr, core_reset_log[certain].first_edge, place.issue_first, place.capture_first,
                         place.capture_last));
        end else begin
          fail($sformatf("OKAY for addr 0x%h although the core domain was in reset throughout", item.addr));
        end
      end
      if (item.write) begin
        if (rdata !== 0) fail($sformatf("hrdata 0x%h with a write", rdata));
      end else begin
        ahb_check_read(item, rdata, first_edge, last_edge, place);
      end
    end

    // a write near a reset may be cleared after it lands, even when it answered OKAY
    touched = reset_touches(first_edge - 1, last_edge + 1);
    if (item.write && ahb_is_eccinj(item.addr)) begin
      int b;
      b = int'(item.addr[7:6]);
      if (!resp && !touched) begin
        eccinj_only(b, item.wdata & ECCINJ_MASK);
      end else begin
        eccinj_add(b, item.wdata & ECCINJ_MASK);
        if (touched) eccinj_add(b, '0);
      end
    end
    ahb_finish(item, resp ? AHB_ERROR : AHB_OKAY, rdata);
  endfunction

  function automatic void ahb_drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
  endfunction

  function automatic void ahb_drive(ahb_item_t item);
    ahb_hsel <= item.sel;
    ahb_htrans <= item.trans;
    ahb_haddr <= item.addr;
    ahb_hwrite <= item.write;
    ahb_hsize <= item.size;
  endfunction

  function automatic void check_idle_outputs(string where);
    if (!fab_checks_on) return;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("hreadyout %0d hresp %0d %s, expected 1 and 0", ahb_hreadyout, ahb_hresp, where));
    end
  endfunction

  function automatic void fab_step(int edge_number);
    bit low_now;
    bit bus_ready;
    low_now = fab_rst_n !== 1'b1;
    bus_ready = ahb_hready === 1'b1;

    // master and port in reset
    if (low_now) begin
      if (!fab_in_reset) begin
        fab_in_reset = 1'b1;
        fab_checks_on = 1'b1;
        if (data_active) ahb_lost(data_item);
        if (addr_active) ahb_finish(addr_item, AHB_LOST, '0);
        data_active = 1'b0;
        addr_active = 1'b0;
      end else begin
        check_idle_outputs("in fabric reset");
      end
      data_ours <= 1'b0;
      other_ready <= 1'b1;
      ahb_hwdata <= $urandom;
      if (ahb_q.size() > 0 && ahb_q[0].probe && ahb_q[0].start_edge == edge_number + 1) begin
        ahb_item_t probe;
        probe = ahb_q.pop_front();
        ahb_drive(probe);
        ahb_finish(probe, AHB_LOST, '0);
      end else begin
        while (ahb_q.size() > 0 && ahb_q[0].probe && ahb_q[0].start_edge <= edge_number + 1) begin
          ahb_finish(ahb_q.pop_front(), AHB_LOST, '0);
        end
        ahb_drive_idle();
      end
      return;
    end
    fab_in_reset = 1'b0;

    // data phase
    if (data_active) begin
      if (data_item.sel && data_item.trans[1]) begin
        if (ahb_hreadyout !== 1'b1) begin
          if (ahb_hresp === 1'b1) begin
            if (error_first) fail("ERROR first cycle lasted two cycles");
            error_first = 1'b1;
          end else if (error_first) begin
            fail("ERROR first cycle not followed by its second cycle");
          end
          wait_count++;
          if (wait_count > ahb_longest_wait) ahb_longest_wait = wait_count;
          if (wait_count > 200) begin
            fail("AHB wait states did not end");
            wait_count = 0;
          end
        end else begin
          if (ahb_hresp === 1'b1 && !error_first) fail("ERROR response without its first cycle");
          if (ahb_hresp !== 1'b1 && error_first) fail("ERROR first cycle followed by OKAY");
          if (ahb_hresp === 1'b1) ahb_errors_seen++;
          ahb_complete(data_item, ahb_hresp === 1'b1, ahb_hrdata);
          data_active = 1'b0;
        end
      end else begin
        check_idle_outputs(data_item.sel ? "for an IDLE or BUSY transfer" : "with hsel low");
        if (bus_ready) begin
          ahb_complete(data_item, 1'b0, '0);
          data_active = 1'b0;
        end
      end
    end else begin
      check_idle_outputs("with no transfer");
    end

    // address phase
    if (bus_ready) begin
      if (addr_active) begin
        data_item = addr_item;
        data_item.core_first = core_edge;
        data_item.fab_first = edge_number;
        data_item.snapshot_count = 0;
        if (ahb_is_eccinj(addr_item.addr)) begin
          int b;
          b = int'(addr_item.addr[7:6]);
          foreach (eccinj_allowed[b][i]) begin
            if (i < 4) begin
              data_item.snapshot[32 * i +: 32] = eccinj_allowed[b][i];
              data_item.snapshot_count = i + 1;
            end
          end
        end
        data_active = 1'b1;
        error_first = 1'b0;
        wait_count = 0;
        addr_active = 1'b0;
      end
      if (ahb_q.size() > 0 && !ahb_q[0].probe && ahb_q[0].start_edge <= edge_number + 1) begin
        addr_item = ahb_q.pop_front();
        addr_active = 1'b1;
        ahb_drive(addr_item);
      end else begin
        ahb_drive_idle();
      end
      ahb_hwdata <= data_active && data_item.write ? data_item.wdata : $urandom;
      data_ours <= data_active && data_item.sel;
      other_left = data_active && !data_item.sel ? data_item.other_waits : 0;
      other_ready <= other_left == 0;
    end else begin
      // the slave must have taken hwdata in the first data cycle
      ahb_hwdata <= $urandom;
      if (other_left > 0) other_left--;
      other_ready <= other_left == 0;
    end
  endfunction

  always @(posedge fab_clk) begin : fab_engine
    fab_edge = fab_edge + 1;
    fab_edge_time.push_back($realtime);
    fab_step(fab_edge);
    fab_rst_n <= !fab_planned_low(fab_edge + 1);
  end

  // ---------------------------------------------------------------------------
  // Clocks

  task automatic run_core_clock();
    real low_ns;
    real high_ns;
    low_ns = real'(core_period_ps / 2) / 1000.0;
    high_ns = real'(core_period_ps - core_period_ps / 2) / 1000.0;
    while (clocks_on) begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_fab_clock();
    real half_ns;
    half_ns = real'(fab_period_ps / 2) / 1000.0;
    #(real'(fab_phase_ps) / 1000.0);
    while (clocks_on) begin
      fab_clk = 1'b1;
      #(half_ns);
      fab_clk = 1'b0;
      #(half_ns);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test tasks, called between core edges

  int   pool [4][$];
  int   next_tag [4];

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic fab_wait(int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  // pushes made now reach the port for this sample edge
  function automatic int next_sample();
    return core_edge + 2;
  endfunction

  task automatic core_wait_for_sample(int edge_number);
    while (core_edge + 2 < edge_number) @(negedge core_clk);
    if (core_edge + 2 != edge_number) fail($sformatf("bench: sample edge %0d already passed", edge_number));
  endtask

  function automatic int new_tag(int s);
    next_tag[s] = (next_tag[s] + 1) % 8192;
    return (s << 13) | next_tag[s];
  endfunction

  function automatic logic [31:0] index_word(int bank, int row, int mult, bit last, int tag);
    return {15'(tag), last, 4'(mult), 2'(bank), 10'(row)};
  endfunction

  function automatic void push_lookup(int s, int bank, int row, int mult, bit last, int tag);
    stream_q[s].push_back('{1'b1, index_word(bank, row, mult, last, tag)});
  endfunction

  function automatic void push_idle(int s, int cycles);
    repeat (cycles) stream_q[s].push_back('{1'b0, 32'(0)});
  endfunction

  function automatic void align_streams();
    int longest;
    longest = 0;
    for (int s = 0; s < 4; s++) begin
      if (stream_q[s].size() > longest) longest = stream_q[s].size();
    end
    for (int s = 0; s < 4; s++) begin
      push_idle(s, longest - stream_q[s].size());
    end
  endfunction

  function automatic int pick_row(int bank);
    return pool[bank][$urandom_range(pool[bank].size() - 1)];
  endfunction

  function automatic int pick_mult();
    return $urandom_range(1, 15);
  endfunction

  function automatic logic [255:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  int recent_rows [$];

  function automatic bit recent_write(int bank, int row);
    foreach (recent_rows[i]) begin
      if (recent_rows[i] == 1024 * bank + row) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void push_write(int bank, int row, logic [255:0] data);
    write_t item;
    recent_rows.push_back(1024 * bank + row);
    if (recent_rows.size() > 4) void'(recent_rows.pop_front());
    item.bank = bank;
    item.row = row;
    item.data = data;
    write_q.push_back(item);
  endfunction

  // an index driven now is sampled at the next edge, so the port counts too
  function automatic bit streams_busy();
    for (int s = 0; s < 4; s++) begin
      if (stream_q[s].size() > 0) return 1'b1;
    end
    return idx_valid != 0;
  endfunction

  function automatic bit sets_busy();
    for (int l = 0; l < 4; l++) begin
      if (lane_sets[l].size() > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_streams();
    int guard;
    guard = 0;
    while (streams_busy() && guard < 20000) begin
      core_wait(1);
      guard++;
    end
    if (guard >= 20000) fail("bench: index queues did not drain");
  endtask

  task automatic wait_writes();
    int guard;
    guard = 0;
    while ((write_q.size() > 0 || held_valid) && guard < 20000) begin
      core_wait(1);
      guard++;
    end
    if (guard >= 20000) fail("table writes did not drain");
    core_wait(4);
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while ((streams_busy() || write_q.size() > 0 || held_valid || lane_pipe.size() > 0 || sets_busy() ||
            expected_out.size() > 0) && guard < 20000) begin
      core_wait(1);
      guard++;
    end
    if (guard >= 20000) fail("bench: the slice did not go quiet");
    core_wait(4);
  endtask

  // AHB transfers
  function automatic ahb_item_t ahb_word(bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_item_t item;
    item.id = 0;
    item.sel = 1'b1;
    item.trans = 2'b10;
    item.write = write;
    item.size = 3'd2;
    item.addr = addr;
    item.wdata = wdata;
    item.other_waits = 0;
    item.start_edge = 0;
    item.probe = 1'b0;
    item.core_first = 0;
    item.fab_first = 0;
    item.snapshot = '0;
    item.snapshot_count = 0;
    return item;
  endfunction

  function automatic int ahb_post(ahb_item_t item);
    ahb_next_id++;
    item.id = ahb_next_id;
    ahb_q.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(int id, output int status, output logic [31:0] rdata);
    int guard;
    guard = 0;
    while (!ahb_status.exists(id) && guard < 5000) begin
      @(negedge fab_clk);
      guard++;
    end
    if (!ahb_status.exists(id)) begin
      fail("AHB transfer never finished");
      status = AHB_LOST;
      rdata = '0;
      return;
    end
    status = ahb_status[id];
    rdata = ahb_data[id];
    ahb_status.delete(id);
    ahb_data.delete(id);
  endtask

  task automatic ahb_do(ahb_item_t item, output int status, output logic [31:0] rdata);
    int id;
    id = ahb_post(item);
    ahb_wait(id, status, rdata);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] rdata);
    int status;
    ahb_do(ahb_word(1'b0, addr, '0), status, rdata);
    if (status != AHB_OKAY && !reset_touches(core_edge - 100, core_edge)) fail($sformatf("read of 0x%h did not answer OKAY", addr));
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] wdata);
    int status;
    logic [31:0] rdata;
    ahb_do(ahb_word(1'b1, addr, wdata), status, rdata);
    if (status != AHB_OKAY && !reset_touches(core_edge - 100, core_edge)) fail($sformatf("write of 0x%h did not answer OKAY", addr));
  endtask

  task automatic ahb_drain();
    int guard;
    guard = 0;
    while ((ahb_q.size() > 0 || addr_active || data_active) && guard < 5000) begin
      @(negedge fab_clk);
      guard++;
    end
    if (guard >= 5000) fail("AHB queue did not drain");
  endtask

  // every register, with the slice quiet so that counters match exactly
  task automatic check_registers();
    logic [31:0] value;
    ahb_read(12'h000, value);
    ahb_read(12'h004, value);
    for (int s = 0; s < 4; s++) begin
      ahb_read(12'h010 + 12'(4 * s), value);
      if (value !== counter_value[s]) fail($sformatf("DROPS[%0d] %0d, expected %0d", s, value, counter_value[s]));
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 4; r++) begin
        ahb_read(12'h100 + 12'(64 * b + 4 * r), value);
        if (r < 3 && value !== counter_value[4 + 4 * r + b]) begin
          fail($sformatf("register 0x%h reads %0d, expected %0d", 12'h100 + 12'(64 * b + 4 * r), value, counter_value[4 + 4 * r + b]));
        end
      end
    end
  endtask

  task automatic expect_counter(int id, int unsigned value, string what);
    logic [31:0] read;
    logic [11:0] addr;
    addr = id < 4 ? 12'h010 + 12'(4 * id) : 12'h100 + 12'(64 * (id % 4) + 4 * ((id - 4) / 4));
    ahb_read(addr, read);
    if (read !== value) fail($sformatf("%s: register 0x%h reads %0d, expected %0d", what, addr, read, value));
  endtask

  // core and fabric resets, as planned sample edges of the reset ports
  task automatic core_reset(int first_low, int cycles);
    if (first_low <= core_edge + 1) fail("bench: core reset planned too late");
    core_reset_plan.push_back('{first_low, first_low + cycles - 1});
  endtask

  task automatic fab_reset(int first_low, int cycles);
    if (first_low <= fab_edge + 1) fail("bench: fabric reset planned too late");
    fab_reset_plan.push_back('{first_low, first_low + cycles - 1});
  endtask

  function automatic bit core_reset_pending();
    foreach (core_reset_plan[i]) begin
      if (core_reset_plan[i].last_edge >= core_edge) return 1'b1;
    end
    return spine_in_reset || sampled_low_1 || sampled_low_2;
  endfunction

  function automatic bit fab_reset_pending();
    foreach (fab_reset_plan[i]) begin
      if (fab_reset_plan[i].last_edge >= fab_edge) return 1'b1;
    end
    return fab_in_reset;
  endfunction

  task automatic wait_core_reset_done();
    while (core_reset_pending()) begin
      core_wait(1);
    end
    core_wait(4);
  endtask

  task automatic wait_fab_reset_done();
    while (fab_reset_pending()) begin
      fab_wait(1);
    end
  endtask

  // table rows in use, written once at the start
  task automatic load_pool();
    for (int b = 0; b < 4; b++) begin
      int rows [$];
      pool[b].delete();
      rows = '{0, 1023, 255, 256, 511, 512, 767, 768};
      while (rows.size() < 16) begin
        int r;
        bit taken;
        r = $urandom_range(1023);
        taken = 1'b0;
        foreach (rows[j]) begin
          if (rows[j] == r) taken = 1'b1;
        end
        if (!taken) rows.push_back(r);
      end
      foreach (rows[i]) begin
        logic [255:0] data;
        case (i)
          0: data = {32{8'h80}};
          1: data = {32{8'h7F}};
          2: data = {16{16'h7F80}};
          default: data = random_row();
        endcase
        pool[b].push_back(rows[i]);
        push_write(b, rows[i], data);
      end
    end
    wait_writes();
  endtask

  // random lookups, bags and writes, one cycle at a time
  task automatic random_traffic(int cycles, int idle_pct, int conflict_pct, int write_pct, int shortest, int longest);
    int left [4];
    int tag [4];
    for (int s = 0; s < 4; s++) begin
      left[s] = 0;
    end
    for (int c = 0; c < cycles; c++) begin
      int banks [4];
      int order [$];
      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int s = 0; s < 4; s++) begin
        banks[s] = ($urandom_range(99) < conflict_pct) ? $urandom_range(3) : order[s];
      end
      for (int s = 0; s < 4; s++) begin
        if ($urandom_range(99) < idle_pct) begin
          push_idle(s, 1);
          continue;
        end
        if (left[s] == 0) begin
          left[s] = $urandom_range(shortest, longest);
          tag[s] = new_tag(s);
        end
        left[s]--;
        push_lookup(s, banks[s], pick_row(banks[s]), $urandom_range(0, 15), left[s] == 0, tag[s]);
      end
      if ($urandom_range(99) < write_pct && write_q.size() < 2) begin
        int b;
        int r;
        // a reset can leave only the last write to a row in doubt
        do begin
          b = $urandom_range(3);
          r = pick_row(b);
        end while (recent_write(b, r));
        push_write(b, r, random_row());
      end
      core_wait(1);
    end
    // close the open bags
    for (int s = 0; s < 4; s++) begin
      if (left[s] > 0) push_lookup(s, s, pick_row(s), 1, 1'b1, tag[s]);
    end
    align_streams();
  endtask

  // random register traffic until stopped
  bit ahb_background_on;

  task automatic ahb_background(bit with_writes, bit with_bad);
    logic [11:0] readable [$];
    readable = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C};
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 4; r++) begin
        readable.push_back(12'h100 + 12'(64 * b + 4 * r));
      end
    end
    while (ahb_background_on) begin
      ahb_item_t item;
      int status;
      logic [31:0] rdata;
      item = ahb_word(1'b0, readable[$urandom_range(readable.size() - 1)], '0);
      if (with_writes && $urandom_range(3) == 0) begin
        // injection stays off: WORDS is zero
        item = ahb_word(1'b1, 12'h10C + 12'(64 * $urandom_range(3)), $urandom & 32'hFFFF_FFF0);
      end
      if (with_bad && $urandom_range(7) == 0) begin
        item.size = 3'($urandom_range(1, 7));
        if (item.size == 3'd2) item.addr[1:0] = 2'($urandom_range(1, 3));
      end
      ahb_do(item, status, rdata);
      fab_wait($urandom_range(0, 3));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic start_up();
    logic [31:0] value;
    core_reset_plan.push_back('{1, 8});
    fab_reset_plan.push_back('{1, 10});
    wait_core_reset_done();
    wait_fab_reset_done();
    ahb_read(12'h000, value);
    ahb_read(12'h004, value);
    if (acc_sets < 1 || acc_sets > 4) begin
      fail("PARAMS gives no usable ACC_SETS");
      acc_sets = 2;
    end
    load_pool();
  endtask

  task automatic finish_run();
    wait_quiet();
    ahb_drain();
    check_registers();
    wait_quiet();
  endtask

  // sustained four conflict-free lookups a cycle
  task automatic run_workload();
    int cycles;
    int lengths [4][$];
    real figure;
    cycles = 1600;
    void'($value$plusargs("cycles=%d", cycles));
    for (int s = 0; s < 4; s++) begin
      int left;
      left = cycles;
      while (left > 0) begin
        int length;
        length = left < 48 ? left : $urandom_range(4, 40);
        lengths[s].push_back(length);
        left -= length;
      end
    end
    ahb_background_on = 1'b1;
    fork
      ahb_background(1'b0, 1'b0);
    join_none
    stat_first_edge = next_sample();
    stat_last_edge = stat_first_edge + cycles - 1;
    begin
      int position [4];
      int tag [4];
      int bag [4];
      for (int s = 0; s < 4; s++) begin
        position[s] = 0;
        bag[s] = 0;
        tag[s] = new_tag(s);
      end
      for (int c = 0; c < cycles; c++) begin
        int order [$];
        order = '{0, 1, 2, 3};
        order.shuffle();
        for (int s = 0; s < 4; s++) begin
          bit last;
          position[s]++;
          last = position[s] == lengths[s][bag[s]];
          push_lookup(s, order[s], pick_row(order[s]), pick_mult(), last, tag[s]);
          if (last) begin
            position[s] = 0;
            bag[s]++;
            tag[s] = new_tag(s);
          end
        end
      end
    end
    wait_quiet();
    ahb_background_on = 1'b0;
    ahb_drain();
    figure = real'(stat_pooled_lookups) / real'(stat_presented_cycles);
    $display("FIGURE lookups_per_cycle %0.3f", figure);
    $display("workload: %0d lookups pooled in %0d cycles with indices, %0d bags", stat_pooled_lookups, stat_presented_cycles, stat_bags_out);
    if (stat_pooled_lookups != 4 * longint'(cycles) || stat_presented_cycles != cycles) begin
      fail($sformatf("workload pooled %0d lookups in %0d cycles, expected %0d in %0d", stat_pooled_lookups, stat_presented_cycles, 4 * cycles, cycles));
    end
    for (int l = 0; l < 4; l++) begin
      expect_counter(12 + l, 0, "workload discards");
      expect_counter(l, 0, "workload drops");
    end
    finish_run();
  endtask

  // index to lane input for all 16 stream and bank pairs
  task automatic run_latency();
    int latency [4][4];
    int low;
    int high;
    low = FOREVER;
    high = 0;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        int tag;
        int last_edge;
        int guard;
        tag = new_tag(s);
        for (int i = 0; i < 4; i++) begin
          push_lookup(s, b, pick_row(b), pick_mult(), i == 3, tag);
        end
        last_edge = next_sample() + 3;
        guard = 0;
        while (!seen_edge.exists({2'(s), 15'(tag)}) && guard < 200) begin
          core_wait(1);
          guard++;
        end
        if (!seen_edge.exists({2'(s), 15'(tag)})) begin
          fail($sformatf("latency: no output for stream %0d bank %0d", s, b));
          latency[s][b] = -1;
        end else begin
          latency[s][b] = seen_edge[{2'(s), 15'(tag)}] - last_edge - TAIL;
        end
        if (latency[s][b] < low) low = latency[s][b];
        if (latency[s][b] > high) high = latency[s][b];
        wait_quiet();
      end
    end
    $display("latency from index to lane input, in core cycles");
    $display("stream   bank 0  bank 1  bank 2  bank 3");
    for (int s = 0; s < 4; s++) begin
      $display("%6d   %6d  %6d  %6d  %6d", s, latency[s][0], latency[s][1], latency[s][2], latency[s][3]);
    end
    $display("FIGURE latency_min_cycles %0d", low);
    $display("FIGURE latency_max_cycles %0d", high);
    if (low != 8 || high != 8) fail($sformatf("latency %0d to %0d cycles, the interface gives 8", low, high));
    finish_run();
  endtask

  // four lanes closing bags of the given length, with lane 3 some cycles behind and bank (s + cycle) % 4 keeping them apart
  task automatic closing_rounds(int rounds, int length, int lane3_lag);
    for (int s = 0; s < 4; s++) begin
      int lag;
      lag = s == 3 ? lane3_lag : 0;
      push_idle(s, lag);
      for (int round = 0; round < rounds; round++) begin
        int tag;
        tag = new_tag(s);
        for (int i = 0; i < length; i++) begin
          int b;
          b = (s + lag + round * length + i) % 4;
          push_lookup(s, b, pick_row(b), pick_mult(), i == length - 1, tag);
        end
      end
    end
    align_streams();
  endtask

  task automatic run_conflicts();
    int earlier;
    int unsigned discards_before [4];
    int subsets [$];
    // two, three and four streams on one bank, on an inner and on an end-of-bag index
    for (int mask = 1; mask < 16; mask++) begin
      if ($countones(4'(mask)) >= 2) subsets.push_back(mask);
    end
    for (int b = 0; b < 4; b++) begin
      foreach (subsets[i]) begin
        for (int place = 0; place < 4; place++) begin
          int tag [4];
          for (int s = 0; s < 4; s++) begin
            tag[s] = new_tag(s);
          end
          for (int c = 0; c < 4; c++) begin
            int spare;
            spare = 1;
            for (int s = 0; s < 4; s++) begin
              if (c == place) begin
                if (subsets[i][s]) begin
                  push_lookup(s, b, pick_row(b), pick_mult(), c == 3, tag[s]);
                end else begin
                  push_lookup(s, (b + spare) % 4, pick_row((b + spare) % 4), pick_mult(), c == 3, tag[s]);
                  spare++;
                end
              end else begin
                push_lookup(s, (s + c) % 4, pick_row((s + c) % 4), pick_mult(), c == 3, tag[s]);
              end
            end
          end
          push_idle(0, 2);
          align_streams();
        end
      end
    end
    wait_quiet();
    check_registers();

    // one bag on lane 2 alone gives exactly one output
    earlier = outputs_seen;
    begin
      int tag;
      tag = new_tag(2);
      for (int i = 0; i < 4; i++) begin
        push_lookup(2, i, pick_row(i), pick_mult(), i == 3, tag);
      end
    end
    wait_quiet();
    core_wait(20);
    if (outputs_seen != earlier + 1) fail($sformatf("one bag on lane 2 gave %0d outputs", outputs_seen - earlier));

    // four lanes close 4-lookup bags together, with lane 3 last on every tie
    earlier = stat_discarded;
    for (int l = 0; l < 4; l++) begin
      discards_before[l] = counter_value[12 + l];
    end
    closing_rounds(60, 4, 0);
    wait_quiet();
    for (int lag = 1; lag < 4; lag++) begin
      closing_rounds(30, 4, lag);
      wait_quiet();
    end
    closing_rounds(30, 5, 0);
    wait_quiet();
    if (acc_sets >= 2) begin
      if (stat_discarded != earlier) fail("bench model discarded a bag of four lookups");
      for (int l = 0; l < 4; l++) begin
        expect_counter(12 + l, discards_before[l], "four lanes closing together");
      end
    end

    // all lanes fill a set at the same edge, then lanes 0-2 run bags of 5 and lane 3 bags of 4
    begin
      int tag [4];
      int position [4];
      for (int s = 0; s < 4; s++) begin
        tag[s] = new_tag(s);
        for (int i = 0; i < 4; i++) begin
          push_lookup(s, (s + i) % 4, pick_row((s + i) % 4), pick_mult(), i == 3, tag[s]);
        end
        position[s] = 0;
        tag[s] = new_tag(s);
      end
      for (int c = 0; c < 200; c++) begin
        for (int s = 0; s < 4; s++) begin
          int b;
          int length;
          bit last;
          length = s == 3 ? 4 : 5;
          b = (s + c) % 4;
          position[s]++;
          last = position[s] == length;
          push_lookup(s, b, pick_row(b), pick_mult(), last, tag[s]);
          if (last) begin
            position[s] = 0;
            tag[s] = new_tag(s);
          end
        end
      end
      // finish the open bags at their full length
      for (int c = 200; position[0] + position[1] + position[2] + position[3] > 0; c++) begin
        for (int s = 0; s < 4; s++) begin
          if (position[s] == 0) begin
            push_idle(s, 1);
          end else begin
            int b;
            b = (s + c) % 4;
            position[s]++;
            push_lookup(s, b, pick_row(b), pick_mult(), position[s] == (s == 3 ? 4 : 5), tag[s]);
            if (position[s] == (s == 3 ? 4 : 5)) position[s] = 0;
          end
        end
      end
    end
    wait_quiet();
    if (acc_sets >= 2) begin
      if (stat_discarded != earlier) fail("bench model discarded a bag with oldest-first arbitration");
      for (int l = 0; l < 4; l++) begin
        expect_counter(12 + l, discards_before[l], "bags of five and four");
      end
    end

    // all four streams on one bank past 2^14 cycles, so streams 1 to 3 lose in every one
    begin
      int unsigned drops_before [4];
      for (int s = 0; s < 4; s++) begin
        drops_before[s] = counter_value[s];
      end
      ahb_background_on = 1'b1;
      fork
        ahb_background(1'b0, 1'b0);
      join_none
      long_traffic(LONG_COUNT, 1'b1, 0, 0);
      wait_quiet();
      ahb_background_on = 1'b0;
      ahb_drain();
      for (int s = 1; s < 4; s++) begin
        if (counter_value[s] - drops_before[s] < 2 ** 14) begin
          fail($sformatf("bench: stream %0d dropped only %0d lookups", s, counter_value[s] - drops_before[s]));
        end
      end
      check_registers();
    end

    // random conflicts
    random_traffic(500, 10, 60, 0, 4, 9);
    finish_run();
  endtask

  task automatic run_bags();
    int longest [3];
    int tags [4];
    int wrap_row;
    longest = '{4096, 4097, 4400};
    // long bags on lanes 0-2 and short ones on lane 3, each cycle on four different banks
    for (int s = 0; s < 3; s++) begin
      tags[s] = new_tag(s);
    end
    begin
      int short_left;
      int short_tag;
      short_left = 0;
      for (int c = 0; c < 4400; c++) begin
        for (int s = 0; s < 3; s++) begin
          int b;
          b = (s + c) % 4;
          if (c < longest[s]) begin
            if (s == 2) begin
              // all -128 times 15: the sums pass -2^23 and wrap
              push_lookup(s, b, 0, 15, c == longest[s] - 1, tags[s]);
            end else begin
              push_lookup(s, b, pick_row(b), (c % 7 == 0) ? 15 : pick_mult(), c == longest[s] - 1, tags[s]);
            end
          end else begin
            push_idle(s, 1);
          end
        end
        if (short_left == 0) begin
          short_left = $urandom_range(1, 5);
          short_tag = new_tag(3);
        end
        short_left--;
        begin
          int b;
          int mult;
          int row;
          b = (3 + c) % 4;
          mult = $urandom_range(2) == 0 ? 0 : ($urandom_range(1) == 0 ? 15 : pick_mult());
          row = $urandom_range(1) == 0 ? pool[b][$urandom_range(2)] : pick_row(b);
          push_lookup(3, b, row, mult, short_left == 0, short_tag);
        end
      end
      if (short_left > 0) push_lookup(3, 3, 1023, 1, 1'b1, short_tag);
      align_streams();
    end
    wait_quiet();
    check_registers();

    // 4-lookup bags and 1 to 3 with gaps on every lane
    for (int length = 1; length <= 4; length++) begin
      for (int round = 0; round < 6; round++) begin
        for (int s = 0; s < 4; s++) begin
          int tag;
          tag = new_tag(s);
          for (int i = 0; i < length; i++) begin
            int b;
            b = (s + i) % 4;
            push_lookup(s, b, pool[b][$urandom_range(2)], round % 2 == 0 ? 15 : 0, i == length - 1, tag);
          end
          push_idle(s, 6 - length);
        end
      end
    end
    wait_quiet();

    // back-to-back 1- to 3-lookup bags: some are discarded
    random_traffic(300, 0, 0, 0, 1, 3);
    wait_quiet();
    $display("bags: %0d discarded in the model", stat_discarded);
    finish_run();
  endtask

  // one lookup of a row on its own bag, so the reported sum is the row
  task automatic probe_row(int s, int bank, int row);
    push_lookup(s, bank, row, 1, 1'b1, new_tag(s));
  endtask

  function automatic logic [31:0] injection(int words, int bit0, int bit1);
    return {8'h00, 1'b0, 7'(bit1), 1'b0, 7'(bit0), 4'b0000, 4'(words)};
  endfunction

  // ECC sweep plan, one setting a step for each bank
  int          sweep_rows [4][$];
  logic [31:0] sweep_plan [4][$];
  int          sweep_single_end;

  function automatic logic [7:0] position_column(int position);
    return position < 64 ? ecc_column[position] : 8'(1 << (position - 64));
  endfunction

  function automatic void plan_sweep();
    bit taken [1024];
    int pairs [256][$];

    // rows outside the pool, so that other traffic never meets them
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 1024; r++) begin
        taken[r] = 1'b0;
      end
      foreach (pool[b][i]) begin
        taken[pool[b][i]] = 1'b1;
      end
      sweep_rows[b].delete();
      sweep_plan[b].delete();
      for (int r = 0; r < 1024; r++) begin
        if (!taken[r]) sweep_rows[b].push_back(r);
      end
      sweep_rows[b].shuffle();
    end

    // single errors through BIT0 in all four code words, with BIT1 past 71
    for (int p = 0; p < 72; p++) begin
      for (int b = 0; b < 4; b++) begin
        sweep_plan[b].push_back(injection(4'b1111, p, 72 + (5 * p + 13 * b) % 56));
      end
    end

    // single errors through BIT1, one code word at a time
    for (int p = 0; p < 72; p++) begin
      for (int b = 0; b < 4; b++) begin
        sweep_plan[b].push_back(injection(1 << ((p + b) % 4), 72 + (3 * p + 7 * b) % 56, p));
      end
    end
    sweep_single_end = sweep_plan[0].size();

    // double errors, a random pair of positions for each of the 127 even syndromes
    for (int i = 0; i < 72; i++) begin
      for (int j = i + 1; j < 72; j++) begin
        pairs[position_column(i) ^ position_column(j)].push_back(72 * i + j);
      end
    end
    for (int syndrome = 1; syndrome < 256; syndrome++) begin
      if ($countones(8'(syndrome)) % 2 != 0) continue;
      if (pairs[syndrome].size() == 0) begin
        fail($sformatf("bench: no double error gives syndrome 0x%h", syndrome));
        continue;
      end
      for (int b = 0; b < 4; b++) begin
        int pair;
        pair = pairs[syndrome][$urandom_range(pairs[syndrome].size() - 1)];
        if ($urandom_range(1) == 0) begin
          sweep_plan[b].push_back(injection(4'b1111, pair / 72, pair % 72));
        end else begin
          sweep_plan[b].push_back(injection(4'b1111, pair % 72, pair / 72));
        end
      end
    end
  endfunction

  // each step writes one fresh row into every bank under that bank's setting
  task automatic ecc_sweep();
    int steps;
    int tag [4];
    steps = sweep_plan[0].size();
    for (int i = 0; i < steps; i++) begin
      int          ids [4];
      int          status;
      logic [31:0] value;
      for (int b = 0; b < 4; b++) begin
        ids[b] = ahb_post(ahb_word(1'b1, 12'h10C + 12'(64 * b), sweep_plan[b][i]));
      end
      for (int b = 0; b < 4; b++) begin
        ahb_wait(ids[b], status, value);
        if (status != AHB_OKAY) fail($sformatf("ECCINJ[%0d] write answered %0d", b, status));
      end
      core_wait(4);
      for (int b = 0; b < 4; b++) begin
        push_write(b, sweep_rows[b][i], random_row());
      end
      wait_writes();
    end
    for (int b = 0; b < 4; b++) begin
      ahb_write(12'h10C + 12'(64 * b), 32'h0);
    end

    // each swept row once, four lookups a cycle in bags of four
    for (int s = 0; s < 4; s++) begin
      tag[s] = new_tag(s);
    end
    for (int c = 0; c < steps; c++) begin
      for (int s = 0; s < 4; s++) begin
        int b;
        bit last;
        b = (s + c) % 4;
        last = c % 4 == 3 || c == steps - 1;
        push_lookup(s, b, sweep_rows[b][c], pick_mult(), last, tag[s]);
        if (last) tag[s] = new_tag(s);
      end
    end
    wait_quiet();
    check_registers();
  endtask

  // four lookups a cycle in bags of 4 to 40, on four banks or all on one
  task automatic long_traffic(int cycles, bit one_bank, int first_step, int last_step);
    int left [4];
    int tag [4];
    for (int s = 0; s < 4; s++) begin
      left[s] = 0;
    end
    for (int c = 0; c < cycles || left[0] + left[1] + left[2] + left[3] > 0; c++) begin
      int order [$];
      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int s = 0; s < 4; s++) begin
        int b;
        int row;
        if (left[s] == 0 && c >= cycles) begin
          push_idle(s, 1);
          continue;
        end
        if (left[s] == 0) begin
          left[s] = $urandom_range(4, 40);
          tag[s] = new_tag(s);
        end
        left[s]--;
        b = one_bank ? c % 4 : order[s];
        row = one_bank ? pick_row(b) : sweep_rows[b][$urandom_range(first_step, last_step)];
        push_lookup(s, b, row, pick_mult(), left[s] == 0, tag[s]);
      end
      core_wait(1);
    end
  endtask

  task automatic ecc_case(int bank, int row, logic [31:0] setting, int lookups);
    logic [255:0] data;
    logic [31:0]  value;
    data = random_row();
    ahb_write(12'h10C + 12'(64 * bank), setting);
    ahb_read(12'h10C + 12'(64 * bank), value);
    if (value !== (setting & ECCINJ_MASK)) fail($sformatf("ECCINJ[%0d] reads 0x%h after writing 0x%h", bank, value, setting));
    core_wait(4);
    push_write(bank, row, data);
    wait_writes();
    ahb_write(12'h10C + 12'(64 * bank), 32'h0);
    for (int i = 0; i < lookups; i++) begin
      probe_row(i % 4, bank, row);
      push_idle(i % 4, 3);
    end
    wait_quiet();
  endtask

  task automatic run_ecc();
    int unsigned corrected [4];
    int unsigned uncorrectable [4];
    // single data bits, single check bits and positions past 71
    ecc_case(0, pool[0][3], injection(4'b0001, 0, 127), 3);
    ecc_case(1, pool[1][4], injection(4'b1111, 63, 72), 2);
    ecc_case(2, pool[2][5], injection(4'b0110, 67, 100), 2);
    ecc_case(3, pool[3][6], injection(4'b1000, 71, 72), 1);
    ecc_case(0, pool[0][7], injection(4'b1111, 90, 80), 1);
    // double errors: two data bits, data and check bit, two check bits
    ecc_case(3, pool[3][3], injection(4'b1000, 5, 70), 2);
    ecc_case(0, pool[0][4], injection(4'b1111, 10, 11), 2);
    ecc_case(1, pool[1][5], injection(4'b0101, 66, 65), 1);
    ecc_case(2, pool[2][6], injection(4'b0010, 33, 40), 1);
    ecc_case(3, pool[3][7], injection(4'b0100, 64, 71), 1);
    check_registers();

    // a dropped lookup of a bad row is neither checked nor counted
    for (int s = 0; s < 4; s++) begin
      corrected[s] = counter_value[4 + s];
      uncorrectable[s] = counter_value[8 + s];
    end
    begin
      int tag [2];
      tag[0] = new_tag(0);
      tag[1] = new_tag(1);
      push_lookup(0, 3, pool[3][3], 1, 1'b1, tag[0]);
      push_lookup(1, 3, pool[3][3], 1, 1'b1, tag[1]);
      push_idle(0, 4);
      push_idle(1, 4);
    end
    wait_quiet();
    if (counter_value[11] != uncorrectable[3] + 1) fail("bench: a dropped lookup was counted as uncorrectable");
    expect_counter(11, uncorrectable[3] + 1, "dropped lookup of an uncorrectable row");

    // overwriting a bad row counts nothing, and the new row is clean
    push_write(3, pool[3][3], random_row());
    push_write(0, pool[0][3], random_row());
    wait_writes();
    check_registers();
    probe_row(2, 3, pool[3][3]);
    probe_row(3, 0, pool[0][3]);
    wait_quiet();
    check_registers();

    // random settings on every bank, then random traffic over those rows
    for (int i = 0; i < 24; i++) begin
      int bank;
      logic [31:0] setting;
      bank = $urandom_range(3);
      setting = injection($urandom_range(15), $urandom_range(0, 90), $urandom_range(0, 90));
      if (setting[22:16] == setting[14:8]) setting[22:16] = 7'd127;
      ecc_case(bank, pick_row(bank), setting, 1);
    end
    random_traffic(300, 10, 30, 0, 4, 8);
    wait_quiet();

    // every single-error position and every double-error syndrome, in each code word of each bank
    plan_sweep();
    ecc_sweep();

    // past 2^14 in every bank's CORRECTED and then UNCORRECTABLE, read back exactly
    for (int b = 0; b < 4; b++) begin
      corrected[b] = counter_value[4 + b];
      uncorrectable[b] = counter_value[8 + b];
    end
    ahb_background_on = 1'b1;
    fork
      ahb_background(1'b0, 1'b0);
    join_none
    long_traffic(LONG_COUNT, 1'b0, 0, 71);
    long_traffic(LONG_COUNT, 1'b0, sweep_single_end, sweep_plan[0].size() - 1);
    wait_quiet();
    ahb_background_on = 1'b0;
    ahb_drain();
    for (int b = 0; b < 4; b++) begin
      if (counter_value[4 + b] - corrected[b] < 2 ** 14 || counter_value[8 + b] - uncorrectable[b] < 2 ** 14) begin
        fail($sformatf("bench: bank %0d counted only %0d corrected and %0d uncorrectable lookups", b,
                       counter_value[4 + b] - corrected[b], counter_value[8 + b] - uncorrectable[b]));
      end
    end
    finish_run();
  endtask

  task automatic run_writes();
    // lookups of one row around its write, one lookup a bag, streams in turn
    for (int trial = 0; trial < 40; trial++) begin
      int b;
      int r;
      int pattern;
      b = $urandom_range(3);
      r = pick_row(b);
      pattern = $urandom;
      if (trial < 12) pattern = 32'h0000_0FFF >> (trial % 12);
      for (int c = 0; c < 14; c++) begin
        if (pattern[c]) begin
          push_lookup(c % 4, b, $urandom_range(3) == 0 ? pick_row(b) : r, 1, 1'b1, new_tag(c % 4));
        end else begin
          push_idle(c % 4, 1);
        end
        for (int s = 0; s < 4; s++) begin
          if (s != c % 4) push_idle(s, 1);
        end
      end
      push_write(b, r, random_row());
      for (int s = 0; s < 4; s++) begin
        push_idle(s, 4);
      end
      wait_quiet();
    end

    // a write held while its bank is looked up in every cycle
    for (int trial = 0; trial < 3; trial++) begin
      int b;
      int r;
      b = trial;
      r = pick_row(b);
      for (int c = 0; c < 60; c++) begin
        push_lookup(c % 4, b, c % 3 == 0 ? r : pick_row(b), 1, 1'b1, new_tag(c % 4));
        for (int s = 0; s < 4; s++) begin
          if (s != c % 4) push_idle(s, 1);
        end
      end
      for (int c = 0; c < 12; c++) begin
        for (int s = 0; s < 4; s++) begin
          if (c % 2 == 1 && s == c % 4) push_lookup(s, b, r, 1, 1'b1, new_tag(s));
          else push_idle(s, 1);
        end
      end
      core_wait(3);
      push_write(b, r, random_row());
      core_wait(40);
      if (!held_valid || wr_ready !== 1'b0) fail("a write to a bank looked up in every cycle did not wait");
      wait_quiet();
    end

    // writes back to back with random lookups
    write_gap_pct = 0;
    for (int i = 0; i < 60; i++) begin
      int b;
      b = $urandom_range(3);
      push_write(b, pick_row(b), random_row());
    end
    random_traffic(400, 20, 20, 0, 4, 8);
    write_gap_pct = 30;
    random_traffic(400, 30, 20, 40, 1, 8);
    finish_run();
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    int status;
    ahb_item_t item;
    random_traffic(200, 20, 40, 20, 1, 6);
    wait_quiet();
    check_registers();

    // ECCINJ: every bit, read-back and masking
    for (int b = 0; b < 4; b++) begin
      ahb_write(12'h10C + 12'(64 * b), 32'hFFFF_FFF0);
      ahb_read(12'h10C + 12'(64 * b), value);
      if (value !== 32'h007F_7F00) fail($sformatf("ECCINJ[%0d] reads 0x%h after writing ones with WORDS 0", b, value));
      ahb_write(12'h10C + 12'(64 * b), 32'h0055_2A00 | 32'(b << 16));
    end
    for (int b = 0; b < 4; b++) begin
      ahb_read(12'h10C + 12'(64 * b), value);
    end

    // writes to read-only registers answer OKAY and change nothing
    begin
      logic [11:0] read_only [$];
      read_only = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C};
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 3; r++) begin
          read_only.push_back(12'h100 + 12'(64 * b + 4 * r));
        end
      end
      foreach (read_only[i]) begin
        ahb_write(read_only[i], 32'hFFFF_FFFF);
      end
      check_registers();
    end

    // sizes other than a word, unaligned and unmapped addresses answer ERROR with no access
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      item = ahb_word(1'b1, 12'h14C, 32'h0000_0F0F);
      item.size = 3'(size);
      ahb_do(item, status, value);
      if (status != AHB_ERROR) fail($sformatf("size %0d write answered %0d", size, status));
      item = ahb_word(1'b0, 12'h000, '0);
      item.size = 3'(size);
      ahb_do(item, status, value);
      if (status != AHB_ERROR) fail($sformatf("size %0d read answered %0d", size, status));
    end
    for (int offset = 1; offset < 4; offset++) begin
      item = ahb_word(1'b1, 12'h18C + 12'(offset), 32'h0000_0F0F);
      ahb_do(item, status, value);
      if (status != AHB_ERROR) fail("unaligned write did not answer ERROR");
      item = ahb_word(1'b0, 12'h004 + 12'(offset), '0);
      ahb_do(item, status, value);
      if (status != AHB_ERROR) fail("unaligned read did not answer ERROR");
    end
    begin
      logic [11:0] unmapped [$];
      unmapped = '{12'h008, 12'h00C, 12'h020, 12'h0FC, 12'h110, 12'h13C, 12'h150, 12'h1D0, 12'h1FC, 12'h200, 12'h80C, 12'hFFC};
      repeat (12) begin
        logic [11:0] addr;
        addr = {10'($urandom), 2'b00};
        if (!ahb_mapped(addr)) unmapped.push_back(addr);
      end
      foreach (unmapped[i]) begin
        item = ahb_word(i % 2 == 0, unmapped[i], 32'h0000_0F0F);
        ahb_do(item, status, value);
        if (status != AHB_ERROR) fail($sformatf("unmapped address 0x%h answered %0d", unmapped[i], status));
      end
    end
    for (int b = 0; b < 4; b++) begin
      ahb_read(12'h10C + 12'(64 * b), value);
      if (value !== (32'h0055_2A00 | 32'(b << 16))) fail($sformatf("ECCINJ[%0d] changed by an access that answered ERROR", b));
    end

    // IDLE, BUSY inside a burst, other slaves with wait states, back to back
    for (int round = 0; round < 12; round++) begin
      int ids [$];
      item = ahb_word(1'b0, 12'h000, '0);
      item.trans = 2'b00;
      ids.push_back(ahb_post(item));
      item = ahb_word(1'b0, 12'h010, '0);
      ids.push_back(ahb_post(item));
      item = ahb_word(1'b0, 12'h014, '0);
      item.trans = 2'b01;
      ids.push_back(ahb_post(item));
      item.trans = 2'b11;
      ids.push_back(ahb_post(item));
      item = ahb_word(1'b1, 12'h10C, 32'h0011_0000 | 32'(round << 8));
      ids.push_back(ahb_post(item));
      item = ahb_word(1'b0, 12'h10C, '0);
      item.sel = 1'b0;
      item.other_waits = round % 4;
      ids.push_back(ahb_post(item));
      item = ahb_word(1'b0, 12'h10C, '0);
      ids.push_back(ahb_post(item));
      item = ahb_word(1'b0, 12'h008, '0);
      ids.push_back(ahb_post(item));
      item = ahb_word(1'b0, 12'h000, '0);
      ids.push_back(ahb_post(item));
      foreach (ids[i]) begin
        ahb_wait(ids[i], status, value);
      end
      ahb_read(12'h10C, value);
      if (value !== (32'h0011_0000 | 32'(round << 8))) fail($sformatf("ECCINJ[0] reads 0x%h after a burst", value));
    end

    // back-to-back transfers with traffic running
    ahb_background_on = 1'b1;
    fork
      ahb_background(1'b1, 1'b1);
    join_none
    random_traffic(600, 20, 40, 10, 1, 8);
    wait_quiet();
    ahb_background_on = 1'b0;
    ahb_drain();
    finish_run();
  endtask

  // after a reset: every row in doubt is looked up alone, so the bench learns which write stood
  task automatic settle_doubts();
    int count;
    count = 0;
    for (int b = 0; b < 4; b++) begin
      foreach (pool[b][i]) begin
        // one probe a cycle, so that no two meet on a bank
        if (table_doubt[b][pool[b][i]]) begin
          for (int s = 0; s < 4; s++) begin
            if (s == count % 4) probe_row(s, b, pool[b][i]);
            else push_idle(s, 1);
          end
          count++;
        end
      end
    end
    wait_quiet();
    for (int b = 0; b < 4; b++) begin
      foreach (pool[b][i]) begin
        if (table_doubt[b][pool[b][i]]) fail($sformatf("bench: bank %0d row %0d in doubt was not settled", b, pool[b][i]));
      end
    end
  endtask

  task automatic run_core_reset();
    // long reset in mid-traffic
    ahb_background_on = 1'b1;
    fork
      ahb_background(1'b0, 1'b0);
    join_none
    fork
      random_traffic(300, 10, 30, 30, 1, 8);
      begin
        core_wait($urandom_range(100, 200));
        core_reset(core_edge + 2, 20);
      end
    join
    wait_core_reset_done();
    wait_quiet();
    ahb_background_on = 1'b0;
    ahb_drain();
    settle_doubts();
    check_registers();

    // core reset at each offset around a write handshake, also with the write held
    write_gap_pct = 0;
    for (int offset = -4; offset <= 6; offset++) begin
      for (int held = 0; held < 2; held++) begin
        int b;
        int r;
        int handshake;
        b = $urandom_range(3);
        r = pick_row(b);
        wait_quiet();
        handshake = next_sample() + 8;
        core_reset(handshake + offset, 4);
        if (held == 1) begin
          core_wait_for_sample(handshake - 2);
          for (int c = 0; c < 12; c++) begin
            push_lookup(c % 4, b, pick_row(b), 1, 1'b1, new_tag(c % 4));
            for (int s = 0; s < 4; s++) begin
              if (s != c % 4) push_idle(s, 1);
            end
          end
        end
        core_wait_for_sample(handshake);
        push_write(b, r, random_row());
        wait_core_reset_done();
        wait_quiet();
        settle_doubts();
      end
    end
    check_registers();

    // indices and a write at the last ignored edge and at the first taken edge
    for (int trial = 0; trial < 4; trial++) begin
      int first_low;
      int k;
      int tag [4];
      wait_quiet();
      first_low = core_edge + 4;
      k = first_low + 4 + trial;
      core_reset(first_low, k - first_low);
      core_wait_for_sample(k + 1);
      for (int s = 0; s < 4; s++) begin
        tag[s] = new_tag(s);
        push_lookup(s, (s + 1) % 4, pick_row((s + 1) % 4), 15, trial % 2 == 1, tag[s]);
        tag[s] = new_tag(s);
        for (int i = 0; i < 4; i++) begin
          push_lookup(s, (s + i) % 4, pick_row((s + i) % 4), pick_mult(), i == 3, tag[s]);
        end
      end
      push_write(trial, pool[trial][1], random_row());
      wait_quiet();
      settle_doubts();
      // the same on the edges around the reset's start
      first_low = next_sample() + 1;
      for (int s = 0; s < 4; s++) begin
        tag[s] = new_tag(s);
        for (int i = 0; i < 5; i++) begin
          push_lookup(s, (s + i) % 4, pick_row((s + i) % 4), pick_mult(), i == 4, tag[s]);
        end
      end
      core_reset(first_low + trial, 4);
      wait_core_reset_done();
      wait_quiet();
    end
    check_registers();

    // counter reads met by a core reset starting at each core edge around the crossing
    begin
      int b;
      int r;
      bit taken;
      int answers [3];
      b = 2;
      do begin
        r = $urandom_range(1023);
        taken = 1'b0;
        foreach (pool[b][i]) begin
          if (pool[b][i] == r) taken = 1'b1;
        end
      end while (taken);

      // a row outside the pool with one flipped data bit, so that each lookup of it counts as corrected
      ahb_write(12'h10C + 12'(64 * b), injection(4'b0001, 5, 127));
      core_wait(4);
      push_write(b, r, random_row());
      wait_writes();
      ahb_write(12'h10C + 12'(64 * b), 32'h0);

      for (int i = 0; i < 3; i++) begin
        answers[i] = 0;
      end
      for (int delay = 0; delay < 18; delay++) begin
        for (int spine_counter = 0; spine_counter < 2; spine_counter++) begin
          ahb_item_t item;
          int id;
          int status;
          logic [31:0] value;

          // three corrected lookups in bank b and one dropped lookup on stream 1
          probe_row(1, b, pick_row(b));
          repeat (3) begin
            probe_row(0, b, r);
            push_idle(0, 3);
          end
          align_streams();
          wait_quiet();

          item = ahb_word(1'b0, spine_counter == 1 ? 12'h014 : 12'h100 + 12'(64 * b), '0);
          item.start_edge = fab_edge + 6;
          id = ahb_post(item);
          while (fab_edge < item.start_edge - 4) fab_wait(1);
          core_wait(delay);
          core_reset(core_edge + 2, 4);
          ahb_wait(id, status, value);
          answers[status]++;
          wait_core_reset_done();
        end
      end
      if (answers[AHB_OKAY] == 0 || answers[AHB_ERROR] == 0 || answers[AHB_LOST] != 0) begin
        fail($sformatf("bench: counter reads around a core reset gave %0d OKAY, %0d ERROR and %0d lost", answers[AHB_OKAY],
                       answers[AHB_ERROR], answers[AHB_LOST]));
      end

      // core resets that cut a bag of corrected lookups, so that a lookup at every stage is lost uncounted
      for (int offset = 6; offset < 18; offset++) begin
        int first;
        int tag;
        wait_quiet();
        first = next_sample();
        tag = new_tag(0);
        for (int i = 0; i < 24; i++) begin
          push_lookup(0, b, r, 1, i == 23, tag);
        end
        align_streams();
        core_reset(first + offset, 4);
        wait_core_reset_done();
        wait_quiet();
        check_registers();
      end
    end
    check_registers();

    // minimum length from a random state, again and again
    ahb_background_on = 1'b1;
    fork
      ahb_background(1'b1, 1'b0);
    join_none
    for (int trial = 0; trial < 10; trial++) begin
      fork
        random_traffic($urandom_range(40, 90), 10, 30, 30, 1, 8);
        begin
          core_wait($urandom_range(5, 60));
          core_reset(core_edge + 2, 4);
        end
      join
      wait_core_reset_done();
      wait_quiet();
      settle_doubts();
    end
    ahb_background_on = 1'b0;
    ahb_drain();
    finish_run();
  endtask

  task automatic run_fab_reset();
    logic [31:0] value;
    int status;
    int id;
    ahb_item_t item;
    // fabric reset alone, in mid-traffic on both clocks
    ahb_background_on = 1'b1;
    fork
      ahb_background(1'b1, 1'b1);
    join_none
    for (int trial = 0; trial < 8; trial++) begin
      fork
        random_traffic(120, 20, 30, 20, 1, 8);
        begin
          fab_wait($urandom_range(5, 40));
          fab_reset(fab_edge + 2, trial % 2 == 0 ? 8 : $urandom_range(9, 30));
        end
      join
      wait_fab_reset_done();
    end
    ahb_background_on = 1'b0;
    ahb_drain();
    wait_quiet();

    // the first transfer after the reset and one presented at the last ignored edge
    for (int trial = 0; trial < 6; trial++) begin
      int first_low;
      int k;
      ahb_write(12'h14C, 32'h0033_1100);
      first_low = fab_edge + 3;
      k = first_low + 8 + trial;
      fab_reset(first_low, k - first_low);
      item = ahb_word(1'b1, 12'h14C, 32'h0044_5500);
      item.probe = 1'b1;
      item.start_edge = k - 1;
      void'(ahb_post(item));
      item = ahb_word(trial % 2 == 1, trial % 2 == 1 ? 12'h18C : 12'h000, 32'h0022_6600);
      item.start_edge = k + 1;
      ahb_do(item, status, value);
      if (status != AHB_OKAY) fail("the first transfer after a fabric reset was not served");
      ahb_read(12'h14C, value);
      if (value !== 32'h0033_1100) fail($sformatf("ECCINJ[1] reads 0x%h after a write presented in fabric reset", value));
      if (trial % 2 == 1) begin
        ahb_read(12'h18C, value);
        if (value !== 32'h0022_6600) fail("the first write after a fabric reset did not take effect");
      end
    end

    // reset in every cycle of a write whose request is crossing: old or new, never mixed
    for (int offset = 0; offset < 14; offset++) begin
      for (int direction = 0; direction < 2; direction++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        int start;
        old_value = direction == 0 ? 32'h005A_3C00 : 32'h0025_4300;
        new_value = direction == 0 ? 32'h0025_4300 : 32'h005A_3C00;
        ahb_write(12'h1CC, old_value);
        start = fab_edge + 3;
        item = ahb_word(1'b1, 12'h1CC, new_value);
        item.start_edge = start;
        id = ahb_post(item);
        fab_reset(start + offset, 8);
        ahb_wait(id, status, value);
        wait_fab_reset_done();
        ahb_read(12'h1CC, value);
        if (value !== old_value && value !== new_value) fail($sformatf("ECCINJ[3] reads 0x%h, mixed bits", value));
        ahb_read(12'h000, value);
        ahb_read(12'h004, value);
      end
    end

    // reads in flight: nothing stale comes back afterwards
    for (int offset = 0; offset < 14; offset++) begin
      int start;
      start = fab_edge + 3;
      item = ahb_word(1'b0, offset % 2 == 0 ? 12'h000 : 12'h108, '0);
      item.start_edge = start;
      id = ahb_post(item);
      fab_reset(start + offset, 8);
      ahb_wait(id, status, value);
      wait_fab_reset_done();
      ahb_read(12'h004, value);
      ahb_read(12'h1CC, value);
      ahb_read(12'h000, value);
    end
    finish_run();
  endtask

  // an AHB access met by a core reset in a chosen fabric cycle, with or without the fabric reset
  task automatic crossing_reset(bit write, int offset, int core_cycles, int fab_offset);
    ahb_item_t item;
    int id;
    int status;
    logic [31:0] value;
    int start;
    start = fab_edge + 4;
    item = write ? ahb_word(1'b1, 12'h10C, 32'h0037_4800 | 32'(offset << 16)) : ahb_word(1'b0, offset % 3 == 0 ? 12'h004 : 12'h000, '0);
    item.start_edge = start;
    id = ahb_post(item);
    if (fab_offset >= 0) fab_reset(start + fab_offset, 8);
    while (fab_edge < start + offset - 1) fab_wait(1);
    core_reset(core_edge + 2, core_cycles);
    ahb_wait(id, status, value);
    if (fab_offset < 0 && status == AHB_LOST) fail("an access was lost without a fabric reset");
    wait_core_reset_done();
    wait_fab_reset_done();
    ahb_read(12'h000, value);
    ahb_read(12'h10C, value);
  endtask

  task automatic run_both_resets();
    // core reset in each fabric cycle of a read and of a write
    for (int offset = -2; offset < 14; offset++) begin
      crossing_reset(1'b0, offset, 4, -1);
      crossing_reset(1'b1, offset, 4, -1);
      crossing_reset(1'b0, offset, 40, -1);
    end
    // a long core reset that spans the whole access must answer ERROR
    begin
      int errors;
      errors = ahb_errors_seen;
      for (int i = 0; i < 3; i++) begin
        crossing_reset(i % 2 == 1, -4, 60, -1);
      end
      if (ahb_errors_seen < errors + 3) fail("accesses inside a long core reset did not all answer ERROR");
    end
    // with the fabric reset as well
    for (int offset = -2; offset < 14; offset++) begin
      crossing_reset(offset % 2 == 0, offset, 4, $urandom_range(0, 10));
      crossing_reset(offset % 2 == 1, offset, 4, offset);
    end

    // both resets at their minimum length from a random state
    ahb_background_on = 1'b1;
    fork
      ahb_background(1'b1, 1'b1);
    join_none
    for (int trial = 0; trial < 12; trial++) begin
      fork
        random_traffic($urandom_range(40, 100), 10, 30, 30, 1, 8);
        begin
          core_wait($urandom_range(5, 60));
          case (trial % 3)
            0: begin
              core_reset(core_edge + 2, 4);
              fab_reset(fab_edge + 2, 8);
            end
            1: begin
              fab_reset(fab_edge + 2, 8);
              core_wait($urandom_range(1, 16));
              core_reset(core_edge + 2, 4);
            end
            default: begin
              core_reset(core_edge + 2, 4);
              core_wait($urandom_range(1, 6));
              fab_reset(fab_edge + 2, 8);
            end
          endcase
        end
      join
      wait_core_reset_done();
      wait_fab_reset_done();
      wait_quiet();
      settle_doubts();
    end
    ahb_background_on = 1'b0;
    ahb_drain();
    finish_run();
  endtask

  task automatic run_random();
    int cycles;
    cycles = 2500;
    void'($value$plusargs("cycles=%d", cycles));
    ahb_background_on = 1'b1;
    fork
      ahb_background(1'b1, 1'b1);
    join_none
    write_gap_pct = 40;
    fork
      random_traffic(cycles, 25, 35, 25, 1, 12);
      begin
        repeat (4) begin
          core_wait($urandom_range(cycles / 8, cycles / 5));
          case ($urandom_range(2))
            0: core_reset(core_edge + 2, $urandom_range(4, 12));
            1: fab_reset(fab_edge + 2, $urandom_range(8, 16));
            default: begin
              core_reset(core_edge + 2, 4);
              fab_reset(fab_edge + 3, 8);
            end
          endcase
        end
      end
    join
    wait_core_reset_done();
    wait_fab_reset_done();
    wait_quiet();
    ahb_background_on = 1'b0;
    ahb_drain();
    settle_doubts();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin : main
    test_name = "workload";
    seed = 1;
    period_ns = 0.941;
    fab_phase_ps = 313;
    max_errors = 1;
    void'($value$plusargs("test=%s", test_name));
    watchdog_edges = test_name == "ecc" ? 150000 : 60000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fab_phase_ps=%d", fab_phase_ps));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    core_period_ps = int'(period_ns * 1000.0);
    fab_period_ps = 2000;

    // bench state
    error_count = 0;
    core_edge = 0;
    fab_edge = 0;
    acc_sets = 0;
    ahb_next_id = 0;
    write_gap_pct = 20;
    stat_first_edge = FOREVER;
    stat_last_edge = -1;
    stat_presented_cycles = 0;
    stat_pooled_lookups = 0;
    stat_bags_out = 0;
    stat_discarded = 0;
    outputs_seen = 0;
    ahb_errors_seen = 0;
    ahb_okay_seen = 0;
    ahb_lost_seen = 0;
    ahb_longest_wait = 0;
    core_resets_seen = 0;
    sampled_low_1 = 1'b0;
    sampled_low_2 = 1'b0;
    spine_in_reset = 1'b0;
    wr_checks_on = 1'b0;
    out_checks_on = 1'b0;
    held_valid = 1'b0;
    ready_low_until = 0;
    writes_stored = 0;
    last_grant_lane = -1;
    last_grant_edge = -10;
    addr_active = 1'b0;
    data_active = 1'b0;
    error_first = 1'b0;
    wait_count = 0;
    other_left = 0;
    fab_in_reset = 1'b0;
    fab_checks_on = 1'b0;
    ahb_background_on = 1'b0;
    for (int s = 0; s < 4; s++) begin
      next_tag[s] = $urandom_range(8191);
      lane_in_bag[s] = 1'b0;
      lane_discard[s] = 1'b0;
      eccinj_only(s, '0);
    end
    for (int id = 0; id < 16; id++) begin
      counter_value[id] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 1024; r++) begin
        table_known[b][r] = 1'b0;
        table_doubt[b][r] = 1'b0;
        table_version[b][r] = 0;
      end
    end
    ecc_build();

    // ports
    core_clk = 1'b0;
    fab_clk = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    idx_valid = '0;
    idx_data = '0;
    wr_valid = 1'b0;
    wr_bank = '0;
    wr_row = '0;
    wr_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    data_ours = 1'b0;
    other_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    clocks_on = 1'b1;
    fork
      run_core_clock();
      run_fab_clock();
    join_none

    $display("run %s, seed %0d, core period %0d ps, fabric period %0d ps, phase %0d ps", test_name, seed, core_period_ps,
             fab_period_ps, fab_phase_ps);
    start_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "conflicts": run_conflicts();
      "bags": run_bags();
      "ecc": run_ecc();
      "writes": run_writes();
      "ahb": run_ahb();
      "core_reset": run_core_reset();
      "fab_reset": run_fab_reset();
      "both_resets": run_both_resets();
      "random": run_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    if (out_checks_on == 1'b0 || core_resets_seen == 0) fail("bench: checks never armed");
    $display("run %s: %0d bags reported, %0d writes stored, %0d core edges", test_name, stat_bags_out, writes_stored, core_edge);
    $display("AHB: %0d OKAY, %0d ERROR, %0d ended by fabric reset, at most %0d wait states", ahb_okay_seen, ahb_errors_seen,
             ahb_lost_seen, ahb_longest_wait);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", error_count);
    end
    clocks_on = 1'b0;
  end

endmodule
