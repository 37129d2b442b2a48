// ----------------------------------------------------------------------------
// fdb.sv    Astrakhan-FDB top level
// ----------------------------------------------------------------------------

module fdb
  import fdb_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         sa_valid,
  input  logic [59:0]  sa_key,
  output logic [16:0]  sa_result,
  input  logic         da_valid,
  input  logic [59:0]  da_key,
  output logic [16:0]  da_result,

  input  logic         learn_valid,
  input  logic [59:0]  learn_key,
  input  logic [13:0]  learn_dest,
  input  logic [1:0]   learn_attr,
  output logic         learn_ready,

  input  logic [575:0] bm_wr_in,
  output logic [575:0] bm_wr_out,

  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [15:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic         rp_err,
  output logic [31:0]  rp_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ==========================================================================
  // Local resets
  // ==========================================================================

  logic            frontend_rst_n;
  logic            ready_rst_n;
  logic            merge_rst_n;
  logic [1:0][3:0] result_rst_n;
  logic            regfile_rst_n;
  logic            engine_rst_n;
  logic [3:0]      bcast_rst_n;
  logic [3:0]      return_rst_n;
  logic [WAYS-1:0] way_rst_n;

  fdb_reset_sync u_rst_frontend (.clk(clk), .rst_n_in(rst_n), .rst_n_out(frontend_rst_n));
  fdb_reset_sync u_rst_ready    (.clk(clk), .rst_n_in(rst_n), .rst_n_out(ready_rst_n));
  fdb_reset_sync u_rst_merge    (.clk(clk), .rst_n_in(rst_n), .rst_n_out(merge_rst_n));
  fdb_reset_sync u_rst_regfile  (.clk(clk), .rst_n_in(rst_n), .rst_n_out(regfile_rst_n));
  fdb_reset_sync u_rst_engine   (.clk(clk), .rst_n_in(rst_n), .rst_n_out(engine_rst_n));

  for (genvar c = 0; c < 4; c++) begin : g_column_reset
    fdb_reset_sync u_rst_bcast  (.clk(clk), .rst_n_in(rst_n), .rst_n_out(bcast_rst_n[c]));
    fdb_reset_sync u_rst_return (.clk(clk), .rst_n_in(rst_n), .rst_n_out(return_rst_n[c]));
  end

  for (genvar r = 0; r < 8; r++) begin : g_result_reset
    fdb_reset_sync u_rst_result (.clk(clk), .rst_n_in(rst_n), .rst_n_out(result_rst_n[r / 4][r % 4]));
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way_reset
    fdb_reset_sync u_rst_way (.clk(clk), .rst_n_in(rst_n), .rst_n_out(way_rst_n[w]));
  end

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic                   rd0_valid;
  logic [1:0]             rd0_op;
  logic                   rd0_dual;
  logic [59:0]            rd0_key;
  logic [1:0]             rd0_jid;
  logic [16:0]            rd0_data;
  logic [3:0]             rd0_cand;
  logic [12:0]            rd0_where;
  logic                   rd1_valid;
  logic [1:0]             rd1_op;
  logic [59:0]            rd1_key;
  logic [1:0]             rd1_jid;
  logic [16:0]            rd1_data;
  logic [3:0]             rd1_cand;
  logic [12:0]            rd1_where;
  logic                   wr_valid;
  logic                   w0_valid;
  logic [2:0]             w0_way;
  logic [1:0]             w0_jid;
  logic [1:0]             w0_op;
  logic                   w0_slot;
  logic [4:0]             w0_rec;
  logic [31:0]            w0_seq;
  logic [16:0]            w0_inj;
  logic [59:0]            w0_key;
  logic [16:0]            w0_data;
  logic [12:0]            w0_where;
  logic                   w1_valid;
  logic [2:0]             w1_way;
  logic [1:0]             w1_jid;
  logic [1:0]             w1_op;
  logic                   w1_slot;
  logic [4:0]             w1_rec;
  logic [31:0]            w1_seq;
  logic [16:0]            w1_inj;
  logic [59:0]            w1_key;
  logic [16:0]            w1_data;
  logic [12:0]            w1_where;
  logic                   take_wr;
  logic                   take_rd0;
  logic                   take_rd0_lane;
  logic                   take_rd1;

  logic [WAYS-1:0]        rsp_s_valid;
  logic [WAYS-1:0]        rsp_s_hit;
  logic [WAYS-1:0]        rsp_s_slot;
  logic [WAYS-1:0][1:0]   rsp_s_free;
  logic [WAYS-1:0][1:0]   rsp_s_unc;
  logic [WAYS-1:0][1:0]   rsp_s_cor;
  logic [WAYS-1:0][9:0]   rsp_s_bucket;
  logic [77:0]            rsp_s_hit_entry;
  logic [77:0]            rsp_s_other_entry;
  logic [WAYS-1:0]        rsp_d_valid;
  logic [WAYS-1:0]        rsp_d_hit;
  logic [WAYS-1:0]        rsp_d_slot;
  logic [WAYS-1:0][1:0]   rsp_d_free;
  logic [WAYS-1:0][1:0]   rsp_d_unc;
  logic [WAYS-1:0][1:0]   rsp_d_cor;
  logic [WAYS-1:0][9:0]   rsp_d_bucket;
  logic [77:0]            rsp_d_hit_entry;
  logic [77:0]            rsp_d_other_entry;

  logic [7:0]             stamp;
  logic [SIDES-1:0]       side_valid;
  logic [SIDES-1:0][59:0] side_key;
  logic [SIDES-1:0][16:0] side_data;
  logic [SIDES-1:0][7:0]  side_from;
  logic [SIDES-1:0]       side_settled;
  logic [SIDES-1:0][7:0]  side_until;
  logic [SIDES-1:0]       side_until_valid;

  logic                   lq_valid;
  logic [59:0]            lq_key;
  logic [13:0]            lq_dest;
  logic [1:0]             lq_attr;
  logic                   lq_pop;

  logic                   hc_go;
  logic [2:0]             hc_op;
  logic [59:0]            hc_key;
  logic [16:0]            hc_data;
  logic [13:0]            hc_where;
  logic                   hc_done;
  logic [2:0]             hc_status;
  logic [99:0]            hc_result;

  logic                   inj_armed;
  logic [16:0]            inj_cfg;
  logic                   inj_taken;
  logic                   init_done;
  logic                   engine_idle;
  logic                   stash_full;
  logic [14:0]            entry_count;
  logic [4:0]             stash_count;
  logic [31:0]            seq_next;
  logic [1:0]             ev_insert;
  logic [1:0]             ev_update;
  logic [1:0]             ev_move;
  logic [1:0]             ev_park;
  logic [1:0]             ev_unpark;
  logic [1:0]             ev_delete;
  logic [1:0]             ev_overflow;

  fdb_engine u_engine (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .scan_en          (scan_en),
    .rd0_valid        (rd0_valid),
    .rd0_op           (rd0_op),
    .rd0_dual         (rd0_dual),
    .rd0_key          (rd0_key),
    .rd0_jid          (rd0_jid),
    .rd0_data         (rd0_data),
    .rd0_cand         (rd0_cand),
    .rd0_where        (rd0_where),
    .rd1_valid        (rd1_valid),
    .rd1_op           (rd1_op),
    .rd1_key          (rd1_key),
    .rd1_jid          (rd1_jid),
    .rd1_data         (rd1_data),
    .rd1_cand         (rd1_cand),
    .rd1_where        (rd1_where),
    .wr_valid         (wr_valid),
    .w0_valid         (w0_valid),
    .w0_way           (w0_way),
    .w0_jid           (w0_jid),
    .w0_op            (w0_op),
    .w0_slot          (w0_slot),
    .w0_rec           (w0_rec),
    .w0_seq           (w0_seq),
    .w0_inj           (w0_inj),
    .w0_key           (w0_key),
    .w0_data          (w0_data),
    .w0_where         (w0_where),
    .w1_valid         (w1_valid),
    .w1_way           (w1_way),
    .w1_jid           (w1_jid),
    .w1_op            (w1_op),
    .w1_slot          (w1_slot),
    .w1_rec           (w1_rec),
    .w1_seq           (w1_seq),
    .w1_inj           (w1_inj),
    .w1_key           (w1_key),
    .w1_data          (w1_data),
    .w1_where         (w1_where),
    .take_wr          (take_wr),
    .take_rd0         (take_rd0),
    .take_rd0_lane    (take_rd0_lane),
    .take_rd1         (take_rd1),
    .rsp_s_valid      (rsp_s_valid),
    .rsp_s_hit        (rsp_s_hit),
    .rsp_s_slot       (rsp_s_slot),
    .rsp_s_free       (rsp_s_free),
    .rsp_s_unc        (rsp_s_unc),
    .rsp_s_cor        (rsp_s_cor),
    .rsp_s_bucket     (rsp_s_bucket),
    .rsp_s_hit_entry  (rsp_s_hit_entry),
    .rsp_s_other_entry(rsp_s_other_entry),
    .rsp_d_valid      (rsp_d_valid),
    .rsp_d_hit        (rsp_d_hit),
    .rsp_d_slot       (rsp_d_slot),
    .rsp_d_free       (rsp_d_free),
    .rsp_d_unc        (rsp_d_unc),
    .rsp_d_cor        (rsp_d_cor),
    .rsp_d_bucket     (rsp_d_bucket),
    .rsp_d_hit_entry  (rsp_d_hit_entry),
    .rsp_d_other_entry(rsp_d_other_entry),
    .stamp            (stamp),
    .side_valid       (side_valid),
    .side_key         (side_key),
    .side_data        (side_data),
    .side_from        (side_from),
    .side_settled     (side_settled),
    .side_until       (side_until),
    .side_until_valid (side_until_valid),
    .lq_valid         (lq_valid),
    .lq_key           (lq_key),
    .lq_dest          (lq_dest),
    .lq_attr          (lq_attr),
    .lq_pop           (lq_pop),
    .hc_go            (hc_go),
    .hc_op            (hc_op),
    .hc_key           (hc_key),
    .hc_data          (hc_data),
    .hc_where         (hc_where),
    .hc_done          (hc_done),
    .hc_status        (hc_status),
    .hc_result        (hc_result),
    .inj_armed        (inj_armed),
    .inj_cfg          (inj_cfg),
    .inj_taken        (inj_taken),
    .init_done        (init_done),
    .engine_idle      (engine_idle),
    .stash_full       (stash_full),
    .entry_count      (entry_count),
    .stash_count      (stash_count),
    .seq_next         (seq_next),
    .ev_insert        (ev_insert),
    .ev_update        (ev_update),
    .ev_move          (ev_move),
    .ev_park          (ev_park),
    .ev_unpark        (ev_unpark),
    .ev_delete        (ev_delete),
    .ev_overflow      (ev_overflow)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  read_offer_t  offer_rd0;
  lane_cmd_t    rd1_cmd;
  write_offer_t offer_w0;
  write_offer_t offer_w1;
  slot_cmd_t    in_cmd;
  logic [7:0]   in_stamp;
  logic [1:0]   in_look;
  logic [119:0] in_key;
  logic [7:0]   way_init_done;
  logic         learn_enable;
  logic         ev_learn_discard;
  logic         ev_slot_starved;

  assign offer_rd0 = '{valid: rd0_valid, dual: rd0_dual,
                       cmd: '{op: rd0_op, key: rd0_key, jid: rd0_jid, data: rd0_data,
                              cand: rd0_cand, where: rd0_where}};
  assign rd1_cmd   = '{op: rd1_op, key: rd1_key, jid: rd1_jid, data: rd1_data,
                       cand: rd1_cand, where: rd1_where};
  assign offer_w0  = '{cmd: '{valid: w0_valid, way: w0_way, jid: w0_jid, op: w0_op,
                              slot: w0_slot, rec: w0_rec, seq: w0_seq, inj: w0_inj},
                       key: w0_key, data: w0_data, where: w0_where};
  assign offer_w1  = '{cmd: '{valid: w1_valid, way: w1_way, jid: w1_jid, op: w1_op,
                              slot: w1_slot, rec: w1_rec, seq: w1_seq, inj: w1_inj},
                       key: w1_key, data: w1_data, where: w1_where};

  fdb_frontend u_frontend (
    .clk              (clk),
    .rst_n            (frontend_rst_n),
    .ready_rst_n      (ready_rst_n),
    .sa_valid         (sa_valid),
    .sa_key           (sa_key),
    .da_valid         (da_valid),
    .da_key           (da_key),
    .learn_valid      (learn_valid),
    .learn_key        (learn_key),
    .learn_dest       (learn_dest),
    .learn_attr       (learn_attr),
    .learn_ready      (learn_ready),
    .way_init_done    (way_init_done),
    .init_done        (init_done),
    .learn_enable     (learn_enable),
    .offer_rd0        (offer_rd0),
    .rd1_valid        (rd1_valid),
    .rd1_cmd          (rd1_cmd),
    .wr_valid         (wr_valid),
    .offer_w0         (offer_w0),
    .offer_w1         (offer_w1),
    .take_wr          (take_wr),
    .take_rd0         (take_rd0),
    .take_rd0_lane    (take_rd0_lane),
    .take_rd1         (take_rd1),
    .stamp            (stamp),
    .in_cmd           (in_cmd),
    .in_stamp         (in_stamp),
    .in_look          (in_look),
    .in_key           (in_key),
    .lq_valid         (lq_valid),
    .lq_key           (lq_key),
    .lq_dest          (lq_dest),
    .lq_attr          (lq_attr),
    .lq_pop           (lq_pop),
    .ev_learn_discard (ev_learn_discard),
    .ev_slot_starved  (ev_slot_starved)
  );

  // ==========================================================================
  // Columns: broadcast, ways, return
  // ==========================================================================

  slot_cmd_t [3:0]      bc_cmd;
  way_rsp_t [WAYS-1:0]  way_rsp;
  way_sum_t [WAYS-1:0]  rt_sum;
  entry_bus_t [3:0]     rt_bus;
  entry_bus_t           rt_bus_all;
  way_sum_t [WAYS-1:0]  mg0_sum;
  entry_bus_t           mg0_bus;

  logic [WAYS-1:0]        csr_req;
  logic                   csr_we;
  logic [11:0]            csr_addr;
  logic [31:0]            csr_wdata;
  logic [WAYS-1:0]        csr_ack;
  logic [WAYS-1:0][31:0]  csr_rdata;

  // CSR bus as the ways see it, one register stage per column each way
  logic [WAYS-1:0]        way_csr_req;
  logic [3:0]             way_csr_we;
  logic [3:0][11:0]       way_csr_addr;
  logic [3:0][31:0]       way_csr_wdata;
  logic [WAYS-1:0]        way_csr_ack;
  logic [WAYS-1:0][31:0]  way_csr_rdata;

  // The bus crosses the die in a cycle of its own in each direction; the
  // register file waits for the acknowledge, so the added cycles are free.
  for (genvar c = 0; c < 4; c++) begin : g_csr_column
    fdb_csr_stage u_csr (
      .clk       (clk),
      .rst_n     (return_rst_n[c]),
      .req_in    ({csr_req[c + 4], csr_req[c]}),
      .we_in     (csr_we),
      .addr_in   (csr_addr),
      .wdata_in  (csr_wdata),
      .req_out   ({way_csr_req[c + 4], way_csr_req[c]}),
      .we_out    (way_csr_we[c]),
      .addr_out  (way_csr_addr[c]),
      .wdata_out (way_csr_wdata[c]),
      .ack_in    ({way_csr_ack[c + 4], way_csr_ack[c]}),
      .rdata_in  ({way_csr_rdata[c + 4], way_csr_rdata[c]}),
      .ack_out   ({csr_ack[c + 4], csr_ack[c]}),
      .rdata_out ({csr_rdata[c + 4], csr_rdata[c]})
    );
  end

  logic [WAYS-1:0][287:0] ft_in;
  logic [WAYS-1:0][287:0] ft_out;

  fdb_bcast u_bcast0 (.clk(clk), .rst_n(bcast_rst_n[0]), .in_cmd(in_cmd), .bc_cmd(bc_cmd[0]));
  fdb_bcast u_bcast1 (.clk(clk), .rst_n(bcast_rst_n[1]), .in_cmd(in_cmd), .bc_cmd(bc_cmd[1]));
  fdb_bcast u_bcast2 (.clk(clk), .rst_n(bcast_rst_n[2]), .in_cmd(in_cmd), .bc_cmd(bc_cmd[2]));
  fdb_bcast u_bcast3 (.clk(clk), .rst_n(bcast_rst_n[3]), .in_cmd(in_cmd), .bc_cmd(bc_cmd[3]));

  fdb_return u_return0 (.clk(clk), .rst_n(return_rst_n[0]),
                        .south_rsp(way_rsp[0]), .north_rsp(way_rsp[4]),
                        .south_rt(rt_sum[0]), .north_rt(rt_sum[4]), .bus_rt(rt_bus[0]));
  fdb_return u_return1 (.clk(clk), .rst_n(return_rst_n[1]),
                        .south_rsp(way_rsp[1]), .north_rsp(way_rsp[5]),
                        .south_rt(rt_sum[1]), .north_rt(rt_sum[5]), .bus_rt(rt_bus[1]));
  fdb_return u_return2 (.clk(clk), .rst_n(return_rst_n[2]),
                        .south_rsp(way_rsp[2]), .north_rsp(way_rsp[6]),
                        .south_rt(rt_sum[2]), .north_rt(rt_sum[6]), .bus_rt(rt_bus[2]));
  fdb_return u_return3 (.clk(clk), .rst_n(return_rst_n[3]),
                        .south_rsp(way_rsp[3]), .north_rsp(way_rsp[7]),
                        .south_rt(rt_sum[3]), .north_rt(rt_sum[7]), .bus_rt(rt_bus[3]));

  // entry buses of the four columns, merged on their way to the front end
  assign rt_bus_all = rt_bus[0] | rt_bus[1] | rt_bus[2] | rt_bus[3];

  assign rsp_s_hit_entry   = mg0_bus.s.hit_entry;
  assign rsp_s_other_entry = mg0_bus.s.other_entry;
  assign rsp_d_hit_entry   = mg0_bus.d.hit_entry;
  assign rsp_d_other_entry = mg0_bus.d.other_entry;

  // way w sits in column w mod 4; ways 0 to 3 form the south row
  slot_cmd_t [WAYS-1:0] way_cmd;

  for (genvar w = 0; w < WAYS; w++) begin : g_way_wiring
    assign way_cmd[w] = bc_cmd[w % 4];

    // engine view of MG0
    assign rsp_s_valid[w]   = mg0_sum[w].s.valid;
    assign rsp_s_hit[w]     = mg0_sum[w].s.hit;
    assign rsp_s_slot[w]    = mg0_sum[w].s.slot;
    assign rsp_s_free[w]    = mg0_sum[w].s.free;
    assign rsp_s_unc[w]     = mg0_sum[w].s.unc;
    assign rsp_s_cor[w]     = mg0_sum[w].s.cor;
    assign rsp_s_bucket[w]  = mg0_sum[w].s.bucket;
    assign rsp_d_valid[w]   = mg0_sum[w].d.valid;
    assign rsp_d_hit[w]     = mg0_sum[w].d.hit;
    assign rsp_d_slot[w]    = mg0_sum[w].d.slot;
    assign rsp_d_free[w]    = mg0_sum[w].d.free;
    assign rsp_d_unc[w]     = mg0_sum[w].d.unc;
    assign rsp_d_cor[w]     = mg0_sum[w].d.cor;
    assign rsp_d_bucket[w]  = mg0_sum[w].d.bucket;
  end

  fdb_way u_way0 (
    .clk          (clk),
    .rst_n        (way_rst_n[0]),
    .way_id       (3'd0),
    .cmd_s_op     (way_cmd[0].s.op),
    .cmd_s_key    (way_cmd[0].s.key),
    .cmd_s_jid    (way_cmd[0].s.jid),
    .cmd_s_data   (way_cmd[0].s.data),
    .cmd_s_cand   (way_cmd[0].s.cand),
    .cmd_s_where  (way_cmd[0].s.where),
    .cmd_d_op     (way_cmd[0].d.op),
    .cmd_d_key    (way_cmd[0].d.key),
    .cmd_d_jid    (way_cmd[0].d.jid),
    .cmd_d_data   (way_cmd[0].d.data),
    .cmd_d_cand   (way_cmd[0].d.cand),
    .cmd_d_where  (way_cmd[0].d.where),
    .cmd_w0_valid (way_cmd[0].w0.valid),
    .cmd_w0_way   (way_cmd[0].w0.way),
    .cmd_w0_jid   (way_cmd[0].w0.jid),
    .cmd_w0_op    (way_cmd[0].w0.op),
    .cmd_w0_slot  (way_cmd[0].w0.slot),
    .cmd_w0_rec   (way_cmd[0].w0.rec),
    .cmd_w0_seq   (way_cmd[0].w0.seq),
    .cmd_w0_inj   (way_cmd[0].w0.inj),
    .cmd_w1_valid (way_cmd[0].w1.valid),
    .cmd_w1_way   (way_cmd[0].w1.way),
    .cmd_w1_jid   (way_cmd[0].w1.jid),
    .cmd_w1_op    (way_cmd[0].w1.op),
    .cmd_w1_slot  (way_cmd[0].w1.slot),
    .cmd_w1_rec   (way_cmd[0].w1.rec),
    .cmd_w1_seq   (way_cmd[0].w1.seq),
    .cmd_w1_inj   (way_cmd[0].w1.inj),
    .rsp_s_valid  (way_rsp[0].s.valid),
    .rsp_s_hit    (way_rsp[0].s.hit),
    .rsp_s_slot   (way_rsp[0].s.slot),
    .rsp_s_free   (way_rsp[0].s.free),
    .rsp_s_unc    (way_rsp[0].s.unc),
    .rsp_s_cor    (way_rsp[0].s.cor),
    .rsp_s_bucket (way_rsp[0].s.bucket),
    .rsp_s_entry  (way_rsp[0].s.entry),
    .rsp_d_valid  (way_rsp[0].d.valid),
    .rsp_d_hit    (way_rsp[0].d.hit),
    .rsp_d_slot   (way_rsp[0].d.slot),
    .rsp_d_free   (way_rsp[0].d.free),
    .rsp_d_unc    (way_rsp[0].d.unc),
    .rsp_d_cor    (way_rsp[0].d.cor),
    .rsp_d_bucket (way_rsp[0].d.bucket),
    .rsp_d_entry  (way_rsp[0].d.entry),
    .csr_req      (way_csr_req[0]),
    .csr_we       (way_csr_we[0]),
    .csr_addr     (way_csr_addr[0]),
    .csr_wdata    (way_csr_wdata[0]),
    .csr_ack      (way_csr_ack[0]),
    .csr_rdata    (way_csr_rdata[0]),
    .init_done    (way_init_done[0]),
    .ft_in        (ft_in[0]),
    .ft_out       (ft_out[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0])
  );

  fdb_way u_way1 (
    .clk          (clk),
    .rst_n        (way_rst_n[1]),
    .way_id       (3'd1),
    .cmd_s_op     (way_cmd[1].s.op),
    .cmd_s_key    (way_cmd[1].s.key),
    .cmd_s_jid    (way_cmd[1].s.jid),
    .cmd_s_data   (way_cmd[1].s.data),
    .cmd_s_cand   (way_cmd[1].s.cand),
    .cmd_s_where  (way_cmd[1].s.where),
    .cmd_d_op     (way_cmd[1].d.op),
    .cmd_d_key    (way_cmd[1].d.key),
    .cmd_d_jid    (way_cmd[1].d.jid),
    .cmd_d_data   (way_cmd[1].d.data),
    .cmd_d_cand   (way_cmd[1].d.cand),
    .cmd_d_where  (way_cmd[1].d.where),
    .cmd_w0_valid (way_cmd[1].w0.valid),
    .cmd_w0_way   (way_cmd[1].w0.way),
    .cmd_w0_jid   (way_cmd[1].w0.jid),
    .cmd_w0_op    (way_cmd[1].w0.op),
    .cmd_w0_slot  (way_cmd[1].w0.slot),
    .cmd_w0_rec   (way_cmd[1].w0.rec),
    .cmd_w0_seq   (way_cmd[1].w0.seq),
    .cmd_w0_inj   (way_cmd[1].w0.inj),
    .cmd_w1_valid (way_cmd[1].w1.valid),
    .cmd_w1_way   (way_cmd[1].w1.way),
    .cmd_w1_jid   (way_cmd[1].w1.jid),
    .cmd_w1_op    (way_cmd[1].w1.op),
    .cmd_w1_slot  (way_cmd[1].w1.slot),
    .cmd_w1_rec   (way_cmd[1].w1.rec),
    .cmd_w1_seq   (way_cmd[1].w1.seq),
    .cmd_w1_inj   (way_cmd[1].w1.inj),
    .rsp_s_valid  (way_rsp[1].s.valid),
    .rsp_s_hit    (way_rsp[1].s.hit),
    .rsp_s_slot   (way_rsp[1].s.slot),
    .rsp_s_free   (way_rsp[1].s.free),
    .rsp_s_unc    (way_rsp[1].s.unc),
    .rsp_s_cor    (way_rsp[1].s.cor),
    .rsp_s_bucket (way_rsp[1].s.bucket),
    .rsp_s_entry  (way_rsp[1].s.entry),
    .rsp_d_valid  (way_rsp[1].d.valid),
    .rsp_d_hit    (way_rsp[1].d.hit),
    .rsp_d_slot   (way_rsp[1].d.slot),
    .rsp_d_free   (way_rsp[1].d.free),
    .rsp_d_unc    (way_rsp[1].d.unc),
    .rsp_d_cor    (way_rsp[1].d.cor),
    .rsp_d_bucket (way_rsp[1].d.bucket),
    .rsp_d_entry  (way_rsp[1].d.entry),
    .csr_req      (way_csr_req[1]),
    .csr_we       (way_csr_we[1]),
    .csr_addr     (way_csr_addr[1]),
    .csr_wdata    (way_csr_wdata[1]),
    .csr_ack      (way_csr_ack[1]),
    .csr_rdata    (way_csr_rdata[1]),
    .init_done    (way_init_done[1]),
    .ft_in        (ft_in[1]),
    .ft_out       (ft_out[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (scan_out[1])
  );

  fdb_way u_way2 (
    .clk          (clk),
    .rst_n        (way_rst_n[2]),
    .way_id       (3'd2),
    .cmd_s_op     (way_cmd[2].s.op),
    .cmd_s_key    (way_cmd[2].s.key),
    .cmd_s_jid    (way_cmd[2].s.jid),
    .cmd_s_data   (way_cmd[2].s.data),
    .cmd_s_cand   (way_cmd[2].s.cand),
    .cmd_s_where  (way_cmd[2].s.where),
    .cmd_d_op     (way_cmd[2].d.op),
    .cmd_d_key    (way_cmd[2].d.key),
    .cmd_d_jid    (way_cmd[2].d.jid),
    .cmd_d_data   (way_cmd[2].d.data),
    .cmd_d_cand   (way_cmd[2].d.cand),
    .cmd_d_where  (way_cmd[2].d.where),
    .cmd_w0_valid (way_cmd[2].w0.valid),
    .cmd_w0_way   (way_cmd[2].w0.way),
    .cmd_w0_jid   (way_cmd[2].w0.jid),
    .cmd_w0_op    (way_cmd[2].w0.op),
    .cmd_w0_slot  (way_cmd[2].w0.slot),
    .cmd_w0_rec   (way_cmd[2].w0.rec),
    .cmd_w0_seq   (way_cmd[2].w0.seq),
    .cmd_w0_inj   (way_cmd[2].w0.inj),
    .cmd_w1_valid (way_cmd[2].w1.valid),
    .cmd_w1_way   (way_cmd[2].w1.way),
    .cmd_w1_jid   (way_cmd[2].w1.jid),
    .cmd_w1_op    (way_cmd[2].w1.op),
    .cmd_w1_slot  (way_cmd[2].w1.slot),
    .cmd_w1_rec   (way_cmd[2].w1.rec),
    .cmd_w1_seq   (way_cmd[2].w1.seq),
    .cmd_w1_inj   (way_cmd[2].w1.inj),
    .rsp_s_valid  (way_rsp[2].s.valid),
    .rsp_s_hit    (way_rsp[2].s.hit),
    .rsp_s_slot   (way_rsp[2].s.slot),
    .rsp_s_free   (way_rsp[2].s.free),
    .rsp_s_unc    (way_rsp[2].s.unc),
    .rsp_s_cor    (way_rsp[2].s.cor),
    .rsp_s_bucket (way_rsp[2].s.bucket),
    .rsp_s_entry  (way_rsp[2].s.entry),
    .rsp_d_valid  (way_rsp[2].d.valid),
    .rsp_d_hit    (way_rsp[2].d.hit),
    .rsp_d_slot   (way_rsp[2].d.slot),
    .rsp_d_free   (way_rsp[2].d.free),
    .rsp_d_unc    (way_rsp[2].d.unc),
    .rsp_d_cor    (way_rsp[2].d.cor),
    .rsp_d_bucket (way_rsp[2].d.bucket),
    .rsp_d_entry  (way_rsp[2].d.entry),
    .csr_req      (way_csr_req[2]),
    .csr_we       (way_csr_we[2]),
    .csr_addr     (way_csr_addr[2]),
    .csr_wdata    (way_csr_wdata[2]),
    .csr_ack      (way_csr_ack[2]),
    .csr_rdata    (way_csr_rdata[2]),
    .init_done    (way_init_done[2]),
    .ft_in        (ft_in[2]),
    .ft_out       (ft_out[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (scan_out[2])
  );

  fdb_way u_way3 (
    .clk          (clk),
    .rst_n        (way_rst_n[3]),
    .way_id       (3'd3),
    .cmd_s_op     (way_cmd[3].s.op),
    .cmd_s_key    (way_cmd[3].s.key),
    .cmd_s_jid    (way_cmd[3].s.jid),
    .cmd_s_data   (way_cmd[3].s.data),
    .cmd_s_cand   (way_cmd[3].s.cand),
    .cmd_s_where  (way_cmd[3].s.where),
    .cmd_d_op     (way_cmd[3].d.op),
    .cmd_d_key    (way_cmd[3].d.key),
    .cmd_d_jid    (way_cmd[3].d.jid),
    .cmd_d_data   (way_cmd[3].d.data),
    .cmd_d_cand   (way_cmd[3].d.cand),
    .cmd_d_where  (way_cmd[3].d.where),
    .cmd_w0_valid (way_cmd[3].w0.valid),
    .cmd_w0_way   (way_cmd[3].w0.way),
    .cmd_w0_jid   (way_cmd[3].w0.jid),
    .cmd_w0_op    (way_cmd[3].w0.op),
    .cmd_w0_slot  (way_cmd[3].w0.slot),
    .cmd_w0_rec   (way_cmd[3].w0.rec),
    .cmd_w0_seq   (way_cmd[3].w0.seq),
    .cmd_w0_inj   (way_cmd[3].w0.inj),
    .cmd_w1_valid (way_cmd[3].w1.valid),
    .cmd_w1_way   (way_cmd[3].w1.way),
    .cmd_w1_jid   (way_cmd[3].w1.jid),
    .cmd_w1_op    (way_cmd[3].w1.op),
    .cmd_w1_slot  (way_cmd[3].w1.slot),
    .cmd_w1_rec   (way_cmd[3].w1.rec),
    .cmd_w1_seq   (way_cmd[3].w1.seq),
    .cmd_w1_inj   (way_cmd[3].w1.inj),
    .rsp_s_valid  (way_rsp[3].s.valid),
    .rsp_s_hit    (way_rsp[3].s.hit),
    .rsp_s_slot   (way_rsp[3].s.slot),
    .rsp_s_free   (way_rsp[3].s.free),
    .rsp_s_unc    (way_rsp[3].s.unc),
    .rsp_s_cor    (way_rsp[3].s.cor),
    .rsp_s_bucket (way_rsp[3].s.bucket),
    .rsp_s_entry  (way_rsp[3].s.entry),
    .rsp_d_valid  (way_rsp[3].d.valid),
    .rsp_d_hit    (way_rsp[3].d.hit),
    .rsp_d_slot   (way_rsp[3].d.slot),
    .rsp_d_free   (way_rsp[3].d.free),
    .rsp_d_unc    (way_rsp[3].d.unc),
    .rsp_d_cor    (way_rsp[3].d.cor),
    .rsp_d_bucket (way_rsp[3].d.bucket),
    .rsp_d_entry  (way_rsp[3].d.entry),
    .csr_req      (way_csr_req[3]),
    .csr_we       (way_csr_we[3]),
    .csr_addr     (way_csr_addr[3]),
    .csr_wdata    (way_csr_wdata[3]),
    .csr_ack      (way_csr_ack[3]),
    .csr_rdata    (way_csr_rdata[3]),
    .init_done    (way_init_done[3]),
    .ft_in        (ft_in[3]),
    .ft_out       (ft_out[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3])
  );

  fdb_way u_way4 (
    .clk          (clk),
    .rst_n        (way_rst_n[4]),
    .way_id       (3'd4),
    .cmd_s_op     (way_cmd[4].s.op),
    .cmd_s_key    (way_cmd[4].s.key),
    .cmd_s_jid    (way_cmd[4].s.jid),
    .cmd_s_data   (way_cmd[4].s.data),
    .cmd_s_cand   (way_cmd[4].s.cand),
    .cmd_s_where  (way_cmd[4].s.where),
    .cmd_d_op     (way_cmd[4].d.op),
    .cmd_d_key    (way_cmd[4].d.key),
    .cmd_d_jid    (way_cmd[4].d.jid),
    .cmd_d_data   (way_cmd[4].d.data),
    .cmd_d_cand   (way_cmd[4].d.cand),
    .cmd_d_where  (way_cmd[4].d.where),
    .cmd_w0_valid (way_cmd[4].w0.valid),
    .cmd_w0_way   (way_cmd[4].w0.way),
    .cmd_w0_jid   (way_cmd[4].w0.jid),
    .cmd_w0_op    (way_cmd[4].w0.op),
    .cmd_w0_slot  (way_cmd[4].w0.slot),
    .cmd_w0_rec   (way_cmd[4].w0.rec),
    .cmd_w0_seq   (way_cmd[4].w0.seq),
    .cmd_w0_inj   (way_cmd[4].w0.inj),
    .cmd_w1_valid (way_cmd[4].w1.valid),
    .cmd_w1_way   (way_cmd[4].w1.way),
    .cmd_w1_jid   (way_cmd[4].w1.jid),
    .cmd_w1_op    (way_cmd[4].w1.op),
    .cmd_w1_slot  (way_cmd[4].w1.slot),
    .cmd_w1_rec   (way_cmd[4].w1.rec),
    .cmd_w1_seq   (way_cmd[4].w1.seq),
    .cmd_w1_inj   (way_cmd[4].w1.inj),
    .rsp_s_valid  (way_rsp[4].s.valid),
    .rsp_s_hit    (way_rsp[4].s.hit),
    .rsp_s_slot   (way_rsp[4].s.slot),
    .rsp_s_free   (way_rsp[4].s.free),
    .rsp_s_unc    (way_rsp[4].s.unc),
    .rsp_s_cor    (way_rsp[4].s.cor),
    .rsp_s_bucket (way_rsp[4].s.bucket),
    .rsp_s_entry  (way_rsp[4].s.entry),
    .rsp_d_valid  (way_rsp[4].d.valid),
    .rsp_d_hit    (way_rsp[4].d.hit),
    .rsp_d_slot   (way_rsp[4].d.slot),
    .rsp_d_free   (way_rsp[4].d.free),
    .rsp_d_unc    (way_rsp[4].d.unc),
    .rsp_d_cor    (way_rsp[4].d.cor),
    .rsp_d_bucket (way_rsp[4].d.bucket),
    .rsp_d_entry  (way_rsp[4].d.entry),
    .csr_req      (way_csr_req[4]),
    .csr_we       (way_csr_we[0]),
    .csr_addr     (way_csr_addr[0]),
    .csr_wdata    (way_csr_wdata[0]),
    .csr_ack      (way_csr_ack[4]),
    .csr_rdata    (way_csr_rdata[4]),
    .init_done    (way_init_done[4]),
    .ft_in        (ft_in[4]),
    .ft_out       (ft_out[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4]),
    .scan_out     (scan_out[4])
  );

  fdb_way u_way5 (
    .clk          (clk),
    .rst_n        (way_rst_n[5]),
    .way_id       (3'd5),
    .cmd_s_op     (way_cmd[5].s.op),
    .cmd_s_key    (way_cmd[5].s.key),
    .cmd_s_jid    (way_cmd[5].s.jid),
    .cmd_s_data   (way_cmd[5].s.data),
    .cmd_s_cand   (way_cmd[5].s.cand),
    .cmd_s_where  (way_cmd[5].s.where),
    .cmd_d_op     (way_cmd[5].d.op),
    .cmd_d_key    (way_cmd[5].d.key),
    .cmd_d_jid    (way_cmd[5].d.jid),
    .cmd_d_data   (way_cmd[5].d.data),
    .cmd_d_cand   (way_cmd[5].d.cand),
    .cmd_d_where  (way_cmd[5].d.where),
    .cmd_w0_valid (way_cmd[5].w0.valid),
    .cmd_w0_way   (way_cmd[5].w0.way),
    .cmd_w0_jid   (way_cmd[5].w0.jid),
    .cmd_w0_op    (way_cmd[5].w0.op),
    .cmd_w0_slot  (way_cmd[5].w0.slot),
    .cmd_w0_rec   (way_cmd[5].w0.rec),
    .cmd_w0_seq   (way_cmd[5].w0.seq),
    .cmd_w0_inj   (way_cmd[5].w0.inj),
    .cmd_w1_valid (way_cmd[5].w1.valid),
    .cmd_w1_way   (way_cmd[5].w1.way),
    .cmd_w1_jid   (way_cmd[5].w1.jid),
    .cmd_w1_op    (way_cmd[5].w1.op),
    .cmd_w1_slot  (way_cmd[5].w1.slot),
    .cmd_w1_rec   (way_cmd[5].w1.rec),
    .cmd_w1_seq   (way_cmd[5].w1.seq),
    .cmd_w1_inj   (way_cmd[5].w1.inj),
    .rsp_s_valid  (way_rsp[5].s.valid),
    .rsp_s_hit    (way_rsp[5].s.hit),
    .rsp_s_slot   (way_rsp[5].s.slot),
    .rsp_s_free   (way_rsp[5].s.free),
    .rsp_s_unc    (way_rsp[5].s.unc),
    .rsp_s_cor    (way_rsp[5].s.cor),
    .rsp_s_bucket (way_rsp[5].s.bucket),
    .rsp_s_entry  (way_rsp[5].s.entry),
    .rsp_d_valid  (way_rsp[5].d.valid),
    .rsp_d_hit    (way_rsp[5].d.hit),
    .rsp_d_slot   (way_rsp[5].d.slot),
    .rsp_d_free   (way_rsp[5].d.free),
    .rsp_d_unc    (way_rsp[5].d.unc),
    .rsp_d_cor    (way_rsp[5].d.cor),
    .rsp_d_bucket (way_rsp[5].d.bucket),
    .rsp_d_entry  (way_rsp[5].d.entry),
    .csr_req      (way_csr_req[5]),
    .csr_we       (way_csr_we[1]),
    .csr_addr     (way_csr_addr[1]),
    .csr_wdata    (way_csr_wdata[1]),
    .csr_ack      (way_csr_ack[5]),
    .csr_rdata    (way_csr_rdata[5]),
    .init_done    (way_init_done[5]),
    .ft_in        (ft_in[5]),
    .ft_out       (ft_out[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5]),
    .scan_out     (scan_out[5])
  );

  fdb_way u_way6 (
    .clk          (clk),
    .rst_n        (way_rst_n[6]),
    .way_id       (3'd6),
    .cmd_s_op     (way_cmd[6].s.op),
    .cmd_s_key    (way_cmd[6].s.key),
    .cmd_s_jid    (way_cmd[6].s.jid),
    .cmd_s_data   (way_cmd[6].s.data),
    .cmd_s_cand   (way_cmd[6].s.cand),
    .cmd_s_where  (way_cmd[6].s.where),
    .cmd_d_op     (way_cmd[6].d.op),
    .cmd_d_key    (way_cmd[6].d.key),
    .cmd_d_jid    (way_cmd[6].d.jid),
    .cmd_d_data   (way_cmd[6].d.data),
    .cmd_d_cand   (way_cmd[6].d.cand),
    .cmd_d_where  (way_cmd[6].d.where),
    .cmd_w0_valid (way_cmd[6].w0.valid),
    .cmd_w0_way   (way_cmd[6].w0.way),
    .cmd_w0_jid   (way_cmd[6].w0.jid),
    .cmd_w0_op    (way_cmd[6].w0.op),
    .cmd_w0_slot  (way_cmd[6].w0.slot),
    .cmd_w0_rec   (way_cmd[6].w0.rec),
    .cmd_w0_seq   (way_cmd[6].w0.seq),
    .cmd_w0_inj   (way_cmd[6].w0.inj),
    .cmd_w1_valid (way_cmd[6].w1.valid),
    .cmd_w1_way   (way_cmd[6].w1.way),
    .cmd_w1_jid   (way_cmd[6].w1.jid),
    .cmd_w1_op    (way_cmd[6].w1.op),
    .cmd_w1_slot  (way_cmd[6].w1.slot),
    .cmd_w1_rec   (way_cmd[6].w1.rec),
    .cmd_w1_seq   (way_cmd[6].w1.seq),
    .cmd_w1_inj   (way_cmd[6].w1.inj),
    .rsp_s_valid  (way_rsp[6].s.valid),
    .rsp_s_hit    (way_rsp[6].s.hit),
    .rsp_s_slot   (way_rsp[6].s.slot),
    .rsp_s_free   (way_rsp[6].s.free),
    .rsp_s_unc    (way_rsp[6].s.unc),
    .rsp_s_cor    (way_rsp[6].s.cor),
    .rsp_s_bucket (way_rsp[6].s.bucket),
    .rsp_s_entry  (way_rsp[6].s.entry),
    .rsp_d_valid  (way_rsp[6].d.valid),
    .rsp_d_hit    (way_rsp[6].d.hit),
    .rsp_d_slot   (way_rsp[6].d.slot),
    .rsp_d_free   (way_rsp[6].d.free),
    .rsp_d_unc    (way_rsp[6].d.unc),
    .rsp_d_cor    (way_rsp[6].d.cor),
    .rsp_d_bucket (way_rsp[6].d.bucket),
    .rsp_d_entry  (way_rsp[6].d.entry),
    .csr_req      (way_csr_req[6]),
    .csr_we       (way_csr_we[2]),
    .csr_addr     (way_csr_addr[2]),
    .csr_wdata    (way_csr_wdata[2]),
    .csr_ack      (way_csr_ack[6]),
    .csr_rdata    (way_csr_rdata[6]),
    .init_done    (way_init_done[6]),
    .ft_in        (ft_in[6]),
    .ft_out       (ft_out[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6]),
    .scan_out     (scan_out[6])
  );

  fdb_way u_way7 (
    .clk          (clk),
    .rst_n        (way_rst_n[7]),
    .way_id       (3'd7),
    .cmd_s_op     (way_cmd[7].s.op),
    .cmd_s_key    (way_cmd[7].s.key),
    .cmd_s_jid    (way_cmd[7].s.jid),
    .cmd_s_data   (way_cmd[7].s.data),
    .cmd_s_cand   (way_cmd[7].s.cand),
    .cmd_s_where  (way_cmd[7].s.where),
    .cmd_d_op     (way_cmd[7].d.op),
    .cmd_d_key    (way_cmd[7].d.key),
    .cmd_d_jid    (way_cmd[7].d.jid),
    .cmd_d_data   (way_cmd[7].d.data),
    .cmd_d_cand   (way_cmd[7].d.cand),
    .cmd_d_where  (way_cmd[7].d.where),
    .cmd_w0_valid (way_cmd[7].w0.valid),
    .cmd_w0_way   (way_cmd[7].w0.way),
    .cmd_w0_jid   (way_cmd[7].w0.jid),
    .cmd_w0_op    (way_cmd[7].w0.op),
    .cmd_w0_slot  (way_cmd[7].w0.slot),
    .cmd_w0_rec   (way_cmd[7].w0.rec),
    .cmd_w0_seq   (way_cmd[7].w0.seq),
    .cmd_w0_inj   (way_cmd[7].w0.inj),
    .cmd_w1_valid (way_cmd[7].w1.valid),
    .cmd_w1_way   (way_cmd[7].w1.way),
    .cmd_w1_jid   (way_cmd[7].w1.jid),
    .cmd_w1_op    (way_cmd[7].w1.op),
    .cmd_w1_slot  (way_cmd[7].w1.slot),
    .cmd_w1_rec   (way_cmd[7].w1.rec),
    .cmd_w1_seq   (way_cmd[7].w1.seq),
    .cmd_w1_inj   (way_cmd[7].w1.inj),
    .rsp_s_valid  (way_rsp[7].s.valid),
    .rsp_s_hit    (way_rsp[7].s.hit),
    .rsp_s_slot   (way_rsp[7].s.slot),
    .rsp_s_free   (way_rsp[7].s.free),
    .rsp_s_unc    (way_rsp[7].s.unc),
    .rsp_s_cor    (way_rsp[7].s.cor),
    .rsp_s_bucket (way_rsp[7].s.bucket),
    .rsp_s_entry  (way_rsp[7].s.entry),
    .rsp_d_valid  (way_rsp[7].d.valid),
    .rsp_d_hit    (way_rsp[7].d.hit),
    .rsp_d_slot   (way_rsp[7].d.slot),
    .rsp_d_free   (way_rsp[7].d.free),
    .rsp_d_unc    (way_rsp[7].d.unc),
    .rsp_d_cor    (way_rsp[7].d.cor),
    .rsp_d_bucket (way_rsp[7].d.bucket),
    .rsp_d_entry  (way_rsp[7].d.entry),
    .csr_req      (way_csr_req[7]),
    .csr_we       (way_csr_we[3]),
    .csr_addr     (way_csr_addr[3]),
    .csr_wdata    (way_csr_wdata[3]),
    .csr_ack      (way_csr_ack[7]),
    .csr_rdata    (way_csr_rdata[7]),
    .init_done    (way_init_done[7]),
    .ft_in        (ft_in[7]),
    .ft_out       (ft_out[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7]),
    .scan_out     (scan_out[7])
  );

  // chain 8 is stitched by the flow
  assign scan_out[8] = 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = scan_in[8];
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic [4:0] ecc_cor_inc;
  logic [4:0] ecc_unc_inc;

  fdb_merge u_merge (
    .clk              (clk),
    .rst_n            (merge_rst_n),
    .result_rst_n     (result_rst_n),
    .in_look          (in_look),
    .in_key           (in_key),
    .in_stamp         (in_stamp),
    .rt_sum           (rt_sum),
    .rt_bus           (rt_bus_all),
    .mg0_sum          (mg0_sum),
    .mg0_bus          (mg0_bus),
    .side_valid       (side_valid),
    .side_key         (side_key),
    .side_data        (side_data),
    .side_from        (side_from),
    .side_settled     (side_settled),
    .side_until       (side_until),
    .side_until_valid (side_until_valid),
    .sa_result        (sa_result),
    .da_result        (da_result),
    .ecc_cor_inc      (ecc_cor_inc),
    .ecc_unc_inc      (ecc_unc_inc)
  );

  // ==========================================================================
  // Through-bus: north row carries [287:0], south row [575:288]
  // ==========================================================================

  logic [2:0][575:0] station_out;

  for (genvar c = 0; c < 4; c++) begin : g_bus_column
    if (c == 0) begin : g_entry
      assign ft_in[c]     = bm_wr_in[575:288];
      assign ft_in[c + 4] = bm_wr_in[287:0];
    end else begin : g_inner
      assign ft_in[c]     = station_out[c - 1][575:288];
      assign ft_in[c + 4] = station_out[c - 1][287:0];
    end
  end

  fdb_station u_station0 (.clk(clk), .bus_in({ft_out[0], ft_out[4]}), .bus_out(station_out[0]));
  fdb_station u_station1 (.clk(clk), .bus_in({ft_out[1], ft_out[5]}), .bus_out(station_out[1]));
  fdb_station u_station2 (.clk(clk), .bus_in({ft_out[2], ft_out[6]}), .bus_out(station_out[2]));

  assign bm_wr_out = {ft_out[3], ft_out[7]};

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        acc_req;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_err;
  logic [31:0] acc_rdata;

  fdb_regport u_regport (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .clk       (clk),
    .rst_n     (rst_n),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_err    (rp_err),
    .rp_rdata  (rp_rdata),
    .init_done (init_done),
    .acc_req   (acc_req),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_err   (acc_err),
    .acc_rdata (acc_rdata)
  );

  fdb_regfile u_regfile (
    .clk              (clk),
    .rst_n            (regfile_rst_n),
    .scan_en          (scan_en),
    .acc_req          (acc_req),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_err          (acc_err),
    .acc_rdata        (acc_rdata),
    .learn_enable     (learn_enable),
    .init_done        (init_done),
    .lq_valid         (lq_valid),
    .engine_idle      (engine_idle),
    .stash_full       (stash_full),
    .entry_count      (entry_count),
    .stash_count      (stash_count),
    .seq_next         (seq_next),
    .ev_insert        (ev_insert),
    .ev_update        (ev_update),
    .ev_move          (ev_move),
    .ev_park          (ev_park),
    .ev_unpark        (ev_unpark),
    .ev_delete        (ev_delete),
    .ev_overflow      (ev_overflow),
    .ecc_cor_inc      (ecc_cor_inc),
    .ecc_unc_inc      (ecc_unc_inc),
    .ev_learn_discard (ev_learn_discard),
    .ev_slot_starved  (ev_slot_starved),
    .inj_armed        (inj_armed),
    .inj_cfg          (inj_cfg),
    .inj_taken        (inj_taken),
    .hc_go            (hc_go),
    .hc_op            (hc_op),
    .hc_key           (hc_key),
    .hc_data          (hc_data),
    .hc_where         (hc_where),
    .hc_done          (hc_done),
    .hc_status        (hc_status),
    .hc_result        (hc_result),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata)
  );

endmodule
