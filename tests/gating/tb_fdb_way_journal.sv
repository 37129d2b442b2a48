// ----------------------------------------------------------------------------
// tb_fdb_way_journal.sv    Clock gating bench of the change journal
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Bench processes count and sample with blocking assignments.
/* verilator lint_off BLKSEQ */

module tb_fdb_way_journal;

  localparam int ERROR_MAX = 10;

  typedef enum int {
    PHASE_IDLE,
    PHASE_NORMAL,
    PHASE_BURST,
    PHASE_DRAIN
  } phase_t;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         clear;
  logic [7:0]   clear_row;
  logic         rec_valid;
  logic [127:0] rec;
  logic         tail_we;
  logic [15:0]  tail_wdata;
  logic         flag_clr;
  logic         rd_req;
  logic [7:0]   rd_index;
  logic         rd_grant;
  logic [127:0] rd_data;
  logic [15:0]  head;
  logic [15:0]  tail;
  logic [31:0]  drops;
  logic         flag;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  fdb_way_journal u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .clear_row  (clear_row),
    .rec_valid  (rec_valid),
    .rec        (rec),
    .tail_we    (tail_we),
    .tail_wdata (tail_wdata),
    .flag_clr   (flag_clr),
    .rd_req     (rd_req),
    .rd_index   (rd_index),
    .rd_grant   (rd_grant),
    .rd_data    (rd_data),
    .head       (head),
    .tail       (tail),
    .drops      (drops),
    .flag       (flag)
  );

  // ==========================================================================
  // Edges at the macro clock pin
  // ==========================================================================

  int unsigned edges;

  initial edges = 0;

  always @(posedge u_dut.u_sram.clk)
    edges++;

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [127:0] journal_ref [256];
  logic [15:0]  head_ref;
  logic [15:0]  tail_ref;
  logic [31:0]  drops_ref;
  logic         flag_ref;
  int unsigned  expected_edges;

  int unsigned  errors;
  int unsigned  cycles;
  int unsigned  pushes;
  int unsigned  drop_count;
  int unsigned  clear_count;
  int unsigned  reads_checked;
  int unsigned  reads_after_idle;
  int unsigned  reads_held;
  int unsigned  reads_met_record;
  int unsigned  gated_off;
  int unsigned  shift_cycles;
  int unsigned  idle_run;
  int unsigned  long_idle_runs;

  logic         read_pending;
  logic [7:0]   read_index;
  logic [127:0] read_expected;
  logic         read_after_idle;
  logic         pointers_known;

  task automatic report_error(input string message);
    errors++;
    if (errors <= ERROR_MAX)
      $display("ERROR cycle %0d: %s", cycles, message);
  endtask

  // The inputs change at the rising edge, so at the falling edge they hold
  // the values that the next rising edge samples. Results of the previous
  // rising edge are checked first.
  always @(negedge clk) begin
    logic full;
    logic push;
    logic grant;

    if (edges != expected_edges)
      report_error($sformatf("macro saw %0d edges, expected %0d", edges, expected_edges));

    if (read_pending) begin
      reads_checked++;
      if (read_after_idle)
        reads_after_idle++;
      if (rd_data !== read_expected)
        report_error($sformatf("read of slot %0d returned %h, expected %h",
                               read_index, rd_data, read_expected));
    end

    if (pointers_known && (head !== head_ref || tail !== tail_ref || drops !== drops_ref || flag !== flag_ref))
      report_error($sformatf("pointers %0d %0d %0d %b, expected %0d %0d %0d %b",
                             head, tail, drops, flag, head_ref, tail_ref, drops_ref, flag_ref));

    // accesses of the coming edge
    cycles++;
    full  = (head_ref - tail_ref) == 16'd256;
    push  = rec_valid && !full;
    grant = rd_req && !push && !clear;

    if (rd_grant !== grant)
      report_error($sformatf("rd_grant %b, expected %b", rd_grant, grant));
    if (rd_req && push)
      reads_met_record++;
    if (rd_req && !grant)
      reads_held++;

    read_pending = grant;
    if (grant) begin
      read_index      = rd_index;
      read_expected   = journal_ref[rd_index];
      read_after_idle = (idle_run >= 1000);
    end

    if (clear || push || grant)
      idle_run = 0;
    else
      idle_run++;
    if (idle_run == 1000)
      long_idle_runs++;

    if (scan_en)
      shift_cycles++;
    if (scan_en || clear || push || grant)
      expected_edges++;
    else
      gated_off++;

    if (clear) begin
      clear_count++;
      journal_ref[clear_row] = '0;
    end
    if (push) begin
      pushes++;
      journal_ref[head_ref[7:0]] = rec;
      head_ref++;
    end
    if (rec_valid && full) begin
      drop_count++;
      drops_ref++;
      flag_ref = 1'b1;
    end else if (flag_clr) begin
      flag_ref = 1'b0;
    end
    if (tail_we)
      tail_ref = tail_wdata;

    if (!rst_n) begin
      pointers_known = 1'b1;
      head_ref       = '0;
      tail_ref       = '0;
      drops_ref      = '0;
      flag_ref       = 1'b0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The inputs are loaded from registers at the rising edge, so that the
  // enable changes early in the high phase as in the partition. A process
  // that resumes at the rising edge would race the gated clock instead.
  logic         next_rst_n;
  logic         next_scan_en;
  logic         next_clear;
  logic [7:0]   next_clear_row;
  logic         next_rec_valid;
  logic [127:0] next_rec;
  logic         next_tail_we;
  logic [15:0]  next_tail_wdata;
  logic         next_flag_clr;
  logic         next_rd_req;
  logic [7:0]   next_rd_index;

  always_ff @(posedge clk) begin
    rst_n      <= next_rst_n;
    scan_en    <= next_scan_en;
    clear      <= next_clear;
    clear_row  <= next_clear_row;
    rec_valid  <= next_rec_valid;
    rec        <= next_rec;
    tail_we    <= next_tail_we;
    tail_wdata <= next_tail_wdata;
    flag_clr   <= next_flag_clr;
    rd_req     <= next_rd_req;
    rd_index   <= next_rd_index;
  end

  function automatic logic [7:0] recent_slot();
    return 8'(head - 16'd1 - 16'($urandom_range(0, 7)));
  endfunction

  // A register read is held until it is granted, as the CSR unit does. The
  // grant seen here is that of the cycle now ending.
  task automatic request(input int percent);
    if (rd_req && !rd_grant)
      return;
    next_rd_req   = ($urandom_range(0, 99) < percent);
    next_rd_index = ($urandom_range(0, 9) < 7) ? recent_slot() : 8'($urandom);
  endtask

  task automatic quiet();
    next_clear      = 1'b0;
    next_clear_row  = 8'($urandom);
    next_rec_valid  = 1'b0;
    next_rec        = {$urandom, $urandom, $urandom, $urandom};
    next_tail_we    = 1'b0;
    next_tail_wdata = 16'($urandom);
    next_flag_clr   = 1'b0;
  endtask

  task automatic step(input phase_t phase);
    int record_percent;
    int tail_percent;
    int read_percent;

    @(negedge clk);
    quiet();

    case (phase)
      PHASE_NORMAL: begin
        record_percent = 30;
        tail_percent   = 8;
        read_percent   = 30;
      end
      PHASE_BURST: begin
        record_percent = 85;
        tail_percent   = 0;
        read_percent   = 40;
      end
      PHASE_DRAIN: begin
        record_percent = 5;
        tail_percent   = 30;
        read_percent   = 30;
      end
      default: begin
        record_percent = 0;
        tail_percent   = 0;
        read_percent   = 0;
      end
    endcase

    next_rec_valid = ($urandom_range(0, 99) < record_percent);
    if ($urandom_range(0, 99) < tail_percent) begin
      next_tail_we    = 1'b1;
      next_tail_wdata = tail + 16'($urandom_range(0, 32'(16'(head - tail))));
    end
    next_flag_clr = ($urandom_range(0, 99) == 0);
    request(read_percent);
  endtask

  task automatic run(input int count, input phase_t phase);
    for (int n = 0; n < count; n++)
      step(phase);
  endtask

  // Requests made during the sweep wait for its end.
  task automatic init_sweep();
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      quiet();
      next_clear     = 1'b1;
      next_clear_row = 8'(row);
      request((row >= 100 && row < 140) ? 50 : 0);
    end
  endtask

  // one read of a recent record after a long idle run
  task automatic idle_and_read(input int count);
    run(count, PHASE_IDLE);
    while (rd_req) begin
      @(negedge clk);
      quiet();
      if (rd_grant)
        next_rd_req = 1'b0;
    end
    @(negedge clk);
    quiet();
    next_rd_req   = 1'b1;
    next_rd_index = recent_slot();
    run(3, PHASE_IDLE);
  endtask

  task automatic traffic(input int rounds);
    for (int n = 0; n < rounds; n++) begin
      case ($urandom_range(0, 5))
        0:       run($urandom_range(200, 2000), PHASE_NORMAL);
        1:       run($urandom_range(400, 800), PHASE_BURST);
        2:       run($urandom_range(200, 800), PHASE_DRAIN);
        3:       idle_and_read($urandom_range(1000, 4000));
        default: run($urandom_range(2, 60), PHASE_IDLE);
      endcase
    end
  endtask

  initial begin
    expected_edges = 0;
    head_ref       = '0;
    tail_ref       = '0;
    drops_ref      = '0;
    flag_ref       = 1'b0;
    read_pending   = 1'b0;
    pointers_known = 1'b0;
    idle_run       = 0;

    next_rst_n   = 1'b0;
    next_scan_en = 1'b0;
    next_rd_req  = 1'b0;
    quiet();
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    clear     = 1'b0;
    rec_valid = 1'b0;
    rd_req    = 1'b0;
    run(8, PHASE_IDLE);

    next_rst_n = 1'b1;
    init_sweep();
    traffic(40);

    // shift, then capture and functional traffic again
    next_scan_en = 1'b1;
    run(500, PHASE_NORMAL);
    next_scan_en = 1'b0;
    traffic(10);

    // reset during traffic
    @(negedge clk);
    next_rst_n  = 1'b0;
    next_rd_req = 1'b0;
    quiet();
    run(6, PHASE_IDLE);
    next_rst_n = 1'b1;
    init_sweep();
    traffic(20);
    run(4, PHASE_IDLE);

    if (long_idle_runs < 5 || reads_after_idle < 5 || reads_met_record < 100
        || drop_count < 100 || shift_cycles < 500 || clear_count != 512)
      report_error($sformatf("weak coverage: %0d long idle runs, %0d reads after them, %0d reads that met a record, %0d drops, %0d shift cycles, %0d clears",
                             long_idle_runs, reads_after_idle, reads_met_record,
                             drop_count, shift_cycles, clear_count));

    if (errors == 0)
      $display("PASS tb_fdb_way_journal: %0d cycles, %0d macro edges, %0d gated off, %0d records, %0d drops, %0d reads checked (%0d after idle runs), %0d read cycles held (%0d by a record), %0d long idle runs, %0d shift cycles",
               cycles, edges, gated_off, pushes, drop_count, reads_checked,
               reads_after_idle, reads_held, reads_met_record, long_idle_runs, shift_cycles);
    else
      $display("FAIL tb_fdb_way_journal: %0d errors in %0d cycles", errors, cycles);
    $finish;
  end

  initial begin
    #500000;
    $display("FAIL tb_fdb_way_journal: watchdog at cycle %0d", cycles);
    $finish;
  end

endmodule
