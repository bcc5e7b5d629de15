// Pooling lane: lookups enter at E8, their 32 products are registered at E9,
// and E10 adds them into one of ACC_SETS accumulator sets. A bag takes a free
// set at the E10 edge of its first lookup, or is discarded whole if none is
// free, and its set turns full at the E10 edge of its last lookup. Full sets
// are shown oldest first on the pool outputs until pool_grant releases them.
module egs_lane
  import egs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  lane_valid,
  input  logic [ROW_BITS-1:0]   lane_row,
  input  logic [MULT_BITS-1:0]  lane_mult,
  input  logic                  lane_last,
  input  logic [TAG_BITS-1:0]   lane_tag,
  input  logic                  lane_error,

  output logic                  pool_valid,
  output logic [POOL_BITS-1:0]  pool_data,
  output logic [TAG_BITS-1:0]   pool_bag,
  output logic                  pool_error,
  output logic                  pool_filled,
  input  logic                  pool_grant,

  output logic                  discarded_event
);

  localparam int PRODUCT_BITS = 8 + MULT_BITS;
  localparam int LENGTH_BITS = 13;
  localparam int SET_BITS = ACC_SETS > 2 ? 2 : 1;
  localparam int COUNT_BITS = ACC_SETS > 3 ? 3 : ACC_SETS > 1 ? 2 : 1;

  // E8 lane input
  logic                 valid_e8;
  logic                 input_clk;
  logic [ROW_BITS-1:0]  row_e8;
  logic [MULT_BITS-1:0] mult_e8;
  logic                 last_e8;
  logic [TAG_BITS-1:0]  tag_e8;
  logic                 error_e8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e8 <= 1'b0;
    end else begin
      valid_e8 <= lane_valid;
    end
  end

  egs_icg u_input_gate (
    .clk       (clk),
    .enable    (lane_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    row_e8 <= lane_row;
    mult_e8 <= lane_mult;
    last_e8 <= lane_last;
    tag_e8 <= lane_tag;
    error_e8 <= lane_error;
  end

  // Products
  logic [ELEMENTS-1:0][PRODUCT_BITS-1:0] product_e8;

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_product
    logic signed [7:0]              value;
    logic signed [MULT_BITS:0]      multiplier;
    logic signed [PRODUCT_BITS-1:0] product;

    assign value = row_e8[8*element +: 8];
    assign multiplier = {1'b0, mult_e8};
    assign product = value * multiplier;
    assign product_e8[element] = product;
  end

  // Bag tracking
  logic                   valid_e9;
  logic                   product_clk;
  logic                   bag_open;
  logic [LENGTH_BITS-1:0] bag_length;
  logic                   first_e8;
  logic                   overflow_e8;

  assign first_e8 = !bag_open;
  assign overflow_e8 = bag_open && bag_length[LENGTH_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e9 <= 1'b0;
    end else begin
      valid_e9 <= valid_e8;
    end
  end

  egs_icg u_product_gate (
    .clk       (clk),
    .enable    (valid_e8 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      bag_open <= 1'b0;
    end else begin
      bag_open <= !last_e8;
    end
  end

  // The length stops at 4,096, so every later lookup of the bag is an overflow
  always_ff @(posedge product_clk) begin
    if (first_e8) begin
      bag_length <= LENGTH_BITS'(1);
    end else begin
      bag_length <= bag_length + LENGTH_BITS'(!bag_length[LENGTH_BITS-1]);
    end
  end

  // E9 products
  logic [ELEMENTS-1:0][PRODUCT_BITS-1:0] product_e9;
  logic                                  first_e9;
  logic                                  last_e9;
  logic [TAG_BITS-1:0]                   tag_e9;
  logic                                  error_e9;
  logic [ACC_SETS-1:0]                   operand_select;
  logic [ACC_SETS-1:0]                   set_next;

  // The operand select is decided one stage early to keep E10 to a mux and an adder
  always_ff @(posedge product_clk) begin
    product_e9 <= product_e8;
    first_e9 <= first_e8;
    last_e9 <= last_e8;
    tag_e9 <= tag_e8;
    error_e9 <= error_e8 || overflow_e8;
    operand_select <= {ACC_SETS{!first_e8}} & set_next;
  end

  // Free sets and the next state of the set bookkeeping. pool_grant comes
  // unregistered from the spine's grant register, so a set captured at the
  // last edge is free in this cycle and a new bag can take it at this edge.
  // The grant arrives late, so everything that it decides is formed twice
  // from registers, once for each value of the release, and the release
  // picks one of the two just ahead of the registers.
  logic [ACC_SETS-1:0] set_full;
  logic [SET_BITS-1:0] queue [ACC_SETS];
  logic [COUNT_BITS-1:0] queue_count;
  logic                release_set;
  logic [ACC_SETS-1:0] current_set;
  logic                discarding;
  logic                start_bag;
  logic                extend_bag;

  assign pool_valid = |set_full;
  assign release_set = pool_grant && pool_valid;
  assign start_bag = valid_e9 && first_e9;
  assign extend_bag = valid_e9 && !first_e9 && !discarding;

  logic [1:0][ACC_SETS-1:0]               free_r;
  logic [1:0][ACC_SETS-1:0]               take_r;
  logic [1:0]                             any_free_r;
  logic [1:0][ACC_SETS-1:0]               set_next_r;
  logic [1:0][ACC_SETS-1:0]               load_r;
  logic [1:0][ACC_SETS-1:0]               fill_r;
  logic [1:0][ACC_SETS-1:0]               set_full_r;
  logic [1:0][ACC_SETS-1:0][SET_BITS-1:0] queue_next_r;
  logic [ACC_SETS-1:0][SET_BITS-1:0]      queue_next;
  logic [1:0][COUNT_BITS-1:0]             queue_count_r;
  logic [1:0][ACC_SETS-1:0]               shown_next_r;

  for (genvar r = 0; r < 2; r++) begin : g_release
    logic [ACC_SETS-1:0]   released;
    logic [COUNT_BITS-1:0] queue_tail;
    logic                  queue_push;
    logic [SET_BITS-1:0]   fill_index;

    for (genvar set = 0; set < ACC_SETS; set++) begin : g_free
      localparam logic [SET_BITS-1:0] SET = set;
      assign released[set] = r == 1 && queue[0] == SET;
      assign free_r[r][set] = !set_full[set] || released[set];
    end

    always_comb begin
      any_free_r[r] = 1'b0;
      for (int set = 0; set < ACC_SETS; set++) begin
        take_r[r][set] = free_r[r][set] && !any_free_r[r];
        any_free_r[r] = any_free_r[r] || free_r[r][set];
      end
    end

    // E10 set loads
    assign set_next_r[r] = start_bag ? take_r[r] : current_set;
    assign load_r[r] = {ACC_SETS{start_bag}} & take_r[r] | {ACC_SETS{extend_bag}} & current_set;
    assign fill_r[r] = {ACC_SETS{last_e9}} & load_r[r];
    assign set_full_r[r] = set_full & ~released | fill_r[r];

    // Order of full sets, oldest at the head
    assign queue_push = |fill_r[r];
    assign queue_tail = queue_count - COUNT_BITS'(r);
    assign queue_count_r[r] = queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(r);

    always_comb begin
      fill_index = '0;
      for (int set = 0; set < ACC_SETS; set++) begin
        fill_index = fill_index | {SET_BITS{fill_r[r][set]}} & SET_BITS'(set);
      end
    end

    for (genvar entry = 0; entry < ACC_SETS; entry++) begin : g_queue
      localparam logic [COUNT_BITS-1:0] ENTRY = entry;
      logic [SET_BITS-1:0] shifted;

      if (r == 1 && entry + 1 < ACC_SETS) begin : g_shift
        assign shifted = queue[entry + 1];
      end else begin : g_keep
        assign shifted = queue[entry];
      end

      assign queue_next_r[r][entry] = queue_push && queue_tail == ENTRY ? fill_index : shifted;
    end

    for (genvar set = 0; set < ACC_SETS; set++) begin : g_shown
      localparam logic [SET_BITS-1:0] SET = set;
      assign shown_next_r[r][set] = queue_next_r[r][0] == SET;
    end
  end

  // The release picks
  logic                any_free;
  logic [ACC_SETS-1:0] load;
  logic [ACC_SETS-1:0] fill;
  logic [ACC_SETS-1:0] shown_next;

  assign any_free = any_free_r[release_set];
  assign set_next = set_next_r[release_set];
  assign load = load_r[release_set];
  assign fill = fill_r[release_set];
  assign shown_next = shown_next_r[release_set];
  assign queue_next = queue_next_r[release_set];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_set <= '0;
    end else begin
      current_set <= set_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (start_bag) begin
      discarding <= !any_free && !last_e9;
    end else if (valid_e9 && last_e9) begin
      discarding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_full <= '0;
      pool_filled <= 1'b0;
      discarded_event <= 1'b0;
    end else begin
      set_full <= set_full_r[release_set];
      pool_filled <= |fill;
      discarded_event <= start_bag && !any_free;
    end
  end

  for (genvar entry = 0; entry < ACC_SETS; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue[entry] <= '0;
      end else begin
        queue[entry] <= queue_next[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_r[release_set];
    end
  end

  // Accumulate
  logic [ACC_SETS-1:0][POOL_BITS-1:0] set_sum;
  logic [POOL_BITS-1:0]               operand;
  logic [POOL_BITS-1:0]               new_sum;

  always_comb begin
    operand = '0;
    for (int set = 0; set < ACC_SETS; set++) begin
      operand = operand | {POOL_BITS{operand_select[set]}} & set_sum[set];
    end
  end

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_add
    logic [SUM_BITS-1:0] addend;

    assign addend = {{(SUM_BITS - PRODUCT_BITS){product_e9[element][PRODUCT_BITS-1]}}, product_e9[element]};
    assign new_sum[SUM_BITS*element +: SUM_BITS] = operand[SUM_BITS*element +: SUM_BITS] + addend;
  end

  // Accumulator sets
  logic [ACC_SETS-1:0]                set_clk;
  logic [ACC_SETS-1:0][TAG_BITS-1:0]  set_tag;
  logic [ACC_SETS-1:0]                set_error;

  for (genvar set = 0; set < ACC_SETS; set++) begin : g_set
    logic [POOL_BITS-1:0] sum;
    logic [TAG_BITS-1:0]  tag;
    logic                 error;

    egs_icg u_set_gate (
      .clk       (clk),
      .enable    (load[set] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (set_clk[set])
    );

    always_ff @(posedge set_clk[set]) begin
      sum <= new_sum;
    end

    always_ff @(posedge set_clk[set]) begin
      if (!rst_n) begin
        tag <= '0;
        error <= 1'b0;
      end else begin
        tag <= tag_e9;
        error <= error_e9 || operand_select[set] && error;
      end
    end

    assign set_sum[set] = sum;
    assign set_tag[set] = tag;
    assign set_error[set] = error;
  end

  // Shown set select, one register copy for each element. A single select
  // fanning out to all 768 pool bits missed the pool output budget, and the
  // copies are kept because synthesis would merge them again.
  logic [ELEMENTS-1:0][ACC_SETS-1:0] shown_select;

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shown_select[element] <= ACC_SETS'(1);
      end else begin
        shown_select[element] <= shown_next;
      end
    end
  end

  // Pool outputs, straight from the oldest full set
  for (genvar element = 0; element < ELEMENTS; element++) begin : g_pool
    logic [ACC_SETS-1:0][SUM_BITS-1:0] masked;

    for (genvar set = 0; set < ACC_SETS; set++) begin : g_mask
      assign masked[set] = {SUM_BITS{shown_select[element][set]}} & set_sum[set][SUM_BITS*element +: SUM_BITS];
    end

    logic [SUM_BITS-1:0] sum;

    always_comb begin
      sum = '0;
      for (int set = 0; set < ACC_SETS; set++) begin
        sum = sum | masked[set];
      end
    end

    assign pool_data[SUM_BITS*element +: SUM_BITS] = sum;
  end

  // Tag and error take a select copy of their own
  logic [ACC_SETS-1:0] shown_tag_select;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_tag_select <= ACC_SETS'(1);
    end else begin
      shown_tag_select <= shown_next;
    end
  end

  always_comb begin
    pool_bag = '0;
    pool_error = 1'b0;
    for (int set = 0; set < ACC_SETS; set++) begin
      pool_bag = pool_bag | {TAG_BITS{shown_tag_select[set]}} & set_tag[set];
      pool_error = pool_error | shown_tag_select[set] & set_error[set];
    end
  end

endmodule
