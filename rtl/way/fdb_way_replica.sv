// ----------------------------------------------------------------------------
// fdb_way_replica.sv    Four SRAM banks of one read replica
// ----------------------------------------------------------------------------

module fdb_way_replica (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_en,
  input  logic         rd_direct,
  input  logic [9:0]   rd_hash,
  input  logic [9:0]   rd_where,
  output logic [191:0] rd_row,

  input  logic         wr_en,
  input  logic [9:0]   wr_bucket,
  input  logic [191:0] wr_row,

  input  logic         clear,
  input  logic [7:0]   clear_row
);

  logic [7:0]   addr;
  logic [1:0]   bank_q;
  logic [191:0] bank_row [4];

  // A write slot carries no read, so one address serves all four banks.
  // The hashed bucket enters only the last AND-OR level of address and
  // enable, because the hash is the longest path of the cycle.
  logic sel_clear;
  logic sel_write;
  logic sel_where;
  logic sel_hash;

  assign sel_clear = clear;
  assign sel_write = !clear && wr_en;
  assign sel_where = !clear && !wr_en && rd_en && rd_direct;
  assign sel_hash  = !clear && !wr_en && rd_en && !rd_direct;

  assign addr = ({8{sel_clear}} & clear_row)
              | ({8{sel_write}} & wr_bucket[7:0])
              | ({8{sel_where}} & rd_where[7:0])
              | ({8{sel_hash}}  & rd_hash[7:0]);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic ce;
    logic we;

    assign we = clear || (wr_en && (wr_bucket[9:8] == 2'(b)));
    assign ce = we
             || (sel_where && (rd_where[9:8] == 2'(b)))
             || (sel_hash && (rd_hash[9:8] == 2'(b)));

    // each macro is clocked only in the cycles that access its bank
    logic clk_low;
    logic clk_high;

    fdb_clock_gate u_gate_low (
      .clk         (clk),
      .enable      (ce),
      .test_enable (scan_en),
      .gated_clk   (clk_low)
    );

    fdb_clock_gate u_gate_high (
      .clk         (clk),
      .enable      (ce),
      .test_enable (scan_en),
      .gated_clk   (clk_high)
    );

    fdb_sram_256x128 u_low (
      .clk   (clk_low),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wr_row[127:0]),
      .rdata (bank_row[b][127:0])
    );

    fdb_sram_256x64 u_high (
      .clk   (clk_high),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wr_row[191:128]),
      .rdata (bank_row[b][191:128])
    );
  end

  // bank of the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_q <= 2'd0;
    else if (rd_en)
      bank_q <= rd_direct ? rd_where[9:8] : rd_hash[9:8];
  end

  assign rd_row = bank_row[bank_q];

endmodule
