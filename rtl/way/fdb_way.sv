// ----------------------------------------------------------------------------
// fdb_way.sv    One way of the table: replicas, journal, job store
// ----------------------------------------------------------------------------

module fdb_way (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   way_id,

  input  logic [1:0]   cmd_s_op,
  input  logic [59:0]  cmd_s_key,
  input  logic [1:0]   cmd_s_jid,
  input  logic [16:0]  cmd_s_data,
  input  logic [3:0]   cmd_s_cand,
  input  logic [12:0]  cmd_s_where,

  input  logic [1:0]   cmd_d_op,
  input  logic [59:0]  cmd_d_key,
  input  logic [1:0]   cmd_d_jid,
  input  logic [16:0]  cmd_d_data,
  input  logic [3:0]   cmd_d_cand,
  input  logic [12:0]  cmd_d_where,

  input  logic         cmd_w0_valid,
  input  logic [2:0]   cmd_w0_way,
  input  logic [1:0]   cmd_w0_jid,
  input  logic [1:0]   cmd_w0_op,
  input  logic         cmd_w0_slot,
  input  logic [4:0]   cmd_w0_rec,
  input  logic [31:0]  cmd_w0_seq,
  input  logic [16:0]  cmd_w0_inj,

  input  logic         cmd_w1_valid,
  input  logic [2:0]   cmd_w1_way,
  input  logic [1:0]   cmd_w1_jid,
  input  logic [1:0]   cmd_w1_op,
  input  logic         cmd_w1_slot,
  input  logic [4:0]   cmd_w1_rec,
  input  logic [31:0]  cmd_w1_seq,
  input  logic [16:0]  cmd_w1_inj,

  output logic         rsp_s_valid,
  output logic         rsp_s_hit,
  output logic         rsp_s_slot,
  output logic [1:0]   rsp_s_free,
  output logic [1:0]   rsp_s_unc,
  output logic [1:0]   rsp_s_cor,
  output logic [9:0]   rsp_s_bucket,
  output logic [77:0]  rsp_s_entry,

  output logic         rsp_d_valid,
  output logic         rsp_d_hit,
  output logic         rsp_d_slot,
  output logic [1:0]   rsp_d_free,
  output logic [1:0]   rsp_d_unc,
  output logic [1:0]   rsp_d_cor,
  output logic [9:0]   rsp_d_bucket,
  output logic [77:0]  rsp_d_entry,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  output logic         init_done,

  input  logic [287:0] ft_in,
  output logic [287:0] ft_out,

  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  // ==========================================================================
  // Reset, feedthrough, scan
  // ==========================================================================

  logic rst_local_n;

  fdb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_local_n)
  );

  assign ft_out = ft_in;

  // Scan cells are stitched by the flow. The shift enable also opens the
  // SRAM clock gates.
  assign scan_out = 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Way number
  // ==========================================================================

  // The tie is registered so that no path starts at the port; it loads
  // during reset and is stable long before clearing ends.
  logic [2:0] way;

  always_ff @(posedge clk) begin
    way <= way_id;
  end

  // ==========================================================================
  // Clearing and registers
  // ==========================================================================

  logic        clear;
  logic [7:0]  clear_row;
  logic [63:0] seed;
  logic [15:0] jrn_head;
  logic [15:0] jrn_tail;
  logic [31:0] jrn_drops;
  logic        jrn_flag;
  logic [11:0] count;
  logic        tail_we;
  logic [15:0] tail_wdata;
  logic        flag_clr;
  logic        jrn_rd_req;
  logic [7:0]  jrn_rd_index;
  logic        jrn_rd_grant;
  logic [127:0] jrn_rd_data;

  fdb_way_init u_init (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .clear     (clear),
    .clear_row (clear_row),
    .init_done (init_done)
  );

  fdb_way_csr u_csr (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .way_id       (way),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .seed         (seed),
    .jrn_head     (jrn_head),
    .jrn_tail     (jrn_tail),
    .jrn_drops    (jrn_drops),
    .jrn_flag     (jrn_flag),
    .count        (count),
    .tail_we      (tail_we),
    .tail_wdata   (tail_wdata),
    .flag_clr     (flag_clr),
    .jrn_rd_req   (jrn_rd_req),
    .jrn_rd_index (jrn_rd_index),
    .jrn_rd_grant (jrn_rd_grant),
    .jrn_rd_data  (jrn_rd_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [1:0]   s_in_op;
  logic [1:0]   s_in_jid;
  logic [59:0]  s_in_key;
  logic [16:0]  s_in_data;
  logic [1:0]   d_in_op;
  logic [1:0]   d_in_jid;
  logic [59:0]  d_in_key;
  logic [16:0]  d_in_data;

  // only the way and the stash index are used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]  s_in_where;
  logic [12:0]  d_in_where;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         in_scrub;

  logic         s_rd_en;
  logic         s_rd_direct;
  logic [9:0]   s_rd_hash;
  logic [9:0]   s_rd_where;
  logic [191:0] s_rd_row;
  logic         d_rd_en;
  logic         d_rd_direct;
  logic [9:0]   d_rd_hash;
  logic [9:0]   d_rd_where;
  logic [191:0] d_rd_row;

  logic         s_cap_en;
  logic [1:0]   s_cap_jid;
  logic [9:0]   s_cap_bucket;
  logic [95:0]  s_cap_code0;
  logic [95:0]  s_cap_code1;
  logic [1:0]   s_cap_unc;
  logic [59:0]  s_cap_key;
  logic [16:0]  s_cap_data;
  logic         s_cap_scrub;
  logic         d_cap_en;
  logic [1:0]   d_cap_jid;
  logic [9:0]   d_cap_bucket;
  logic [95:0]  d_cap_code0;
  logic [95:0]  d_cap_code1;
  logic [1:0]   d_cap_unc;
  logic [59:0]  d_cap_key;
  logic [16:0]  d_cap_data;
  logic         d_cap_scrub;

  // scrub: a direct read of this way on both lanes for one job
  assign in_scrub = (s_in_op == 2'd3) && (d_in_op == 2'd3)
                 && (s_in_jid == d_in_jid)
                 && (s_in_where[12:10] == way) && (d_in_where[12:10] == way);

  fdb_way_lane u_lane_s (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .way_id     (way),
    .init_done  (init_done),
    .seed       (seed),
    .cmd_op     (cmd_s_op),
    .cmd_key    (cmd_s_key),
    .cmd_jid    (cmd_s_jid),
    .cmd_data   (cmd_s_data),
    .cmd_cand   (cmd_s_cand),
    .cmd_where  (cmd_s_where),
    .in_op      (s_in_op),
    .in_jid     (s_in_jid),
    .in_key     (s_in_key),
    .in_data    (s_in_data),
    .in_where   (s_in_where),
    .in_scrub   (in_scrub),
    .rd_en      (s_rd_en),
    .rd_direct  (s_rd_direct),
    .rd_hash    (s_rd_hash),
    .rd_where   (s_rd_where),
    .rd_row     (s_rd_row),
    .cap_en     (s_cap_en),
    .cap_jid    (s_cap_jid),
    .cap_bucket (s_cap_bucket),
    .cap_code0  (s_cap_code0),
    .cap_code1  (s_cap_code1),
    .cap_unc    (s_cap_unc),
    .cap_key    (s_cap_key),
    .cap_data   (s_cap_data),
    .cap_scrub  (s_cap_scrub),
    .unc_other  (d_cap_unc),
    .rsp_valid  (rsp_s_valid),
    .rsp_hit    (rsp_s_hit),
    .rsp_slot   (rsp_s_slot),
    .rsp_free   (rsp_s_free),
    .rsp_unc    (rsp_s_unc),
    .rsp_cor    (rsp_s_cor),
    .rsp_bucket (rsp_s_bucket),
    .rsp_entry  (rsp_s_entry)
  );

  fdb_way_lane u_lane_d (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .way_id     (way),
    .init_done  (init_done),
    .seed       (seed),
    .cmd_op     (cmd_d_op),
    .cmd_key    (cmd_d_key),
    .cmd_jid    (cmd_d_jid),
    .cmd_data   (cmd_d_data),
    .cmd_cand   (cmd_d_cand),
    .cmd_where  (cmd_d_where),
    .in_op      (d_in_op),
    .in_jid     (d_in_jid),
    .in_key     (d_in_key),
    .in_data    (d_in_data),
    .in_where   (d_in_where),
    .in_scrub   (in_scrub),
    .rd_en      (d_rd_en),
    .rd_direct  (d_rd_direct),
    .rd_hash    (d_rd_hash),
    .rd_where   (d_rd_where),
    .rd_row     (d_rd_row),
    .cap_en     (d_cap_en),
    .cap_jid    (d_cap_jid),
    .cap_bucket (d_cap_bucket),
    .cap_code0  (d_cap_code0),
    .cap_code1  (d_cap_code1),
    .cap_unc    (d_cap_unc),
    .cap_key    (d_cap_key),
    .cap_data   (d_cap_data),
    .cap_scrub  (d_cap_scrub),
    .unc_other  (s_cap_unc),
    .rsp_valid  (rsp_d_valid),
    .rsp_hit    (rsp_d_hit),
    .rsp_slot   (rsp_d_slot),
    .rsp_free   (rsp_d_free),
    .rsp_unc    (rsp_d_unc),
    .rsp_cor    (rsp_d_cor),
    .rsp_bucket (rsp_d_bucket),
    .rsp_entry  (rsp_d_entry)
  );

  // ==========================================================================
  // Job store
  // ==========================================================================

  logic [1:0]  js0_jid;
  logic [9:0]  js0_bucket;
  logic [95:0] js0_code0;
  logic [95:0] js0_code1;
  logic [95:0] js0_entry;
  logic [1:0]  js1_jid;
  logic [9:0]  js1_bucket;
  logic [95:0] js1_code0;
  logic [95:0] js1_code1;
  logic [95:0] js1_entry;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_cap;
  assign unused_cap = d_cap_scrub;
  /* verilator lint_on UNUSEDSIGNAL */

  fdb_way_jobstore u_jobstore (
    .clk       (clk),
    .s_cap     (s_cap_en),
    .s_jid     (s_cap_jid),
    .s_bucket  (s_cap_bucket),
    .s_code0   (s_cap_code0),
    .s_code1   (s_cap_code1),
    .s_unc     (s_cap_unc),
    .s_key     (s_cap_key),
    .s_data    (s_cap_data),
    .s_scrub   (s_cap_scrub),
    .d_cap     (d_cap_en),
    .d_jid     (d_cap_jid),
    .d_bucket  (d_cap_bucket),
    .d_code0   (d_cap_code0),
    .d_code1   (d_cap_code1),
    .d_unc     (d_cap_unc),
    .d_key     (d_cap_key),
    .d_data    (d_cap_data),
    .rd0_jid    (js0_jid),
    .rd0_bucket (js0_bucket),
    .rd0_code0  (js0_code0),
    .rd0_code1  (js0_code1),
    .rd0_entry  (js0_entry),
    .rd1_jid    (js1_jid),
    .rd1_bucket (js1_bucket),
    .rd1_code0  (js1_code0),
    .rd1_code1  (js1_code1),
    .rd1_entry  (js1_entry)
  );

  // ==========================================================================
  // Writes and journal
  // ==========================================================================

  logic         tbl_we;
  logic [9:0]   tbl_bucket;
  logic [191:0] row_s;
  logic [191:0] row_d;
  logic         rec_valid;
  logic [127:0] rec;

  fdb_way_write u_write (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .way_id       (way),
    .init_done    (init_done),
    .clear        (clear),
    .cmd_w0_valid (cmd_w0_valid),
    .cmd_w0_way   (cmd_w0_way),
    .cmd_w0_jid   (cmd_w0_jid),
    .cmd_w0_op    (cmd_w0_op),
    .cmd_w0_slot  (cmd_w0_slot),
    .cmd_w0_rec   (cmd_w0_rec),
    .cmd_w0_seq   (cmd_w0_seq),
    .cmd_w0_inj   (cmd_w0_inj),
    .cmd_w1_valid (cmd_w1_valid),
    .cmd_w1_way   (cmd_w1_way),
    .cmd_w1_jid   (cmd_w1_jid),
    .cmd_w1_op    (cmd_w1_op),
    .cmd_w1_slot  (cmd_w1_slot),
    .cmd_w1_rec   (cmd_w1_rec),
    .cmd_w1_seq   (cmd_w1_seq),
    .cmd_w1_inj   (cmd_w1_inj),
    .s_key        (s_in_key),
    .s_data       (s_in_data),
    .s_index      (s_in_where[3:0]),
    .d_key        (d_in_key),
    .d_data       (d_in_data),
    .d_index      (d_in_where[3:0]),
    .js0_bucket   (js0_bucket),
    .js0_code0    (js0_code0),
    .js0_code1    (js0_code1),
    .js0_entry    (js0_entry),
    .js1_bucket   (js1_bucket),
    .js1_code0    (js1_code0),
    .js1_code1    (js1_code1),
    .js1_entry    (js1_entry),
    .tbl_we       (tbl_we),
    .tbl_bucket   (tbl_bucket),
    .row_s        (row_s),
    .row_d        (row_d),
    .rec_valid    (rec_valid),
    .rec          (rec),
    .count        (count),
    .w0_jid       (js0_jid),
    .w1_jid       (js1_jid)
  );

  fdb_way_journal u_journal (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .clear_row  (clear_row),
    .rec_valid  (rec_valid),
    .rec        (rec),
    .tail_we    (tail_we),
    .tail_wdata (tail_wdata),
    .flag_clr   (flag_clr),
    .rd_req     (jrn_rd_req),
    .rd_index   (jrn_rd_index),
    .rd_grant   (jrn_rd_grant),
    .rd_data    (jrn_rd_data),
    .head       (jrn_head),
    .tail       (jrn_tail),
    .drops      (jrn_drops),
    .flag       (jrn_flag)
  );

  // ==========================================================================
  // Replicas
  // ==========================================================================

  fdb_way_replica u_replica_s (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .rd_en     (s_rd_en),
    .rd_direct (s_rd_direct),
    .rd_hash   (s_rd_hash),
    .rd_where  (s_rd_where),
    .rd_row    (s_rd_row),
    .wr_en     (tbl_we),
    .wr_bucket (tbl_bucket),
    .wr_row    (row_s),
    .clear     (clear),
    .clear_row (clear_row)
  );

  fdb_way_replica u_replica_d (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .rd_en     (d_rd_en),
    .rd_direct (d_rd_direct),
    .rd_hash   (d_rd_hash),
    .rd_where  (d_rd_where),
    .rd_row    (d_rd_row),
    .wr_en     (tbl_we),
    .wr_bucket (tbl_bucket),
    .wr_row    (row_d),
    .clear     (clear),
    .clear_row (clear_row)
  );

endmodule
