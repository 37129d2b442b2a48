// ----------------------------------------------------------------------------
// tb_fdb_engine_decide.sv    Random vectors for the summary decision
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module tb_fdb_engine_decide;

  logic [7:0]       hit;
  logic [7:0]       slot;
  logic [7:0][1:0]  free;
  logic [7:0][1:0]  unc;
  logic [7:0][9:0]  bucket;
  logic [7:0]       rows;
  logic [7:0]       hit_first;
  logic [7:0]       two_free;
  logic [7:0]       one_free;
  logic [7:0]       upper_free;
  logic [7:0]       unc_way_any;
  logic             skip;
  logic [2:0]       skip_way;
  logic [7:0]       allowed;
  logic [7:0]       hist_valid;
  logic [7:0][2:0]  hist_way;
  logic [7:0][7:0]  hist_hot;
  logic [7:0][9:0]  hist_bucket;
  logic [5:0]       hist_count;
  logic [5:0]       mark;
  logic [7:0]       fresh;
  logic             many;

  logic [2:0]       unc_way;
  logic             hit_any;
  logic [2:0]       hit_way;
  logic             hit_slot;
  logic             free_any;
  logic [2:0]       best_way;
  logic             best_slot;
  logic [7:0]       clash;
  logic             conflict;

  fdb_engine_decide u_dut (.*);

  assign conflict = many || (clash != 8'd0);

  int errors;

  task automatic check(string what, int got, int want);
    if (got != want) begin
      errors++;
      if (errors < 10)
        $display("ERROR %s: %0d, expected %0d", what, got, want);
    end
  endtask

  initial begin
    errors = 0;
    for (int n = 0; n < 20000; n++) begin
      int r_best, r_free, r_unc, r_hit, n_after;
      bit r_conflict;

      // mostly full buckets, so that the placement rules are exercised
      for (int w = 0; w < 8; w++) begin
        free[w]   = ($urandom % 4 == 0) ? 2'($urandom) : 2'b00;
        unc[w]    = ($urandom % 8 == 0) ? 2'($urandom) : 2'b00;
        hit[w]    = ($urandom % 16 == 0);
        slot[w]   = $urandom;
        bucket[w] = $urandom % 4;
        hist_way[w]    = $urandom;
        hist_hot[w]    = 8'd1 << hist_way[w];
        hist_bucket[w] = $urandom % 4;
      end
      rows       = ($urandom % 4 == 0) ? 8'(1 << ($urandom % 8)) : 8'hFF;
      hist_valid = $urandom;
      hist_count = $urandom;
      mark       = hist_count - 6'($urandom % 12);
      for (int k = 0; k < 8; k++)
        fresh[k] = 6'(hist_count - mark) > 6'(k);
      many = 6'(hist_count - mark) > 6'd8;
      skip       = $urandom;
      skip_way   = $urandom;
      allowed    = skip ? ~(8'd1 << skip_way) : 8'hFF;
      // decoded as the job captures them
      hit_first  = hit & (~hit + 8'd1);
      for (int w = 0; w < 8; w++) begin
        two_free[w]    = allowed[w] && (free[w] == 2'b11);
        one_free[w]    = allowed[w] && (free[w] != 2'b00);
        upper_free[w]  = free[w][1];
        unc_way_any[w] = unc[w] != 2'b00;
      end
      #1;

      r_best = -1;
      r_free = 0;
      for (int w = 0; w < 8; w++) begin
        int f;
        f = free[w][0] + free[w][1];
        if (!(skip && skip_way == 3'(w)) && f > r_free) begin
          r_free = f;
          r_best = w;
        end
      end
      check("free_any", free_any, r_best >= 0);
      if (r_best >= 0) begin
        check("best_way", best_way, r_best);
        check("best_slot", best_slot, free[r_best][0] ? 0 : 1);
      end

      r_unc = -1;
      r_hit = -1;
      for (int w = 7; w >= 0; w--) begin
        if (unc[w] != 0)
          r_unc = w;
        if (hit[w])
          r_hit = w;
      end
      if (r_unc >= 0)
        check("unc_way", unc_way, r_unc);
      check("hit_any", hit_any, r_hit >= 0);
      if (r_hit >= 0) begin
        check("hit_way", hit_way, r_hit);
        check("hit_slot", hit_slot, slot[r_hit]);
      end

      n_after = 6'(hist_count - mark);
      r_conflict = n_after > 8;
      for (int k = 0; k < 8; k++)
        if (hist_valid[k] && k < n_after && rows[hist_way[k]] && bucket[hist_way[k]] == hist_bucket[k])
          r_conflict = 1;
      check("conflict", conflict, r_conflict);
    end
    if (errors == 0)
      $display("PASS tb_fdb_engine_decide");
    else
      $display("FAIL tb_fdb_engine_decide: %0d errors", errors);
    $finish;
  end

endmodule
