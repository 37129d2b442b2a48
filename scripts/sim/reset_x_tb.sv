// ----------------------------------------------------------------------------
// reset_x_tb.sv    Four-state reset of the top: no unknown control output
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         sa_valid    = 1'b0;
  logic [59:0]  sa_key      = '0;
  logic         learn_valid = 1'b0;
  logic [59:0]  learn_key   = '0;
  logic         rp_req      = 1'b0;
  logic         rp_we       = 1'b0;
  logic [15:0]  rp_addr     = '0;
  logic [31:0]  rp_wdata    = '0;

  logic [575:0] bm_wr_out;
  logic [16:0]  sa_result, da_result;
  logic         learn_ready, rp_ack, rp_err;
  logic [31:0]  rp_rdata;
  logic [8:0]   scan_out;

  fdb dut (
    .clk (clk), .reg_clk (reg_clk), .rst_n (rst_n), .reg_rst_n (reg_rst_n),
    .sa_valid (sa_valid), .sa_key (sa_key), .sa_result (sa_result),
    .da_valid (1'b0), .da_key ('0), .da_result (da_result),
    .learn_valid (learn_valid), .learn_key (learn_key), .learn_dest (14'h55), .learn_attr (2'd1),
    .learn_ready (learn_ready),
    .bm_wr_in ('0), .bm_wr_out (bm_wr_out),
    .rp_req (rp_req), .rp_we (rp_we), .rp_addr (rp_addr), .rp_wdata (rp_wdata),
    .rp_ack (rp_ack), .rp_err (rp_err), .rp_rdata (rp_rdata),
    .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  always #0.357 clk = ~clk;
  initial begin
    #1.113;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Reset, then every control output known at every edge
  // ==========================================================================

  // The through-bus has no reset and scan_out is a test output, so neither
  // is a control output.
  function automatic bit known();
    return !$isunknown({learn_ready, rp_ack, rp_err, rp_rdata, sa_result, da_result});
  endfunction

  // ==========================================================================
  // Register writes and a learn event
  // ==========================================================================

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    @(negedge reg_clk);
    rp_we    = 1'b1;
    rp_addr  = addr;
    rp_wdata = data;
    rp_req   = 1'b1;
    do @(posedge reg_clk); while (rp_ack !== 1'b1);
    @(negedge reg_clk);
    rp_req = 1'b0;
    do @(posedge reg_clk); while (rp_ack !== 1'b0);
  endtask

  task automatic learn(input logic [59:0] key);
    @(negedge clk);
    learn_valid = 1'b1;
    learn_key   = key;
    do @(posedge clk); while (learn_ready !== 1'b1);
    @(negedge clk);
    learn_valid = 1'b0;
  endtask

  int checked = 0;
  int unknown = 0;

  task automatic watch(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      checked++;
      if (!known()) begin
        unknown++;
        if (unknown <= 10)
          $display("reset_x: unknown at %0t: learn_ready %b rp_ack %b rp_err %b sa_result %h da_result %h rp_rdata %h",
                   $time, learn_ready, rp_ack, rp_err, sa_result, da_result, rp_rdata);
      end
    end
  endtask

  initial begin
    logic [59:0] key;

    // The datasheet's minimum reset lengths, with margin.
    repeat (16) @(posedge clk);
    @(posedge reg_clk);
    @(posedge reg_clk);
    @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // Through initialization (at most 300 cycles) and some way beyond.
    watch(600);

    if (learn_ready !== 1'b1) begin
      $display("reset_x: FAIL: learn_ready is %b 600 cycles after reset", learn_ready);
      $fatal(1);
    end

    // The command key has no reset and is never written here. A READ_SLOT,
    // which does not use it, and then a learn event must still leave every
    // control output known, and the learnt key must hit.
    key = 60'h0A5_1234_5678_9ABC;
    fork
      reg_write(16'h0053, 32'd5);
      watch(200);
    join
    fork
      reg_write(16'h0054, 32'd4);
      begin
        repeat (24) @(posedge clk);
        learn(key);
      end
      watch(400);
    join
    @(negedge clk);
    sa_valid = 1'b1;
    sa_key   = key;
    @(negedge clk);
    sa_valid = 1'b0;
    repeat (12) @(posedge clk);
    #0.1;
    if (sa_result !== {1'b1, 2'd1, 14'h55}) begin
      $display("reset_x: FAIL: a key learnt beside a READ_SLOT with the command key unwritten looks up as %h", sa_result);
      $fatal(1);
    end
    if (unknown) begin
      $display("reset_x: FAIL: %0d of %0d edges after reset with an unknown control output", unknown, checked);
      $fatal(1);
    end
    $display("reset_x: PASS: %0d edges after reset, every control output known; a learn beside a READ_SLOT with the command key unwritten hits", checked);
    $finish;
  end

endmodule
