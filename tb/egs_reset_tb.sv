// Core resets that cut a stream of corrected lookups
//
// Directed bench of egs_top, beside the design's own bench. A row of bank 2
// is written with one flipped data bit (ECCINJ), so that every lookup of it
// is corrected and counts in the bank's CORRECTED counter. A core reset then
// starts while one such lookup a cycle is in flight, at a different edge in
// each trial. A core reset clears the counters and ends every lookup in
// flight (Interface specification, Resets and Registers), so CORRECTED reads
// 0 afterwards: a count that a lookup cut off by the reset leaves behind
// fails the run. A first lookup before the trials must count 1, so that the
// injection is known to work.
`timescale 1ns/1ps

module egs_reset_tb;

  localparam int BANK = 2;
  localparam int ROW = 613;
  localparam logic [11:0] CORRECTED_ADDR = 12'h100 + 12'(64 * BANK);
  localparam logic [11:0] ECCINJ_ADDR = 12'h10C + 12'(64 * BANK);
  localparam int TRIALS = 12;

  logic          core_clk = 1'b0;
  logic          fab_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic [3:0]    idx_valid = '0;
  logic [127:0]  idx_data = '0;
  logic          wr_valid = 1'b0;
  logic [1:0]    wr_bank = '0;
  logic [9:0]    wr_row = '0;
  logic [255:0]  wr_data = '0;
  logic          wr_ready;
  logic          out_valid;
  logic [1:0]    out_lane;
  logic [14:0]   out_bag;
  logic          out_error;
  logic [767:0]  out_data;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          scan_en = 1'b0;
  logic [26:0]   scan_in = '0;
  logic [26:0]   scan_out;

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

  real    period_ns = 0.941;
  int     seed = 1;
  int     errors = 0;
  int     core_edge = 0;
  bit     clocks_on = 1'b1;
  int     tag = 0;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL %s (core edge %0d)", reason, core_edge);
  endfunction

  // Clocks: core_clk at the run's period, fab_clk at 2 ns, off the core edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    while (clocks_on) begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.313;
    while (clocks_on) begin
      fab_clk = 1'b1;
      #1.0 fab_clk = 1'b0;
      #1.0;
    end
  end

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    if (core_edge > 20000) begin
      fail("watchdog: the run did not finish");
      $finish;
    end
  end

  // One single-word AHB-Lite transfer, OKAY or ERROR in *resp
  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit resp);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    // the data phase ends at the first edge with hreadyout high, sampled
    // half a cycle before it (both cycles of an ERROR have hresp high)
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout === 1'b1) break;
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    @(posedge fab_clk);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit resp;
    ahb(1'b1, addr, wdata, rdata, resp);
    if (resp !== 1'b0) fail($sformatf("write of 0x%h at 0x%h answered ERROR", wdata, addr));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] rdata);
    bit resp;
    ahb(1'b0, addr, '0, rdata, resp);
    if (resp !== 1'b0) fail($sformatf("read at 0x%h answered ERROR", addr));
  endtask

  // Index word of a one-lookup bag of row ROW in bank BANK, weight 1, on stream 0
  function automatic logic [31:0] lookup_word();
    tag = (tag + 1) % 8192;
    return {15'(tag), 1'b1, 4'd1, 2'(BANK), 10'(ROW)};
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  initial begin
    logic [31:0] value;
    // both resets low from the start, core for 8 cycles, fabric for 4
    fork
      begin
        core_wait(8);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
    core_wait(16);

    // the row, written with one flipped data bit in its first code word
    ahb_write(ECCINJ_ADDR, {8'h00, 1'b0, 7'd127, 1'b0, 7'd5, 4'b0000, 4'b0001});
    @(negedge core_clk);
    wr_valid = 1'b1;
    wr_bank = 2'(BANK);
    wr_row = 10'(ROW);
    wr_data = {$urandom(seed), $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    // the handshake edge is the first with wr_ready high, sampled a quarter
    // period before it
    forever begin
      #(period_ns / 4.0);
      if (wr_ready === 1'b1) break;
      @(negedge core_clk);
    end
    @(negedge core_clk);
    wr_valid = 1'b0;
    core_wait(8);
    ahb_write(ECCINJ_ADDR, '0);

    // one lookup, which must count
    @(negedge core_clk);
    idx_valid = 4'b0001;
    idx_data[31:0] = lookup_word();
    @(negedge core_clk);
    idx_valid = '0;
    core_wait(40);
    ahb_read(CORRECTED_ADDR, value);
    if (value !== 32'd1) fail($sformatf("CORRECTED[%0d] reads %0d after one corrected lookup, expected 1", BANK, value));

    // core resets that start 6 to 17 cycles into a stream of one lookup a cycle
    for (int trial = 0; trial < TRIALS; trial++) begin
      @(negedge core_clk);
      for (int c = 0; c < 6 + trial; c++) begin
        idx_valid = 4'b0001;
        idx_data[31:0] = lookup_word();
        @(negedge core_clk);
      end
      core_rst_n = 1'b0;
      idx_valid = 4'b0001;
      idx_data[31:0] = lookup_word();
      @(negedge core_clk);
      idx_valid = '0;
      core_wait(5);
      core_rst_n = 1'b1;
      core_wait(40);
      ahb_read(CORRECTED_ADDR, value);
      if (value !== 32'd0) begin
        fail($sformatf("CORRECTED[%0d] reads %0d after a core reset %0d cycles into corrected lookups, expected 0",
                       BANK, value, 6 + trial));
      end
    end

    clocks_on = 1'b0;
    if (errors == 0) begin
      $display("reset counts: %0d trials, core edges %0d", TRIALS, core_edge);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
