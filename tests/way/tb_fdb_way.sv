// ----------------------------------------------------------------------------
// tb_fdb_way.sv    Directed unit bench of the way partition
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Checks compare zero-extended values of any width.
/* verilator lint_off WIDTHEXPAND */

module tb_fdb_way;

  localparam logic [2:0]  WAY      = 3'd3;
  localparam logic [59:0] KEY_A    = 60'h123456789ABCDEF;
  localparam logic [59:0] KEY_B    = 60'h0B0000000000184;
  localparam logic [16:0] DATA_A   = {1'b1, 2'b10, 14'h1234};
  localparam logic [95:0] CODE_A   = 96'h0039234091A2B3C46AF3BCF8;
  localparam logic [77:0] ENTRY_A  = {1'b1, 1'b1, 2'b10, 14'h1234, KEY_A};
  localparam logic [9:0]  BUCKET_A = 10'h300;
  localparam logic [16:0] DATA_B   = {1'b0, 2'b00, 14'h0002};
  localparam logic [95:0] CODE_B   = 96'h001000205800000100003157;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic         clk;
  logic         rst_n;

  logic [1:0]   cmd_s_op, cmd_d_op;
  logic [59:0]  cmd_s_key, cmd_d_key;
  logic [1:0]   cmd_s_jid, cmd_d_jid;
  logic [16:0]  cmd_s_data, cmd_d_data;
  logic [3:0]   cmd_s_cand, cmd_d_cand;
  logic [12:0]  cmd_s_where, cmd_d_where;

  logic         cmd_w0_valid, cmd_w1_valid;
  logic [2:0]   cmd_w0_way, cmd_w1_way;
  logic [1:0]   cmd_w0_jid, cmd_w1_jid;
  logic [1:0]   cmd_w0_op, cmd_w1_op;
  logic         cmd_w0_slot, cmd_w1_slot;
  logic [4:0]   cmd_w0_rec, cmd_w1_rec;
  logic [31:0]  cmd_w0_seq, cmd_w1_seq;
  logic [16:0]  cmd_w0_inj, cmd_w1_inj;

  logic         rsp_s_valid, rsp_d_valid;
  logic         rsp_s_hit, rsp_d_hit;
  logic         rsp_s_slot, rsp_d_slot;
  logic [1:0]   rsp_s_free, rsp_d_free;
  logic [1:0]   rsp_s_unc, rsp_d_unc;
  logic [1:0]   rsp_s_cor, rsp_d_cor;
  logic [9:0]   rsp_s_bucket, rsp_d_bucket;
  logic [77:0]  rsp_s_entry, rsp_d_entry;

  logic         csr_req, csr_we, csr_ack;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata, csr_rdata;
  logic         init_done;
  logic [287:0] ft_in, ft_out;
  logic         scan_out;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  fdb_way u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .way_id       (WAY),
    .cmd_s_op     (cmd_s_op),
    .cmd_s_key    (cmd_s_key),
    .cmd_s_jid    (cmd_s_jid),
    .cmd_s_data   (cmd_s_data),
    .cmd_s_cand   (cmd_s_cand),
    .cmd_s_where  (cmd_s_where),
    .cmd_d_op     (cmd_d_op),
    .cmd_d_key    (cmd_d_key),
    .cmd_d_jid    (cmd_d_jid),
    .cmd_d_data   (cmd_d_data),
    .cmd_d_cand   (cmd_d_cand),
    .cmd_d_where  (cmd_d_where),
    .cmd_w0_valid (cmd_w0_valid),
    .cmd_w0_way   (cmd_w0_way),
    .cmd_w0_jid   (cmd_w0_jid),
    .cmd_w0_op    (cmd_w0_op),
    .cmd_w0_slot  (cmd_w0_slot),
    .cmd_w0_rec   (cmd_w0_rec),
    .cmd_w0_seq   (cmd_w0_seq),
    .cmd_w0_inj   (cmd_w0_inj),
    .cmd_w1_valid (cmd_w1_valid),
    .cmd_w1_way   (cmd_w1_way),
    .cmd_w1_jid   (cmd_w1_jid),
    .cmd_w1_op    (cmd_w1_op),
    .cmd_w1_slot  (cmd_w1_slot),
    .cmd_w1_rec   (cmd_w1_rec),
    .cmd_w1_seq   (cmd_w1_seq),
    .cmd_w1_inj   (cmd_w1_inj),
    .rsp_s_valid  (rsp_s_valid),
    .rsp_s_hit    (rsp_s_hit),
    .rsp_s_slot   (rsp_s_slot),
    .rsp_s_free   (rsp_s_free),
    .rsp_s_unc    (rsp_s_unc),
    .rsp_s_cor    (rsp_s_cor),
    .rsp_s_bucket (rsp_s_bucket),
    .rsp_s_entry  (rsp_s_entry),
    .rsp_d_valid  (rsp_d_valid),
    .rsp_d_hit    (rsp_d_hit),
    .rsp_d_slot   (rsp_d_slot),
    .rsp_d_free   (rsp_d_free),
    .rsp_d_unc    (rsp_d_unc),
    .rsp_d_cor    (rsp_d_cor),
    .rsp_d_bucket (rsp_d_bucket),
    .rsp_d_entry  (rsp_d_entry),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .init_done    (init_done),
    .ft_in        (ft_in),
    .ft_out       (ft_out),
    .scan_en      (1'b0),
    .scan_in      (1'b0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic expect_eq(input string what, input logic [127:0] got, input logic [127:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic lanes_idle();
    cmd_s_op    = 2'd0;
    cmd_s_key   = '0;
    cmd_s_jid   = '0;
    cmd_s_data  = '0;
    cmd_s_cand  = '0;
    cmd_s_where = '0;
    cmd_d_op    = 2'd0;
    cmd_d_key   = '0;
    cmd_d_jid   = '0;
    cmd_d_data  = '0;
    cmd_d_cand  = '0;
    cmd_d_where = '0;
  endtask

  task automatic writes_idle();
    cmd_w0_valid = 1'b0;
    cmd_w0_way   = '0;
    cmd_w0_jid   = '0;
    cmd_w0_op    = '0;
    cmd_w0_slot  = '0;
    cmd_w0_rec   = '0;
    cmd_w0_seq   = '0;
    cmd_w0_inj   = '0;
    cmd_w1_valid = 1'b0;
    cmd_w1_way   = '0;
    cmd_w1_jid   = '0;
    cmd_w1_op    = '0;
    cmd_w1_slot  = '0;
    cmd_w1_rec   = '0;
    cmd_w1_seq   = '0;
    cmd_w1_inj   = '0;
  endtask

  // Drives one lane command into P_IN and returns with the response of
  // P_OUT visible, four edges later; the response must not be there one
  // edge earlier.
  task automatic lane_op(input bit on_s, input bit on_d, input logic [1:0] op,
                         input logic [59:0] key, input logic [1:0] jid,
                         input logic [16:0] data, input logic [3:0] cand,
                         input logic [12:0] where);
    @(negedge clk);
    if (on_s) begin
      cmd_s_op    = op;
      cmd_s_key   = key;
      cmd_s_jid   = jid;
      cmd_s_data  = data;
      cmd_s_cand  = cand;
      cmd_s_where = where;
    end
    if (on_d) begin
      cmd_d_op    = op;
      cmd_d_key   = key;
      cmd_d_jid   = jid;
      cmd_d_data  = data;
      cmd_d_cand  = cand;
      cmd_d_where = where;
    end
    @(posedge clk);
    @(negedge clk);
    lanes_idle();
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (rsp_s_bucket !== 10'd0 || rsp_d_bucket !== 10'd0 || rsp_s_valid || rsp_d_valid) begin
      $display("FAIL response one edge early");
      errors++;
    end
    @(posedge clk);
    @(negedge clk);
  endtask

  // The write of this way goes on w0 with its record on lane s, or on w1
  // with its record on lane d; the other command writes another way.
  task automatic write_op(input logic [1:0] jid, input logic [1:0] op, input logic slot,
                          input logic [4:0] rec, input logic [31:0] seq,
                          input logic [16:0] inj, input logic [59:0] key,
                          input logic [16:0] data, input bit on_w1 = 1'b0);
    @(negedge clk);
    cmd_w0_valid = 1'b1;
    cmd_w0_way   = on_w1 ? 3'd5 : WAY;
    cmd_w0_jid   = on_w1 ? 2'd2 : jid;
    cmd_w0_op    = on_w1 ? 2'd2 : op;
    cmd_w0_slot  = on_w1 ? ~slot : slot;
    cmd_w0_rec   = on_w1 ? 5'b1_0_110 : rec;
    cmd_w0_seq   = on_w1 ? 32'hDEAD : seq;
    cmd_w0_inj   = on_w1 ? {2'd2, 1'b0, 7'd1, 7'd2} : inj;
    cmd_w1_valid = 1'b1;
    cmd_w1_way   = on_w1 ? WAY : 3'd5;
    cmd_w1_jid   = on_w1 ? jid : 2'd2;
    cmd_w1_op    = on_w1 ? op : 2'd2;
    cmd_w1_slot  = on_w1 ? slot : ~slot;
    cmd_w1_rec   = on_w1 ? rec : 5'b1_0_110;
    cmd_w1_seq   = on_w1 ? seq : 32'hDEAD;
    cmd_w1_inj   = on_w1 ? inj : {2'd2, 1'b1, 7'd1, 7'd2};
    cmd_s_key    = on_w1 ? 60'hFFF : key;
    cmd_s_data   = on_w1 ? 17'h1 : data;
    cmd_d_key    = on_w1 ? key : 60'hFFF;
    cmd_d_data   = on_w1 ? data : 17'h1;
    @(posedge clk);
    @(negedge clk);
    writes_idle();
    lanes_idle();
    repeat (2) @(posedge clk);
  endtask

  task automatic csr_access(input logic we, input logic [11:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk);
    csr_req   = 1'b1;
    csr_we    = we;
    csr_addr  = addr;
    csr_wdata = wdata;
    @(negedge clk);
    csr_req = 1'b0;
    wait_cycles = 0;
    while (!csr_ack && wait_cycles < 50) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!csr_ack) begin
      $display("FAIL no csr_ack for %h", addr);
      errors++;
    end
    rdata = csr_rdata;
  endtask

  logic [31:0] value;

  task automatic expect_csr(input string what, input logic [11:0] addr, input logic [31:0] want);
    csr_access(1'b0, addr, 32'd0, value);
    expect_eq(what, value, want);
  endtask

  task automatic expect_record(input string what, input logic [7:0] index, input logic [127:0] want);
    logic [127:0] got;
    for (int j = 0; j < 4; j++) begin
      csr_access(1'b0, 12'h400 + {2'd0, index, 2'd0} + 12'(j), 32'd0, value);
      got[32 * j +: 32] = value;
    end
    expect_eq(what, got, want);
  endtask

  function automatic logic [127:0] record(input logic [31:0] seq, input logic [2:0] kind,
                                          input logic stash, input logic [9:0] bucket,
                                          input logic slot, input logic [59:0] key,
                                          input logic [16:0] data);
    return {seq, kind, stash, WAY, bucket, slot, key, data[13:0], data[15:14], data[16], 1'b0};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int release_cycle;
  int cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    rst_n   = 1'b0;
    csr_req = 1'b0;
    csr_we  = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
    ft_in   = {9{32'hA5C3_0F1E}};
    lanes_idle();
    writes_idle();
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;

    // feedthrough
    expect_eq("ft_out", 128'(ft_out[127:0]), 128'(ft_in[127:0]));

    // lookups during clearing
    lane_op(1, 1, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("clearing hit", {rsp_s_hit, rsp_d_hit, rsp_s_bucket}, 0);

    // clearing time
    while (!init_done && cycle < release_cycle + 400)
      @(negedge clk);
    expect_eq("init_done", init_done, 1);
    $display("init_done %0d cycles after reset release", cycle - release_cycle);
    if (cycle - release_cycle > 300) begin
      $display("FAIL clearing too long");
      errors++;
    end

    // cleared rows read empty and clean
    for (int unsigned b = 0; b < 1024; b += 341) begin
      lane_op(1, 1, 2'd3, 60'd0, 2'd0, 17'd0, 4'd0, {WAY, 10'(b)});
      expect_eq("cleared s", {rsp_s_valid, rsp_s_free, rsp_s_unc, rsp_s_cor, rsp_s_entry}, {1'b1, 2'b11, 2'b00, 2'b00, 78'd0});
      expect_eq("cleared d", {rsp_d_valid, rsp_d_free, rsp_d_unc, rsp_d_cor, rsp_d_entry}, {1'b1, 2'b11, 2'b00, 2'b00, 78'd0});
      expect_eq("direct bucket", rsp_s_bucket, 10'(b));
    end

    // a direct read of another way does not answer
    lane_op(1, 0, 2'd3, 60'd0, 2'd0, 17'd0, 4'd0, {3'd2, 10'h010});
    expect_eq("other way", rsp_s_valid, 0);

    // reset seed hash
    lane_op(1, 0, 2'd1, 60'h0, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("hash 0", rsp_s_bucket, 10'h181);
    lane_op(0, 1, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("hash A", rsp_d_bucket, BUCKET_A);
    lane_op(1, 0, 2'd1, 60'hFFFFFFFFFFFFFFF, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("hash F", rsp_s_bucket, 10'h205);
    lane_op(1, 0, 2'd1, 60'h00A0123456789AB, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("hash 4", rsp_s_bucket, 10'h1FD);

    // job read, insert and its record
    lane_op(1, 0, 2'd2, KEY_A, 2'd1, DATA_A, 4'd0, 13'd0);
    expect_eq("job read", {rsp_s_valid, rsp_s_hit, rsp_s_free, rsp_s_bucket}, {1'b1, 1'b0, 2'b11, BUCKET_A});
    expect_eq("encoded entry", u_dut.u_jobstore.entry[1], {CODE_A[85], CODE_A[83:0]});
    write_op(2'd1, 2'd1, 1'b0, 5'b1_0_001, 32'd5, 17'd0, KEY_A, DATA_A);
    expect_eq("written entry", u_dut.u_replica_d.g_bank[3].u_low.u_macro.mem[0][95:0], CODE_A);

    lane_op(1, 1, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("hit s", {rsp_s_valid, rsp_s_hit, rsp_s_slot, rsp_s_free, rsp_s_unc, rsp_s_cor, rsp_s_entry},
              {1'b0, 1'b1, 1'b0, 2'b10, 2'b00, 2'b00, ENTRY_A});
    expect_eq("hit d", {rsp_d_hit, rsp_d_slot, rsp_d_entry}, {1'b1, 1'b0, ENTRY_A});
    lane_op(1, 0, 2'd1, KEY_B, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("miss", {rsp_s_hit, rsp_s_bucket, rsp_s_entry}, {1'b0, BUCKET_A, 78'd0});

    // a key held in both slots hits in slot 0
    lane_op(1, 0, 2'd2, KEY_A, 2'd1, DATA_A, 4'd0, 13'd0);
    write_op(2'd1, 2'd1, 1'b1, 5'd0, 32'd0, 17'd0, KEY_A, DATA_A);
    lane_op(0, 1, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("two copies", {rsp_d_hit, rsp_d_slot, rsp_d_free}, {1'b1, 1'b0, 2'b00});
    lane_op(1, 0, 2'd2, KEY_A, 2'd1, DATA_A, 4'd0, 13'd0);
    write_op(2'd1, 2'd2, 1'b1, 5'd0, 32'd0, 17'd0, KEY_A, DATA_A);

    expect_csr("head", 12'h002, 32'd1);
    expect_csr("count", 12'h006, 32'd1);
    expect_record("insert record", 8'd0, record(32'd5, 3'd1, 1'b0, BUCKET_A, 1'b0, KEY_A, DATA_A));

    // candidate victim on a job read
    lane_op(0, 1, 2'd2, KEY_B, 2'd2, DATA_B, {WAY, 1'b0}, 13'd0);
    expect_eq("candidate", {rsp_d_valid, rsp_d_hit, rsp_d_entry}, {1'b1, 1'b0, ENTRY_A});
    expect_eq("encoded entry B", u_dut.u_jobstore.entry[2], {CODE_B[85], CODE_B[83:0]});
    lane_op(0, 1, 2'd2, KEY_B, 2'd2, 17'd0, {3'd1, 1'b0}, 13'd0);
    expect_eq("candidate elsewhere", rsp_d_entry, 78'd0);

    // single flip in the source replica
    lane_op(1, 0, 2'd2, KEY_A, 2'd0, DATA_A, 4'd0, 13'd0);
    write_op(2'd0, 2'd1, 1'b0, 5'd0, 32'd0, {2'd1, 1'b0, 7'd0, 7'd10}, KEY_A, DATA_A);
    lane_op(1, 1, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("corrected s", {rsp_s_hit, rsp_s_cor, rsp_s_unc, rsp_s_entry}, {1'b1, 2'b01, 2'b00, ENTRY_A});
    expect_eq("clean d", {rsp_d_hit, rsp_d_cor, rsp_d_unc}, {1'b1, 2'b00, 2'b00});
    lane_op(1, 0, 2'd2, KEY_A, 2'd0, DATA_A, 4'd0, 13'd0);
    expect_eq("corrected stored", u_dut.u_jobstore.code0[0], CODE_A);

    // single flip in the destination replica, written on w1
    write_op(2'd0, 2'd1, 1'b0, 5'd0, 32'd0, {2'd1, 1'b1, 7'd0, 7'd95}, KEY_A, DATA_A, 1'b1);
    expect_eq("one flip d", u_dut.u_replica_d.g_bank[3].u_low.u_macro.mem[0][95:0], CODE_A ^ (96'd1 << 95));
    lane_op(1, 1, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("clean s", {rsp_s_hit, rsp_s_cor, rsp_s_unc}, {1'b1, 2'b00, 2'b00});
    expect_eq("corrected d", {rsp_d_hit, rsp_d_cor, rsp_d_unc, rsp_d_entry}, {1'b1, 2'b01, 2'b00, ENTRY_A});

    // double flip in the source replica
    write_op(2'd0, 2'd1, 1'b0, 5'd0, 32'd0, {2'd2, 1'b0, 7'd20, 7'd10}, KEY_A, DATA_A);
    expect_eq("two flips s", u_dut.u_replica_s.g_bank[3].u_low.u_macro.mem[0][95:0],
              CODE_A ^ (96'd1 << 10) ^ (96'd1 << 20));
    expect_eq("no flips d", u_dut.u_replica_d.g_bank[3].u_low.u_macro.mem[0][95:0], CODE_A);
    lane_op(1, 1, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("unc s", {rsp_s_hit, rsp_s_cor, rsp_s_unc, rsp_s_free}, {1'b0, 2'b00, 2'b01, 2'b10});
    expect_eq("hit d", {rsp_d_hit, rsp_d_unc}, {1'b1, 2'b00});

    // scrub takes the destination copy, then the row is rewritten
    lane_op(1, 1, 2'd3, 60'd0, 2'd3, 17'd0, 4'd0, {WAY, BUCKET_A});
    expect_eq("scrub unc", {rsp_s_unc, rsp_d_unc}, 4'b0000);
    expect_eq("scrub stored", u_dut.u_jobstore.code0[3], CODE_A);
    write_op(2'd3, 2'd3, 1'b0, 5'd0, 32'd0, 17'd0, 60'd0, 17'd0);
    lane_op(1, 1, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("scrubbed", {rsp_s_hit, rsp_s_cor, rsp_s_unc, rsp_d_hit}, {1'b1, 2'b00, 2'b00, 1'b1});

    // both replicas uncorrectable: the scrub stores 0
    write_op(2'd0, 2'd1, 1'b0, 5'd0, 32'd0, {2'd2, 1'b0, 7'd20, 7'd10}, KEY_A, DATA_A);
    lane_op(1, 0, 2'd2, KEY_A, 2'd1, DATA_A, 4'd0, 13'd0);
    write_op(2'd1, 2'd3, 1'b0, 5'd0, 32'd0, {2'd2, 1'b1, 7'd30, 7'd40}, 60'd0, 17'd0);
    lane_op(1, 1, 2'd3, 60'd0, 2'd2, 17'd0, 4'd0, {WAY, BUCKET_A});
    expect_eq("scrub both unc", {rsp_s_unc, rsp_d_unc}, 4'b0101);
    expect_eq("scrub stored 0", u_dut.u_jobstore.code0[2], 96'd0);
    write_op(2'd2, 2'd3, 1'b0, 5'd0, 32'd0, 17'd0, 60'd0, 17'd0);
    lane_op(1, 1, 2'd3, 60'd0, 2'd0, 17'd0, 4'd0, {WAY, BUCKET_A});
    expect_eq("cleared by scrub", {rsp_s_unc, rsp_d_unc, rsp_s_free, rsp_s_entry}, {4'b0000, 2'b11, 78'd0});

    // insert again, then delete with a record
    lane_op(1, 0, 2'd2, KEY_A, 2'd1, DATA_A, 4'd0, 13'd0);
    write_op(2'd1, 2'd1, 1'b1, 5'b1_0_001, 32'd6, 17'd0, KEY_A, DATA_A);
    lane_op(1, 0, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("slot 1 hit", {rsp_s_hit, rsp_s_slot, rsp_s_free}, {1'b1, 1'b1, 2'b01});
    expect_csr("count 2", 12'h006, 32'd2);
    lane_op(1, 0, 2'd2, KEY_A, 2'd1, DATA_A, 4'd0, 13'd0);
    write_op(2'd1, 2'd2, 1'b1, 5'b1_0_110, 32'd7, 17'd0, KEY_A, DATA_A, 1'b1);
    lane_op(1, 0, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("deleted", {rsp_s_hit, rsp_s_free}, {1'b0, 2'b11});
    expect_record("delete record", 8'd2, record(32'd7, 3'd6, 1'b0, BUCKET_A, 1'b1, KEY_A, DATA_A));

    // journal-only stash record
    @(negedge clk);
    cmd_s_where = 13'h000B;
    write_op(2'd0, 2'd0, 1'b0, 5'b1_1_100, 32'd8, 17'd0, KEY_B, 17'h1FFFF);
    expect_record("stash record", 8'd3, record(32'd8, 3'd4, 1'b1, 10'h00B, 1'b0, KEY_B, 17'h1FFFF));

    // journal full, drops and flag
    expect_csr("head 4", 12'h002, 32'd4);
    for (int i = 0; i < 252; i++) begin
      @(negedge clk);
      cmd_w0_valid = 1'b1;
      cmd_w0_way   = WAY;
      cmd_w0_rec   = 5'b1_0_111;
      cmd_w0_seq   = 32'(100 + i);
    end
    @(negedge clk);
    writes_idle();
    expect_csr("head full", 12'h002, 32'd256);
    expect_csr("flag clear", 12'h005, 32'd0);
    write_op(2'd0, 2'd0, 1'b0, 5'b1_0_111, 32'd900, 17'd0, 60'd0, 17'd0);
    write_op(2'd0, 2'd0, 1'b0, 5'b1_0_111, 32'd901, 17'd0, 60'd0, 17'd0);
    expect_csr("head held", 12'h002, 32'd256);
    expect_csr("drops", 12'h004, 32'd2);
    expect_csr("flag set", 12'h005, 32'd1);
    csr_access(1'b1, 12'h005, 32'd1, value);
    expect_csr("flag cleared", 12'h005, 32'd0);
    csr_access(1'b1, 12'h003, 32'd5, value);
    write_op(2'd0, 2'd0, 1'b0, 5'b1_0_111, 32'd902, 17'd0, 60'd0, 17'd0);
    expect_csr("head wrapped", 12'h002, 32'd257);
    expect_csr("slot 0 reused", 12'h403, 32'd902);

    // a journal read waits for a burst of records
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          @(negedge clk);
          cmd_w0_valid = 1'b1;
          cmd_w0_way   = WAY;
          cmd_w0_rec   = 5'b1_0_111;
          cmd_w0_seq   = 32'(950 + i);
        end
        @(negedge clk);
        writes_idle();
      end
      begin
        csr_access(1'b0, 12'h403, 32'd0, value);
        expect_eq("read after burst", value, 32'd902);
      end
    join
    expect_csr("head burst", 12'h002, 32'd261);

    // new seed
    csr_access(1'b1, 12'h000, 32'h89ABCDEF, value);
    csr_access(1'b1, 12'h001, 32'h01234567, value);
    expect_csr("seed hi", 12'h001, 32'h01234567);
    lane_op(1, 0, 2'd1, KEY_A, 2'd0, 17'd0, 4'd0, 13'd0);
    expect_eq("hash new seed", rsp_s_bucket, 10'h004);

    if (errors == 0)
      $display("PASS tb_fdb_way");
    else
      $display("FAIL tb_fdb_way: %0d errors", errors);
    $finish;
  end

endmodule
