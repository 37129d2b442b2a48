// ----------------------------------------------------------------------------
// fdb_engine_hist.sv    History of the last eight table writes
// ----------------------------------------------------------------------------

module fdb_engine_hist (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [5:0]             take,
  input  logic [5:0][1:0]        offer_table,
  input  logic [3:0][1:0][7:0]   ev_hot,
  input  logic [1:0][9:0]        ev_bucket,

  output logic [7:0]             hist_valid,
  output logic [3:0][7:0][7:0]   hist_hot,
  output logic [7:0][9:0]        hist_bucket,
  output logic [7:0]             hist_written
);

  // ==========================================================================
  // Slots in turn
  // ==========================================================================

  // The writes fill the eight slots in turn, so that each slot is loaded by
  // its own enable and nothing shifts; the jobs mark the slots written after
  // their reads. Ways are one-hot, one copy per job, because a decoded way
  // select drives too many compare bits to meet the cycle.
  // The next slot is kept one-hot, in six copies: the ways of each job,
  // the rows, and the valids; the take comes in one copy per pointer copy.
  localparam int COPIES = 6;

  // The slots that the offered table writes would fill, and the pointer
  // after them, are registered in every cycle from the offers' table flags,
  // one copy per pointer copy: a take is registered once before it reaches
  // here, and the pointer cannot move in the cycle of a take, since takes
  // are at least four cycles apart.
  logic [COPIES-1:0][7:0] ptr;
  logic [COPIES-1:0][7:0] ptr_after;
  logic [COPIES-1:0][7:0] put_w0;
  logic [COPIES-1:0][7:0] put_w1;

  // w0's write takes the next slot; w1's takes the one after it when w0
  // writes too, else the next
  always_ff @(posedge clk) begin
    for (int r = 0; r < COPIES; r++) begin
      for (int j = 0; j < 8; j++) begin
        put_w0[r][j] <= offer_table[r][0] && ptr[r][j];
        put_w1[r][j] <= offer_table[r][1] && (offer_table[r][0] ? ptr[r][(j + 7) % 8] : ptr[r][j]);
      end
      if (offer_table[r] == 2'b11)
        ptr_after[r] <= {ptr[r][5:0], ptr[r][7:6]};
      else if (offer_table[r] != 2'b00)
        ptr_after[r] <= {ptr[r][6:0], ptr[r][7]};
      else
        ptr_after[r] <= ptr[r];
    end
  end

  // The pointer gate is also open during reset, so that the reset value is
  // loaded. The take flags are equal copies, so take[0] stands for all.
  logic ptr_clk;

  fdb_clock_gate u_gate_ptr (
    .clk         (clk),
    .enable      (take[0] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ptr_clk)
  );

  always_ff @(posedge ptr_clk) begin
    if (!rst_n)
      ptr <= {COPIES{8'd1}};
    else
      for (int r = 0; r < COPIES; r++)
        if (take[r])
          ptr[r] <= ptr_after[r];
  end

  for (genvar j = 0; j < 8; j++) begin : g_slot
    logic put;

    assign put             = take[5] && (put_w0[5][j] || put_w1[5][j]);
    assign hist_written[j] = put;

    always_ff @(posedge clk) begin
      if (!rst_n)
        hist_valid[j] <= 1'b0;
      else if (put)
        hist_valid[j] <= 1'b1;
    end

    logic slot_clk;

    fdb_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (take[0] && (put_w0[0][j] || put_w1[0][j])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [3:0][7:0] hot_q;
    logic [9:0]      bucket_q;

    always_ff @(posedge slot_clk) begin
      for (int r = 0; r < 4; r++)
        if (take[r] && (put_w0[r][j] || put_w1[r][j]))
          hot_q[r] <= put_w0[r][j] ? ev_hot[r][0] : ev_hot[r][1];
      if (take[4] && (put_w0[4][j] || put_w1[4][j]))
        bucket_q <= put_w0[4][j] ? ev_bucket[0] : ev_bucket[1];
    end

    for (genvar r = 0; r < 4; r++) begin : g_copy
      assign hist_hot[r][j] = hot_q[r];
    end

    assign hist_bucket[j] = bucket_q;
  end

endmodule
