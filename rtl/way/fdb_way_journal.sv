// ----------------------------------------------------------------------------
// fdb_way_journal.sv    Change journal of one way
// ----------------------------------------------------------------------------

module fdb_way_journal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         clear,
  input  logic [7:0]   clear_row,

  input  logic         rec_valid,
  input  logic [127:0] rec,

  input  logic         tail_we,
  input  logic [15:0]  tail_wdata,
  input  logic         flag_clr,

  input  logic         rd_req,
  input  logic [7:0]   rd_index,
  output logic         rd_grant,
  output logic [127:0] rd_data,

  output logic [15:0]  head,
  output logic [15:0]  tail,
  output logic [31:0]  drops,
  output logic         flag
);

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic        full;
  logic        push;
  logic        drop;
  logic [15:0] head_next;
  logic [15:0] tail_next;

  assign push = rec_valid && !full;
  assign drop = rec_valid && full;

  assign head_next = push ? head + 16'd1 : head;
  assign tail_next = tail_we ? tail_wdata : tail;

  // Full is kept from the next pointers so that a record in the very next
  // cycle sees a tail written by the register port. Both outcomes of the
  // push are prepared so that the push only selects between them.
  logic full_push;
  logic full_hold;

  assign full_push = (head + 16'd1 - tail_next) == 16'd256;
  assign full_hold = (head - tail_next) == 16'd256;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 16'd0;
      tail  <= 16'd0;
      full  <= 1'b0;
      drops <= 32'd0;
      flag  <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      full <= push ? full_push : full_hold;
      if (drop)
        drops <= drops + 32'd1;
      if (drop)
        flag <= 1'b1;
      else if (flag_clr)
        flag <= 1'b0;
    end
  end

  // ==========================================================================
  // Journal macro
  // ==========================================================================

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;

  // Register reads take the single port only in a cycle without a write.
  assign rd_grant = rd_req && !push && !clear;

  assign we    = clear || push;
  assign ce    = we || rd_grant;
  assign addr  = clear ? clear_row : (push ? head[7:0] : rd_index);
  assign wdata = clear ? 128'd0 : rec;

  // the macro is clocked only for a record, a clear or a register read
  logic clk_sram;

  fdb_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (clk_sram)
  );

  fdb_sram_256x128 u_sram (
    .clk   (clk_sram),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rd_data)
  );

endmodule
