// ----------------------------------------------------------------------------
// tb_fdb_engine.sv    Engine unit bench with a model of eight ways
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */

module tb_fdb_engine;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic               clk;
  logic               rst_n;
  logic               scan_en = 1'b0;

  logic               rd0_valid, rd1_valid, rd0_dual;
  logic [1:0]         rd0_op, rd1_op, rd0_jid, rd1_jid;
  logic [59:0]        rd0_key, rd1_key;
  logic [16:0]        rd0_data, rd1_data;
  logic [3:0]         rd0_cand, rd1_cand;
  logic [12:0]        rd0_where, rd1_where;

  logic               wr_valid, w0_valid, w1_valid;
  logic [2:0]         w0_way, w1_way;
  logic [1:0]         w0_jid, w1_jid, w0_op, w1_op;
  logic               w0_slot, w1_slot;
  logic [4:0]         w0_rec, w1_rec;
  logic [31:0]        w0_seq, w1_seq;
  logic [16:0]        w0_inj, w1_inj;
  logic [59:0]        w0_key, w1_key;
  logic [16:0]        w0_data, w1_data;
  logic [12:0]        w0_where, w1_where;

  logic               take_wr, take_rd0, take_rd0_lane, take_rd1;

  logic [7:0]         rsp_s_valid, rsp_s_hit, rsp_s_slot;
  logic [7:0][1:0]    rsp_s_cor;
  logic [7:0][1:0]    rsp_s_free, rsp_s_unc;
  logic [7:0][9:0]    rsp_s_bucket;
  logic [7:0][77:0]   rsp_s_entry;
  logic [7:0]         rsp_d_valid, rsp_d_hit, rsp_d_slot;
  logic [7:0][1:0]    rsp_d_cor;
  logic [7:0][1:0]    rsp_d_free, rsp_d_unc;
  logic [7:0][9:0]    rsp_d_bucket;
  logic [7:0][77:0]   rsp_d_entry;
  logic [77:0]        rsp_s_hit_entry;
  logic [77:0]        rsp_s_other_entry;
  logic [77:0]        rsp_d_hit_entry;
  logic [77:0]        rsp_d_other_entry;

  // the ways' entries merged onto the two buses of each lane, as the top does
  always_comb begin
    rsp_s_hit_entry   = '0;
    rsp_s_other_entry = '0;
    rsp_d_hit_entry   = '0;
    rsp_d_other_entry = '0;
    for (int w = 0; w < 8; w++) begin
      if (rsp_s_hit[w]) rsp_s_hit_entry   |= rsp_s_entry[w];
      else              rsp_s_other_entry |= rsp_s_entry[w];
      if (rsp_d_hit[w]) rsp_d_hit_entry   |= rsp_d_entry[w];
      else              rsp_d_other_entry |= rsp_d_entry[w];
    end
  end

  logic [7:0]         stamp;
  logic [17:0]        side_valid, side_settled, side_until_valid;
  logic [17:0][59:0]  side_key;
  logic [17:0][16:0]  side_data;
  logic [17:0][7:0]   side_from, side_until;

  logic               lq_valid, lq_pop;
  logic [59:0]        lq_key;
  logic [13:0]        lq_dest;
  logic [1:0]         lq_attr;

  logic               hc_go, hc_done;
  logic [2:0]         hc_op, hc_status;
  logic [59:0]        hc_key;
  logic [16:0]        hc_data;
  logic [13:0]        hc_where;
  logic [99:0]        hc_result;

  logic               inj_armed, inj_taken;
  logic [16:0]        inj_cfg;

  logic               init_done, engine_idle, stash_full;
  logic [14:0]        entry_count;
  logic [4:0]         stash_count;
  logic [31:0]        seq_next;
  logic [1:0]         ev_insert, ev_update, ev_move, ev_park, ev_unpark, ev_delete, ev_overflow;

  fdb_engine u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  // ==========================================================================
  // Front end: lane occupancy and slot multiplexer
  // ==========================================================================

  int   load_pct;
  int   busy_run;
  logic look_s, look_d, both_idle, rd0_ok, rd0_on_d;

  assign both_idle     = !look_s && !look_d;
  assign take_wr       = rst_n && wr_valid && both_idle;
  assign rd0_ok        = rd0_dual ? (both_idle && !wr_valid) : ((!look_s || !look_d) && !take_wr);
  assign take_rd0      = rst_n && rd0_valid && rd0_ok;
  assign take_rd0_lane = look_s;
  assign rd0_on_d      = take_rd0 && (rd0_dual || look_s);
  assign take_rd1      = rst_n && rd1_valid && !look_d && !take_wr && !rd0_on_d;

  // at least one cycle in eight has both lanes idle
  always @(posedge clk) begin
    logic s, d;
    s = ($urandom % 100) < load_pct;
    d = ($urandom % 100) < load_pct;
    if (busy_run >= 6) begin
      s = 1'b0;
      d = 1'b0;
    end
    busy_run <= (s || d) ? busy_run + 1 : 0;
    look_s   <= s;
    look_d   <= d;
  end

  // ==========================================================================
  // Way model
  // ==========================================================================

  logic [77:0] tbl   [8][1024][2];
  bit          unc_s [8][1024][2];
  bit          unc_d [8][1024][2];
  logic [77:0] init_tbl [8][1024][2];

  int          js_bucket [8][4];
  logic [77:0] js_e      [8][4][2];
  bit          js_u      [8][4][2];
  logic [77:0] js_new    [8][4];

  int          eng_bucket [256][8];

  // engineered keys {4'hA, tag, index} take their buckets from a table
  function automatic int hash(int w, logic [59:0] k);
    if (k[59:56] == 4'hA)
      return eng_bucket[k[7:0]][w];
    return int'((k[9:0] ^ k[29:20] ^ (k[19:10] * 10'(w + 1)) ^ 10'(w * 97)) & 10'h3FF);
  endfunction

  function automatic logic [59:0] ekey(int index, int tag);
    return {4'hA, 48'(tag), 8'(index)};
  endfunction

  // pipeline stages 0 (IN) to 8 (MG0)
  localparam int P = 9;
  logic [1:0]  ps_op   [P][2];
  logic [59:0] ps_key  [P][2];
  logic [1:0]  ps_jid  [P][2];
  logic [16:0] ps_data [P][2];
  logic [3:0]  ps_cand [P][2];
  logic [12:0] ps_where[P][2];
  bit          pw_valid[P][2];
  logic [2:0]  pw_way  [P][2];
  logic [1:0]  pw_jid  [P][2];
  logic [1:0]  pw_op   [P][2];
  bit          pw_slot [P][2];
  logic [4:0]  pw_rec  [P][2];
  logic [31:0] pw_seq  [P][2];
  logic [16:0] pw_inj  [P][2];
  logic [59:0] pw_key  [P][2];
  logic [16:0] pw_data [P][2];
  logic [12:0] pw_where[P][2];

  bit          pr_valid [P][2][8];
  bit          pr_hit   [P][2][8];
  bit          pr_slot  [P][2][8];
  logic [1:0]  pr_free  [P][2][8];
  logic [1:0]  pr_unc   [P][2][8];
  logic [9:0]  pr_bucket[P][2][8];
  logic [77:0] pr_entry [P][2][8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      rsp_s_valid[w]  = pr_valid [P-1][0][w];
      rsp_s_hit[w]    = pr_hit   [P-1][0][w];
      rsp_s_slot[w]   = pr_slot  [P-1][0][w];
      rsp_s_free[w]   = pr_free  [P-1][0][w];
      rsp_s_unc[w]    = pr_unc   [P-1][0][w];
      rsp_s_cor[w]    = 2'b00;
      rsp_s_bucket[w] = pr_bucket[P-1][0][w];
      rsp_s_entry[w]  = pr_entry [P-1][0][w];
      rsp_d_valid[w]  = pr_valid [P-1][1][w];
      rsp_d_hit[w]    = pr_hit   [P-1][1][w];
      rsp_d_slot[w]   = pr_slot  [P-1][1][w];
      rsp_d_free[w]   = pr_free  [P-1][1][w];
      rsp_d_unc[w]    = pr_unc   [P-1][1][w];
      rsp_d_cor[w]    = 2'b00;
      rsp_d_bucket[w] = pr_bucket[P-1][1][w];
      rsp_d_entry[w]  = pr_entry [P-1][1][w];
    end
  end

  // journal
  typedef struct {
    logic [31:0] seq;
    logic [2:0]  typ;
    bit          stash;
    logic [2:0]  way;
    logic [9:0]  bucket;
    bit          slot;
    logic [59:0] key;
    logic [16:0] data;
  } record_t;

  record_t jrn [$];
  int      inj_seen;
  int      errors;

  // ==========================================================================
  // Visibility of known keys
  // ==========================================================================

  localparam int KNOWN_MAX = 64;
  logic [59:0] known_key [KNOWN_MAX];
  bit          known_on  [KNOWN_MAX];
  logic [16:0] known_data [KNOWN_MAX];
  int          known_n;
  int          snap_count [7][KNOWN_MAX];
  bit          snap_on    [7][KNOWN_MAX];
  logic [16:0] snap_data  [7][KNOWN_MAX];
  bit          snap_valid [7];
  logic [7:0]  snap_r     [7];
  int          vis_checks;

  function automatic int known_find(logic [59:0] k);
    for (int i = 0; i < known_n; i++)
      if (known_key[i] == k)
        return i;
    return -1;
  endfunction

  function automatic void known_set(logic [59:0] k, bit on, logic [16:0] d);
    int i;
    i = known_find(k);
    if (i < 0 && on && known_n < KNOWN_MAX) begin
      known_key[known_n]  = k;
      known_on[known_n]   = 1'b1;
      known_data[known_n] = d;
      known_n++;
    end else if (i >= 0) begin
      known_on[i] = on;
      if (on)
        known_data[i] = d;
    end
  endfunction

  function automatic int table_count(logic [59:0] k);
    int n;
    n = 0;
    for (int w = 0; w < 8; w++) begin
      int b;
      b = hash(w, k);
      for (int s = 0; s < 2; s++)
        if (tbl[w][b][s][76] && !(unc_s[w][b][s] && unc_d[w][b][s]) && tbl[w][b][s][59:0] == k)
          n++;
    end
    return n;
  endfunction

  // a side entry counted by a lookup must hold the key's data at its edge
  function automatic int side_count(logic [59:0] k, logic [7:0] r, logic [16:0] d);
    int n;
    n = 0;
    for (int e = 0; e < 18; e++) begin
      logic [7:0] af, au;
      af = r - side_from[e];
      au = r - side_until[e];
      if (side_valid[e] && side_key[e] == k
          && (side_settled[e] || (af >= 8'd1 && af <= 8'd127))
          && !(side_until_valid[e] && au <= 8'd127)) begin
        n++;
        if (side_data[e] != d) begin
          errors++;
          if (errors < 20)
            $display("ERROR side entry %0d of key %h at R=%0d holds data %h, not %h",
                     e, k, r, side_data[e], d);
        end
      end
    end
    return n;
  endfunction

  // ==========================================================================
  // Chain order
  // ==========================================================================

  // A job that waits for the chain is passed by no more chains than the
  // jobs that waited before it: the number of chains granted to other jobs
  // between a job's allocation and its own grant is bounded.
  localparam int CHAIN_PASS_MAX = 3;
  int chain_passed [4];
  int chain_pass_worst;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (u_dut.j_alloc[c])
          chain_passed[c] = 0;
        if (u_dut.j_chain_grant[c]) begin
          if (chain_passed[c] > chain_pass_worst)
            chain_pass_worst = chain_passed[c];
          if (chain_passed[c] > CHAIN_PASS_MAX) begin
            errors++;
            if (errors < 20)
              $display("ERROR job %0d (key %h) passed by %0d chains before its own",
                       c, u_dut.j_key[c], chain_passed[c]);
          end
        end
        for (int j = 0; j < 4; j++)
          if (j != c && u_dut.j_chain_grant[j])
            chain_passed[c]++;
      end
    end
  end

  // ==========================================================================
  // Reads of a key held as the victim
  // ==========================================================================

  // A learn or host job whose read found its key in a victim entry (placed
  // before the read's SRAM edge and not yet written back) must not decide
  // on that read: it probes and reads again.
  int victim_reads;
  int victim_replays;

  // a victim entry is placed only when it is free
  always @(posedge clk) begin
    if (rst_n)
      for (int v = 0; v < 2; v++)
        if (u_dut.u_side.do_place[v] && side_valid[v]) begin
          errors++;
          $display("ERROR victim entry %0d placed while it holds key %h", v, side_key[v]);
        end
  end

  for (genvar c = 0; c < 4; c++) begin : g_victim_read
    logic [7:0]  read_r;
    bit          read_replay;
    bit          tainted;

    always @(posedge clk) begin
      if (rst_n) begin
        if (u_dut.j_rd_taken[c]) begin
          read_r      = stamp + 8'd3;
          read_replay = u_dut.g_job[c].u_job.replay;
          tainted     = 0;
        end
        if (u_dut.g_job[c].u_job.st == 4'd5 && u_dut.g_job[c].u_job.kind <= 2'd1) begin
          for (int v = 0; v < 2; v++) begin
            logic [7:0] af, au;
            af = read_r - side_from[v];
            au = read_r - side_until[v];
            if (side_valid[v] && side_key[v] == u_dut.g_job[c].u_job.key
                && af >= 8'd1 && af <= 8'd127 && !(side_until_valid[v] && au <= 8'd127))
              tainted = 1;
          end
          if (tainted) begin
            victim_reads++;
            if (read_replay)
              victim_replays++;
          end
        end
        if (u_dut.g_job[c].u_job.st == 4'd6 && tainted
            && u_dut.g_job[c].u_job.nx_st != 4'd1 && u_dut.g_job[c].u_job.nx_st != 4'd3) begin
          errors++;
          $display("ERROR job %0d decided on a read of key %h taken while it was the victim's",
                   c, u_dut.g_job[c].u_job.key);
        end
      end
    end
  end

  // ==========================================================================
  // Model cycle
  // ==========================================================================

  task automatic sram_stage();
    int k;
    bit is_write;
    k = 3;
    is_write = pw_valid[k][0] || pw_valid[k][1];

    // writes
    for (int n = 0; n < 2; n++) begin
      if (pw_valid[k][n]) begin
        int w, j, b, s;
        record_t r;
        w = pw_way[k][n];
        j = pw_jid[k][n];
        b = js_bucket[w][j];
        s = pw_slot[k][n];
        if (pw_op[k][n] != 2'd0) begin
          logic [77:0] e0, e1;
          bit u0, u1;
          e0 = js_e[w][j][0];
          e1 = js_e[w][j][1];
          u0 = js_u[w][j][0];
          u1 = js_u[w][j][1];
          if (pw_op[k][n] == 2'd1) begin
            if (s) begin e1 = js_new[w][j]; u1 = 0; end
            else   begin e0 = js_new[w][j]; u0 = 0; end
          end else if (pw_op[k][n] == 2'd2) begin
            if (s) begin e1 = '0; u1 = 0; end
            else   begin e0 = '0; u0 = 0; end
          end
          tbl[w][b][0] = e0;
          tbl[w][b][1] = e1;
          unc_s[w][b][0] = u0;
          unc_d[w][b][0] = u0;
          unc_s[w][b][1] = u1;
          unc_d[w][b][1] = u1;
          if (pw_inj[k][n][16:15] == 2'd2) begin
            if (pw_inj[k][n][14])
              unc_d[w][b][s] = 1;
            else
              unc_s[w][b][s] = 1;
            inj_seen++;
          end
        end
        if (pw_rec[k][n][4]) begin
          r.seq    = pw_seq[k][n];
          r.typ    = pw_rec[k][n][2:0];
          r.stash  = pw_rec[k][n][3];
          r.way    = w;
          r.bucket = pw_rec[k][n][3] ? {6'd0, pw_where[k][n][3:0]} : 10'(b);
          r.slot   = s;
          r.key    = pw_key[k][n];
          r.data   = pw_data[k][n];
          jrn.push_back(r);
          if (r.typ == 3'd6) begin
            if (r.key != 60'd0)
              known_set(r.key, 0, r.data);
          end else if (r.typ == 3'd1 || known_find(r.key) >= 0 && r.typ != 3'd7) begin
            known_set(r.key, 1, r.data);
          end
        end
      end
    end

    // reads
    for (int l = 0; l < 2; l++) begin
      for (int w = 0; w < 8; w++) begin
        pr_valid[k][l][w] = 0;
        pr_hit[k][l][w]   = 0;
        pr_slot[k][l][w]  = 0;
        pr_free[k][l][w]  = 0;
        pr_unc[k][l][w]   = 0;
        pr_bucket[k][l][w] = 0;
        pr_entry[k][l][w] = 0;
      end
      if (ps_op[k][l] == 2'd2) begin
        for (int w = 0; w < 8; w++) begin
          int b, j;
          logic [1:0] u, occ, m;
          j = ps_jid[k][l];
          b = hash(w, ps_key[k][l]);
          for (int s = 0; s < 2; s++) begin
            u[s]   = (l == 0) ? unc_s[w][b][s] : unc_d[w][b][s];
            occ[s] = tbl[w][b][s][76] && !u[s];
            m[s]   = occ[s] && (tbl[w][b][s][59:0] == ps_key[k][l]);
            js_e[w][j][s] = tbl[w][b][s];
            js_u[w][j][s] = u[s];
          end
          js_bucket[w][j] = b;
          js_new[w][j] = {ps_data[k][l][16], 1'b1, ps_data[k][l][15:0], ps_key[k][l]};
          pr_valid[k][l][w]  = 1;
          pr_hit[k][l][w]    = m != 0;
          pr_slot[k][l][w]   = !m[0] && m[1];
          pr_free[k][l][w]   = ~({tbl[w][b][1][76], tbl[w][b][0][76]} | u);
          pr_unc[k][l][w]    = u;
          pr_bucket[k][l][w] = b;
          if (m != 0)
            pr_entry[k][l][w] = tbl[w][b][m[0] ? 0 : 1];
          else if (ps_cand[k][l][3:1] == 3'(w))
            pr_entry[k][l][w] = tbl[w][b][ps_cand[k][l][0]];
        end
      end else if (ps_op[k][l] == 2'd3) begin
        int w, b, j, s;
        bit scrub;
        w = ps_where[k][l][12:10];
        b = ps_where[k][l][9:0];
        j = ps_jid[k][l];
        s = ps_cand[k][l][0];
        scrub = (ps_op[k][0] == 2'd3) && (ps_op[k][1] == 2'd3) && (ps_jid[k][0] == ps_jid[k][1]);
        js_bucket[w][j] = b;
        for (int t = 0; t < 2; t++) begin
          if (scrub) begin
            js_e[w][j][t] = (unc_s[w][b][t] && unc_d[w][b][t]) ? '0 : tbl[w][b][t];
            js_u[w][j][t] = 0;
            pr_unc[k][l][w][t] = unc_s[w][b][t] && unc_d[w][b][t];
          end else begin
            js_e[w][j][t] = tbl[w][b][t];
            js_u[w][j][t] = (l == 0) ? unc_s[w][b][t] : unc_d[w][b][t];
            pr_unc[k][l][w][t] = js_u[w][j][t];
          end
        end
        pr_valid[k][l][w]  = 1;
        pr_free[k][l][w]   = ~({tbl[w][b][1][76], tbl[w][b][0][76]} | pr_unc[k][l][w]);
        pr_bucket[k][l][w] = b;
        pr_entry[k][l][w]  = tbl[w][b][s];
      end
    end

    // snapshot for lookups at this SRAM edge
    for (int i = 0; i < known_n; i++) begin
      snap_count[0][i] = table_count(known_key[i]);
      snap_on[0][i]    = known_on[i];
      snap_data[0][i]  = known_data[i];
    end
    snap_valid[0] = !is_write;
    snap_r[0]     = stamp + 8'd1;
  endtask

  always @(posedge clk) begin
    // side compare, in the cycle with stamp R + 5, of the lookups read at R
    if (snap_valid[5]) begin
      for (int i = 0; i < known_n; i++) begin
        if (snap_on[5][i]) begin
          int n;
          n = snap_count[5][i] + side_count(known_key[i], snap_r[5], snap_data[5][i]);
          vis_checks++;
          if (n != 1) begin
            errors++;
            if (errors < 20)
              $display("ERROR visibility key %h at R=%0d seen %0d times (table %0d)",
                       known_key[i], snap_r[5], n, snap_count[5][i]);
          end
        end
      end
    end
    for (int k = 6; k > 0; k--) begin
      snap_count[k] = snap_count[k-1];
      snap_on[k]    = snap_on[k-1];
      snap_data[k]  = snap_data[k-1];
      snap_valid[k] = snap_valid[k-1];
      snap_r[k]     = snap_r[k-1];
    end

    // shift the way pipeline
    for (int k = P - 1; k > 0; k--) begin
      ps_op[k] = ps_op[k-1]; ps_key[k] = ps_key[k-1]; ps_jid[k] = ps_jid[k-1];
      ps_data[k] = ps_data[k-1]; ps_cand[k] = ps_cand[k-1]; ps_where[k] = ps_where[k-1];
      pw_valid[k] = pw_valid[k-1]; pw_way[k] = pw_way[k-1]; pw_jid[k] = pw_jid[k-1];
      pw_op[k] = pw_op[k-1]; pw_slot[k] = pw_slot[k-1]; pw_rec[k] = pw_rec[k-1];
      pw_seq[k] = pw_seq[k-1]; pw_inj[k] = pw_inj[k-1]; pw_key[k] = pw_key[k-1];
      pw_data[k] = pw_data[k-1]; pw_where[k] = pw_where[k-1];
      pr_valid[k] = pr_valid[k-1]; pr_hit[k] = pr_hit[k-1]; pr_slot[k] = pr_slot[k-1];
      pr_free[k] = pr_free[k-1]; pr_unc[k] = pr_unc[k-1]; pr_bucket[k] = pr_bucket[k-1];
      pr_entry[k] = pr_entry[k-1];
    end

    // IN: the commands taken in the cycle before this edge
    ps_op[0][0] = 0;
    ps_op[0][1] = 0;
    if (take_rd0 && (rd0_dual || !look_s)) begin
      ps_op[0][0] = rd0_op; ps_key[0][0] = rd0_key; ps_jid[0][0] = rd0_jid;
      ps_data[0][0] = rd0_data; ps_cand[0][0] = rd0_cand; ps_where[0][0] = rd0_where;
    end
    if (rd0_on_d) begin
      ps_op[0][1] = rd0_op; ps_key[0][1] = rd0_key; ps_jid[0][1] = rd0_jid;
      ps_data[0][1] = rd0_data; ps_cand[0][1] = rd0_cand; ps_where[0][1] = rd0_where;
    end else if (take_rd1) begin
      ps_op[0][1] = rd1_op; ps_key[0][1] = rd1_key; ps_jid[0][1] = rd1_jid;
      ps_data[0][1] = rd1_data; ps_cand[0][1] = rd1_cand; ps_where[0][1] = rd1_where;
    end
    pw_valid[0][0] = take_wr && w0_valid;
    pw_valid[0][1] = take_wr && w1_valid;
    pw_way[0][0] = w0_way; pw_jid[0][0] = w0_jid; pw_op[0][0] = w0_op; pw_slot[0][0] = w0_slot;
    pw_rec[0][0] = w0_rec; pw_seq[0][0] = w0_seq; pw_inj[0][0] = w0_inj;
    pw_key[0][0] = w0_key; pw_data[0][0] = w0_data; pw_where[0][0] = w0_where;
    pw_way[0][1] = w1_way; pw_jid[0][1] = w1_jid; pw_op[0][1] = w1_op; pw_slot[0][1] = w1_slot;
    pw_rec[0][1] = w1_rec; pw_seq[0][1] = w1_seq; pw_inj[0][1] = w1_inj;
    pw_key[0][1] = w1_key; pw_data[0][1] = w1_data; pw_where[0][1] = w1_where;

    // two writes of one slot never share a way
    if (take_wr && w0_valid && w1_valid && w0_way == w1_way) begin
      errors++;
      $display("ERROR two writes to way %0d in one slot", w0_way);
    end

    sram_stage();
  end

  // ==========================================================================
  // Learn queue and host port
  // ==========================================================================

  logic [59:0] lq_keys  [$];
  logic [15:0] lq_items [$];

  assign lq_valid = lq_keys.size() != 0;
  assign lq_key   = lq_valid ? lq_keys[0] : 60'd0;
  assign lq_dest  = lq_valid ? lq_items[0][13:0] : 14'd0;
  assign lq_attr  = lq_valid ? lq_items[0][15:14] : 2'd0;

  // the head leaves in the cycle of the pop, which the engine does not sample
  always @(negedge clk) begin
    if (lq_pop) begin
      void'(lq_keys.pop_front());
      void'(lq_items.pop_front());
    end
  end

  task automatic learn(logic [59:0] k, logic [13:0] dest, logic [1:0] attr);
    lq_keys.push_back(k);
    lq_items.push_back({attr, dest});
  endtask

  task automatic host(input logic [2:0] op, input logic [59:0] k, input logic [16:0] d,
                      input logic [13:0] where, output logic [2:0] status);
    @(negedge clk);
    hc_go    = 1;
    hc_op    = op;
    hc_key   = k;
    hc_data  = d;
    hc_where = where;
    @(negedge clk);
    hc_go = 0;
    while (!hc_done)
      @(negedge clk);
    status = hc_status;
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (engine_idle && !lq_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // ==========================================================================
  // Journal replay against the model
  // ==========================================================================

  logic [77:0] sh_tbl [8][1024][2];
  logic [16:0] sh_stash [logic [59:0]];
  int          sh_left  [logic [59:0]];

  task automatic check_shadow(string name);
    int bad;
    int table_n;
    bad = 0;
    sh_tbl = init_tbl;
    sh_stash.delete();
    sh_left.delete();
    for (int i = 0; i < jrn.size(); i++) begin
      record_t r;
      r = jrn[i];
      if (r.seq != 32'(i)) begin
        bad++;
        $display("ERROR %s: record %0d has sequence %0d", name, i, r.seq);
      end
      if ((r.stash || r.typ == 3'd7) && r.slot != 0) begin
        bad++;
        $display("ERROR %s: record %0d of type %0d has slot %0d", name, i, r.typ, r.slot);
      end
      if (r.typ == 3'd7 && r.way != 0) begin
        bad++;
        $display("ERROR %s: overflow record %0d in way %0d", name, i, r.way);
      end
      // a displaced entry never moves back into the way that it left
      if (r.typ == 3'd3 && sh_left.exists(r.key) && sh_left[r.key] == int'(r.way)) begin
        bad++;
        $display("ERROR %s: record %0d moves %h back into way %0d", name, i, r.key, r.way);
      end
      if ((r.typ == 3'd1 || r.typ == 3'd3) && sh_tbl[r.way][r.bucket][r.slot][76]
          && sh_tbl[r.way][r.bucket][r.slot][59:0] != r.key)
        sh_left[sh_tbl[r.way][r.bucket][r.slot][59:0]] = int'(r.way);
      case (r.typ)
        3'd1, 3'd3, 3'd5:
          begin
            sh_tbl[r.way][r.bucket][r.slot] = {r.data[16], 1'b1, r.data[15:0], r.key};
            if (r.typ == 3'd5)
              sh_stash.delete(r.key);
          end
        3'd2:
          if (r.stash)
            sh_stash[r.key] = r.data;
          else
            sh_tbl[r.way][r.bucket][r.slot] = {r.data[16], 1'b1, r.data[15:0], r.key};
        3'd4:
          sh_stash[r.key] = r.data;
        3'd6:
          if (r.stash)
            sh_stash.delete(r.key);
          else
            sh_tbl[r.way][r.bucket][r.slot] = '0;
        default: ;
      endcase
    end
    if (seq_next != 32'(jrn.size())) begin
      bad++;
      $display("ERROR %s: seq_next %0d, %0d records", name, seq_next, jrn.size());
    end
    table_n = 0;
    for (int w = 0; w < 8; w++)
      for (int b = 0; b < 1024; b++)
        for (int s = 0; s < 2; s++) begin
          logic [77:0] m;
          m = (unc_s[w][b][s] && unc_d[w][b][s]) ? sh_tbl[w][b][s] : tbl[w][b][s];
          if (!m[76])
            m = '0;
          if (m != (sh_tbl[w][b][s][76] ? sh_tbl[w][b][s] : 78'd0)) begin
            bad++;
            if (bad < 10)
              $display("ERROR %s: way %0d bucket %0d slot %0d table %h shadow %h",
                       name, w, b, s, m, sh_tbl[w][b][s]);
          end
          if (sh_tbl[w][b][s][76])
            table_n++;
        end
    for (int e = 2; e < 18; e++)
      if (side_valid[e] && !side_until_valid[e]) begin
        if (!sh_stash.exists(side_key[e]) || sh_stash[side_key[e]] != side_data[e]) begin
          bad++;
          $display("ERROR %s: stash entry %0d key %h not in the shadow", name, e - 2, side_key[e]);
        end
      end
    if (int'(stash_count) != sh_stash.size()) begin
      bad++;
      $display("ERROR %s: stash_count %0d, shadow %0d", name, stash_count, sh_stash.size());
    end
    if (int'(entry_count) != table_n + sh_stash.size() - preload_n) begin
      bad++;
      $display("ERROR %s: entry_count %0d, shadow %0d", name, entry_count,
               table_n + sh_stash.size() - preload_n);
    end
    errors += bad;
    $display("%s %s: %0d records, %0d in table, %0d parked, %0d visibility checks",
             bad == 0 ? "ok  " : "FAIL", name, jrn.size(), table_n, sh_stash.size(), vis_checks);
  endtask

  // destination held for a key in the table or the stash, -1 when absent
  function automatic int dest_of(logic [59:0] k);
    for (int w = 0; w < 8; w++) begin
      int b;
      b = hash(w, k);
      for (int s = 0; s < 2; s++)
        if (tbl[w][b][s][76] && tbl[w][b][s][59:0] == k)
          return int'(tbl[w][b][s][73:60]);
    end
    for (int e = 2; e < 18; e++)
      if (side_valid[e] && !side_until_valid[e] && side_key[e] == k)
        return int'(side_data[e][13:0]);
    return -1;
  endfunction

  function automatic int count_type(int typ, int from);
    int n;
    n = 0;
    for (int i = from; i < jrn.size(); i++)
      if (jrn[i].typ == 3'(typ))
        n++;
    return n;
  endfunction

  task automatic expect_eq(string what, int got, int want);
    if (got != want) begin
      errors++;
      $display("ERROR %s: %0d, expected %0d", what, got, want);
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  int preload_n;

  function automatic void buckets_all(int index, int b);
    for (int w = 0; w < 8; w++)
      eng_bucket[index][w] = b;
  endfunction

  function automatic void preload(int w, int b, int s, logic [59:0] k, logic [16:0] d);
    tbl[w][b][s]   = {d[16], 1'b1, d[15:0], k};
    unc_s[w][b][s] = 0;
    unc_d[w][b][s] = 0;
    preload_n++;
  endfunction

  logic [2:0]  st;
  int          mark;

  initial begin
    errors    = 0;
    inj_seen  = 0;
    known_n   = 0;
    preload_n = 0;
    vis_checks = 0;
    chain_pass_worst = 0;
    victim_reads = 0;
    victim_replays = 0;
    busy_run  = 0;
    look_s    = 0;
    look_d    = 0;
    hc_go     = 0;
    hc_op     = 0;
    hc_key    = 0;
    hc_data   = 0;
    hc_where  = 0;
    inj_armed = 0;
    inj_cfg   = 0;
    init_done = 0;
    if (!$value$plusargs("load=%d", load_pct))
      load_pct = 0;
    for (int k = 0; k < P; k++)
      for (int n = 0; n < 2; n++) begin
        ps_op[k][n] = 0;
        pw_valid[k][n] = 0;
        for (int w = 0; w < 8; w++)
          pr_valid[k][n][w] = 0;
      end
    for (int k = 0; k < 7; k++)
      snap_valid[k] = 0;
    for (int w = 0; w < 8; w++)
      for (int b = 0; b < 1024; b++)
        for (int s = 0; s < 2; s++) begin
          tbl[w][b][s] = '0;
          unc_s[w][b][s] = 0;
          unc_d[w][b][s] = 0;
        end
    for (int i = 0; i < 256; i++)
      for (int w = 0; w < 8; w++)
        eng_bucket[i][w] = 900 + w;

    // engineered buckets
    buckets_all(1, 10);                          // basic key
    buckets_all(2, 11);                          // injection key
    buckets_all(3, 20);                          // row conflict pair
    buckets_all(4, 20);
    buckets_all(5, 30);                          // scrub: new key and damaged neighbour
    buckets_all(6, 30);
    for (int i = 0; i < 16; i++) begin           // chain that ends in a free slot
      buckets_all(32 + i, 200);
      if (i >= 8)
        eng_bucket[32 + i][(i / 2) - 4] = 210 + i;
    end
    for (int i = 48; i < 56; i++)
      buckets_all(i, 200);
    for (int w = 0; w < 8; w++)                  // every key has a free slot elsewhere
      for (int s = 0; s < 2; s++) begin
        buckets_all(128 + 2 * w + s, 250);
        eng_bucket[128 + 2 * w + s][(w + 1) % 8] = 260 + 2 * w + s;
      end
    for (int i = 144; i < 160; i++)
      buckets_all(i, 250);
    for (int i = 0; i < 64; i++)                 // chains that park, then overflow
      buckets_all(64 + i, 100);
    for (int w = 0; w < 8; w++)                  // one-move chains queued together
      for (int s = 0; s < 2; s++) begin
        buckets_all(160 + 2 * w + s, 400);
        eng_bucket[160 + 2 * w + s][(w + 1) % 8] = 410 + 2 * w + s;
      end
    for (int i = 176; i < 192; i++)
      buckets_all(i, 400);
    for (int w = 0; w < 8; w++)                  // replays around a displacement
      for (int s = 0; s < 2; s++) begin
        buckets_all(192 + 2 * w + s, 500);
        eng_bucket[192 + 2 * w + s][(w + 1) % 8] = 510 + 2 * w + s;
        buckets_all(224 + 2 * w + s, 500);
        eng_bucket[224 + 2 * w + s][(w + 1) % 8] = 510 + 2 * w + s;
      end
    for (int i = 208; i < 224; i++)
      buckets_all(i, 500);

    // preload: hot buckets 100 and 200 full, a damaged row at 30
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 2; s++) begin
        preload(w, 100, s, ekey(64 + 2 * w + s, 7), 17'(100 + 2 * w + s));
        preload(w, 200, s, ekey(32 + 2 * w + s, 7), 17'(200 + 2 * w + s));
        preload(w, 250, s, ekey(128 + 2 * w + s, 7), 17'(250 + 2 * w + s));
        preload(w, 400, s, ekey(160 + 2 * w + s, 7), 17'(400 + 2 * w + s));
        preload(w, 500, s, ekey(192 + 2 * w + s, 7), 17'(500 + 2 * w + s));
      end
    preload(3, 30, 1, 60'h123456789, 17'h05555);
    unc_s[3][30][1] = 1;
    unc_d[3][30][1] = 1;
    preload(5, 30, 0, ekey(6, 7), 17'h00066);
    unc_s[5][30][0] = 1;
    // an empty slot damaged in both copies: its clear must not lower the count
    tbl[2][30][0]   = {1'b0, 1'b0, 16'h0F0F, 60'h0ABCDEF};
    unc_s[2][30][0] = 1;
    unc_d[2][30][0] = 1;
    init_tbl = tbl;
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 2; s++) begin
        known_set(ekey(64 + 2 * w + s, 7), 1, 17'(100 + 2 * w + s));
        known_set(ekey(32 + 2 * w + s, 7), 1, 17'(200 + 2 * w + s));
        known_set(ekey(128 + 2 * w + s, 7), 1, 17'(250 + 2 * w + s));
        known_set(ekey(160 + 2 * w + s, 7), 1, 17'(400 + 2 * w + s));
        known_set(ekey(192 + 2 * w + s, 7), 1, 17'(500 + 2 * w + s));
      end

    rst_n = 0;
    repeat (10) @(negedge clk);
    rst_n = 1;
    repeat (20) @(negedge clk);
    init_done = 1;
    repeat (5) @(negedge clk);

    // ------------------------------------------------------------------------
    // insert with a free slot, update, static, host reads
    // ------------------------------------------------------------------------
    mark = jrn.size();
    learn(ekey(1, 1), 14'h0101, 2'd1);
    settle();
    expect_eq("insert records", count_type(1, mark), 1);
    expect_eq("insert way 0 slot 0", tbl[0][10][0][59:0] == ekey(1, 1), 1);
    learn(ekey(1, 1), 14'h0202, 2'd1);
    learn(ekey(1, 1), 14'h0202, 2'd1);
    settle();
    expect_eq("update records", count_type(2, mark), 1);
    expect_eq("updated dest", tbl[0][10][0][73:60], 14'h0202);
    host(3'd1, ekey(1, 1), {1'b1, 2'd2, 14'h0303}, 14'd0, st);
    expect_eq("host insert status", st, 1);
    learn(ekey(1, 1), 14'h0404, 2'd1);
    settle();
    expect_eq("static kept", tbl[0][10][0][73:60], 14'h0303);
    host(3'd2, ekey(1, 2), 17'd5, 14'd0, st);
    expect_eq("update of an absent key", st, 3);
    host(3'd4, 60'd0, 17'd0, {3'd0, 1'b0, 10'd10}, st);
    expect_eq("read slot status", st, 1);
    expect_eq("read slot key", hc_result[59:0] == ekey(1, 1), 1);
    expect_eq("read slot valid and static", {hc_result[77], hc_result[76]}, 2'b11);
    host(3'd6, 60'd0, 17'd0, 14'd0, st);
    expect_eq("bad operation", st, 7);

    // error injection rides on the next table write
    inj_cfg   = {2'd2, 1'b1, 7'd9, 7'd5};
    inj_armed = 1;
    learn(ekey(2, 1), 14'h0011, 2'd0);
    while (!inj_taken)
      @(negedge clk);
    inj_armed = 0;
    settle();
    expect_eq("injected writes", inj_seen, 1);
    expect_eq("destination replica damaged", unc_d[0][11][0], 1);
    check_shadow("insert, update, host commands");

    // ------------------------------------------------------------------------
    // row conflict: both jobs read bucket 20 before either writes
    // ------------------------------------------------------------------------
    learn(ekey(3, 1), 14'h0033, 2'd0);
    learn(ekey(4, 1), 14'h0044, 2'd0);
    settle();
    expect_eq("first key kept", table_count(ekey(3, 1)), 1);
    expect_eq("second key placed", table_count(ekey(4, 1)), 1);
    check_shadow("replay on a row conflict");

    // ------------------------------------------------------------------------
    // scrub of a row with an uncorrectable slot
    // ------------------------------------------------------------------------
    mark = jrn.size();
    learn(ekey(5, 1), 14'h0055, 2'd0);
    settle();
    expect_eq("scrub delete records", count_type(6, mark), 2);
    expect_eq("empty damaged slot cleared", unc_s[2][30][0] || unc_d[2][30][0], 0);
    expect_eq("damaged slot cleared", unc_s[3][30][1] || unc_d[3][30][1] || tbl[3][30][1][76], 0);
    expect_eq("new key inserted", table_count(ekey(5, 1)), 1);
    expect_eq("neighbour kept", tbl[5][30][0][59:0] == ekey(6, 7), 1);
    check_shadow("scrub");

    // ------------------------------------------------------------------------
    // displacement chain that ends in a free slot
    // ------------------------------------------------------------------------
    mark = jrn.size();
    learn(ekey(48, 1), 14'h0048, 2'd0);
    settle();
    $display("chain: %0d moves", count_type(3, mark));
    expect_eq("chain parks", count_type(4, mark), 0);
    expect_eq("chain has moves", count_type(3, mark) > 0, 1);
    check_shadow("chain ending in a free slot");

    // More chains through keys with free slots elsewhere, while every key
    // of the region is learnt again, so that a job can lose its key to a
    // displacement after its probe and find a free slot for it.
    mark = jrn.size();
    for (int i = 0; i < 6; i++) begin
      learn(ekey(49 + i, 1), 14'(300 + i), 2'd0);
      for (int j = 0; j < 16; j++)
        learn(ekey(32 + j, 7), 14'(3000 + 16 * i + j), 2'd1);
    end
    settle();
    $display("chains with updates: %0d moves, %0d parks", count_type(3, mark), count_type(4, mark));
    for (int j = 0; j < 16; j++)
      expect_eq("last learn of a region key", dest_of(ekey(32 + j, 7)), 3000 + 80 + j);
    for (int i = 0; i < 6; i++)
      expect_eq("new region key", dest_of(ekey(49 + i, 1)), 300 + i);
    check_shadow("chains under concurrent updates");

    // ------------------------------------------------------------------------
    // a learn for the entry that a displacement is about to take
    // ------------------------------------------------------------------------
    // The first candidate is read off the engine's pointer, and the entry
    // there is learnt again at a sweep of delays, so that its job's probe
    // falls just before or after the displacing write.
    mark = jrn.size();
    for (int d = 0; d < 16; d++) begin
      int cw, cs;
      logic [59:0] victim;
      cw = u_dut.cand_ptr[2:0];
      cs = u_dut.cand_ptr[3];
      victim = tbl[cw][250][cs][59:0];
      learn(ekey(144 + d, 1), 14'(400 + d), 2'd0);
      repeat (8 + d) @(negedge clk);
      learn(victim, 14'(500 + d), 2'd3);
      settle();
      expect_eq("learn of a displaced entry", dest_of(victim), 500 + d);
    end
    check_shadow("learns meeting their displacement");

    // ------------------------------------------------------------------------
    // chains of eight moves that park, then an overflow
    // ------------------------------------------------------------------------
    // While the chains run, every key of the hot buckets is learnt again with
    // a new destination, so that jobs meet victims taken from under them.
    mark = jrn.size();
    for (int i = 0; i < 17; i++) begin
      learn(ekey(96 + i, 1), 14'(i), 2'd0);
      for (int j = 0; j < 16; j++)
        learn(ekey(64 + j, 7), 14'(1000 + 16 * i + j), 2'd2);
      for (int j = 0; j < i; j++)
        learn(ekey(96 + j, 1), 14'(2000 + 16 * i + j), 2'd2);
    end
    settle();
    for (int j = 0; j < 16; j++) begin
      expect_eq("last learn of a hot key", dest_of(ekey(64 + j, 7)), 1000 + 256 + j);
      expect_eq("last learn of a new key", dest_of(ekey(96 + j, 1)), 2000 + 256 + j);
    end
    expect_eq("parks", count_type(4, mark), 16);
    expect_eq("moves", count_type(3, mark), 128);
    expect_eq("overflows", count_type(7, mark), 1);
    expect_eq("stash full", stash_full, 1);
    check_shadow("eight-move chains, park, overflow");

    // stash copy update, delete with retry, stash delete, stash read
    mark = jrn.size();
    learn(side_key[2], 14'h3FFF, 2'd3);
    settle();
    expect_eq("stash update records", count_type(2, mark), 1);
    expect_eq("stash copy updated", side_data[2][13:0], 14'h3FFF);
    host(3'd4, 60'd0, 17'd0, {3'd2, 1'b1, 10'd100}, st);
    host(3'd3, hc_result[59:0], 17'd0, 14'd0, st);
    expect_eq("delete status", st, 1);
    // the engine is not idle while a parked entry waits for its retry
    for (int t = 0; t < 400 && count_type(5, mark) == 0; t++) begin
      @(negedge clk);
      if (engine_idle) begin
        errors++;
        $display("ERROR engine idle before the retry of the parked entries");
        break;
      end
    end
    settle();
    expect_eq("unpark records", count_type(5, mark), 1);
    expect_eq("stash count after unpark", stash_count, 15);
    host(3'd5, 60'd0, 17'd0, 14'd3, st);
    expect_eq("read stash valid", hc_result[77], 1);
    host(3'd3, hc_result[59:0], 17'd0, 14'd0, st);
    expect_eq("stash delete status", st, 1);
    settle();
    expect_eq("stash count after delete", stash_count, 14);
    check_shadow("stash update, unpark, stash delete");

    // ------------------------------------------------------------------------
    // a learn of a parked entry just ahead of its retry
    // ------------------------------------------------------------------------
    // A hot key is deleted and the parked entry that is retried first is
    // learnt at a sweep of delays, so that its stash update is written just
    // before the retry takes the entry. The deleted key is then learnt again
    // and its chain parks one entry.
    mark = jrn.size();
    for (int d = 0; d < 32; d++) begin
      logic [59:0] gone;
      logic [59:0] first;
      int          lowest;
      lowest = 2;
      for (int e = 17; e >= 2; e--)
        if (side_valid[e] && !side_until_valid[e])
          lowest = e;
      first = side_key[lowest];
      gone  = tbl[d % 8][100][(d / 8) % 2][59:0];
      fork
        host(3'd3, gone, 17'd0, 14'd0, st);
        begin
          repeat (d) @(negedge clk);
          learn(first, 14'(600 + d), 2'd1);
        end
      join
      settle();
      expect_eq($sformatf("learn of a parked entry at delay %0d", d), dest_of(first), 600 + d);
      learn(gone, 14'(700 + d), 2'd0);
      settle();
      expect_eq("deleted key learnt again", dest_of(gone), 700 + d);
    end
    expect_eq("unparks around stash updates", count_type(5, mark), 32);
    check_shadow("stash updates ahead of their retry");

    // ------------------------------------------------------------------------
    // chains queued together: each waiting job gets the chain in turn
    // ------------------------------------------------------------------------
    mark = jrn.size();
    chain_pass_worst = 0;
    for (int i = 0; i < 16; i++)
      learn(ekey(176 + i, 1), 14'(800 + i), 2'd0);
    settle();
    for (int i = 0; i < 16; i++)
      expect_eq("queued chain key", dest_of(ekey(176 + i, 1)), 800 + i);
    expect_eq("queued chain moves", count_type(3, mark), 16);
    $display("queued chains: at most %0d chains passed a waiting job", chain_pass_worst);
    check_shadow("chains queued together");

    // ------------------------------------------------------------------------
    // a replay of a learn whose key is displaced meanwhile
    // ------------------------------------------------------------------------
    // A new key with the candidate's buckets is inserted into the one that
    // is free, which makes the candidate's own learn read again, while the
    // displacing key follows at a sweep of delays.
    mark = jrn.size();
    for (int d = 0; d < 16; d++) begin
      int          cw;
      int          cs;
      logic [59:0] victim;
      logic [59:0] twin;
      cw     = u_dut.cand_ptr[2:0];
      cs     = u_dut.cand_ptr[3];
      victim = tbl[cw][500][cs][59:0];
      twin   = ekey(224 + 2 * cw + cs, 1);
      learn(twin, 14'(940 + d), 2'd1);
      learn(victim, 14'(920 + d), 2'd3);
      repeat (d) @(negedge clk);
      learn(ekey(208 + d, 1), 14'(900 + d), 2'd0);
      settle();
      expect_eq("new key beside a replay", dest_of(ekey(208 + d, 1)), 900 + d);
      expect_eq("displaced key learnt", dest_of(victim), 920 + d);
      expect_eq("twin key learnt", dest_of(twin), 940 + d);
    end
    expect_eq("moves beside replays", count_type(3, mark), 16);
    check_shadow("replays meeting their displacement");

    $display("reads of a key held as the victim: %0d, %0d of them replays", victim_reads, victim_replays);
    $display("chain order: at most %0d chains passed a waiting job", chain_pass_worst);
    if (errors == 0)
      $display("PASS tb_fdb_engine load %0d", load_pct);
    else
      $display("FAIL tb_fdb_engine load %0d: %0d errors", load_pct, errors);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #40000;
    $display("FAIL tb_fdb_engine: time-out");
    $finish;
  end

endmodule

