// ----------------------------------------------------------------------------
// fdb_top_tb.sv    Top-level through-bus and register port test
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fdb_top_tb;

  localparam real CLK_HALF     = 0.357;
  localparam real REG_CLK_HALF = 2.5;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         sa_valid = 1'b0;
  logic [59:0]  sa_key = '0;
  logic [16:0]  sa_result;
  logic         da_valid = 1'b0;
  logic [59:0]  da_key = '0;
  logic [16:0]  da_result;
  logic         learn_valid = 1'b0;
  logic [59:0]  learn_key = '0;
  logic [13:0]  learn_dest = '0;
  logic [1:0]   learn_attr = '0;
  logic         learn_ready;
  logic [575:0] bm_wr_in = '0;
  logic [575:0] bm_wr_out;
  logic         rp_req = 1'b0;
  logic         rp_we = 1'b0;
  logic [15:0]  rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         rp_ack;
  logic         rp_err;
  logic [31:0]  rp_rdata;
  logic [8:0]   scan_out;
  int           errors = 0;

  always #(CLK_HALF) clk = !clk;
  always #(REG_CLK_HALF) reg_clk = !reg_clk;

  fdb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .sa_valid    (sa_valid),
    .sa_key      (sa_key),
    .sa_result   (sa_result),
    .da_valid    (da_valid),
    .da_key      (da_key),
    .da_result   (da_result),
    .learn_valid (learn_valid),
    .learn_key   (learn_key),
    .learn_dest  (learn_dest),
    .learn_attr  (learn_attr),
    .learn_ready (learn_ready),
    .bm_wr_in    (bm_wr_in),
    .bm_wr_out   (bm_wr_out),
    .rp_req      (rp_req),
    .rp_we       (rp_we),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_err      (rp_err),
    .rp_rdata    (rp_rdata),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  function automatic logic [575:0] random_bus();
    logic [575:0] value;
    for (int i = 0; i < 18; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // ==========================================================================
  // Through-bus: three cycles port to port, also during reset
  // ==========================================================================

  logic [575:0] bus_history [4];
  int           bus_cycles = 0;
  int           bus_checked = 0;

  always @(posedge clk) begin
    if (bus_cycles >= 3) begin
      if (bm_wr_out !== bus_history[2]) begin
        errors++;
        $display("ERROR through-bus: cycle %0d out %h", bus_cycles, bm_wr_out[31:0]);
      end
      bus_checked++;
    end
    bus_history[2] <= bus_history[1];
    bus_history[1] <= bus_history[0];
    bus_history[0] <= bm_wr_in;
    bus_cycles <= bus_cycles + 1;
  end

  always @(negedge clk)
    bm_wr_in <= random_bus();

  // ==========================================================================
  // Lookups in an empty table
  // ==========================================================================

  logic lookups_on = 1'b0;

  always @(negedge clk) begin
    sa_valid <= lookups_on && ($urandom % 4 != 0);
    da_valid <= lookups_on && ($urandom % 4 != 0);
    sa_key   <= {$urandom, $urandom};
    da_key   <= {$urandom, $urandom};
  end

  always @(posedge clk) begin
    if (lookups_on && ((sa_result != 17'd0) || (da_result != 17'd0))) begin
      errors++;
      $display("ERROR result in an empty table: %h %h", sa_result, da_result);
    end
  end

  // ==========================================================================
  // Learn events, random keys
  // ==========================================================================

  logic learns_on = 1'b0;

  always @(negedge clk) begin
    if (!learn_valid || learn_ready) begin
      learn_valid <= learns_on;
      learn_key   <= {$urandom, $urandom};
      learn_dest  <= 14'($urandom);
      learn_attr  <= 2'($urandom);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Access time: reg_clk edges from the edge that samples rp_req high to the
  // edge after which rp_ack is high
  int access_edges;

  task automatic host_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic err);
    int waited;
    @(negedge reg_clk);
    rp_we    = we;
    rp_addr  = addr;
    rp_wdata = wdata;
    rp_req   = 1'b1;
    waited   = 0;
    do begin
      @(posedge reg_clk);
      #0.001;
      waited++;
    end while (!rp_ack && waited < 400);
    access_edges = waited - 1;
    if (!rp_ack) begin
      errors++;
      $display("ERROR no acknowledge for address %h", addr);
    end
    rdata = rp_rdata;
    err   = rp_err;
    @(negedge reg_clk);
    rp_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack && waited < 400);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    logic        err;
    host_access(1'b0, addr, 32'd0, value, err);
    if ((value !== expected) || err) begin
      errors++;
      $display("ERROR read %h: %h err %b, expected %h", addr, value, err, expected);
    end
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] value;
    logic        err;
    host_access(1'b1, addr, wdata, value, err);
    if (err) begin
      errors++;
      $display("ERROR write %h refused", addr);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    logic        err;

    repeat (3) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    rst_n = 1'b1;

    // ID is requested during initialization and answered after it
    expect_read(16'h0000, 32'h4644_4201);
    if (!learn_ready) begin
      errors++;
      $display("ERROR learn_ready low after initialization");
    end
    lookups_on = 1'b1;

    expect_read(16'h0002, 32'h0000_0007);
    expect_read(16'h0001, 32'h0000_0001);
    host_write(16'h0001, 32'h0000_0000);
    expect_read(16'h0001, 32'h0000_0000);
    host_write(16'h0001, 32'h0000_0001);
    expect_read(16'h0001, 32'h0000_0001);

    // staged and active seed of way 1 after reset
    expect_read(16'h0022, 32'hFE94_F82A);
    expect_read(16'h0033, 32'h3C6E_F372);

    // unused address reads 0, a commit while learning is refused
    expect_read(16'h0007, 32'h0000_0000);
    host_access(1'b1, 16'h0040, 32'd0, value, err);
    if (!err) begin
      errors++;
      $display("ERROR seed commit accepted while learning is enabled");
    end

    // Access times over the drifting phase of clk against reg_clk, with
    // learn events writing the journals
    begin
      int top_max;
      int status_max;
      int way_max;
      int window_max;
      top_max    = 0;
      status_max = 0;
      way_max    = 0;
      window_max = 0;
      learns_on  = 1'b1;
      for (int i = 0; i < 200; i++) begin
        host_access(1'b0, 16'h0001, 32'd0, value, err);
        if (access_edges > top_max) top_max = access_edges;
        // STATUS carries the ways' journal overflow flags and is read
        // through the ways' register path: a way register's bound
        host_access(1'b0, 16'h0002, 32'd0, value, err);
        if (access_edges > status_max) status_max = access_edges;
        host_access(1'b0, 16'h0030 + 16'(2 * (i % 8)), 32'd0, value, err);
        if (access_edges > way_max) way_max = access_edges;
        host_access(1'b0, 16'h8000 + 16'(1024 * (i % 8) + 4 * (i % 64)), 32'd0, value, err);
        if (access_edges > window_max) window_max = access_edges;
      end
      learns_on = 1'b0;
      $display("access time: top register at most %0d reg_clk edges, STATUS %0d, way register %0d, journal window %0d",
               top_max, status_max, way_max, window_max);
      if ((top_max > 3) || (status_max > 4) || (way_max > 4) || (window_max > 4)) begin
        errors++;
        $display("ERROR access time above the datasheet's bound");
      end
    end

    repeat (20) @(posedge clk);
    if (bus_checked < 100) begin
      errors++;
      $display("ERROR through-bus checked only %0d cycles", bus_checked);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
