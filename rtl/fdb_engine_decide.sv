// ----------------------------------------------------------------------------
// fdb_engine_decide.sv    Summary decision of one job read
// ----------------------------------------------------------------------------

module fdb_engine_decide (
  input  logic [7:0]       hit_first,
  input  logic [7:0]       slot,
  input  logic [7:0]       two_free,
  input  logic [7:0]       one_free,
  input  logic [7:0]       upper_free,
  input  logic [7:0]       unc_way_any,
  input  logic [7:0][9:0]  bucket,
  input  logic [7:0]       rows,

  input  logic [7:0]       hist_valid,
  input  logic [7:0][7:0]  hist_hot,
  input  logic [7:0][9:0]  hist_bucket,
  input  logic [7:0]       fresh,

  output logic [2:0]       unc_way,
  output logic             hit_any,
  output logic [2:0]       hit_way,
  output logic             hit_slot,
  output logic             free_any,
  output logic [2:0]       best_way,
  output logic             best_slot,
  output logic [7:0]       clash
);

  // ==========================================================================
  // Uncorrectable slots and hit
  // ==========================================================================

  // The flags come decoded: the ways with an uncorrectable slot, the lowest
  // way that hit, and the allowed ways with two or with any free slots.
  always_comb begin
    unc_way = 3'd0;
    for (int w = 7; w >= 0; w--)
      if (unc_way_any[w])
        unc_way = 3'(w);
  end

  assign hit_any  = hit_first != 8'd0;
  assign hit_way  = {hit_first[7] || hit_first[6] || hit_first[5] || hit_first[4],
                     hit_first[7] || hit_first[6] || hit_first[3] || hit_first[2],
                     hit_first[7] || hit_first[5] || hit_first[3] || hit_first[1]};
  assign hit_slot = (hit_first & slot) != 8'd0;

  // ==========================================================================
  // Placement: most free slots, then lowest way, then lower slot
  // ==========================================================================

  logic [2:0] two_way;
  logic [2:0] one_way;

  always_comb begin
    two_way = 3'd0;
    one_way = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (two_free[w])
        two_way = 3'(w);
      if (one_free[w])
        one_way = 3'(w);
    end
  end

  // without a two-free bucket every allowed one has exactly one free slot
  logic [7:0] one_first;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      one_first[w] = one_free[w];
      for (int v = 0; v < w; v++)
        if (one_free[v])
          one_first[w] = 1'b0;
    end
  end

  assign free_any  = one_free != 8'd0;
  assign best_way  = (two_free != 8'd0) ? two_way : one_way;
  assign best_slot = (two_free == 8'd0) && ((one_first & upper_free) != 8'd0);

  // ==========================================================================
  // Writes since the read
  // ==========================================================================

  // A slot clashes when it was written after the read (fresh) on a row that
  // the read returned. The written way comes one-hot, so the row select is
  // an AND-OR.
  for (genvar k = 0; k < 8; k++) begin : g_hist
    logic [9:0] row;
    always_comb begin
      row = 10'd0;
      for (int w = 0; w < 8; w++)
        row = row | (hist_hot[k][w] ? bucket[w] : 10'd0);
    end
    assign clash[k] = hist_valid[k] && fresh[k]
                   && ((hist_hot[k] & rows) != 8'd0) && (row == hist_bucket[k]);
  end

endmodule
