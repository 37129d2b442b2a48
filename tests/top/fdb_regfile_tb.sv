// ----------------------------------------------------------------------------
// fdb_regfile_tb.sv    Register file counters and access decode test
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fdb_regfile_tb;

  localparam int COUNTERS = 11;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             acc_req = 1'b0;
  logic             acc_we = 1'b0;
  logic [15:0]      acc_addr = '0;
  logic [31:0]      acc_wdata = '0;
  logic             acc_done;
  logic             acc_err;
  logic [31:0]      acc_rdata;
  logic [6:0][1:0]  ev = '0;
  logic [4:0]       ecc_cor = '0;
  logic [4:0]       ecc_unc = '0;
  logic             discard = 1'b0;
  logic             starved = 1'b0;
  logic [7:0][31:0] csr_rdata = '0;
  int               errors = 0;

  always #0.357 clk = !clk;

  fdb_regfile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .acc_req          (acc_req),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_err          (acc_err),
    .acc_rdata        (acc_rdata),
    .learn_enable     (),
    .init_done        (1'b1),
    .lq_valid         (1'b0),
    .engine_idle      (1'b1),
    .stash_full       (1'b0),
    .entry_count      (15'd0),
    .stash_count      (5'd0),
    .seq_next         (32'd0),
    .ev_insert        (ev[0]),
    .ev_update        (ev[1]),
    .ev_move          (ev[2]),
    .ev_park          (ev[3]),
    .ev_unpark        (ev[4]),
    .ev_delete        (ev[5]),
    .ev_overflow      (ev[6]),
    .ecc_cor_inc      (ecc_cor),
    .ecc_unc_inc      (ecc_unc),
    .ev_learn_discard (discard),
    .ev_slot_starved  (starved),
    .inj_armed        (),
    .inj_cfg          (),
    .inj_taken        (1'b0),
    .hc_go            (),
    .hc_op            (),
    .hc_key           (),
    .hc_data          (),
    .hc_where         (),
    .hc_done          (1'b0),
    .hc_status        (3'd0),
    .hc_result        (100'd0),
    .csr_req          (),
    .csr_we           (),
    .csr_addr         (),
    .csr_wdata        (),
    .csr_ack          (8'd0),
    .csr_rdata        (csr_rdata)
  );

  // ==========================================================================
  // Reference counts
  // ==========================================================================

  logic [31:0] expected [COUNTERS];
  logic        events_on = 1'b0;
  logic        ecc_heavy = 1'b0;

  // Long runs of the largest ECC increment carry through bits [15:5] often.
  always @(negedge clk) begin
    for (int i = 0; i < 7; i++)
      ev[i] <= events_on ? 2'($urandom_range(0, 3)) : 2'd0;
    ecc_cor <= !events_on ? 5'd0 : ecc_heavy ? 5'd16 : 5'($urandom_range(0, 16));
    ecc_unc <= events_on ? 5'($urandom_range(0, 16)) : 5'd0;
    discard <= events_on && 1'($urandom);
    starved <= events_on;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < COUNTERS; c++)
        expected[c] <= '0;
    end else begin
      for (int c = 0; c < 7; c++)
        expected[c] <= expected[c] + 32'(ev[c]);
      expected[7]  <= expected[7] + 32'(ecc_cor);
      expected[8]  <= expected[8] + 32'(ecc_unc);
      expected[9]  <= expected[9] + 32'(discard);
      expected[10] <= expected[10] + 32'(starved);
    end
  end

  // ==========================================================================
  // Accesses as the register port makes them: fields one cycle ahead
  // ==========================================================================

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    acc_we    = we;
    acc_addr  = addr;
    acc_wdata = wdata;
    @(negedge clk);
    acc_req = 1'b1;
    @(negedge clk);
    acc_req = 1'b0;
    waited  = 0;
    while (!acc_done && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!acc_done) begin
      errors++;
      $display("ERROR no completion for address %h", addr);
    end
    rdata = acc_rdata;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    if (rdata !== value) begin
      errors++;
      $display("ERROR read %h: %h, expected %h", addr, rdata, value);
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
  endtask

  task automatic check_counters();
    events_on = 1'b0;
    repeat (3) @(posedge clk);
    for (int c = 0; c < COUNTERS; c++)
      expect_read(16'h0008 + 16'(c), expected[c]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] seeds [16];

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // write decode: every staged seed and the command words
    for (int i = 0; i < 16; i++) begin
      seeds[i] = $urandom;
      write(16'h0020 + 16'(i), seeds[i]);
    end
    write(16'h0050, 32'h1234_5678);
    write(16'h0052, 32'h0001_ABCD);
    write(16'h0001, 32'h0000_0000);
    for (int i = 0; i < 16; i++)
      expect_read(16'h0020 + 16'(i), seeds[i]);
    expect_read(16'h0050, 32'h1234_5678);
    expect_read(16'h0052, 32'h0001_ABCD);
    expect_read(16'h0001, 32'h0000_0000);
    expect_read(16'h0000, 32'h4644_4201);
    expect_read(16'h0007, 32'h0000_0000);

    // counters across many carries out of bits [4:0] and [15:0]
    for (int round = 0; round < 24; round++) begin
      ecc_heavy = round % 2 == 0;
      events_on = 1'b1;
      repeat (2000 + $urandom_range(0, 3000)) @(posedge clk);
      check_counters();
    end
    if (expected[7] < 32'h0004_0000) begin
      errors++;
      $display("ERROR ECC_COR reached only %h", expected[7]);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
