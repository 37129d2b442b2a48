// ----------------------------------------------------------------------------
// fdb_engine.sv    Displacement engine: jobs, offers, side entries
// ----------------------------------------------------------------------------

module fdb_engine (
  // read offers
  output logic               rd0_valid,
  output logic [1:0]         rd0_op,
  output logic               rd0_dual,
  output logic [59:0]        rd0_key,
  output logic [1:0]         rd0_jid,
  output logic [16:0]        rd0_data,
  output logic [3:0]         rd0_cand,
  output logic [12:0]        rd0_where,

  output logic               rd1_valid,
  output logic [1:0]         rd1_op,
  output logic [59:0]        rd1_key,
  output logic [1:0]         rd1_jid,
  output logic [16:0]        rd1_data,
  output logic [3:0]         rd1_cand,
  output logic [12:0]        rd1_where,

  // write offers
  output logic               wr_valid,

  output logic               w0_valid,
  output logic [2:0]         w0_way,
  output logic [1:0]         w0_jid,
  output logic [1:0]         w0_op,
  output logic               w0_slot,
  output logic [4:0]         w0_rec,
  output logic [31:0]        w0_seq,
  output logic [16:0]        w0_inj,
  output logic [59:0]        w0_key,
  output logic [16:0]        w0_data,
  output logic [12:0]        w0_where,

  output logic               w1_valid,
  output logic [2:0]         w1_way,
  output logic [1:0]         w1_jid,
  output logic [1:0]         w1_op,
  output logic               w1_slot,
  output logic [4:0]         w1_rec,
  output logic [31:0]        w1_seq,
  output logic [16:0]        w1_inj,
  output logic [59:0]        w1_key,
  output logic [16:0]        w1_data,
  output logic [12:0]        w1_where,

  // takes
  input  logic               take_wr,
  input  logic               take_rd0,
  input  logic               take_rd0_lane,
  input  logic               take_rd1,

  // responses in MG0
  input  logic [7:0]         rsp_s_valid,
  input  logic [7:0]         rsp_s_hit,
  input  logic [7:0]         rsp_s_slot,
  input  logic [7:0][1:0]    rsp_s_free,
  input  logic [7:0][1:0]    rsp_s_unc,
  input  logic [7:0][1:0]    rsp_s_cor,
  input  logic [7:0][9:0]    rsp_s_bucket,
  input  logic [77:0]        rsp_s_hit_entry,
  input  logic [77:0]        rsp_s_other_entry,

  input  logic [7:0]         rsp_d_valid,
  input  logic [7:0]         rsp_d_hit,
  input  logic [7:0]         rsp_d_slot,
  input  logic [7:0][1:0]    rsp_d_free,
  input  logic [7:0][1:0]    rsp_d_unc,
  input  logic [7:0][1:0]    rsp_d_cor,
  input  logic [7:0][9:0]    rsp_d_bucket,
  input  logic [77:0]        rsp_d_hit_entry,
  input  logic [77:0]        rsp_d_other_entry,

  // side entries
  output logic [7:0]         stamp,
  output logic [17:0]        side_valid,
  output logic [17:0][59:0]  side_key,
  output logic [17:0][16:0]  side_data,
  output logic [17:0][7:0]   side_from,
  output logic [17:0]        side_settled,
  output logic [17:0][7:0]   side_until,
  output logic [17:0]        side_until_valid,

  // learn queue head
  input  logic               lq_valid,
  input  logic [59:0]        lq_key,
  input  logic [13:0]        lq_dest,
  input  logic [1:0]         lq_attr,
  output logic               lq_pop,

  // host commands
  input  logic               hc_go,
  input  logic [2:0]         hc_op,
  input  logic [59:0]        hc_key,
  input  logic [16:0]        hc_data,
  input  logic [13:0]        hc_where,
  output logic               hc_done,
  output logic [2:0]         hc_status,
  output logic [99:0]        hc_result,

  // error injection
  input  logic               inj_armed,
  input  logic [16:0]        inj_cfg,
  output logic               inj_taken,

  // status
  input  logic               init_done,
  output logic               engine_idle,
  output logic               stash_full,
  output logic [14:0]        entry_count,
  output logic [4:0]         stash_count,
  output logic [31:0]        seq_next,
  output logic [1:0]         ev_insert,
  output logic [1:0]         ev_update,
  output logic [1:0]         ev_move,
  output logic [1:0]         ev_park,
  output logic [1:0]         ev_unpark,
  output logic [1:0]         ev_delete,
  output logic [1:0]         ev_overflow,

  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en
);

  localparam int JOBS = 4;

  // A read taken in cycle t is in IN at the end of t and in MG0 at the end
  // of t + 8; its summary is registered at the end of t + 9. Takes are
  // registered once, so the tag passes nine more.
  localparam int RSP_DELAY = 9;

  localparam logic [1:0] K_LEARN  = 2'd0;
  localparam logic [1:0] K_HOST   = 2'd1;
  localparam logic [1:0] K_RETRY  = 2'd3;

  localparam logic [2:0] H_READ   = 3'd4;
  localparam logic [2:0] H_STASH  = 3'd5;

  localparam logic [2:0] ST_DONE  = 3'd1;
  localparam logic [2:0] ST_BAD   = 3'd7;

  // ==========================================================================
  // Stamp
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      stamp <= 8'd0;
    else
      stamp <= stamp + 8'd1;
  end

  // ==========================================================================
  // Job context signals
  // ==========================================================================

  logic [JOBS-1:0]        j_alloc;
  logic [JOBS-1:0]        j_busy;
  logic [JOBS-1:0]        j_closing;
  logic [JOBS-1:0][59:0]  j_key;

  logic [1:0][JOBS-1:0]   j_probe_req;
  logic [JOBS-1:0]        j_probe_grant;

  logic [1:0][JOBS-1:0]   j_rd_req;
  logic [1:0][JOBS-1:0][1:0] j_rd_prio;
  logic [1:0][JOBS-1:0]   j_rd_direct;
  logic [JOBS-1:0]        j_rd_dual;
  logic [JOBS-1:0][16:0]  j_rd_data;
  logic [JOBS-1:0][12:0]  j_rd_where;
  logic [JOBS-1:0][3:0]   j_rd_cand_fixed;
  logic [JOBS-1:0]        j_rd_skip;
  logic [JOBS-1:0][2:0]   j_rd_skip_way;
  logic [1:0][JOBS-1:0]   j_rd_taken;
  logic [JOBS-1:0][3:0]   j_rd_cand;

  logic [JOBS-1:0]        j_cap;
  logic [JOBS-1:0][221:0] j_cap_word;

  logic [JOBS-1:0]        j_chain_req;
  logic [JOBS-1:0]        j_chain_grant;
  logic [JOBS-1:0]        j_chain_turn;
  logic [JOBS-1:0]        j_chain_wait;
  logic [JOBS-1:0]        j_chain_release;

  logic [1:0][JOBS-1:0]   j_wr_req;
  logic [JOBS-1:0][2:0]   j_wr_way;
  logic [JOBS-1:0][2:0]   j_pair_way;
  logic [JOBS-1:0][1:0]   j_wr_op;
  logic [JOBS-1:0]        j_wr_slot;
  logic [JOBS-1:0][4:0]   j_wr_rec;
  logic [JOBS-1:0][59:0]  j_wr_key;
  logic [JOBS-1:0][16:0]  j_wr_data;
  logic [JOBS-1:0][3:0]   j_wr_index;
  logic [JOBS-1:0][9:0]   j_wr_bucket;
  logic [JOBS-1:0]        j_wr_place;
  logic [JOBS-1:0][59:0]  j_wr_vkey;
  logic [JOBS-1:0][16:0]  j_wr_vdata;
  logic [JOBS-1:0]        j_wr_unvictim;
  logic [JOBS-1:0]        j_wr_park;
  logic [JOBS-1:0]        j_wr_victim_index;
  logic [JOBS-1:0]        j_wr_keep;
  logic [JOBS-1:0]        j_wr_unstash;
  logic [JOBS-1:0]        j_wr_update;
  logic [JOBS-1:0]        j_wr_host;
  logic [JOBS-1:0][2:0]   j_wr_status;
  logic [JOBS-1:0][7:0][9:0] j_row_bucket;
  logic [JOBS-1:0][7:0]   j_row_mask;
  logic [JOBS-1:0]        j_wr_taken;

  logic [JOBS-1:0]        j_hc_fin;
  logic [JOBS-1:0][2:0]   j_hc_stat;
  logic [JOBS-1:0][3:0]   j_hc_res_sel;
  logic [JOBS-1:0][82:0]  j_hc_res;

  // ==========================================================================
  // Registered takes
  // ==========================================================================

  // The takes arrive late in the cycle, so only the offer valids use them
  // directly; everything else follows one cycle later, while the offers
  // still hold what was taken.
  logic       rtk0;
  logic       rtk0_lane;
  logic       rtk1;
  logic [1:0] tk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtk0      <= 1'b0;
      rtk0_lane <= 1'b0;
      rtk1      <= 1'b0;
      tk        <= 2'b00;
    end else begin
      rtk0      <= take_rd0;
      rtk0_lane <= take_rd0_lane;
      rtk1      <= take_rd1;
      tk        <= {take_wr && w1_valid, take_wr && w0_valid};
    end
  end

  // ==========================================================================
  // Side entries, write history
  // ==========================================================================

  logic        hc_pend;
  logic [2:0]  hc_op_q;
  logic [59:0] hc_key_q;
  logic [16:0] hc_data_q;
  logic [13:0] hc_where_q;

  logic [1:0]        sd_place;
  logic              victim_next;
  logic [1:0][59:0]  sd_place_key;
  logic [1:0][16:0]  sd_place_data;
  logic [1:0]        sd_unvictim;
  logic [1:0]        sd_park;
  logic              w0_park;
  logic [2:0]        park_victim;
  logic [1:0]        sd_victim_index;
  logic [1:0]        sd_unstash;
  logic [1:0]        sd_update;
  logic [1:0][3:0]   sd_index;
  logic [1:0][2:0]   sd_way;
  logic [1:0][16:0]  sd_data;
  logic              retry_set;
  logic              retry_clear;
  logic [3:0]        retry_clear_index;

  logic              probe_go;
  logic [59:0]       probe_key;
  logic [1:0]        probe_jid;
  logic [1:0][3:0]   probe_done;
  logic [3:0]        probe_victim;
  logic [3:0]        probe_stash;
  logic [3:0]        probe_index;
  logic [16:0]       probe_data;
  logic [2:0]        probe_way;

  logic              victim_ok;
  logic              stash_free_any;
  logic [3:0]        stash_free_index;
  logic              update_free;
  logic              retry_valid;
  logic [5:0]        retry_copy;
  logic [3:0]        retry_index;
  logic              retry_wait;
  logic [3:0]        stash_pend;
  logic              stash_pick;
  logic              read_host_next;
  logic [15:0]       read_host_hot;
  logic              read_valid;
  logic [59:0]       read_key;
  logic [16:0]       read_data;
  logic [2:0]        read_way;

  fdb_engine_side u_side (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .place             (sd_place),
    .place_index       (victim_next),
    .place_key         (sd_place_key),
    .place_data        (sd_place_data),
    .unvictim          (sd_unvictim),
    .park              (sd_park),
    .park_victim       (park_victim),
    .victim_index      (sd_victim_index),
    .unstash           (sd_unstash),
    .update            (sd_update),
    .index             (sd_index),
    .way               (sd_way),
    .new_data          (sd_data),
    .retry_set         (retry_set),
    .retry_clear       (retry_clear),
    .retry_clear_index (retry_clear_index),
    .probe_go          (probe_go),
    .probe_key         (probe_key),
    .probe_jid         (probe_jid),
    .probe_done        (probe_done),
    .probe_victim      (probe_victim),
    .probe_stash       (probe_stash),
    .probe_index       (probe_index),
    .probe_data        (probe_data),
    .probe_way         (probe_way),
    .victim_ok         (victim_ok),
    .stash_free_any    (stash_free_any),
    .stash_free_index  (stash_free_index),
    .update_free       (update_free),
    .stash_count       (stash_count),
    .stash_full        (stash_full),
    .retry_valid       (retry_valid),
    .retry_copy        (retry_copy),
    .retry_index       (retry_index),
    .retry_wait        (retry_wait),
    .read_host_next    (read_host_next),
    .read_host_hot     (read_host_hot),
    .read_valid        (read_valid),
    .read_key          (read_key),
    .read_data         (read_data),
    .read_way          (read_way),
    .side_valid        (side_valid),
    .side_key          (side_key),
    .side_data         (side_data),
    .side_from         (side_from),
    .side_settled      (side_settled),
    .side_until        (side_until),
    .side_until_valid  (side_until_valid)
  );

  logic [5:0]       take_hist;
  logic [5:0][1:0]  hist_table;
  logic [1:0][9:0]  ev_bucket;
  logic [7:0]                hist_valid;
  logic [JOBS-1:0][7:0][7:0] hist_hot;
  logic [7:0][9:0]           hist_bucket;
  logic [7:0]                hist_written;
  logic [JOBS-1:0][1:0][7:0] ev_hot;

  fdb_engine_hist u_hist (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .take         (take_hist),
    .offer_table  (hist_table),
    .ev_hot       (ev_hot),
    .ev_bucket    (ev_bucket),
    .hist_valid   (hist_valid),
    .hist_hot     (hist_hot),
    .hist_bucket  (hist_bucket),
    .hist_written (hist_written)
  );

  // ==========================================================================
  // Host command latch
  // ==========================================================================

  logic        hc_job_op;
  logic        hc_now;
  logic        hc_taken;

  // Job operations and stash reads are flagged as the command is latched.
  // The pending flag and these come again in copies: 0 to 5 for the staged
  // fields' selects, 6 for the stash read's select, and the pending flag
  // once more for the latch's loads.
  localparam int STG_SELS = 6;

  logic                hc_stash_op;
  logic [STG_SELS:0]   pend_copy;
  logic [5:0]          latch_copy;
  logic [STG_SELS:0]   job_copy;
  logic [STG_SELS:0]   stash_copy;

  always_ff @(posedge clk) begin
    if (!hc_pend) begin
      hc_job_op   <= (hc_op != 3'd0) && (hc_op <= H_READ);
      hc_stash_op <= hc_op == H_STASH;
    end
    for (int k = 0; k <= STG_SELS; k++)
      if (!pend_copy[k]) begin
        job_copy[k]   <= (hc_op != 3'd0) && (hc_op <= H_READ);
        stash_copy[k] <= hc_op == H_STASH;
      end
  end

  assign hc_now       = hc_pend && init_done && !hc_job_op;

  // one stash read port serves a host read and the retry pick
  // the stash read's select is registered in the side entries from these
  always_comb begin
    read_host_hot = '0;
    read_host_hot[hc_go ? hc_where[3:0] : hc_where_q[3:0]] = 1'b1;
  end

  assign read_host_next = hc_go ? (hc_op == H_STASH)
                        : (pend_copy[STG_SELS] && stash_copy[STG_SELS]
                           && !(pend_copy[STG_SELS] && init_done && !job_copy[STG_SELS]) && !hc_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hc_pend    <= 1'b0;
      pend_copy  <= '0;
      latch_copy <= '0;
    end else if (hc_go) begin
      hc_pend    <= 1'b1;
      pend_copy  <= '1;
      latch_copy <= '1;
    end else if (hc_now || hc_taken) begin
      hc_pend    <= 1'b0;
      pend_copy  <= '0;
      latch_copy <= '0;
    end
  end

  // The command fields follow the inputs until a command is pending, so that
  // the start pulse drives no wide load.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (!latch_copy[k])
        hc_key_q[15*k +: 15] <= hc_key[15*k +: 15];
    if (!latch_copy[4])
      hc_data_q <= hc_data;
    if (!latch_copy[5]) begin
      hc_op_q    <= hc_op;
      hc_where_q <= hc_where;
    end
  end

  // ==========================================================================
  // New work: host command, learn-queue head, stash retry
  // ==========================================================================

  // A source is staged, its key compared with the open jobs' keys, and then
  // given a free context; keys therefore never meet in one cycle.
  localparam logic [1:0] G_IDLE    = 2'd0;
  localparam logic [1:0] G_LOADED  = 2'd1;
  localparam logic [1:0] G_CHECKED = 2'd2;

  localparam logic [1:0] SRC_HOST  = 2'd0;
  localparam logic [1:0] SRC_LEARN = 2'd1;
  localparam logic [1:0] SRC_RETRY = 2'd2;

  logic [1:0]  stg_state;
  logic [1:0]  stg_src;
  logic [1:0]  stg_kind;
  logic [2:0]  stg_op;
  logic [59:0] stg_key;
  logic [16:0] stg_data;
  logic [13:0] stg_where;
  logic        stg_keyed;
  logic        stg_clash;
  logic        stg_passed;
  logic [2:0]  clashed;
  logic        stg_hold;

  logic            free_any;
  logic [1:0]      free_jid;
  logic            pick_host;
  logic            pick_learn;
  logic            pick_retry;
  logic            accept;
  logic [JOBS-1:0] clash_job;
  logic            vb_valid;
  logic [JOBS-1:0] closed;

  always_comb begin
    free_jid = 2'd0;
    for (int c = JOBS - 1; c >= 0; c--)
      if (!j_busy[c])
        free_jid = 2'(c);
  end

  assign free_any   = j_busy != 4'hF;
  // A parked entry flagged by a delete is retried ahead of new work, so that
  // the freed slot is offered to it first.
  assign pick_host  = hc_pend && hc_job_op && !clashed[0];
  assign pick_retry = retry_valid && !clashed[2] && !stash_pick;
  assign pick_learn = lq_valid && !clashed[1];

  // the same picks for the staged fields, from copies of their flags: the
  // key by quarters, the data, the place
  logic [STG_SELS-1:0][2:0] clashed_copy;
  logic [STG_SELS-1:0]      sel_host;
  logic [STG_SELS-1:0]      sel_retry;

  for (genvar k = 0; k < STG_SELS; k++) begin : g_sel
    assign sel_host[k]  = pend_copy[k] && job_copy[k] && !clashed_copy[k][0];
    assign sel_retry[k] = retry_copy[k] && !clashed_copy[k][2] && !(pend_copy[k] && stash_copy[k]);
  end

  // A retry copies the stash entry when it is staged, so it waits until a
  // stash update that was just taken has reached the entry. The other
  // sources wait with it, to keep the retry ahead of them.
  assign stg_hold   = retry_valid && (!update_free || (sd_update != 2'b00));
  assign accept     = (stg_state == G_CHECKED) && !stg_clash && free_any;

  // A slot read carries the command key without using it, and the key may
  // never have been written, so its job takes no part in the compare.
  for (genvar c = 0; c < JOBS; c++) begin : g_clash
    assign clash_job[c] = j_busy[c] && !(j_rd_direct[0][c] && !j_rd_dual[c]) && (j_key[c] == stg_key);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      closed <= 4'd0;
    else
      closed <= j_closing;
  end

  // the stage is idle again, in copies for the loads of the staged fields
  logic       stg_go;
  logic [6:0] stg_idle;

  assign stg_go = (stg_state == G_IDLE) && init_done && free_any && !stg_hold
               && (pick_host || pick_learn || pick_retry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_state <= G_IDLE;
      stg_idle   <= 7'h7F;
      stg_clash  <= 1'b0;
      stg_passed <= 1'b0;
      clashed    <= 3'd0;
      clashed_copy <= '0;
    end else begin
      stg_idle <= {7{((stg_state == G_IDLE) && !stg_go) || (stg_state == G_CHECKED)
                     || (stg_state == 2'd3)}};
      case (stg_state)
        G_IDLE: begin
          if (stg_go)
            stg_state <= G_LOADED;
        end
        G_LOADED: begin
          stg_clash  <= stg_keyed && (clash_job != 4'd0);
          stg_passed <= (closed != 4'd0) || vb_valid;
          stg_state  <= G_CHECKED;
        end
        default: begin
          stg_state <= G_IDLE;
        end
      endcase

      // A clash is remembered only if no job has closed since the compare;
      // a source that clashed waits for the next closing.
      // The closings are registered, so a clash is cleared a cycle after
      // the job that caused it has closed.
      if ((closed != 4'd0) || vb_valid) begin
        clashed      <= 3'd0;
        clashed_copy <= '0;
      end else if ((stg_state == G_CHECKED) && stg_clash && !stg_passed) begin
        clashed[stg_src] <= 1'b1;
        for (int k = 0; k < STG_SELS; k++)
          clashed_copy[k][stg_src] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++)
      if (stg_idle[r])
        stg_key[r*15 +: 15] <= sel_retry[r] ? read_key[r*15 +: 15]
                             : sel_host[r]  ? hc_key_q[r*15 +: 15] : lq_key[r*15 +: 15];
    if (stg_idle[4])
      stg_data <= sel_retry[4] ? read_data : sel_host[4] ? hc_data_q : {1'b0, lq_attr, lq_dest};
    if (stg_idle[5])
      stg_where <= sel_retry[5] ? {10'd0, retry_index} : sel_host[5] ? hc_where_q : 14'd0;
    if (stg_idle[6]) begin
      if (pick_retry) begin
        stg_src   <= SRC_RETRY;
        stg_kind  <= K_RETRY;
        stg_op    <= 3'd0;
        stg_keyed <= 1'b1;
      end else if (pick_host) begin
        stg_src   <= SRC_HOST;
        stg_kind  <= K_HOST;
        stg_op    <= hc_op_q;
        stg_keyed <= hc_op_q != H_READ;
      end else begin
        stg_src   <= SRC_LEARN;
        stg_kind  <= K_LEARN;
        stg_op    <= 3'd0;
        stg_keyed <= 1'b1;
      end
    end
  end

  assign lq_pop            = accept && (stg_src == SRC_LEARN);
  assign hc_taken          = accept && (stg_src == SRC_HOST);
  assign retry_clear       = accept && (stg_src == SRC_RETRY);
  assign retry_clear_index = stg_where[3:0];

  for (genvar c = 0; c < JOBS; c++) begin : g_alloc
    assign j_alloc[c] = accept && (free_jid == 2'(c));
  end

  // ==========================================================================
  // Key probe and chain token
  // ==========================================================================

  logic       chain_valid;
  logic [1:0]      probe_pick;
  logic [JOBS-1:0] probe_hot;

  // the grant from one copy of the requests, the key's select from the other
  always_comb begin
    probe_pick = 2'd0;
    for (int c = JOBS - 1; c >= 0; c--)
      if (j_probe_req[0][c])
        probe_pick = 2'(c);
  end

  always_comb begin
    probe_hot = '0;
    for (int c = JOBS - 1; c >= 0; c--)
      if (j_probe_req[1][c])
        probe_hot = 4'd1 << c;
  end

  assign probe_go  = j_probe_req[0] != 4'd0;
  assign probe_jid = probe_pick;

  always_comb begin
    probe_key = '0;
    for (int c = 0; c < JOBS; c++)
      probe_key = probe_key | ({60{probe_hot[c]}} & j_key[c]);
  end

  // Jobs that found the chain taken queue for it in the order in which they
  // started to wait, and only the head of the queue may take it next. A job
  // that never waited comes after every queued one.
  logic [JOBS-1:0]           wait_q;
  logic [JOBS-1:0]           wait_rise;
  logic [JOBS-1:0][JOBS-1:0] wait_older;
  logic [JOBS-1:0]           chain_free_req;

  assign wait_rise = j_chain_wait & ~wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q     <= '0;
      wait_older <= '0;
    end else begin
      wait_q <= j_chain_wait;
      for (int a = 0; a < JOBS; a++)
        for (int b = 0; b < JOBS; b++)
          if (a != b) begin
            if (wait_rise[a] && wait_rise[b])
              wait_older[a][b] <= a < b;
            else if (wait_rise[a])
              wait_older[a][b] <= 1'b0;
            else if (wait_rise[b])
              wait_older[a][b] <= 1'b1;
          end
    end
  end

  always_comb begin
    for (int c = 0; c < JOBS; c++) begin
      j_chain_turn[c] = 1'b1;
      for (int j = 0; j < JOBS; j++)
        if ((j != c) && j_chain_wait[j] && (!j_chain_wait[c] || wait_older[j][c]))
          j_chain_turn[c] = 1'b0;
    end
  end

  assign chain_free_req = j_chain_req & j_chain_turn;

  for (genvar c = 0; c < JOBS; c++) begin : g_token
    assign j_probe_grant[c] = probe_go && (probe_pick == 2'(c));
    assign j_chain_grant[c] = !chain_valid && chain_free_req[c]
                           && ((chain_free_req & ((4'd1 << c) - 4'd1)) == 4'd0);
  end

  // Only one chain is open at a time.
  always_ff @(posedge clk) begin
    if (!rst_n)
      chain_valid <= 1'b0;
    else if (j_chain_grant != 4'd0)
      chain_valid <= 1'b1;
    else if (j_chain_release != 4'd0)
      chain_valid <= 1'b0;
  end

  // ==========================================================================
  // Read offers
  // ==========================================================================

  logic            rd0_load;
  logic            rd1_load;
  logic            rd0_found;
  logic [1:0]      rd0_pick;
  logic            rd1_found;
  logic [1:0]      rd1_pick;
  logic [3:0]      cand_ptr;
  logic [3:0]      rd0_cand_next;
  logic [3:0]      rd1_cand_next;

  // offered jobs one-hot, as the offers' jid fields, and the offers' valids
  // in copies (below)
  logic [JOBS-1:0] rd0_own;
  logic [JOBS-1:0] rd1_own;
  logic [9:0]      rd0_full;
  logic [9:0]      rd1_full;

  // rd1 fills only behind a held rd0, so its pick never waits for rd0's
  assign rd0_load = !rd0_valid;
  assign rd1_load = !rd1_valid && rd0_valid;

  // The read picks are worked out in copies, each selecting a slice of one
  // offer's fields: copies 0 to 7 slice rd0's 96 bits by 12, copy 8 gives
  // rd0's job, copies 9 to 14 slice rd1's 81 bits by 14, and copy 15 gives
  // rd1's job.
  localparam int RD0_PICKS = 9;
  localparam int RD0_SLICE = 12;
  localparam int RD1_SLICE = 14;
  localparam int PICKS     = 16;

  // Priority order of the jobs' requests, highest priority first, then the
  // lowest job number: beats[j][c] when job j goes before job c. It is
  // worked out twice, from two copies of the priorities: for rd0's picks and
  // for rd1's.
  logic [1:0][JOBS-1:0][JOBS-1:0] beats;

  always_comb begin
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < JOBS; j++)
        for (int c = 0; c < JOBS; c++)
          beats[k][j][c] = (j != c) && ((j_rd_prio[k][j] > j_rd_prio[k][c])
                                     || ((j_rd_prio[k][j] == j_rd_prio[k][c]) && (j < c)));
  end

  // A job stays out of the picks while its read is offered and in the
  // cycle after its take, when its request has not yet fallen. That set is
  // registered from the next offers, in one copy per pick: a take leaves
  // the offered job in it, so only the loads change it.
  logic [PICKS-1:0][JOBS-1:0] in_offer;
  logic [PICKS-1:0][JOBS-1:0] pick_hot;
  logic [JOBS-1:0]            rd0_hot;
  logic [JOBS-1:0]            rd1_hot;

  for (genvar g = 0; g < PICKS; g++) begin : g_pick
    logic [JOBS-1:0] open;
    logic [JOBS-1:0] hot0;
    logic [JOBS-1:0] hot1;

    // rd1 never takes a direct read; direct reads go on rd0 so that a slot
    // read can land on lane s
    if (g < RD0_PICKS) begin : g_rd0
      assign open = j_rd_req[g % 2] & ~in_offer[g];
      assign hot0 = pick_hot[g];
      assign hot1 = pick_hot[RD0_PICKS + g % (PICKS - RD0_PICKS)];
    end else begin : g_rd1
      assign open = j_rd_req[g % 2] & ~in_offer[g] & ~j_rd_direct[0];
      assign hot0 = pick_hot[g - RD0_PICKS];
      assign hot1 = pick_hot[g];
    end

    always_comb begin
      for (int c = 0; c < JOBS; c++) begin
        pick_hot[g][c] = open[c];
        for (int j = 0; j < JOBS; j++)
          if (open[j] && beats[g / RD0_PICKS][j][c])
            pick_hot[g][c] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        in_offer[g] <= '0;
      else
        in_offer[g] <= (rd0_full[g / 8] ? rd0_own : hot0)
                     | (rd1_full[g / 8] ? rd1_own : (rd0_full[g / 8] ? hot1 : 4'd0));
    end
  end

  assign rd0_hot = pick_hot[RD0_PICKS - 1];
  assign rd1_hot = pick_hot[PICKS - 1];

  function automatic logic [1:0] index_of(input logic [JOBS-1:1] hot);
    return {hot[3] || hot[2], hot[3] || hot[1]};
  endfunction

  assign rd0_found = rd0_hot != 4'd0;
  assign rd0_pick  = index_of(rd0_hot[JOBS-1:1]);
  assign rd1_found = rd1_hot != 4'd0;
  assign rd1_pick  = index_of(rd1_hot[JOBS-1:1]);

  // Candidate victim: way and slot from a pointer that advances with every
  // displacing write, never the way just left.
  function automatic logic [3:0] candidate(input logic [3:0] ptr, input logic [2:0] inc,
                                           input logic skip, input logic [2:0] skip_way);
    logic [2:0] way;
    way = ptr[2:0];
    if (skip && (way == skip_way))
      way = inc;
    return {way, ptr[3]};
  endfunction

  // Each job's candidate is worked out beside the pick, which then selects
  // it, from its own copy of the pointer and of the pointer's next way.
  logic [JOBS-1:0][3:0] cand_copy;
  logic [JOBS-1:0][2:0] cand_inc;
  logic [JOBS-1:0][3:0] job_cand;
  logic [JOBS-1:0][3:0] job_cand_any;

  for (genvar c = 0; c < JOBS; c++) begin : g_cand
    assign job_cand_any[c] = candidate(cand_copy[c], cand_inc[c], j_rd_skip[c], j_rd_skip_way[c]);
    assign job_cand[c]     = j_rd_direct[1][c] ? j_rd_cand_fixed[c] : job_cand_any[c];
  end

  // both offers select their fields with the one-hot picks
  logic [59:0] rd0_key_next;
  logic [16:0] rd0_data_next;
  logic [12:0] rd0_where_next;
  logic        rd0_direct_next;
  logic        rd0_dual_next;
  logic [59:0] rd1_key_next;
  logic [16:0] rd1_data_next;

  logic [JOBS-1:0][95:0] rd0_word;
  logic [JOBS-1:0][80:0] rd1_word;
  logic [95:0]           rd0_word_next;
  logic [80:0]           rd1_word_next;

  for (genvar c = 0; c < JOBS; c++) begin : g_rd_word
    assign rd0_word[c] = {j_rd_dual[c], j_rd_direct[1][c], job_cand[c], j_rd_where[c], j_rd_data[c],
                          j_key[c]};
    assign rd1_word[c] = {job_cand_any[c], j_rd_data[c], j_key[c]};
  end

  always_comb begin
    rd0_word_next = '0;
    rd1_word_next = '0;
    for (int c = 0; c < JOBS; c++) begin
      for (int b = 0; b < 96; b++)
        rd0_word_next[b] = rd0_word_next[b] | (pick_hot[b / RD0_SLICE][c] && rd0_word[c][b]);
      for (int b = 0; b < 81; b++)
        rd1_word_next[b] = rd1_word_next[b]
                         | (pick_hot[RD0_PICKS + b / RD1_SLICE][c] && rd1_word[c][b]);
    end
  end

  assign {rd0_dual_next, rd0_direct_next, rd0_cand_next, rd0_where_next, rd0_data_next,
          rd0_key_next} = rd0_word_next;
  assign {rd1_cand_next, rd1_data_next, rd1_key_next} = rd1_word_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd0_valid <= 1'b0;
      rd1_valid <= 1'b0;
      cand_ptr  <= 4'd0;
    end else begin
      if (take_rd0)
        rd0_valid <= 1'b0;
      else if (rd0_load)
        rd0_valid <= rd0_found;

      if (take_rd1)
        rd1_valid <= 1'b0;
      else if (rd1_load)
        rd1_valid <= rd1_found;

      if (sd_place != 2'b00)
        cand_ptr <= cand_ptr + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_copy <= '0;
      cand_inc  <= {JOBS{3'd1}};
    end else if (sd_place != 2'b00) begin
      for (int c = 0; c < JOBS; c++) begin
        cand_copy[c] <= cand_ptr + 4'd1;
        cand_inc[c]  <= cand_ptr[2:0] + 3'd2;
      end
    end
  end

  // The offers' valids again, in copies for the picks and the field loads:
  // 0 and 1 for the picks' offered sets, the rest for the loads, one for
  // every 12 bits or so. The copies are loaded as the valids are but are not
  // cleared by a take, so that the late takes drive no more loads; a copy
  // of the registered take clears them where they are read.
  logic [9:0] rd0_held;
  logic [9:0] rd1_held;
  logic       rtk0_copy;
  logic       rtk1_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd0_held  <= '0;
      rd1_held  <= '0;
      rtk0_copy <= 1'b0;
      rtk1_copy <= 1'b0;
    end else begin
      for (int k = 0; k < 10; k++) begin
        rd0_held[k] <= rd0_valid || (pick_hot[k % RD0_PICKS] != 4'd0);
        rd1_held[k] <= rd1_valid || (rd0_valid && (pick_hot[RD0_PICKS + k % (PICKS - RD0_PICKS)] != 4'd0));
      end
      rtk0_copy <= take_rd0;
      rtk1_copy <= take_rd1;
    end
  end

  assign rd0_full = rd0_held & ~{10{rtk0_copy}};
  assign rd1_full = rd1_held & ~{10{rtk1_copy}};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++)
      if (!rd0_full[2 + k])
        rd0_key[12*k +: 12] <= rd0_key_next[12*k +: 12];
    if (!rd0_full[7])
      rd0_data <= rd0_data_next;
    if (!rd0_full[8])
      rd0_where <= rd0_where_next;
    if (!rd0_full[9]) begin
      rd0_jid   <= rd0_pick;
      rd0_own   <= rd0_hot;
      rd0_op    <= {1'b1, rd0_direct_next};
      rd0_dual  <= rd0_dual_next;
      rd0_cand  <= rd0_cand_next;
    end
    // rd1's fields follow the pick while it is empty; only its valid waits
    // for a held rd0
    for (int k = 0; k < 5; k++)
      if (!rd1_full[2 + k])
        rd1_key[12*k +: 12] <= rd1_key_next[12*k +: 12];
    if (!rd1_full[7])
      rd1_data <= rd1_data_next;
    if (!rd1_full[8])
      rd1_where <= 13'd0;
    if (!rd1_full[9]) begin
      rd1_jid   <= rd1_pick;
      rd1_own   <= rd1_hot;
      rd1_op    <= 2'd2;
      rd1_cand  <= rd1_cand_next;
    end
  end

  for (genvar c = 0; c < JOBS; c++) begin : g_rd_take
    // two copies, from the take and from its copy: the state and the
    // read's bookkeeping
    assign j_rd_taken[0][c] = (rtk0 && rd0_own[c]) || (rtk1 && rd1_own[c]);
    assign j_rd_taken[1][c] = (rtk0_copy && rd0_own[c]) || (rtk1_copy && rd1_own[c]);
    assign j_rd_cand[c]  = (rtk0 && rd0_own[c]) ? rd0_cand : rd1_cand;
  end

  // ==========================================================================
  // Response tags
  // ==========================================================================

  logic [RSP_DELAY-1:0]      tag_s_valid;
  logic [RSP_DELAY-1:0][1:0] tag_s_jid;
  logic [RSP_DELAY-1:0]      tag_d_valid;
  logic [RSP_DELAY-1:0][1:0] tag_d_jid;
  logic                      in_s;
  logic                      in_d;
  logic                      rd0_on_d;

  // a scrub answers on both lanes and is captured from lane s
  assign rd0_on_d = rtk0 && !rd0_dual && rtk0_lane;
  assign in_s     = rtk0 && (rd0_dual || !rtk0_lane);
  assign in_d     = rd0_on_d || rtk1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_s_valid <= '0;
      tag_d_valid <= '0;
    end else begin
      tag_s_valid <= {tag_s_valid[RSP_DELAY-2:0], in_s};
      tag_d_valid <= {tag_d_valid[RSP_DELAY-2:0], in_d};
    end
  end

  always_ff @(posedge clk) begin
    tag_s_jid <= {tag_s_jid[RSP_DELAY-2:0], rd0_jid};
    tag_d_jid <= {tag_d_jid[RSP_DELAY-2:0], rd0_on_d ? rd0_jid : rd1_jid};
  end

  // ==========================================================================
  // Response summaries
  // ==========================================================================

  logic [7:0]      s_hit;
  logic [7:0][1:0] s_free;
  logic [7:0][1:0] s_unc;
  logic [7:0][1:0] s_cor;
  logic [77:0]     s_entry;
  logic [7:0]      d_hit;
  logic [7:0][1:0] d_free;
  logic [7:0][1:0] d_unc;
  logic [7:0][1:0] d_cor;
  logic [77:0]     d_entry;

  for (genvar w = 0; w < 8; w++) begin : g_sum
    assign s_hit[w]  = rsp_s_valid[w] && rsp_s_hit[w];
    assign d_hit[w]  = rsp_d_valid[w] && rsp_d_hit[w];
    assign s_free[w] = rsp_s_valid[w] ? rsp_s_free[w] : 2'b00;
    assign d_free[w] = rsp_d_valid[w] ? rsp_d_free[w] : 2'b00;
    assign s_unc[w]  = rsp_s_valid[w] ? rsp_s_unc[w] : 2'b00;
    assign d_unc[w]  = rsp_d_valid[w] ? rsp_d_unc[w] : 2'b00;
    assign s_cor[w]  = rsp_s_valid[w] ? rsp_s_cor[w] : 2'b00;
    assign d_cor[w]  = rsp_d_valid[w] ? rsp_d_cor[w] : 2'b00;
  end

  // the hit entry when a way hit, else the candidate's or the addressed slot
  assign s_entry = (s_hit != 8'd0) ? rsp_s_hit_entry : rsp_s_other_entry;
  assign d_entry = (d_hit != 8'd0) ? rsp_d_hit_entry : rsp_d_other_entry;

  // summaries registered once, so that the jobs capture from local registers
  logic [7:0]      sum_s_hit;
  logic [7:0]      sum_s_slot;
  logic [7:0][1:0] sum_s_free;
  logic [7:0][1:0] sum_s_unc;
  logic [7:0][1:0] sum_s_cor;
  logic [7:0][9:0] sum_s_bucket;
  logic [77:0]     sum_s_entry;
  logic [7:0]      sum_d_hit;
  logic [7:0]      sum_d_slot;
  logic [7:0][1:0] sum_d_free;
  logic [7:0][1:0] sum_d_unc;
  logic [7:0][1:0] sum_d_cor;
  logic [7:0][9:0] sum_d_bucket;
  logic [77:0]     sum_d_entry;

  // summary gates
  logic sum_s_clk;
  logic sum_d_clk;

  fdb_clock_gate u_gate_sum_s (
    .clk         (clk),
    .enable      (tag_s_valid[RSP_DELAY-2]),
    .test_enable (scan_en),
    .gated_clk   (sum_s_clk)
  );

  fdb_clock_gate u_gate_sum_d (
    .clk         (clk),
    .enable      (tag_d_valid[RSP_DELAY-2]),
    .test_enable (scan_en),
    .gated_clk   (sum_d_clk)
  );

  always_ff @(posedge sum_s_clk) begin
    if (tag_s_valid[RSP_DELAY-2]) begin
      sum_s_hit    <= s_hit;
      sum_s_slot   <= rsp_s_slot;
      sum_s_free   <= s_free;
      sum_s_unc    <= s_unc;
      sum_s_cor    <= s_cor;
      sum_s_bucket <= rsp_s_bucket;
      sum_s_entry  <= s_entry;
    end
  end

  always_ff @(posedge sum_d_clk) begin
    if (tag_d_valid[RSP_DELAY-2]) begin
      sum_d_hit    <= d_hit;
      sum_d_slot   <= rsp_d_slot;
      sum_d_free   <= d_free;
      sum_d_unc    <= d_unc;
      sum_d_cor    <= d_cor;
      sum_d_bucket <= rsp_d_bucket;
      sum_d_entry  <= d_entry;
    end
  end

  localparam int CAP_BITS   = 222;
  localparam int CAP_WIDE   = 158;
  localparam int CAP_COPIES = 18;

  logic [CAP_BITS-1:0] cap_word_s;
  logic [CAP_BITS-1:0] cap_word_d;

  assign cap_word_s = {sum_s_hit, sum_s_slot, sum_s_free, sum_s_unc, sum_s_cor, sum_s_bucket,
                       sum_s_entry};
  assign cap_word_d = {sum_d_hit, sum_d_slot, sum_d_free, sum_d_unc, sum_d_cor, sum_d_bucket,
                       sum_d_entry};

  // the last tag stage is decoded a cycle ahead, one flag per job and lane
  for (genvar c = 0; c < JOBS; c++) begin : g_cap
    logic on_s;
    logic on_d;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        on_s <= 1'b0;
        on_d <= 1'b0;
      end else begin
        on_s <= tag_s_valid[RSP_DELAY-2] && (tag_s_jid[RSP_DELAY-2] == 2'(c));
        on_d <= tag_d_valid[RSP_DELAY-2] && (tag_d_jid[RSP_DELAY-2] == 2'(c));
      end
    end

    assign j_cap[c]      = on_s || on_d;

    // The lane select of the captured summary, in copies of both senses: one
    // for each 16 bits of the buckets and the entry, and one for each 8 bits
    // of the flags, which the job decodes on the way in.
    logic [CAP_COPIES-1:0] sel_s;
    logic [CAP_COPIES-1:0] sel_d;

    always_ff @(posedge clk) begin
      sel_s <= {CAP_COPIES{tag_s_valid[RSP_DELAY-2] && (tag_s_jid[RSP_DELAY-2] == 2'(c))}};
      sel_d <= {CAP_COPIES{!(tag_s_valid[RSP_DELAY-2] && (tag_s_jid[RSP_DELAY-2] == 2'(c)))}};
    end

    always_comb begin
      for (int b = 0; b < CAP_BITS; b++) begin
        logic [4:0] k;
        k = 5'((b < CAP_WIDE) ? (b / 16) : (CAP_WIDE / 16 + 1 + (b - CAP_WIDE) / 8));
        j_cap_word[c][b] = (sel_d[k] && cap_word_d[b]) || (sel_s[k] && cap_word_s[b]);
      end
    end
  end

  // ==========================================================================
  // Write offers
  // ==========================================================================

  logic [JOBS-1:0]            wr_req_q;
  logic [JOBS-1:0][JOBS-1:0]  older;
  logic [JOBS-1:0][JOBS-1:0]  older_copy;
  logic [JOBS-1:0]            wr_rise;
  logic [JOBS-1:0]            wr_open;
  logic                       w0_load;
  logic                       w1_load;
  logic                       c0_found;
  logic [1:0]                 c0_pick;
  logic                       c1_found;
  logic [1:0]                 c1_pick;
  logic                       w0_found;
  logic [1:0]                 w0_pick;
  logic                       w1_found;
  logic [1:0]                 w1_pick;
  logic [JOBS-1:0][JOBS-1:0]  w1_open;
  logic [JOBS-1:0][JOBS-1:0]  w1_open_copy;

  logic [9:0]  w0_bucket;
  logic        w0_place;
  logic [59:0] w0_vkey;
  logic [16:0] w0_vdata;
  logic        w0_unvictim;
  logic        w0_vidx;
  logic        w0_unstash;
  logic        w0_update;
  logic        w0_host;
  logic [2:0]  w0_status;
  logic        w0_inj_on;

  logic [9:0]  w1_bucket;
  logic        w1_place;
  logic [59:0] w1_vkey;
  logic [16:0] w1_vdata;
  logic        w1_unvictim;
  logic        w1_park;
  logic        w1_vidx;
  logic        w1_unstash;
  logic        w1_update;
  logic        w1_host;
  logic [2:0]  w1_status;
  logic        w1_inj_on;

  logic        inj_used;
  logic        inj_ok;
  logic        w0_inj_next;
  logic        w1_inj_next;

  // order of readiness
  assign wr_rise = j_wr_req[1] & ~wr_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req_q   <= '0;
      older      <= '0;
      older_copy <= '0;
    end else begin
      wr_req_q <= j_wr_req[1];
      for (int a = 0; a < JOBS; a++)
        for (int b = 0; b < JOBS; b++)
          if (a != b) begin
            if (wr_rise[a] && wr_rise[b]) begin
              older[a][b]      <= a < b;
              older_copy[a][b] <= a < b;
            end else if (wr_rise[a]) begin
              older[a][b]      <= 1'b0;
              older_copy[a][b] <= 1'b0;
            end else if (wr_rise[b]) begin
              older[a][b]      <= 1'b1;
              older_copy[a][b] <= 1'b1;
            end
          end
    end
  end

  // the offers load only when both are empty
  logic [JOBS-1:0] wr_open_copy;

  assign wr_open      = j_wr_req[0];
  assign wr_open_copy = j_wr_req[1];

  // Both offers load together while w0 is empty, so a take never meets a
  // load. After a take they hold for two cycles: the jobs and the side
  // entries read the taken offers in those cycles, and the replay flags of
  // the taken rows are registered by the end of them.
  logic w_hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      w_hold <= 1'b0;
    else
      w_hold <= take_wr || (tk != 2'b00);
  end

  assign w0_load = !w0_valid && !w_hold;
  assign w1_load = w0_load;

  // The oldest open request. The ages of two open requests are always set
  // and opposite, so exactly one is the oldest.
  function automatic logic [JOBS-1:0] oldest_of(input logic [JOBS-1:0] open,
                                                input logic [JOBS-1:0][JOBS-1:0] age);
    logic [JOBS-1:0] hot;
    hot = '0;
    for (int c = 0; c < JOBS; c++) begin
      logic oldest;
      oldest = open[c];
      for (int j = 0; j < JOBS; j++)
        if ((j != c) && open[j] && !age[c][j])
          oldest = 1'b0;
      hot[c] = oldest;
    end
    return hot;
  endfunction

  logic [JOBS-1:0] c0_hot;
  logic [JOBS-1:0] c1_hot;

  // The picks are worked out twice, from two copies of the ages: the first
  // for the pick itself, the second for the wide selects' copies.
  logic [JOBS-1:0] c0_hot_copy;
  logic [JOBS-1:0] c1_hot_copy;

  assign c0_hot   = oldest_of(wr_open, older);
  assign c0_hot_copy = oldest_of(wr_open_copy, older_copy);
  assign c0_found    = c0_hot != 4'd0;
  assign c0_pick  = index_of(c0_hot[JOBS-1:1]);

  // w1 goes to another way than w0. Its pick is worked out for each w0 pick
  // beside w0's, which then selects it.
  logic [JOBS-1:0][JOBS-1:0] same_way;
  logic [JOBS-1:0][JOBS-1:0] depends;
  logic [JOBS-1:0][JOBS-1:0] c1_given;
  logic [JOBS-1:0][JOBS-1:0] c1_copy;

  // Jobs' rows that match, way by way, registered after each read
  logic [JOBS-1:0][JOBS-1:0][7:0] same_row;

  always_ff @(posedge clk) begin
    for (int k = 0; k < JOBS; k++)
      for (int c = 0; c < JOBS; c++)
        for (int w = 0; w < 8; w++)
          same_row[k][c][w] <= j_row_bucket[k][w] == j_row_bucket[c][w];
  end

  // A write whose decision rests on a row that w0 writes, or an overflow
  // when w0 frees a stash entry, is not taken with w0. Taken in one slot it
  // would be numbered after a change that its decision did not see. Left
  // for a later slot, it replays on w0's write like any other.
  logic [JOBS-1:0][7:0] pair_hot;
  logic [JOBS-1:0]      wr_table;
  logic [JOBS-1:0]      wr_over;

  for (genvar c = 0; c < JOBS; c++) begin : g_wr_kind
    assign pair_hot[c] = 8'd1 << j_pair_way[c];
    assign wr_table[c] = j_wr_op[c] != 2'd0;
    assign wr_over[c]  = j_wr_status[c] == 3'd4;
  end

  for (genvar k = 0; k < JOBS; k++) begin : g_w1_open
    for (genvar c = 0; c < JOBS; c++) begin : g_pair
      assign same_way[k][c] = j_pair_way[c] == j_pair_way[k];
      assign depends[k][c]  = (wr_table[k] && (wr_table[c] || wr_over[c])
                               && ((pair_hot[k] & j_row_mask[c] & same_row[k][c]) != 8'd0))
                           || (j_wr_unstash[k] && wr_over[c]);
      assign w1_open[k][c]  = wr_open[c] && !same_way[k][c] && !depends[k][c];
      assign w1_open_copy[k][c] = wr_open_copy[c] && !same_way[k][c] && !depends[k][c];
    end
    assign c1_given[k] = oldest_of(w1_open[k], older);
    assign c1_copy[k]  = oldest_of(w1_open_copy[k], older_copy);
  end

  always_comb begin
    c1_hot      = '0;
    c1_hot_copy = '0;
    for (int k = 0; k < JOBS; k++) begin
      c1_hot      = c1_hot | (c0_hot[k] ? c1_given[k] : 4'd0);
      c1_hot_copy = c1_hot_copy | (c0_hot_copy[k] ? c1_copy[k] : 4'd0);
    end
  end

  assign c1_found = c1_hot != 4'd0;
  assign c1_pick  = index_of(c1_hot[JOBS-1:1]);

  // The picks are registered: while both offers are empty nothing is taken,
  // so the picked jobs still wait with the same writes in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_found <= 1'b0;
      w1_found <= 1'b0;
    end else begin
      w0_found <= c0_found;
      w1_found <= c1_found;
    end
  end

  // The picks are also kept one-hot, in copies for the wide fields: copies 0
  // to 3 select the key by quarters, 4 to 7 the victim key, 8 both data
  // fields, 9 and 10 the rest of the write.
  localparam int WR_SELS = 11;

  logic [JOBS-1:0][WR_SELS-1:0] w0_sel;
  logic [JOBS-1:0][WR_SELS-1:0] w1_sel;

  always_ff @(posedge clk) begin
    w0_pick <= c0_pick;
    w1_pick <= c1_pick;
    for (int c = 0; c < JOBS; c++) begin
      w0_sel[c] <= {{(WR_SELS - 5){c0_hot_copy[c]}}, {5{c0_hot[c]}}};
      w1_sel[c] <= {{(WR_SELS - 5){c1_hot_copy[c]}}, {5{c1_hot[c]}}};
    end
  end

  // each job's write fields in one word, selected by copies 9 and 10
  localparam int WR_BITS = 36;

  logic [JOBS-1:0][WR_BITS-1:0] j_wr_word;
  logic [WR_BITS-1:0]           w0_word;
  logic [WR_BITS-1:0]           w1_word;

  for (genvar c = 0; c < JOBS; c++) begin : g_wr_word
    assign j_wr_word[c] = {j_wr_way[c], j_wr_op[c], j_wr_slot[c], j_wr_rec[c], j_wr_index[c],
                           j_wr_bucket[c], j_wr_place[c], j_wr_unvictim[c], j_wr_park[c],
                           j_wr_victim_index[c], j_wr_keep[c], j_wr_unstash[c], j_wr_update[c],
                           j_wr_host[c], j_wr_status[c]};
  end

  always_comb begin
    w0_word = '0;
    w1_word = '0;
    for (int c = 0; c < JOBS; c++)
      for (int b = 0; b < WR_BITS; b++) begin
        w0_word[b] = w0_word[b] | (w0_sel[c][9 + b / 18] && j_wr_word[c][b]);
        w1_word[b] = w1_word[b] | (w1_sel[c][9 + b / 18] && j_wr_word[c][b]);
      end
  end

  logic [2:0] w0_way_next;
  logic [1:0] w0_op_next;
  logic       w0_slot_next;
  logic [4:0] w0_rec_word;
  logic [3:0] w0_index_next;
  logic [9:0] w0_bucket_next;
  logic [7:0] w0_flags_next;
  logic [2:0] w0_status_next;
  logic [2:0] w1_way_next;
  logic [1:0] w1_op_next;
  logic       w1_slot_next;
  logic [4:0] w1_rec_word;
  logic [3:0] w1_index_next;
  logic [9:0] w1_bucket_next;
  logic [7:0] w1_flags_next;
  logic [2:0] w1_status_next;

  assign {w0_way_next, w0_op_next, w0_slot_next, w0_rec_word, w0_index_next, w0_bucket_next,
          w0_flags_next, w0_status_next} = w0_word;
  assign {w1_way_next, w1_op_next, w1_slot_next, w1_rec_word, w1_index_next, w1_bucket_next,
          w1_flags_next, w1_status_next} = w1_word;

  logic [59:0] w0_key_next;
  logic [59:0] w0_vkey_next;
  logic [16:0] w0_data_next;
  logic [16:0] w0_vdata_next;
  logic [59:0] w1_key_next;
  logic [59:0] w1_vkey_next;
  logic [16:0] w1_data_next;
  logic [16:0] w1_vdata_next;

  always_comb begin
    w0_key_next   = '0;
    w0_vkey_next  = '0;
    w0_data_next  = '0;
    w0_vdata_next = '0;
    w1_key_next   = '0;
    w1_vkey_next  = '0;
    w1_data_next  = '0;
    w1_vdata_next = '0;
    for (int c = 0; c < JOBS; c++) begin
      for (int b = 0; b < 60; b++) begin
        w0_key_next[b]  = w0_key_next[b]  | (w0_sel[c][b / 15] && j_wr_key[c][b]);
        w0_vkey_next[b] = w0_vkey_next[b] | (w0_sel[c][4 + b / 15] && j_wr_vkey[c][b]);
        w1_key_next[b]  = w1_key_next[b]  | (w1_sel[c][b / 15] && j_wr_key[c][b]);
        w1_vkey_next[b] = w1_vkey_next[b] | (w1_sel[c][4 + b / 15] && j_wr_vkey[c][b]);
      end
      w0_data_next  = w0_data_next  | (w0_sel[c][8] ? j_wr_data[c] : 17'd0);
      w0_vdata_next = w0_vdata_next | (w0_sel[c][8] ? j_wr_vdata[c] : 17'd0);
      w1_data_next  = w1_data_next  | (w1_sel[c][8] ? j_wr_data[c] : 17'd0);
      w1_vdata_next = w1_vdata_next | (w1_sel[c][8] ? j_wr_vdata[c] : 17'd0);
    end
  end

  // written ways one-hot, one copy per job, for the jobs' row snoops, and
  // the table write flags of the offers
  logic w0_table;
  logic w1_table;

  // The history takes the offers' table writes in copies of its own; a take
  // finds w0 always offered, and the copies are loaded again before the next.
  // The victim index of a park, if one is offered, comes in copies for the
  // side entries' selects.
  always_ff @(posedge clk) begin
    if (w0_load) begin
      w0_table    <= w0_op_next != 2'd0;
      hist_table  <= {6{w1_found && (w1_op_next != 2'd0), w0_op_next != 2'd0}};
      park_victim <= {3{w0_flags_next[5] ? w0_flags_next[4] : w1_flags_next[4]}};
    end
    if (w1_load)
      w1_table <= w1_op_next != 2'd0;
  end

  // The ways are decoded from the offers a cycle after they load: a take
  // comes at the earliest in the cycle of the load, and its writes reach
  // the jobs and the history a cycle later.
  always_ff @(posedge clk) begin
    for (int c = 0; c < JOBS; c++) begin
      ev_hot[c][0] <= 8'd1 << w0_way;
      ev_hot[c][1] <= 8'd1 << w1_way;
    end
  end

  // error injection rides on the next table write
  assign inj_ok      = inj_armed && !inj_used;
  assign w0_inj_next = inj_ok && (w0_op_next != 2'd0);
  assign w1_inj_next = inj_ok && (w1_op_next != 2'd0) && !w0_inj_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_valid  <= 1'b0;
      w1_valid  <= 1'b0;
      w0_inj_on <= 1'b0;
      w1_inj_on <= 1'b0;
      inj_used  <= 1'b0;
    end else begin
      if (take_wr) begin
        w0_valid  <= 1'b0;
      end else if (w0_load) begin
        w0_valid  <= w0_found;
        w0_inj_on <= w0_found && w0_inj_next;
      end

      if (take_wr) begin
        w1_valid  <= 1'b0;
      end else if (w1_load) begin
        w1_valid  <= w1_found;
        w1_inj_on <= w1_found && w1_inj_next;
      end

      if ((tk[0] && w0_inj_on) || (tk[1] && w1_inj_on))
        inj_used <= 1'b1;
      else if (!inj_armed)
        inj_used <= 1'b0;
    end
  end

  logic        w0_rec_next;
  logic [31:0] w1_seq_next;
  logic [31:0] seq_after;

  // seq_after is kept equal to seq_next + 1, so no adder follows the pick.
  // Its increments are built in two registered steps after it changes,
  // bytes first and the carries between them second: a write take is
  // followed by at least three cycles without one (the hold after a take,
  // then a load of the offers), so they are ready at the next take.
  logic [3:0][7:0] seq_byte1;
  logic [3:0]      seq_full1;
  logic [3:0][7:0] seq_byte2;
  logic [3:0]      seq_full2;
  logic [31:0]     seq_half;
  logic [31:0]     seq_plus1;
  logic [31:0]     seq_plus2;

  // +2 is +1 on the bits above bit 0
  assign seq_half = {1'b0, seq_after[31:1]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      seq_byte1[k] <= seq_after[8*k +: 8];
      seq_full1[k] <= seq_after[8*k +: 8] == 8'hFF;
      seq_byte2[k] <= seq_half[8*k +: 8];
      seq_full2[k] <= seq_half[8*k +: 8] == 8'hFF;
    end
  end

  function automatic logic [31:0] plus_one(input logic [3:0][7:0] bytes, input logic [3:0] full);
    logic [31:0] result;
    logic        carry;
    carry = 1'b1;
    for (int k = 0; k < 4; k++) begin
      result[8*k +: 8] = carry ? bytes[k] + 8'd1 : bytes[k];
      carry            = carry && full[k];
    end
    return result;
  endfunction

  logic [31:0] seq_sum2;

  assign seq_sum2 = plus_one(seq_byte2, seq_full2);

  always_ff @(posedge clk) begin
    seq_plus1 <= plus_one(seq_byte1, seq_full1);
    seq_plus2 <= {seq_sum2[30:0], seq_after[0]};
  end
  assign w0_rec_next = w0_found && w0_rec_word[4];
  assign w1_seq_next = w0_rec_next ? seq_after : seq_next;

  // offer gates
  logic w0_clk;
  logic w1_clk;

  fdb_clock_gate u_gate_w0 (
    .clk         (clk),
    .enable      (w0_load),
    .test_enable (scan_en),
    .gated_clk   (w0_clk)
  );

  fdb_clock_gate u_gate_w1 (
    .clk         (clk),
    .enable      (w1_load),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  always_ff @(posedge w0_clk) begin
    if (w0_load) begin
      w0_jid      <= w0_pick;
      w0_way      <= w0_way_next;
      w0_op       <= w0_op_next;
      w0_slot     <= w0_slot_next;
      w0_rec      <= w0_rec_word;
      w0_seq      <= seq_next;
      w0_inj      <= w0_inj_next ? inj_cfg : 17'd0;
      w0_key      <= w0_key_next;
      w0_data     <= w0_data_next;
      w0_where    <= {9'd0, w0_flags_next[5] ? stash_free_index : w0_index_next};
      w0_bucket   <= w0_bucket_next;
      w0_place    <= w0_flags_next[7];
      w0_vkey     <= w0_vkey_next;
      w0_vdata    <= w0_vdata_next;
      w0_unvictim <= w0_flags_next[6];
      w0_park     <= w0_flags_next[5];
      w0_vidx     <= w0_flags_next[4];
      w0_unstash  <= w0_flags_next[2];
      w0_update   <= w0_flags_next[1];
      w0_host     <= w0_flags_next[0];
      w0_status   <= w0_status_next;
    end
  end

  always_ff @(posedge w1_clk) begin
    if (w1_load) begin
      w1_jid      <= w1_pick;
      w1_way      <= w1_way_next;
      w1_op       <= w1_op_next;
      w1_slot     <= w1_slot_next;
      w1_rec      <= w1_rec_word;
      w1_seq      <= w1_seq_next;
      w1_inj      <= w1_inj_next ? inj_cfg : 17'd0;
      w1_key      <= w1_key_next;
      w1_data     <= w1_data_next;
      w1_where    <= {9'd0, w1_flags_next[5] ? stash_free_index : w1_index_next};
      w1_bucket   <= w1_bucket_next;
      w1_place    <= w1_flags_next[7];
      w1_vkey     <= w1_vkey_next;
      w1_vdata    <= w1_vdata_next;
      w1_unvictim <= w1_flags_next[6];
      w1_park     <= w1_flags_next[5];
      w1_vidx     <= w1_flags_next[4];
      w1_unstash  <= w1_flags_next[2];
      w1_update   <= w1_flags_next[1];
      w1_host     <= w1_flags_next[0];
      w1_status   <= w1_status_next;
    end
  end

  assign wr_valid = w0_valid;

  // ==========================================================================
  // Write take
  // ==========================================================================

  // The offered jobs are also kept one-hot, in copies for the jobs' wide
  // loads at a take.
  // Each job has its own copy of the take flags.
  logic [JOBS-1:0][6:0] wr_taken_copy;
  logic [JOBS-1:0][1:0] j_ev_valid;

  for (genvar c = 0; c < JOBS; c++) begin : g_wr_take
    logic       take_job;
    logic [1:0] offered;
    logic [1:0] tk_job;
    logic [6:0] on_w0;
    logic [6:0] on_w1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take_job <= 1'b0;
        offered  <= 2'b00;
      end else begin
        take_job <= take_wr;
        offered  <= {w1_valid, w0_valid};
      end
    end

    assign tk_job = {2{take_job}} & offered;

    always_ff @(posedge clk) begin
      if (w0_load)
        on_w0 <= {7{w0_pick == 2'(c)}};
      if (w1_load)
        on_w1 <= {7{w1_pick == 2'(c)}};
    end

    assign j_wr_taken[c]    = (tk_job[0] && on_w0[0]) || (tk_job[1] && on_w1[0]);
    assign wr_taken_copy[c] = ({7{tk_job[0]}} & on_w0) | ({7{tk_job[1]}} & on_w1);
    assign j_ev_valid[c]    = tk_job & {w1_table, w0_table};
  end

  assign sd_place          = tk & {w1_place, w0_place};
  assign sd_place_key      = {w1_vkey, w0_vkey};
  assign sd_place_data     = {w1_vdata, w0_vdata};
  assign sd_unvictim       = tk & {w1_unvictim, w0_unvictim};
  assign sd_park           = tk & {w1_park, w0_park};
  assign sd_victim_index   = {w1_vidx, w0_vidx};
  assign sd_unstash        = tk & {w1_unstash, w0_unstash};

  // a park or a freed stash entry, for the jobs that decided on the count
  logic stash_change;

  assign stash_change      = (sd_park | sd_unstash) != 2'b00;
  assign sd_update         = tk & {w1_update, w0_update};
  assign sd_index          = {w1_where[3:0], w0_where[3:0]};
  assign sd_way            = {w1_way, w0_way};
  assign sd_data           = {w1_data, w0_data};

  // The write take, again in copies for the history, registered alone to
  // keep the late take's load small.
  always_ff @(posedge clk) begin
    if (!rst_n)
      take_hist <= 6'd0;
    else
      take_hist <= {6{take_wr}};
  end

  assign ev_bucket         = {w1_bucket, w0_bucket};
  assign vb_valid          = sd_place != 2'b00;

  // records by type
  logic [1:0][7:0] rec_hot;
  logic [7:0][1:0] rec_count;
  logic [1:0]      rec_total;

  assign rec_hot[0] = (tk[0] && w0_rec[4]) ? (8'd1 << w0_rec[2:0]) : 8'd0;
  assign rec_hot[1] = (tk[1] && w1_rec[4]) ? (8'd1 << w1_rec[2:0]) : 8'd0;

  for (genvar t = 0; t < 8; t++) begin : g_rec_count
    assign rec_count[t] = {1'b0, rec_hot[0][t]} + {1'b0, rec_hot[1][t]};
  end

  assign rec_total = {1'b0, tk[0] && w0_rec[4]} + {1'b0, tk[1] && w1_rec[4]};

  // A table delete frees a slot for the parked entries.
  logic [1:0] freed;

  assign freed[0]  = rec_hot[0][6] && !w0_rec[3];
  assign freed[1]  = rec_hot[1][6] && !w1_rec[3];
  assign retry_set = freed != 2'b00;

  // The entry count after a take of w0, w1 or both, registered in every
  // cycle from the offers and the count's neighbours. The neighbours are
  // built in three registered steps from a copy of the count: five-bit
  // groups, the carries between them, the pick by the offers. The count
  // changes only at takes, and a take is at least four cycles after the one
  // before. A scrub clear lowers the count only when the raw valid bit of
  // the source copy was set.
  logic [14:0]      count_base;
  logic [1:0][2:0]  count_up;
  logic [1:0][2:0]  count_down;
  logic [14:0]      count_half;
  logic [2:0][4:0]  group_plus1;
  logic [2:0][4:0]  group_minus1;
  logic [2:0][4:0]  group_plus2;
  logic [2:0][4:0]  group_minus2;
  logic [1:0]       group_ones1;
  logic [1:0]       group_zeros1;
  logic [1:0]       group_ones2;
  logic [1:0]       group_zeros2;
  logic [14:0]      count_plus1;
  logic [14:0]      count_plus2;
  logic [14:0]      count_minus1;
  logic [14:0]      count_minus2;
  logic [14:0]      count_w0;
  logic [14:0]      count_w1;
  logic [14:0]      count_both;

  // the offers' steps of the count, registered as the offers load, in a
  // copy for each of the three sums
  always_ff @(posedge clk) begin
    if (w0_load) begin
      count_up[0]   <= {3{w0_rec_word[4] && (w0_rec_word[2:0] == 3'd1)}};
      count_down[0] <= {3{w0_rec_word[4] && (w0_rec_word[2:0] == 3'd6) && !w0_flags_next[3]}};
    end
    if (w1_load) begin
      count_up[1]   <= {3{w1_rec_word[4] && (w1_rec_word[2:0] == 3'd1)}};
      count_down[1] <= {3{w1_rec_word[4] && (w1_rec_word[2:0] == 3'd6) && !w1_flags_next[3]}};
    end
  end

  // steps of two are steps of one on the bits above bit 0
  assign count_half = {1'b0, count_base[14:1]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      group_plus1[k]  <= count_base[5*k +: 5] + 5'd1;
      group_minus1[k] <= count_base[5*k +: 5] - 5'd1;
      group_plus2[k]  <= count_half[5*k +: 5] + 5'd1;
      group_minus2[k] <= count_half[5*k +: 5] - 5'd1;
    end
    for (int k = 0; k < 2; k++) begin
      group_ones1[k]  <= count_base[5*k +: 5] == 5'h1F;
      group_zeros1[k] <= count_base[5*k +: 5] == 5'h00;
      group_ones2[k]  <= count_half[5*k +: 5] == 5'h1F;
      group_zeros2[k] <= count_half[5*k +: 5] == 5'h00;
    end
  end

  // a group takes its step when every group below it carries
  function automatic logic [14:0] step_of(input logic [14:5] high, input logic [2:0][4:0] step,
                                          input logic [1:0] carry);
    return {(carry[0] && carry[1]) ? step[2] : high[14:10],
            carry[0] ? step[1] : high[9:5],
            step[0]};
  endfunction

  logic [14:0] half_plus;
  logic [14:0] half_minus;

  assign half_plus  = step_of(count_half[14:5], group_plus2, group_ones2);
  assign half_minus = step_of(count_half[14:5], group_minus2, group_zeros2);

  always_ff @(posedge clk) begin
    count_plus1  <= step_of(count_base[14:5], group_plus1, group_ones1);
    count_minus1 <= step_of(count_base[14:5], group_minus1, group_zeros1);
    count_plus2  <= {half_plus[13:0], count_base[0]};
    count_minus2 <= {half_minus[13:0], count_base[0]};
  end

  always_ff @(posedge clk) begin
    count_w0 <= count_up[0][0] ? count_plus1 : count_down[0][0] ? count_minus1 : count_base;
    count_w1 <= count_up[1][1] ? count_plus1 : count_down[1][1] ? count_minus1 : count_base;
    case ({count_up[1][2], count_up[0][2], count_down[1][2], count_down[0][2]})
      4'b1100: count_both <= count_plus2;
      4'b0011: count_both <= count_minus2;
      4'b0100,
      4'b1000: count_both <= count_plus1;
      4'b0001,
      4'b0010: count_both <= count_minus1;
      default: count_both <= count_base;
    endcase
  end

  // Every gate of a bank with a reset value is also open while the engine's
  // reset is asserted, so that the reset value is loaded.
  logic seq_clk;

  fdb_clock_gate u_gate_seq (
    .clk         (clk),
    .enable      ((rec_total != 2'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (!rst_n) begin
      seq_next  <= 32'd0;
      seq_after <= 32'd1;
    end else if (rec_total == 2'd1) begin
      seq_next  <= seq_after;
      seq_after <= seq_plus1;
    end else if (rec_total == 2'd2) begin
      seq_next  <= seq_plus1;
      seq_after <= seq_plus2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_next <= 1'b0;
      entry_count <= 15'd0;
      count_base  <= 15'd0;
      inj_taken   <= 1'b0;
      ev_insert   <= 2'd0;
      ev_update   <= 2'd0;
      ev_move     <= 2'd0;
      ev_park     <= 2'd0;
      ev_unpark   <= 2'd0;
      ev_delete   <= 2'd0;
      ev_overflow <= 2'd0;
    end else begin
      if (sd_place != 2'b00)
        victim_next <= !victim_next;
      case (tk)
        2'b01: begin
          entry_count <= count_w0;
          count_base  <= count_w0;
        end
        2'b10: begin
          entry_count <= count_w1;
          count_base  <= count_w1;
        end
        2'b11: begin
          entry_count <= count_both;
          count_base  <= count_both;
        end
        default: begin
        end
      endcase
      inj_taken   <= (tk[0] && w0_inj_on) || (tk[1] && w1_inj_on);
      ev_insert   <= rec_count[1];
      ev_update   <= rec_count[2];
      ev_move     <= rec_count[3];
      ev_park     <= rec_count[4];
      ev_unpark   <= rec_count[5];
      ev_delete   <= rec_count[6];
      ev_overflow <= rec_count[7];
    end
  end

  // ==========================================================================
  // Jobs
  // ==========================================================================

  for (genvar c = 0; c < JOBS; c++) begin : g_job
    fdb_engine_job u_job (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .alloc           (j_alloc[c]),
      .alloc_kind      (stg_kind),
      .alloc_op        (stg_op),
      .alloc_key       (stg_key),
      .alloc_data      (stg_data),
      .alloc_where     (stg_where),
      .busy            (j_busy[c]),
      .closing         (j_closing[c]),
      .key             (j_key[c]),
      .probe_req       ({j_probe_req[1][c], j_probe_req[0][c]}),
      .probe_grant     (j_probe_grant[c]),
      .probe_done      ({probe_done[1][c], probe_done[0][c]}),
      .probe_victim    (probe_victim[c]),
      .probe_stash     (probe_stash[c]),
      .probe_index     (probe_index),
      .probe_data      (probe_data),
      .probe_way       (probe_way),
      .rd_req          ({j_rd_req[1][c], j_rd_req[0][c]}),
      .rd_prio         ({j_rd_prio[1][c], j_rd_prio[0][c]}),
      .rd_direct       ({j_rd_direct[1][c], j_rd_direct[0][c]}),
      .rd_dual         (j_rd_dual[c]),
      .rd_data         (j_rd_data[c]),
      .rd_where        (j_rd_where[c]),
      .rd_cand_fixed   (j_rd_cand_fixed[c]),
      .rd_skip         (j_rd_skip[c]),
      .rd_skip_way     (j_rd_skip_way[c]),
      .rd_taken        ({j_rd_taken[1][c], j_rd_taken[0][c]}),
      .rd_cand         (j_rd_cand[c]),
      .cap             (j_cap[c]),
      .cap_hit         (j_cap_word[c][221:214]),
      .cap_slot        (j_cap_word[c][213:206]),
      .cap_free        (j_cap_word[c][205:190]),
      .cap_unc         (j_cap_word[c][189:174]),
      .cap_cor         (j_cap_word[c][173:158]),
      .cap_bucket      (j_cap_word[c][157:78]),
      .cap_entry       (j_cap_word[c][77:0]),
      .hist_valid      (hist_valid),
      .hist_written    (hist_written),
      .hist_hot        (hist_hot[c]),
      .hist_bucket     (hist_bucket),
      .ev_valid        (j_ev_valid[c]),
      .ev_hot          (ev_hot[c]),
      .ev_bucket       (ev_bucket),
      .vb_valid        (sd_place),
      .vb_key          ({w1_vkey, w0_vkey}),
      .chain_valid     (chain_valid),
      .chain_req       (j_chain_req[c]),
      .chain_grant     (j_chain_grant[c]),
      .chain_turn      (j_chain_turn[c]),
      .chain_wait      (j_chain_wait[c]),
      .chain_release   (j_chain_release[c]),
      .stash_full      (stash_full),
      .stash_change    (stash_change),
      .ok_victim       (victim_ok),
      .ok_stash        (stash_free_any),
      .ok_update       (update_free),
      .wr_req          ({j_wr_req[1][c], j_wr_req[0][c]}),
      .wr_way          (j_wr_way[c]),
      .pair_way        (j_pair_way[c]),
      .wr_op           (j_wr_op[c]),
      .wr_slot         (j_wr_slot[c]),
      .wr_rec          (j_wr_rec[c]),
      .wr_key          (j_wr_key[c]),
      .wr_data         (j_wr_data[c]),
      .wr_index        (j_wr_index[c]),
      .wr_bucket       (j_wr_bucket[c]),
      .wr_place        (j_wr_place[c]),
      .wr_vkey         (j_wr_vkey[c]),
      .wr_vdata        (j_wr_vdata[c]),
      .wr_unvictim     (j_wr_unvictim[c]),
      .wr_park         (j_wr_park[c]),
      .wr_victim_index (j_wr_victim_index[c]),
      .wr_keep         (j_wr_keep[c]),
      .wr_unstash      (j_wr_unstash[c]),
      .wr_update       (j_wr_update[c]),
      .wr_host         (j_wr_host[c]),
      .wr_status       (j_wr_status[c]),
      .row_bucket      (j_row_bucket[c]),
      .row_mask        (j_row_mask[c]),
      .wr_taken        (j_wr_taken[c]),
      .wr_taken_copy   (wr_taken_copy[c]),
      .wr_new_victim   (victim_next),
      .hc_fin          (j_hc_fin[c]),
      .hc_stat         (j_hc_stat[c]),
      .hc_res_sel      (j_hc_res_sel[c]),
      .hc_res          (j_hc_res[c])
    );
  end

  // ==========================================================================
  // Host completion
  // ==========================================================================

  logic        fin_job;
  logic [2:0]  fin_job_stat;
  logic [82:0] fin_job_res;
  logic        fin_wr;
  logic [2:0]  fin_wr_stat;

  // only the one host command can end in a cycle
  always_comb begin
    fin_job_stat = 3'd0;
    for (int c = 0; c < JOBS; c++)
      fin_job_stat = fin_job_stat | (j_hc_fin[c] ? j_hc_stat[c] : 3'd0);
  end

  assign fin_job = j_hc_fin != 4'd0;

  // only a slot read has a result, picked by its own registered flags
  localparam int RES_SLICE = 21;

  always_comb begin
    fin_job_res = 83'd0;
    for (int c = 0; c < JOBS; c++)
      for (int b = 0; b < 83; b++)
        if (j_hc_res_sel[c][b / RES_SLICE])
          fin_job_res[b] = fin_job_res[b] | j_hc_res[c][b];
  end

  assign fin_wr      = (tk[0] && w0_host) || (tk[1] && w1_host);
  assign fin_wr_stat = (tk[0] && w0_host) ? w0_status : w1_status;

  // A stash read pending is kept as its own flag, in copies for the result
  // word; a slot read ends only while no other host command is pending.
  logic [3:0]  res_done;
  logic [82:0] stash_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stash_pend <= 4'd0;
    else if (hc_go)
      stash_pend <= {4{hc_op == H_STASH}};
    else if (hc_now || hc_taken)
      stash_pend <= 4'd0;
  end

  assign stash_pick = hc_pend && hc_stash_op;

  always_comb begin
    res_done = 4'd0;
    for (int c = 0; c < JOBS; c++)
      res_done = res_done | j_hc_res_sel[c];
  end

  assign stash_word = {read_way, 1'b0, 1'b0, read_valid, read_data[16], read_data[15:0], read_key};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hc_done   <= 1'b0;
      hc_status <= 3'd0;
    end else begin
      hc_done <= fin_job || fin_wr || hc_now;
      if (hc_now)
        hc_status <= (hc_op_q == H_STASH) ? ST_DONE : ST_BAD;
      else if (fin_job)
        hc_status <= fin_job_stat;
      else if (fin_wr)
        hc_status <= fin_wr_stat;
    end
  end

  // one result gate per slice
  logic [3:0] result_clk;

  for (genvar k = 0; k < 4; k++) begin : g_result
    localparam int LOW  = k * RES_SLICE;
    localparam int HIGH = (k == 3) ? 82 : LOW + RES_SLICE - 1;

    logic [HIGH-LOW:0] slice_q;

    fdb_clock_gate u_gate_result (
      .clk         (clk),
      .enable      ((stash_pend[k] && init_done) || res_done[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (result_clk[k])
    );

    always_ff @(posedge result_clk[k]) begin
      if (!rst_n)
        slice_q <= '0;
      else if (stash_pend[k] && init_done)
        slice_q <= stash_word[HIGH:LOW];
      else if (res_done[k])
        slice_q <= fin_job_res[HIGH:LOW];
    end

    assign hc_result[HIGH:LOW] = slice_q;
  end

  // Above the result word the bits only ever held their reset value.
  assign hc_result[99:83] = '0;

  // ==========================================================================
  // Idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_idle <= 1'b0;
    else
      engine_idle <= (j_busy == 4'd0) && !hc_pend && (stg_state == G_IDLE) && update_free
                  && !retry_set && !retry_wait;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{rec_count[0], seq_sum2[31], half_plus[14], half_minus[14]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
