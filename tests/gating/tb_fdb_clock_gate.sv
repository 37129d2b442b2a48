// ----------------------------------------------------------------------------
// tb_fdb_clock_gate.sv    Unit bench of the SRAM clock gate
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

// Bench processes count and sample with blocking assignments.
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */

module tb_fdb_clock_gate;

  localparam longint PERIOD_PS = 714;
  localparam longint HALF_PS   = 357;
  localparam int     ERROR_MAX = 10;

  typedef enum int {
    MODE_IDLE,
    MODE_FUNC,
    MODE_SHIFT,
    MODE_MIXED,
    MODE_SET_LOW,
    MODE_SET_HIGH
  } mode_t;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic clk;
  logic enable;
  logic test_enable;
  logic gated_clk;

  initial begin
    clk = 1'b0;
    forever #357 clk = ~clk;
  end

  fdb_clock_gate u_dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unsigned errors;
  int unsigned cycles;
  int unsigned gated_rises;
  int unsigned expected_rises;
  int unsigned open_cycles;
  int unsigned closed_cycles;
  int unsigned high_toggles;
  int unsigned low_toggles;
  logic        latched;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= ERROR_MAX)
      $display("ERROR %0d ps cycle %0d: %s", now_ps(), cycles, message);
  endtask

  // edges of the gated clock only at edges of clk
  always @(posedge gated_clk) begin
    gated_rises++;
    if ((now_ps() - HALF_PS) % PERIOD_PS != 0)
      report_error("gated_clk rises away from a rising edge of clk");
  end

  always @(negedge gated_clk) begin
    if (now_ps() % PERIOD_PS != 0)
      report_error("gated_clk falls away from a falling edge of clk");
  end

  // Stimulus never changes at an edge of clk, so the value seen here is the
  // one held through the end of the low phase.
  always @(posedge clk) begin
    cycles++;
    latched = enable | test_enable;
    if (latched) begin
      expected_rises++;
      open_cycles++;
    end else begin
      closed_cycles++;
    end
    #1;
    if (gated_clk !== latched)
      report_error($sformatf("gated_clk is %b after the edge, expected %b",
                             gated_clk, latched));
    if (gated_rises != expected_rises)
      report_error($sformatf("%0d gated edges, expected %0d",
                             gated_rises, expected_rises));
  end

  always @(negedge clk) begin
    #1;
    if (gated_clk !== 1'b0)
      report_error("gated_clk high in the low phase");
  end

  // enable changes that the latch must ignore or follow
  always @(enable or test_enable) begin
    if (clk && ((enable | test_enable) != latched))
      high_toggles++;
    else if (!clk)
      low_toggles++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic apply(input mode_t mode);
    case (mode)
      MODE_IDLE: begin
        enable      = 1'b0;
        test_enable = 1'b0;
      end
      MODE_FUNC: begin
        enable      = 1'($urandom_range(0, 1));
        test_enable = 1'b0;
      end
      MODE_SHIFT: begin
        enable      = 1'($urandom_range(0, 1));
        test_enable = 1'b1;
      end
      default: begin
        enable      = 1'($urandom_range(0, 1));
        test_enable = 1'($urandom_range(0, 1));
      end
    endcase
  endtask

  // Offsets are picked in picoseconds from the rising edge and kept off both
  // edges by at least 3 ps.
  task automatic run_cycles(input int count, input mode_t mode);
    int offsets [4];
    int changes;
    int at;
    int swap;

    for (int n = 0; n < count; n++) begin
      @(posedge clk);

      if (mode == MODE_SET_LOW || mode == MODE_SET_HIGH) begin
        #(3 + $urandom_range(0, 340));
        enable = (mode == MODE_SET_HIGH);
        @(negedge clk);
        #(3 + $urandom_range(0, 340));
        enable = (mode == MODE_SET_LOW);
        continue;
      end

      changes = $urandom_range(0, 4);
      for (int i = 0; i < changes; i++)
        offsets[i] = 3 + $urandom_range(0, 708);
      for (int i = 0; i < changes; i++)
        for (int j = i + 1; j < changes; j++)
          if (offsets[j] < offsets[i]) begin
            swap       = offsets[i];
            offsets[i] = offsets[j];
            offsets[j] = swap;
          end

      at = 0;
      for (int i = 0; i < changes; i++) begin
        if (offsets[i] == at)
          continue;
        #(offsets[i] - at);
        at = offsets[i];
        apply(mode);
      end
    end
  endtask

  initial begin
    enable      = 1'b0;
    test_enable = 1'b0;

    run_cycles(200,  MODE_IDLE);
    run_cycles(4000, MODE_FUNC);
    run_cycles(300,  MODE_SET_LOW);
    run_cycles(300,  MODE_SET_HIGH);
    run_cycles(1000, MODE_SHIFT);
    run_cycles(2000, MODE_MIXED);
    enable      = 1'b0;
    test_enable = 1'b0;
    run_cycles(500,  MODE_IDLE);

    @(posedge clk);
    #10;

    if (open_cycles < 3000 || closed_cycles < 3000 || high_toggles < 2000)
      report_error($sformatf("weak coverage: %0d open, %0d closed, %0d high-phase toggles",
                             open_cycles, closed_cycles, high_toggles));

    if (errors == 0)
      $display("PASS tb_fdb_clock_gate: %0d cycles, %0d gated edges, %0d closed, %0d enable changes in the high phase, %0d in the low phase",
               cycles, gated_rises, closed_cycles, high_toggles, low_toggles);
    else
      $display("FAIL tb_fdb_clock_gate: %0d errors in %0d cycles", errors, cycles);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL tb_fdb_clock_gate: watchdog at cycle %0d", cycles);
    $finish;
  end

endmodule
