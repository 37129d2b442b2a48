// ----------------------------------------------------------------------------
// fdb_engine_job.sv    One job context of the displacement engine
// ----------------------------------------------------------------------------

module fdb_engine_job (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // allocation
  input  logic             alloc,
  input  logic [1:0]       alloc_kind,
  input  logic [2:0]       alloc_op,
  input  logic [59:0]      alloc_key,
  input  logic [16:0]      alloc_data,
  input  logic [13:0]      alloc_where,

  output logic             busy,
  output logic             closing,
  output logic [59:0]      key,

  // key probe
  output logic [1:0]       probe_req,
  input  logic             probe_grant,
  input  logic [1:0]       probe_done,
  input  logic             probe_victim,
  input  logic             probe_stash,
  input  logic [3:0]       probe_index,
  input  logic [16:0]      probe_data,
  input  logic [2:0]       probe_way,

  // read request
  output logic [1:0]       rd_req,
  output logic [1:0][1:0]  rd_prio,
  output logic [1:0]       rd_direct,
  output logic             rd_dual,
  output logic [16:0]      rd_data,
  output logic [12:0]      rd_where,
  output logic [3:0]       rd_cand_fixed,
  output logic             rd_skip,
  output logic [2:0]       rd_skip_way,
  input  logic [1:0]       rd_taken,
  input  logic [3:0]       rd_cand,

  // response of the read
  input  logic             cap,
  input  logic [7:0]       cap_hit,
  input  logic [7:0]       cap_slot,
  input  logic [7:0][1:0]  cap_free,
  input  logic [7:0][1:0]  cap_unc,
  input  logic [7:0][1:0]  cap_cor,
  input  logic [7:0][9:0]  cap_bucket,
  input  logic [77:0]      cap_entry,

  // writes taken
  input  logic [7:0]       hist_valid,
  input  logic [7:0]       hist_written,
  input  logic [7:0][7:0]  hist_hot,
  input  logic [7:0][9:0]  hist_bucket,
  input  logic [1:0]       ev_valid,
  input  logic [1:0][7:0]  ev_hot,
  input  logic [1:0][9:0]  ev_bucket,
  input  logic [1:0]       vb_valid,
  input  logic [1:0][59:0] vb_key,

  // chain and stash
  input  logic             chain_valid,
  output logic             chain_req,
  input  logic             chain_grant,
  input  logic             chain_turn,
  output logic             chain_wait,
  output logic             chain_release,
  input  logic             stash_full,
  input  logic             stash_change,

  // write request
  input  logic             ok_victim,
  input  logic             ok_stash,
  input  logic             ok_update,
  output logic [1:0]       wr_req,
  output logic [2:0]       wr_way,
  output logic [2:0]       pair_way,
  output logic [1:0]       wr_op,
  output logic             wr_slot,
  output logic [4:0]       wr_rec,
  output logic [59:0]      wr_key,
  output logic [16:0]      wr_data,
  output logic [3:0]       wr_index,
  output logic [9:0]       wr_bucket,
  output logic             wr_place,
  output logic [59:0]      wr_vkey,
  output logic [16:0]      wr_vdata,
  output logic             wr_unvictim,
  output logic             wr_park,
  output logic             wr_victim_index,
  output logic             wr_keep,
  output logic             wr_unstash,
  output logic             wr_update,
  output logic             wr_host,
  output logic [2:0]       wr_status,
  output logic [7:0][9:0]  row_bucket,
  output logic [7:0]       row_mask,
  input  logic             wr_taken,
  input  logic [6:0]       wr_taken_copy,
  input  logic             wr_new_victim,

  // host command ended without a write
  output logic             hc_fin,
  output logic [2:0]       hc_stat,
  output logic [3:0]       hc_res_sel,
  output logic [82:0]      hc_res
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  // states one-hot, so that each state flag is one bit of the next state
  localparam int ST_N = 11;
  localparam int I_FREE     = 0;
  localparam int I_START    = 1;
  localparam int I_PROBE    = 2;
  localparam int I_RD_WANT  = 3;
  localparam int I_RD_WAIT  = 4;
  localparam int I_D1       = 5;
  localparam int I_D2       = 6;
  localparam int I_WR_WANT  = 7;
  localparam int I_CHAIN    = 8;
  localparam int I_GRANT    = 9;
  localparam int I_STASH    = 10;

  localparam logic [ST_N-1:0] S_FREE     = ST_N'(1) << I_FREE;
  localparam logic [ST_N-1:0] S_RD_WANT  = ST_N'(1) << I_RD_WANT;
  localparam logic [ST_N-1:0] S_WR_WANT  = ST_N'(1) << I_WR_WANT;
  localparam logic [ST_N-1:0] S_CHAIN    = ST_N'(1) << I_CHAIN;

  localparam logic [1:0] K_LEARN    = 2'd0;
  localparam logic [1:0] K_HOST     = 2'd1;
  localparam logic [1:0] K_VICTIM   = 2'd2;
  localparam logic [1:0] K_RETRY    = 2'd3;

  localparam logic [1:0] R_JOB      = 2'd0;
  localparam logic [1:0] R_SCRUB    = 2'd1;
  localparam logic [1:0] R_SLOT     = 2'd2;

  localparam logic [2:0] H_UPDATE   = 3'd2;
  localparam logic [2:0] H_DELETE   = 3'd3;
  localparam logic [2:0] H_READ     = 3'd4;

  localparam logic [2:0] ST_DONE    = 3'd1;
  localparam logic [2:0] ST_SAME    = 3'd2;
  localparam logic [2:0] ST_ABSENT  = 3'd3;
  localparam logic [2:0] ST_OVER    = 3'd4;

  localparam logic [2:0] T_INSERT   = 3'd1;
  localparam logic [2:0] T_UPDATE   = 3'd2;
  localparam logic [2:0] T_MOVE     = 3'd3;
  localparam logic [2:0] T_PARK     = 3'd4;
  localparam logic [2:0] T_UNPARK   = 3'd5;
  localparam logic [2:0] T_DELETE   = 3'd6;
  localparam logic [2:0] T_OVERFLOW = 3'd7;

  localparam logic [1:0] SRC_JOB    = 2'd0;
  localparam logic [1:0] SRC_READ   = 2'd1;
  localparam logic [1:0] SRC_ZERO   = 2'd2;

  localparam logic [1:0] N_CLOSE    = 2'd0;
  localparam logic [1:0] N_VICTIM   = 2'd1;
  localparam logic [1:0] N_PARK     = 2'd2;
  localparam logic [1:0] N_SCRUB    = 2'd3;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [ST_N-1:0]  st;
  logic [1:0]       kind;
  logic [2:0]       hop;
  logic [16:0]      data;
  logic [13:0]      where;
  logic             origin_valid;
  logic [2:0]       origin_way;
  logic [2:0]       moves;
  logic             vidx;
  logic             chain_own;
  logic             chain_queued;
  logic [1:0]       rk;
  logic             replay;
  logic [2:0]       scrub_way;
  logic [9:0]       scrub_bucket;
  logic             scrub_two;
  logic             scrub_seen;
  logic             scrub_raw;
  logic [3:0]       cand;
  logic [8:0]       after;
  logic [7:0]       fresh;
  logic             stale;
  logic             collide;

  logic             c_hit_any;
  logic [2:0]       c_hit_way;
  logic             c_hit_slot;
  logic             c_free_any;
  logic [2:0]       c_best_way;
  logic             c_best_slot;
  logic [2:0]       c_unc_way;
  logic             c_unc_some;
  logic             c_unc_copy;
  logic [1:0]       c_scrub_unc;
  logic             c_same_attr;
  logic             c_same_all;
  logic [7:0][1:0]  c_unc;
  logic [7:0][1:0]  c_cor;
  logic [7:0][9:0]  c_bucket;
  logic [77:0]      c_entry;
  logic [7:0]       c_rows;

  logic             d_conflict;

  logic [2:0]       p_way;
  logic [1:0]       p_op;
  logic             p_slot;
  logic [4:0]       p_rec;
  logic [1:0]       p_src;
  logic [3:0]       p_index;
  logic             p_place;
  logic             p_unvictim;
  logic             p_park;
  logic             p_keep;
  logic             p_unstash;
  logic             p_update;
  logic             p_host;
  logic [2:0]       p_status;
  logic [1:0]       p_next;

  // copies of decoded state for the wide selects
  logic [3:0]       src_read;
  logic [3:0]       src_job;
  logic [9:0]       free_copy;
  logic [3:0]       res_copy;

  // decoded state, registered from the next state
  logic             in_watch;
  logic             in_wr;
  logic             at_grant;
  logic             at_grant_plan;
  logic             at_grant_src;
  logic             p_table;
  logic             in_wr_keep;
  logic             at_probe;
  logic             at_stash;
  logic             stash_same_attr;
  logic             stash_same_all;
  logic [6:0]       takes_copy;
  logic             in_wr_req;
  logic             is_victim;
  logic             is_scrub;
  logic             rk_job;
  logic             rk_slot;
  logic             k_host;
  logic             k_learn;
  logic             hop_delete;
  logic             hop_update;
  logic             at_d2;

  // copies of the kind and read flags for the offers
  logic             keyed_wr;
  logic             keyed_vb;
  logic             keyed_fin;
  logic             keyed_end;
  logic             rd_scrub;
  logic             rd_slot;

  // ==========================================================================
  // Summary decision
  // ==========================================================================

  logic [16:0] e_data;
  logic [7:0]  allowed;

  // entry: {static, valid, attr, dest, key}
  assign e_data = {c_entry[77], c_entry[75:60]};

  logic [2:0] n_unc_way;
  logic       n_hit_any;
  logic [2:0] n_hit_way;
  logic       n_hit_slot;
  logic       n_free_any;
  logic [2:0] n_best_way;
  logic       n_best_slot;
  logic [7:0] n_clash;

  // The summary is decided on its way into the capture registers, but for
  // the clashes with the history, which are found in D1.
  logic [7:0] cap_hit_first;
  logic [7:0] cap_two_free;
  logic [7:0] cap_one_free;
  logic [7:0] cap_upper_free;
  logic [7:0] cap_unc_any;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      cap_hit_first[w] = cap_hit[w];
      for (int v = 0; v < w; v++)
        if (cap_hit[v])
          cap_hit_first[w] = 1'b0;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_cap_free
    assign cap_two_free[w]   = allowed[w] && (cap_free[w] == 2'b11);
    assign cap_one_free[w]   = allowed[w] && (cap_free[w] != 2'b00);
    assign cap_upper_free[w] = cap_free[w][1];
    assign cap_unc_any[w]    = cap_unc[w] != 2'b00;
  end

  fdb_engine_decide u_decide (
    .hit_first   (cap_hit_first),
    .slot        (cap_slot),
    .two_free    (cap_two_free),
    .one_free    (cap_one_free),
    .upper_free  (cap_upper_free),
    .unc_way_any (cap_unc_any),
    .bucket      (c_bucket),
    .rows        (c_rows),
    .hist_valid  (hist_valid),
    .hist_hot    (hist_hot),
    .hist_bucket (hist_bucket),
    .fresh       (fresh),
    .unc_way     (n_unc_way),
    .hit_any     (n_hit_any),
    .hit_way     (n_hit_way),
    .hit_slot    (n_hit_slot),
    .free_any    (n_free_any),
    .best_way    (n_best_way),
    .best_slot   (n_best_slot),
    .clash       (n_clash)
  );

  // The history's clashes are registered slot by slot and joined in D2.
  logic [3:0][7:0] d2_clash;
  logic [3:0]      d2_many;

  always_ff @(posedge clk) begin
    d2_clash <= {4{n_clash}};
    d2_many  <= {4{after[8]}};
  end

  assign d_conflict = d2_many[0] || (d2_clash[0] != 8'd0);

  // ==========================================================================
  // Writes of others on the rows read, new victims on the key
  // ==========================================================================

  logic [1:0] snoop;
  logic       stale_now;
  logic       keyed;
  logic       vb_hit;
  logic       collide_now;

  // the written way comes one-hot, so the row select is an AND-OR
  for (genvar n = 0; n < 2; n++) begin : g_snoop
    logic [9:0] row;
    always_comb begin
      row = 10'd0;
      for (int w = 0; w < 8; w++)
        row = row | (ev_hot[n][w] ? c_bucket[w] : 10'd0);
    end
    assign snoop[n] = ev_valid[n] && ((ev_hot[n] & c_rows) != 8'd0) && (row == ev_bucket[n]);
  end

  // A decision that rests on the stash count (an overflow, or a displacement
  // while the stash has room) is stale once a park or a freed stash entry
  // is taken after it. Its flag is worked out below the plan.
  logic room_watch;
  logic p_over;

  assign stale_now   = stale || (in_watch && ((snoop != 2'b00) || (stash_change && room_watch)));
  // the victims of both offers are compared, at most one is placed
  assign vb_hit      = keyed_vb && busy && ((vb_valid[0] && (vb_key[0] == key))
                                      || (vb_valid[1] && (vb_key[1] == key)));
  assign collide_now = collide || vb_hit;

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic table_write;
  logic abandon;

  assign rd_dual       = rd_scrub;
  assign rd_data       = data;
  assign rd_where      = rd_scrub ? {scrub_way, scrub_bucket}
                       : rd_slot ? {where[13:11], where[9:0]} : 13'd0;
  // a scrub shows the first damaged slot, whose raw valid bit sets the count
  assign rd_cand_fixed = rd_slot ? {where[13:11], where[10]} : {scrub_way, !scrub_seen};
  assign rd_skip       = origin_valid;
  assign rd_skip_way   = origin_way;

  // An overflow is given up as a table write is, since a freed slot or
  // stash entry changes its outcome.
  assign table_write = p_table;
  assign p_over      = p_status == ST_OVER;
  // Offers are made from registered flags: the engine leaves a cycle after
  // each take for the flags to catch up.
  assign abandon     = (table_write || p_over) && (stale || (keyed_wr && collide));

  // The request comes twice, the second from copies of its flags, for the
  // two copies of the engine's write picks.
  logic in_wr_req_copy;
  logic p_table_copy;
  logic stale_copy;
  logic collide_copy;
  logic keyed_wr_copy;

  assign wr_req[0] = in_wr_req && !abandon
                  && (!p_place || ok_victim) && (!p_park || ok_stash) && (!p_update || ok_update);
  assign wr_req[1] = in_wr_req_copy && !((p_table_copy || p_over) && (stale_copy || (keyed_wr_copy && collide_copy)))
                  && (!p_place || ok_victim) && (!p_park || ok_stash) && (!p_update || ok_update);

  assign wr_way          = p_way;
  assign wr_op           = p_op;
  assign wr_slot         = p_slot;
  assign wr_rec          = p_rec;
  // The record's entry is the job's own, the entry read for a table delete,
  // or zero for a scrub clear; the victim is the candidate entry read. Both
  // stay unchanged until the write is taken.
  for (genvar r = 0; r < 3; r++) begin : g_wr_key
    assign wr_key[r*20 +: 20] = (src_read[r] ? c_entry[r*20 +: 20] : 20'd0)
                              | (src_job[r] ? key[r*20 +: 20] : 20'd0);
  end
  assign wr_data         = (src_read[3] ? e_data : 17'd0) | (src_job[3] ? data : 17'd0);
  assign wr_index        = p_index;
  // a write's row is the bucket that the job read in the written way
  assign wr_bucket       = c_bucket[p_way];
  assign wr_place        = p_place;
  assign wr_vkey         = c_entry[59:0];
  assign wr_vdata        = e_data;
  assign wr_unvictim     = p_unvictim;
  assign wr_park         = p_park;
  assign wr_victim_index = vidx;
  assign wr_keep         = p_keep;
  assign wr_unstash      = p_unstash;
  assign wr_update       = p_update;
  assign wr_host         = p_host;
  assign wr_status       = p_status;
  assign row_bucket      = c_bucket;
  assign row_mask        = c_rows;

  // ==========================================================================
  // Plan of the decision
  // ==========================================================================

  // The decision after a read is worked out in D1 from the summary as it is
  // registered, and only its replay and the stash-full choice wait for D2.
  // Nothing that the plan reads changes between D1 and D2, except the stash
  // count: a key with no free slot is planned as an overflow, and in D2 asks
  // for the chain instead while the stash has room.
  logic [ST_N-1:0] pn_st;
  logic [1:0]      pn_rk;
  logic            pn_scrub_raw;
  logic            pn_scrub_two;
  logic [2:0]      pn_way;
  logic [1:0]      pn_op;
  logic            pn_slot;
  logic [4:0]      pn_rec;
  logic [1:0]      pn_src;
  logic [3:0]      pn_index;
  logic            pn_place;
  logic            pn_unvictim;
  logic            pn_keep;
  logic            pn_unstash;
  logic            pn_host;
  logic [2:0]      pn_status;
  logic [1:0]      pn_next;
  logic            pn_grant;
  logic [1:0]      pn_scrub;

  logic [ST_N-1:0] pl_st;
  logic [1:0]      pl_rk;
  logic            pl_scrub_raw;
  logic            pl_scrub_two;
  logic [2:0]      pl_way;
  logic [1:0]      pl_op;
  logic            pl_slot;
  logic [4:0]      pl_rec;
  logic [1:0]      pl_src;
  logic [3:0]      pl_index;
  logic            pl_place;
  logic            pl_unvictim;
  logic            pl_keep;
  logic            pl_unstash;
  logic            pl_host;
  logic [2:0]      pl_status;
  logic [1:0]      pl_next;
  logic            pl_grant;
  logic            pl_fin_same;
  logic            pl_fin_absent;
  logic            pl_takes;

  logic [2:0] cand_way;

  assign pn_scrub = c_scrub_unc;
  assign cand_way = cand[3:1];

  // The kinds of decision are registered ahead from the job's kind, which
  // holds from the read's take to the decision; in D1 they meet the
  // captured summary in one-hot cases, which select the plan's fields.
  logic m_scrub;
  logic m_scrub_plan;
  logic m_keyed;
  logic m_del;
  logic m_learn;
  logic m_host;
  logic m_gone;
  logic m_victim;
  logic m_retry;

  always_ff @(posedge clk) begin
    m_scrub  <= is_scrub;
    // a copy for the scrub's own fields
    m_scrub_plan <= is_scrub;
    m_keyed  <= keyed;
    m_del    <= keyed && k_host && hop_delete;
    m_learn  <= keyed && k_learn;
    m_host   <= keyed && k_host;
    m_gone   <= keyed && k_host && (hop_delete || hop_update);
    m_victim <= !keyed && is_victim;
    m_retry  <= !keyed && !is_victim;
  end

  logic base;
  logic same;
  logic cs_unc;
  logic cs_del;
  logic cs_update;
  logic cs_hit;
  logic cs_insert;
  logic cs_over;
  logic cs_vfree;
  logic cs_vplace;
  logic cs_unpark;
  logic cs_best;

  assign base      = !m_scrub && !c_unc_some;
  assign same      = (m_learn && (c_entry[77] || c_same_attr)) || (m_host && c_same_all);
  assign cs_unc    = !m_scrub_plan && c_unc_copy;
  assign cs_hit    = base && m_keyed && c_hit_any;
  assign cs_del    = cs_hit && m_del;
  assign cs_update = cs_hit && !m_del && !same;
  assign cs_insert = base && m_keyed && !c_hit_any && !m_gone && c_free_any;
  assign cs_over   = base && m_keyed && !c_hit_any && !m_gone && !c_free_any;
  assign cs_vfree  = base && m_victim && c_free_any;
  assign cs_vplace = base && m_victim && !c_free_any;
  assign cs_unpark = base && m_retry && c_free_any && !c_hit_any;
  assign cs_best   = cs_insert || cs_vfree || cs_unpark;

  always_comb begin
    pn_st        = S_FREE;
    pn_rk        = rk;
    pn_scrub_raw = scrub_raw;
    pn_scrub_two = scrub_two;
    pn_way       = p_way;
    pn_op        = p_op;
    pn_slot      = p_slot;
    pn_rec       = p_rec;
    pn_src       = base ? SRC_JOB : p_src;
    pn_index     = p_index;
    pn_place     = cs_vplace;
    pn_unvictim  = cs_vfree || cs_vplace;
    pn_keep      = 1'b0;
    pn_unstash   = cs_unpark;
    pn_host      = base && k_host;
    pn_status    = cs_over ? ST_OVER : ST_DONE;
    pn_next      = N_CLOSE;
    pn_grant     = cs_over;

    if (cs_del || cs_update || cs_best || cs_over || cs_vplace)
      pn_st = S_WR_WANT;

    if (m_scrub_plan) begin
      pn_op        = 2'd3;
      pn_way       = scrub_way;
      pn_slot      = (pn_scrub != 2'b00) ? !pn_scrub[0] : !scrub_seen;
      pn_rec       = (pn_scrub != 2'b00) ? {1'b1, 1'b0, T_DELETE} : 5'd0;
      pn_keep      = (pn_scrub[0] == scrub_seen) && !c_entry[76];
      pn_scrub_raw = c_entry[76];
      pn_src       = SRC_ZERO;
      pn_next      = N_SCRUB;
      pn_scrub_two = pn_scrub == 2'b11;
      pn_st        = S_WR_WANT;
    end

    if (cs_unc) begin
      pn_rk = R_SCRUB;
      pn_st = S_RD_WANT;
    end

    if (cs_hit) begin
      pn_way  = c_hit_way;
      pn_slot = c_hit_slot;
    end

    if (cs_best) begin
      pn_way  = c_best_way;
      pn_slot = c_best_slot;
    end

    if (cs_vplace) begin
      pn_way  = cand_way;
      pn_slot = cand[0];
      pn_next = (moves == 3'd7) ? N_PARK : N_VICTIM;
    end

    if (cs_over) begin
      pn_way   = 3'd0;
      pn_slot  = 1'b0;
      pn_index = 4'd0;
    end

    if (cs_unpark)
      pn_index = where[3:0];

    if (cs_del) begin
      pn_op  = 2'd2;
      pn_src = SRC_READ;
    end

    if (cs_update || cs_best || cs_vplace)
      pn_op = 2'd1;

    if (cs_over)
      pn_op = 2'd0;

    if (cs_del)
      pn_rec = {1'b1, 1'b0, T_DELETE};
    if (cs_update)
      pn_rec = {1'b1, 1'b0, T_UPDATE};
    if (cs_insert)
      pn_rec = {1'b1, 1'b0, T_INSERT};
    if (cs_over)
      pn_rec = {1'b1, 1'b0, T_OVERFLOW};
    if (cs_vfree || cs_vplace)
      pn_rec = {1'b1, 1'b0, T_MOVE};
    if (cs_unpark)
      pn_rec = {1'b1, 1'b0, T_UNPARK};
  end

  always_ff @(posedge clk) begin
    pl_st        <= pn_st;
    pl_rk        <= pn_rk;
    pl_scrub_raw <= pn_scrub_raw;
    pl_scrub_two <= pn_scrub_two;
    pl_way       <= pn_way;
    pl_op        <= pn_op;
    pl_slot      <= pn_slot;
    pl_rec       <= pn_rec;
    pl_src       <= pn_src;
    pl_index     <= pn_index;
    pl_place     <= pn_place;
    pl_unvictim  <= pn_unvictim;
    pl_keep      <= pn_keep;
    pl_unstash   <= pn_unstash;
    pl_host      <= pn_host;
    pl_status    <= pn_status;
    pl_next      <= pn_next;
    pl_grant     <= pn_grant;
    pl_takes     <= pn_st[I_WR_WANT] && ((pn_next == N_VICTIM) || (pn_next == N_PARK));
    // host commands that end here without a write
    pl_fin_same   <= cs_hit && m_host && !m_del && c_same_all;
    pl_fin_absent <= base && m_gone && !c_hit_any;
  end

  // The plan is taken in D2 unless the job replays or ends a slot read. The
  // test is made in four copies from copies of its flags: the plan's fields,
  // its flags, the next state, and the loads of the write's sources.
  logic [3:0] d2_at;
  logic [3:0] d2_slot;
  logic [3:0] d2_conflict;
  logic [3:0] d2_stale;
  logic [3:0] d2_keyed;
  logic [3:0] d2_collide;
  logic [3:0] d2_use;
  logic       d2_grant;

  for (genvar k = 0; k < 4; k++) begin : g_d2_conflict
    assign d2_conflict[k] = d2_many[k] || (d2_clash[k] != 8'd0);
  end

  assign d2_use   = d2_at & ~d2_slot & ~d2_conflict & ~d2_stale & ~(d2_keyed & d2_collide);
  assign d2_grant = pl_grant && !stash_full;

  assign room_watch = (st[I_D1] && cs_over) || (at_d2 && pl_grant) || at_grant
                   || p_over || (p_place && keyed_wr);

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic [ST_N-1:0]  nx_st;
  logic [1:0]       nx_kind;
  logic [2:0]       nx_hop;
  logic             nx_origin_valid;
  logic [2:0]       nx_origin_way;
  logic [2:0]       nx_moves;
  logic             nx_vidx;
  logic             nx_chain_own;
  logic             nx_chain_queued;
  logic [1:0]       nx_rk;
  logic             nx_replay;
  logic             nx_scrub_two;
  logic             nx_scrub_raw;
  logic             nx_stale;
  logic             nx_collide;

  logic [2:0]       nx_p_way;
  logic [1:0]       nx_p_op;
  logic             nx_p_slot;
  logic [4:0]       nx_p_rec;
  logic [1:0]       nx_p_src;
  logic [3:0]       nx_p_index;
  logic             nx_p_place;
  logic             nx_p_unvictim;
  logic             nx_p_park;
  logic             nx_p_keep;
  logic             nx_p_unstash;
  logic             nx_p_update;
  logic             nx_p_host;
  logic [2:0]       nx_p_status;
  logic [1:0]       nx_p_next;


  assign chain_req = at_grant && !chain_valid;

  logic alloc_rd;
  logic stash_end;
  logic chain_back;
  logic wr_done;
  logic wr_again;

  assign alloc_rd   = ((alloc_kind == K_HOST) && (alloc_op == H_READ)) || (alloc_kind == K_RETRY);
  assign stash_end  = (k_learn && stash_same_attr) || (k_host && stash_same_all);
  assign chain_back = !chain_valid && (!chain_queued || chain_turn);
  assign wr_done    = in_wr && wr_taken;
  assign wr_again   = in_wr && !wr_taken && abandon;

  always_comb begin
    nx_kind         = kind;
    nx_hop          = hop;
    nx_origin_valid = origin_valid;
    nx_origin_way   = origin_way;
    nx_moves        = moves;
    nx_vidx         = vidx;
    nx_chain_own    = chain_own;
    nx_chain_queued = chain_queued;
    nx_rk           = rk;
    nx_replay       = replay;
    nx_scrub_two    = scrub_two;
    nx_scrub_raw    = scrub_raw;
    nx_stale        = in_watch ? stale_now : stale;
    nx_collide      = collide_now;

    nx_p_way      = p_way;
    nx_p_op       = p_op;
    nx_p_slot     = p_slot;
    nx_p_rec      = p_rec;
    nx_p_src      = p_src;
    nx_p_index    = p_index;
    nx_p_place    = 1'b0;
    nx_p_unvictim = 1'b0;
    nx_p_park     = 1'b0;
    nx_p_keep     = 1'b0;
    nx_p_unstash  = 1'b0;
    nx_p_update   = 1'b0;
    nx_p_host     = 1'b0;
    nx_p_status   = ST_DONE;
    nx_p_next     = N_CLOSE;

    // plan flags are kept while the write waits
    if (in_wr_keep) begin
      nx_p_place    = p_place;
      nx_p_unvictim = p_unvictim;
      nx_p_park     = p_park;
      nx_p_keep     = p_keep;
      nx_p_unstash  = p_unstash;
      nx_p_update   = p_update;
      nx_p_host     = p_host;
      nx_p_status   = p_status;
      nx_p_next     = p_next;
    end

    // states one-hot: each branch tests its own bit

    // A free context takes the staged work's kind in every cycle, since
    // nothing reads it before the context starts.
    if (free_copy[8]) begin
      nx_collide      = 1'b0;
      nx_kind         = alloc_kind;
      nx_hop          = alloc_op;
      nx_origin_valid = 1'b0;
      nx_moves        = 3'd0;
      nx_replay       = 1'b0;
      nx_scrub_two    = 1'b0;
      nx_rk           = ((alloc_kind == K_HOST) && (alloc_op == H_READ)) ? R_SLOT : R_JOB;
      if (alloc)
        nx_chain_own = 1'b0;
    end

    if (st[I_START] && probe_grant)
      nx_collide = vb_hit;

    if (st[I_PROBE] && probe_done[1] && !probe_victim) begin
      if (probe_stash) begin
        nx_p_op     = 2'd0;
        nx_p_way    = probe_way;
        nx_p_slot   = 1'b0;
        nx_p_index  = probe_index;
        nx_p_src    = SRC_JOB;
        nx_p_host   = k_host;
        nx_p_status = ST_DONE;
        if (k_host && hop_delete) begin
          nx_p_rec     = {1'b1, 1'b1, T_DELETE};
          nx_p_unstash = 1'b1;
        end
      end else begin
        nx_rk = R_JOB;
      end
    end

    // A key found in the stash is compared with the stash copy a cycle
    // after the probe, from registered compares.
    if (st[I_STASH]) begin
      nx_p_host = k_host;
      if (!stash_end) begin
        nx_p_rec    = {1'b1, 1'b1, T_UPDATE};
        nx_p_update = 1'b1;
      end
    end

    // the decision after the read, planned in D1; the plan's fields are
    // loaded beside the next state, below
    if (at_d2) begin
      nx_replay = 1'b1;
      if (d2_use[2]) begin
        nx_rk        = pl_rk;
        nx_scrub_raw = pl_scrub_raw;
        nx_scrub_two = pl_scrub_two;
      end else if (!rk_slot) begin
        nx_rk = R_JOB;
      end
    end

    if (in_wr) begin
      if (wr_taken) begin
        case (p_next)
          N_VICTIM: begin
            nx_chain_queued = 1'b0;
            nx_kind         = K_VICTIM;
            nx_origin_valid = 1'b1;
            nx_origin_way   = p_way;
            nx_vidx         = wr_new_victim;
            nx_moves        = is_victim ? moves + 3'd1 : 3'd0;
            nx_rk           = R_JOB;
            nx_replay       = 1'b0;
          end
          N_PARK: begin
            nx_vidx     = wr_new_victim;
            nx_p_op     = 2'd0;
            nx_p_slot   = 1'b0;
            nx_p_rec    = {1'b1, 1'b1, T_PARK};
            nx_p_src    = SRC_JOB;
            nx_p_place  = 1'b0;
            nx_p_unvictim = 1'b0;
            nx_p_park   = 1'b1;
            nx_p_host   = 1'b0;
            nx_p_next   = N_CLOSE;
          end
          N_SCRUB: begin
            if (scrub_two) begin
              nx_p_op      = 2'd0;
              nx_p_slot    = 1'b1;
              nx_p_rec     = {1'b1, 1'b0, T_DELETE};
              nx_p_keep    = !scrub_seen && !scrub_raw;
              nx_scrub_two = 1'b0;
            end else begin
              nx_rk = R_JOB;
            end
          end
          default: ;
        endcase
      end else if (abandon) begin
        nx_rk     = R_JOB;
        nx_replay = 1'b1;
      end
    end

  end

  // next state, one sum of terms per state bit
  always_comb begin
    nx_st = '0;

    nx_st[I_FREE] = (st[I_FREE] && !alloc)
                 || (st[I_STASH] && stash_end)
                 || (at_d2 && !d2_use[2] && rk_slot)
                 || (at_d2 && d2_use[2] && pl_st[I_FREE])
                 || (wr_done && (p_next == N_CLOSE));

    nx_st[I_START] = (st[I_FREE] && alloc && !alloc_rd)
                  || (st[I_START] && !probe_grant)
                  || (st[I_PROBE] && probe_done[0] && probe_victim && (!chain_valid || chain_own))
                  || (st[I_CHAIN] && chain_back)
                  || (at_d2 && !d2_use[2] && !rk_slot && keyed)
                  || (wr_done && (p_next == N_SCRUB) && !scrub_two && keyed_end)
                  || (wr_again && keyed_end);

    nx_st[I_PROBE] = (st[I_START] && probe_grant)
                  || (st[I_PROBE] && !probe_done[0]);

    nx_st[I_STASH] = st[I_PROBE] && probe_done[0] && !probe_victim && probe_stash
                  && !(k_host && hop_delete);

    nx_st[I_RD_WANT] = (st[I_FREE] && alloc && alloc_rd)
                    || (st[I_PROBE] && probe_done[0] && !probe_victim && !probe_stash)
                    || (st[I_RD_WANT] && !rd_taken[0])
                    || (at_d2 && !d2_use[2] && !rk_slot && !keyed)
                    || (at_d2 && d2_use[2] && pl_st[I_RD_WANT])
                    || (wr_done && (p_next == N_VICTIM))
                    || (wr_done && (p_next == N_SCRUB) && !scrub_two && !keyed_end)
                    || (wr_again && !keyed_end);

    nx_st[I_RD_WAIT] = (st[I_RD_WANT] && rd_taken[0])
                    || (st[I_RD_WAIT] && !cap);

    nx_st[I_D1] = st[I_RD_WAIT] && cap;

    nx_st[I_D2] = st[I_D1];

    nx_st[I_WR_WANT] = (st[I_PROBE] && probe_done[0] && !probe_victim && probe_stash
                        && k_host && hop_delete)
                    || (st[I_STASH] && !stash_end)
                    || (at_d2 && d2_use[2] && !d2_grant && pl_st[I_WR_WANT])
                    || (in_wr && !wr_taken && !abandon)
                    || (wr_done && (p_next == N_PARK))
                    || (wr_done && (p_next == N_SCRUB) && scrub_two);

    nx_st[I_CHAIN] = (st[I_PROBE] && probe_done[0] && probe_victim && chain_valid && !chain_own)
                  || (st[I_CHAIN] && !chain_back);

    nx_st[I_GRANT] = (at_d2 && d2_use[2] && d2_grant)
                  || st[I_GRANT];
  end

  assign closing    = !st[I_FREE] && nx_st[I_FREE];

  // A job keeps the chain from its grant until it closes, also when it gives
  // up a write and decides again, so that the jobs queued behind it keep
  // their order.
  assign chain_release = chain_own && closing;

  // A displacement asks for the chain in the cycle after the decision, so
  // that the jobs' requests meet in the arbiter from registers. The answer
  // arrives late, so it selects the job's next values after all the rest.
  logic grant_ok;
  logic grant_now;
  logic queue_now;

  assign grant_ok  = chain_own || (!chain_valid && chain_grant);
  assign grant_now = at_grant && grant_ok;
  assign queue_now = at_grant && !grant_ok;

  // Host command ends without a write, worked out beside the next state: a
  // slot read, or an INSERT or UPDATE that changes nothing, or an UPDATE or
  // DELETE of an absent key.
  logic d2_plain;
  logic fin_probe_same;
  logic fin_slot;
  logic fin_same;
  logic fin_absent;

  assign d2_plain       = at_d2 && !rk_slot && !d_conflict && !stale && !(keyed_fin && collide);
  assign fin_probe_same = at_stash && k_host && stash_same_all;
  assign fin_slot       = at_d2 && rk_slot;
  assign fin_same       = d2_plain && pl_fin_same;
  assign fin_absent     = d2_plain && pl_fin_absent;
  assign hc_fin         = fin_probe_same || fin_slot || fin_same || fin_absent;
  assign hc_stat        = fin_absent ? ST_ABSENT : (fin_probe_same || fin_same) ? ST_SAME : ST_DONE;

  // the addressed slot's flags, registered in D1 for the result in D2
  logic res_unc;
  logic res_cor;

  always_ff @(posedge clk) begin
    res_unc <= c_unc[where[13:11]][where[10]];
    res_cor <= c_cor[where[13:11]][where[10]];
  end

  // slot read result, valid with hc_fin of a slot read and picked by its copies
  assign hc_res     = {where[13:11], res_unc, res_cor, c_entry[76], c_entry[77], c_entry[75:0]};
  assign hc_res_sel = res_copy;
  assign chain_wait = chain_queued;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st           <= S_FREE;
      chain_own    <= 1'b0;
      chain_queued <= 1'b0;
      stale     <= 1'b0;
      collide   <= 1'b0;
      d2_at      <= 4'd0;
      d2_stale   <= 4'd0;
      d2_collide <= 4'd0;
      busy       <= 1'b0;
      probe_req  <= 2'b00;
      rd_req     <= 2'b00;
      in_watch   <= 1'b0;
      in_wr      <= 1'b0;
      at_d2      <= 1'b0;
      at_grant   <= 1'b0;
      at_grant_plan <= 1'b0;
      at_grant_src  <= 1'b0;
      in_wr_keep <= 1'b0;
      at_probe   <= 1'b0;
      at_stash   <= 1'b0;

      takes_copy <= 7'd0;
      in_wr_req  <= 1'b0;
      in_wr_req_copy <= 1'b0;
      stale_copy     <= 1'b0;
      collide_copy   <= 1'b0;
    end else begin
      st           <= grant_now ? S_WR_WANT : queue_now ? S_CHAIN : nx_st;
      busy       <= !nx_st[I_FREE];
      probe_req  <= {2{nx_st[I_START]}};
      rd_req     <= {2{nx_st[I_RD_WANT]}};
      in_watch   <= at_grant ? grant_ok
                  : nx_st[I_D1] || nx_st[I_D2] || nx_st[I_WR_WANT] || nx_st[I_GRANT];
      in_wr      <= at_grant ? grant_ok : nx_st[I_WR_WANT];
      at_d2      <= nx_st[I_D2];
      at_grant   <= !at_grant && nx_st[I_GRANT];
      at_grant_plan <= !at_grant && nx_st[I_GRANT];
      at_grant_src  <= !at_grant && nx_st[I_GRANT];
      in_wr_keep <= at_grant ? grant_ok : nx_st[I_WR_WANT];
      at_probe   <= nx_st[I_PROBE];
      at_stash   <= nx_st[I_STASH];

      // Only the plan and the grant start a write that takes a new key; the
      // flag then holds while the write waits. It may stay set for a cycle
      // after the write is taken, when no write of the job can be taken.
      takes_copy <= {7{at_grant ? grant_ok
                     : d2_use[3] ? pl_takes
                     : in_wr_keep && takes_copy[0]}};
      in_wr_req  <= at_grant ? grant_ok : nx_st[I_WR_WANT];
      in_wr_req_copy <= at_grant ? grant_ok : nx_st[I_WR_WANT];
      stale_copy     <= rd_taken[0] ? 1'b0 : nx_stale;
      collide_copy   <= nx_collide;
      chain_own    <= grant_now || (nx_chain_own && !closing);
      chain_queued <= queue_now || (nx_chain_queued && !nx_st[I_FREE]);
      stale     <= rd_taken[0] ? 1'b0 : nx_stale;
      collide   <= nx_collide;
      d2_at      <= {4{nx_st[I_D2]}};
      d2_stale   <= {4{rd_taken[0] ? 1'b0 : nx_stale}};
      d2_collide <= {4{nx_collide}};
    end
  end

  always_ff @(posedge clk) begin
    kind         <= nx_kind;
    keyed        <= !nx_kind[1];
    d2_keyed     <= {4{!nx_kind[1]}};
    d2_slot      <= {4{nx_rk[1]}};
    keyed_vb     <= !nx_kind[1];
    keyed_fin    <= !nx_kind[1];
    keyed_end    <= !nx_kind[1];
    is_victim    <= nx_kind == K_VICTIM;
    // the read kinds are one bit each (scrub, slot), and the learn and host
    // kinds the two below K_VICTIM
    is_scrub     <= nx_rk[0];
    rk_job       <= nx_rk == R_JOB;
    rk_slot      <= nx_rk[1];
    keyed_wr     <= !nx_kind[1];
    keyed_wr_copy <= !nx_kind[1];
    rd_prio      <= {2{(nx_kind == K_VICTIM) || nx_rk[0],
                       (nx_kind == K_VICTIM) || (!nx_rk[0] && nx_replay)}};
    rd_scrub     <= nx_rk[0];
    rd_direct    <= {2{nx_rk != R_JOB}};
    rd_slot      <= nx_rk[1];
    k_host       <= nx_kind == K_HOST;
    k_learn      <= nx_kind == K_LEARN;
    hop_delete   <= nx_hop == H_DELETE;
    hop_update   <= nx_hop == H_UPDATE;
    hop          <= nx_hop;
    origin_valid <= nx_origin_valid;
    // ways open to a placement: all but the one a victim just left
    allowed      <= nx_origin_valid ? ~(8'd1 << nx_origin_way) : 8'hFF;
    origin_way   <= nx_origin_way;
    moves        <= nx_moves;
    vidx         <= nx_vidx;
    rk           <= nx_rk;
    replay       <= nx_replay;
    scrub_two    <= nx_scrub_two;
    scrub_raw    <= nx_scrub_raw;

    // A job that asks for the chain plans the displacing write whether or
    // not it gets the chain: without it the job waits and decides again
    // before it writes.
    p_way      <= at_grant_plan ? cand_way : d2_use[0] ? pl_way : nx_p_way;
    // the way again, for the pairing of the two write offers
    pair_way   <= at_grant_src ? cand_way : d2_use[0] ? pl_way : nx_p_way;
    p_op       <= at_grant_plan ? 2'd1 : d2_use[0] ? pl_op : nx_p_op;
    // the table write flag again, for the abandon test
    p_table    <= at_grant_src || ((d2_use[1] ? pl_op : nx_p_op) != 2'd0);
    p_table_copy <= at_grant_src || ((d2_use[1] ? pl_op : nx_p_op) != 2'd0);
    p_slot     <= at_grant_plan ? cand[0] : d2_use[0] ? pl_slot : nx_p_slot;
    p_rec      <= at_grant_plan ? {1'b1, 1'b0, T_INSERT} : d2_use[0] ? pl_rec : nx_p_rec;
    p_src      <= at_grant_plan ? SRC_JOB : d2_use[0] ? pl_src : nx_p_src;
    p_index    <= (d2_use[1] && !d2_grant) ? pl_index : nx_p_index;
    p_place    <= at_grant_plan || (d2_use[1] ? pl_place : nx_p_place);
    p_unvictim <= d2_use[1] ? pl_unvictim : nx_p_unvictim;
    p_park     <= nx_p_park;
    p_keep     <= d2_use[1] ? pl_keep : nx_p_keep;
    p_unstash  <= d2_use[1] ? pl_unstash : nx_p_unstash;
    p_update   <= nx_p_update;
    p_host     <= at_grant_plan ? k_host : d2_use[1] ? pl_host : nx_p_host;
    p_status   <= d2_use[1] ? pl_status : nx_p_status;
    p_next     <= at_grant_plan ? N_VICTIM : d2_use[1] ? pl_next : nx_p_next;
  end

  // A free context loads the staged work in every cycle, since nothing reads
  // its key or data before it starts. A chain step takes the entry that it
  // read as its new key when its write is taken.
  logic [6:0] entry_copy;
  logic       probe_copy;

  assign entry_copy = wr_taken_copy & takes_copy;
  // a host delete of a parked key records the stash copy's data
  assign probe_copy = at_probe && probe_done[1] && !probe_victim && probe_stash
                   && k_host && hop_delete;

  // key and data gate
  logic fields_clk;
  logic where_clk;

  // The copies of the free flag are equal, so copy 0 stands for all of
  // them, and entry_copy likewise.
  fdb_clock_gate u_gate_fields (
    .clk         (clk),
    .enable      (free_copy[0] || entry_copy[0] || probe_copy),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  fdb_clock_gate u_gate_where (
    .clk         (clk),
    .enable      (free_copy[7]),
    .test_enable (scan_en),
    .gated_clk   (where_clk)
  );

  for (genvar r = 0; r < 6; r++) begin : g_key
    always_ff @(posedge fields_clk) begin
      if (free_copy[r])
        key[r*10 +: 10] <= alloc_key[r*10 +: 10];
      else if (entry_copy[r])
        key[r*10 +: 10] <= c_entry[r*10 +: 10];
    end
  end

  always_ff @(posedge where_clk) begin
    if (free_copy[7])
      where <= alloc_where;
  end

  // the data in two halves, from their own copies of the free state
  always_ff @(posedge fields_clk) begin
    if (free_copy[6])
      data[8:0] <= alloc_data[8:0];
    else if (entry_copy[6])
      data[8:0] <= e_data[8:0];
    else if (probe_copy)
      data[8:0] <= probe_data[8:0];
    if (free_copy[9])
      data[16:9] <= alloc_data[16:9];
    else if (entry_copy[6])
      data[16:9] <= e_data[16:9];
    else if (probe_copy)
      data[16:9] <= probe_data[16:9];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_copy <= 10'h3FF;
      res_copy  <= 4'd0;
    end else begin
      free_copy <= {10{nx_st[I_FREE]}};
      res_copy  <= {4{st[I_D1] && rk_slot}};
    end
  end

  always_ff @(posedge clk) begin
    src_read <= {4{!at_grant_src && ((d2_use[3] ? pl_src : nx_p_src) == SRC_READ)}};
    src_job  <= {4{at_grant_src || ((d2_use[3] ? pl_src : nx_p_src) == SRC_JOB)}};
  end

  // The damaged bucket to scrub is noted at every decision outside a scrub;
  // only a scrub, which follows such a decision, reads it. The note's enable
  // is registered from the next state.
  logic scrub_note;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scrub_note <= 1'b0;
    else
      scrub_note <= nx_st[I_D2] && !nx_rk[0];
  end

  logic scrub_clk;

  fdb_clock_gate u_gate_scrub (
    .clk         (clk),
    .enable      (scrub_note),
    .test_enable (scan_en),
    .gated_clk   (scrub_clk)
  );

  always_ff @(posedge scrub_clk) begin
    if (scrub_note) begin
      scrub_way    <= c_unc_way;
      scrub_seen   <= c_unc[c_unc_way][0];
      scrub_bucket <= c_bucket[c_unc_way];
    end
  end

  // the probe's stash copy against the job's data
  always_ff @(posedge clk) begin
    stash_same_attr <= probe_data[16] || (probe_data[15:0] == data[15:0]);
    stash_same_all  <= probe_data == data;
  end

  // read issue
  always_ff @(posedge clk) begin
    if (rd_taken[1])
      cand <= rd_cand;
  end

  // Writes taken since the read, as a thermometer, and the history slots
  // that they filled: the writes of the take cycle count as before the read.
  // Only the first nine matter. Both restart in the cycle after the take,
  // from that cycle's writes, since nothing reads them until the decision.
  logic taken_late;

  always_ff @(posedge clk) begin
    taken_late <= rd_taken[1];
  end

  always_ff @(posedge clk) begin
    if (taken_late)
      fresh <= hist_written;
    else
      fresh <= fresh | hist_written;
  end

  always_ff @(posedge clk) begin
    if (taken_late)
      after <= {7'd0, ev_valid[1] && ev_valid[0], ev_valid != 2'b00};
    else if (ev_valid == 2'b11)
      after <= {after[6:0], 2'b11};
    else if (ev_valid != 2'b00)
      after <= {after[7:0], 1'b1};
  end

  // Response capture, with the decision's flags: the lowest way that hit,
  // the placement among the allowed ways, the ways with an uncorrectable
  // slot, and the entry read against the job's data, which holds from before
  // the read until the decision.
  logic [16:0] cap_data;
  logic        capture_clk;

  assign cap_data = {cap_entry[77], cap_entry[75:60]};

  fdb_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (cap && st[I_RD_WAIT]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (cap && st[I_RD_WAIT]) begin
      c_hit_any   <= n_hit_any;
      c_hit_way   <= n_hit_way;
      c_hit_slot  <= n_hit_slot;
      c_free_any  <= n_free_any;
      c_best_way  <= n_best_way;
      c_best_slot <= n_best_slot;
      c_unc_way   <= n_unc_way;
      c_unc_some  <= cap_unc != '0;
      c_unc_copy  <= cap_unc != '0;
      // both {static, attr, dest}
      c_same_attr <= cap_data[15:0] == data[15:0];
      c_same_all  <= cap_data == data;
      c_unc    <= cap_unc;
      // the row of the bucket to scrub, noted at an earlier decision
      c_scrub_unc <= cap_unc[scrub_way];
      c_cor    <= cap_cor;
      c_bucket <= cap_bucket;
      c_entry  <= cap_entry;
      c_rows   <= rk_job   ? 8'hFF
                : is_scrub ? (8'd1 << scrub_way) : 8'd0;
    end
  end

endmodule
