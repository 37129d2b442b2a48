// ----------------------------------------------------------------------------
// tb_fdb_way_replica.sv    Clock gating bench of one table replica
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Bench processes count and sample with blocking assignments.
/* verilator lint_off BLKSEQ */

module tb_fdb_way_replica;

  localparam int ERROR_MAX = 10;
  localparam int HOT_COUNT = 32;

  typedef enum int {
    OP_IDLE,
    OP_CLEAR,
    OP_WRITE,
    OP_HASH,
    OP_WHERE
  } op_t;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         rd_en;
  logic         rd_direct;
  logic [9:0]   rd_hash;
  logic [9:0]   rd_where;
  logic [191:0] rd_row;
  logic         wr_en;
  logic [9:0]   wr_bucket;
  logic [191:0] wr_row;
  logic         clear;
  logic [7:0]   clear_row;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  fdb_way_replica u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .rd_en     (rd_en),
    .rd_direct (rd_direct),
    .rd_hash   (rd_hash),
    .rd_where  (rd_where),
    .rd_row    (rd_row),
    .wr_en     (wr_en),
    .wr_bucket (wr_bucket),
    .wr_row    (wr_row),
    .clear     (clear),
    .clear_row (clear_row)
  );

  // ==========================================================================
  // Edges at the macro clock pins
  // ==========================================================================

  int unsigned edges_low  [4];
  int unsigned edges_high [4];

  for (genvar b = 0; b < 4; b++) begin : g_edges
    int unsigned low;
    int unsigned high;

    initial begin
      low  = 0;
      high = 0;
    end

    always @(posedge u_dut.g_bank[b].u_low.clk)
      low++;

    always @(posedge u_dut.g_bank[b].u_high.clk)
      high++;

    assign edges_low[b]  = low;
    assign edges_high[b] = high;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [191:0] table_ref [1024];
  int unsigned  expected_edges [4];

  int unsigned  errors;
  int unsigned  cycles;
  int unsigned  reads_checked;
  int unsigned  reads_after_idle;
  int unsigned  gated_off;
  int unsigned  shift_cycles;
  int unsigned  idle_run;
  int unsigned  bank_idle [4];
  int unsigned  long_idle_runs;

  logic         read_pending;
  logic [9:0]   read_bucket;
  logic [191:0] read_expected;
  logic         read_after_idle;

  task automatic report_error(input string message);
    errors++;
    if (errors <= ERROR_MAX)
      $display("ERROR cycle %0d: %s", cycles, message);
  endtask

  // The inputs change just after the rising edge, so at the falling edge
  // they hold the values that the next rising edge samples. Results of the
  // previous rising edge are checked first.
  always @(negedge clk) begin
    logic [3:0] access;
    logic [9:0] bucket;

    for (int b = 0; b < 4; b++) begin
      if (edges_low[b] != expected_edges[b])
        report_error($sformatf("bank %0d u_low saw %0d edges, expected %0d",
                               b, edges_low[b], expected_edges[b]));
      if (edges_high[b] != expected_edges[b])
        report_error($sformatf("bank %0d u_high saw %0d edges, expected %0d",
                               b, edges_high[b], expected_edges[b]));
    end

    if (read_pending) begin
      reads_checked++;
      if (read_after_idle)
        reads_after_idle++;
      if (rd_row !== read_expected)
        report_error($sformatf("read of bucket %03h returned %h, expected %h",
                               read_bucket, rd_row, read_expected));
    end

    // accesses of the coming edge
    cycles++;
    access       = 4'b0000;
    read_pending = 1'b0;

    if (clear) begin
      access = 4'b1111;
      for (int b = 0; b < 4; b++)
        table_ref[{2'(b), clear_row}] = '0;
    end else if (wr_en) begin
      access[wr_bucket[9:8]] = 1'b1;
      table_ref[wr_bucket]   = wr_row;
    end else if (rd_en) begin
      bucket          = rd_direct ? rd_where : rd_hash;
      access[bucket[9:8]] = 1'b1;
      read_pending    = 1'b1;
      read_bucket     = bucket;
      read_expected   = table_ref[bucket];
      read_after_idle = (bank_idle[bucket[9:8]] >= 1000);
    end

    if (access == 4'b0000)
      idle_run++;
    else
      idle_run = 0;
    if (idle_run == 1000)
      long_idle_runs++;
    for (int b = 0; b < 4; b++)
      bank_idle[b] = access[b] ? 0 : bank_idle[b] + 1;

    if (scan_en)
      shift_cycles++;
    for (int b = 0; b < 4; b++) begin
      if (scan_en || access[b])
        expected_edges[b]++;
      else
        gated_off++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [9:0] hot [HOT_COUNT];

  function automatic logic [191:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [9:0] pick_bucket();
    if ($urandom_range(0, 9) < 7)
      return hot[$urandom_range(0, HOT_COUNT - 1)];
    return 10'($urandom);
  endfunction

  // The inputs are loaded from registers at the rising edge, so that the
  // enables change early in the high phase as in the partition. A process
  // that resumes at the rising edge would race the gated clocks instead.
  logic         next_rst_n;
  logic         next_scan_en;
  logic         next_rd_en;
  logic         next_rd_direct;
  logic [9:0]   next_rd_hash;
  logic [9:0]   next_rd_where;
  logic         next_wr_en;
  logic [9:0]   next_wr_bucket;
  logic [191:0] next_wr_row;
  logic         next_clear;
  logic [7:0]   next_clear_row;

  always_ff @(posedge clk) begin
    rst_n     <= next_rst_n;
    scan_en   <= next_scan_en;
    rd_en     <= next_rd_en;
    rd_direct <= next_rd_direct;
    rd_hash   <= next_rd_hash;
    rd_where  <= next_rd_where;
    wr_en     <= next_wr_en;
    wr_bucket <= next_wr_bucket;
    wr_row    <= next_wr_row;
    clear     <= next_clear;
    clear_row <= next_clear_row;
  end

  // Unused address and data inputs carry noise so that only the enables
  // can open a gate.
  task automatic drive(input op_t op, input logic [9:0] bucket);
    next_rd_en     = 1'b0;
    next_rd_direct = 1'($urandom);
    next_rd_hash   = 10'($urandom);
    next_rd_where  = 10'($urandom);
    next_wr_en     = 1'b0;
    next_wr_bucket = 10'($urandom);
    next_wr_row    = random_row();
    next_clear     = 1'b0;
    next_clear_row = 8'($urandom);

    case (op)
      OP_CLEAR: begin
        next_clear     = 1'b1;
        next_clear_row = bucket[7:0];
        next_wr_row    = '0;
      end
      OP_WRITE: begin
        next_wr_en     = 1'b1;
        next_wr_bucket = bucket;
      end
      OP_HASH: begin
        next_rd_en     = 1'b1;
        next_rd_direct = 1'b0;
        next_rd_hash   = bucket;
      end
      OP_WHERE: begin
        next_rd_en     = 1'b1;
        next_rd_direct = 1'b1;
        next_rd_where  = bucket;
      end
      default: ;
    endcase
  endtask

  task automatic step(input op_t op, input logic [9:0] bucket);
    @(negedge clk);
    drive(op, bucket);
  endtask

  task automatic idle(input int count);
    for (int n = 0; n < count; n++)
      step(OP_IDLE, '0);
  endtask

  task automatic init_sweep();
    for (int row = 0; row < 256; row++)
      step(OP_CLEAR, 10'(row));
  endtask

  // reads of every bank after a gated-off run
  task automatic probe_banks();
    for (int b = 0; b < 4; b++) begin
      step(OP_HASH, hot[8 * b + $urandom_range(0, 7)]);
      step(OP_WHERE, hot[8 * b + $urandom_range(0, 7)]);
    end
  endtask

  task automatic traffic(input int count, input bit long_idle);
    int pick;

    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(0, 999);
      if (pick < 300)
        step(OP_IDLE, '0);
      else if (pick < 550)
        step(OP_WRITE, pick_bucket());
      else if (pick < 780)
        step(OP_HASH, pick_bucket());
      else if (pick < 980)
        step(OP_WHERE, pick_bucket());
      else if (pick < 992)
        step(OP_CLEAR, 10'($urandom));
      else if (pick < 999)
        idle($urandom_range(2, 40));
      else if (long_idle) begin
        idle($urandom_range(1000, 4000));
        probe_banks();
      end
    end
  endtask

  initial begin
    for (int b = 0; b < 4; b++) begin
      expected_edges[b] = 0;
      for (int i = 0; i < 8; i++)
        hot[8 * b + i] = {2'(b), 8'($urandom)};
    end
    read_pending = 1'b0;
    idle_run     = 0;
    bank_idle    = '{default: 0};

    next_rst_n   = 1'b0;
    next_scan_en = 1'b0;
    drive(OP_IDLE, '0);
    rst_n        = 1'b0;
    scan_en      = 1'b0;
    rd_en        = 1'b0;
    wr_en        = 1'b0;
    clear        = 1'b0;
    idle(8);

    next_rst_n = 1'b1;
    init_sweep();

    // functional traffic
    traffic(20000, 1'b1);
    idle(5000);
    probe_banks();
    traffic(20000, 1'b1);

    // shift, then capture and functional traffic again
    next_scan_en = 1'b1;
    traffic(500, 1'b0);
    next_scan_en = 1'b0;
    step(OP_HASH, pick_bucket());
    traffic(2000, 1'b1);

    idle(4);

    if (long_idle_runs < 5 || reads_after_idle < 20 || shift_cycles < 500)
      report_error($sformatf("weak coverage: %0d long idle runs, %0d reads after them, %0d shift cycles",
                             long_idle_runs, reads_after_idle, shift_cycles));

    if (errors == 0)
      $display("PASS tb_fdb_way_replica: %0d cycles, %0d reads checked (%0d after idle runs), edges per bank %0d %0d %0d %0d, %0d bank cycles gated off, %0d long idle runs, %0d shift cycles",
               cycles, reads_checked, reads_after_idle,
               edges_low[0], edges_low[1], edges_low[2], edges_low[3],
               gated_off, long_idle_runs, shift_cycles);
    else
      $display("FAIL tb_fdb_way_replica: %0d errors in %0d cycles", errors, cycles);
    $finish;
  end

  initial begin
    #500000;
    $display("FAIL tb_fdb_way_replica: watchdog at cycle %0d", cycles);
    $finish;
  end

endmodule
