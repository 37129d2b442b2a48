// ----------------------------------------------------------------------------
// fdb_way_lane.sv    Read pipeline of one lookup lane
// ----------------------------------------------------------------------------

module fdb_way_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   way_id,
  input  logic         init_done,
  input  logic [63:0]  seed,

  input  logic [1:0]   cmd_op,
  input  logic [59:0]  cmd_key,
  input  logic [1:0]   cmd_jid,
  input  logic [16:0]  cmd_data,
  input  logic [3:0]   cmd_cand,
  input  logic [12:0]  cmd_where,

  output logic [1:0]   in_op,
  output logic [1:0]   in_jid,
  output logic [59:0]  in_key,
  output logic [16:0]  in_data,
  output logic [12:0]  in_where,
  input  logic         in_scrub,

  output logic         rd_en,
  output logic         rd_direct,
  output logic [9:0]   rd_hash,
  output logic [9:0]   rd_where,
  input  logic [191:0] rd_row,

  output logic         cap_en,
  output logic [1:0]   cap_jid,
  output logic [9:0]   cap_bucket,
  output logic [95:0]  cap_code0,
  output logic [95:0]  cap_code1,
  output logic [1:0]   cap_unc,
  output logic [59:0]  cap_key,
  output logic [16:0]  cap_data,
  output logic         cap_scrub,
  input  logic [1:0]   unc_other,

  output logic         rsp_valid,
  output logic         rsp_hit,
  output logic         rsp_slot,
  output logic [1:0]   rsp_free,
  output logic [1:0]   rsp_unc,
  output logic [1:0]   rsp_cor,
  output logic [9:0]   rsp_bucket,
  output logic [77:0]  rsp_entry
);

  localparam logic [1:0] OP_LOOKUP = 2'd1;
  localparam logic [1:0] OP_JOB    = 2'd2;
  localparam logic [1:0] OP_DIRECT = 2'd3;

  function automatic int data_pos(input int index);
    int data_bits;
    int pos;
    data_bits = 0;
    pos       = 0;
    for (int p = 1; p < 96; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (data_bits == index)
          pos = p;
        data_bits = data_bits + 1;
      end
    end
    return pos;
  endfunction

  // ==========================================================================
  // P_IN
  // ==========================================================================

  logic [3:0] in_cand;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_op <= 2'd0;
    else
      in_op <= cmd_op;
  end

  always_ff @(posedge clk) begin
    in_key   <= cmd_key;
    in_jid   <= cmd_jid;
    in_data  <= cmd_data;
    in_cand  <= cmd_cand;
    in_where <= cmd_where;
  end

  // ==========================================================================
  // Hash and SRAM address
  // ==========================================================================

  logic [9:0] hash_bucket;
  logic       in_active;

  fdb_way_hash u_hash (
    .key    (in_key),
    .seed   (seed),
    .bucket (hash_bucket)
  );

  // A direct read answers only in its own way; nothing reads while clearing.
  assign in_active = init_done
                   && ((in_op == OP_LOOKUP) || (in_op == OP_JOB)
                       || ((in_op == OP_DIRECT) && (in_where[12:10] == way_id)));

  assign rd_en     = in_active;
  assign rd_direct = in_op == OP_DIRECT;
  assign rd_hash   = hash_bucket;
  assign rd_where  = in_where[9:0];

  // ==========================================================================
  // SRAM edge
  // ==========================================================================

  logic        sr_active;
  logic [1:0]  sr_op;
  logic [59:0] sr_key;
  logic [1:0]  sr_jid;
  logic [16:0] sr_data;
  logic [3:0]  sr_cand;
  logic [9:0]  sr_bucket;
  logic        sr_scrub;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sr_active <= 1'b0;
    else
      sr_active <= in_active;
  end

  always_ff @(posedge clk) begin
    sr_op     <= in_op;
    sr_key    <= in_key;
    sr_jid    <= in_jid;
    sr_data   <= in_data;
    sr_cand   <= in_cand;
    sr_bucket <= rd_direct ? rd_where : rd_hash;
    sr_scrub  <= in_scrub;
  end

  // ==========================================================================
  // P_RD
  // ==========================================================================

  logic         pr_active;
  logic [1:0]   pr_op;
  logic [59:0]  pr_key;
  logic [1:0]   pr_jid;
  logic [16:0]  pr_data;
  logic [3:0]   pr_cand;
  logic [9:0]   pr_bucket;
  logic         pr_scrub;
  logic [191:0] pr_row;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pr_active <= 1'b0;
    else
      pr_active <= sr_active;
  end

  always_ff @(posedge clk) begin
    pr_op     <= sr_op;
    pr_key    <= sr_key;
    pr_jid    <= sr_jid;
    pr_data   <= sr_data;
    pr_cand   <= sr_cand;
    pr_bucket <= sr_bucket;
    pr_scrub  <= sr_scrub;
    pr_row    <= rd_row;
  end

  // ==========================================================================
  // ECC correction
  // ==========================================================================

  logic [95:0] fixed0;
  logic [95:0] fixed1;
  logic        cor0;
  logic        cor1;
  logic        unc0;
  logic        unc1;

  fdb_way_ecc_dec u_dec0 (
    .code  (pr_row[95:0]),
    .fixed (fixed0),
    .cor   (cor0),
    .unc   (unc0)
  );

  fdb_way_ecc_dec u_dec1 (
    .code  (pr_row[191:96]),
    .fixed (fixed1),
    .cor   (cor1),
    .unc   (unc1)
  );

  // ==========================================================================
  // P_COR
  // ==========================================================================

  logic        co_active;
  logic [1:0]  co_op;
  logic [59:0] co_key;
  logic [1:0]  co_jid;
  logic [16:0] co_data;
  logic [3:0]  co_cand;
  logic [9:0]  co_bucket;
  logic        co_scrub;
  logic [95:0] co_code0;
  logic [95:0] co_code1;
  logic [1:0]  co_cor;
  logic [1:0]  co_unc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      co_active <= 1'b0;
    else
      co_active <= pr_active;
  end

  always_ff @(posedge clk) begin
    co_op     <= pr_op;
    co_key    <= pr_key;
    co_jid    <= pr_jid;
    co_data   <= pr_data;
    co_cand   <= pr_cand;
    co_bucket <= pr_bucket;
    co_scrub  <= pr_scrub;
    co_code0  <= fixed0;
    co_code1  <= fixed1;
    co_cor    <= {cor1, cor0};
    co_unc    <= {unc1, unc0};
  end

  // ==========================================================================
  // Key compare and summary
  // ==========================================================================

  logic [77:0] entry0;
  logic [77:0] entry1;

  for (genvar i = 0; i < 78; i++) begin : g_unpack
    localparam int POS = data_pos(i);
    assign entry0[i] = co_code0[POS];
    assign entry1[i] = co_code1[POS];
  end

  logic       is_read;
  logic       is_direct;
  logic [1:0] occupied;
  logic [1:0] match;
  logic       any_hit;
  logic       hit_slot;
  logic       cand_here;
  logic       pick;
  logic       show;

  assign is_read   = (co_op == OP_LOOKUP) || (co_op == OP_JOB);
  assign is_direct = co_op == OP_DIRECT;

  assign occupied[0] = entry0[76] && !co_unc[0];
  assign occupied[1] = entry1[76] && !co_unc[1];
  assign match[0]    = is_read && occupied[0] && (entry0[59:0] == co_key);
  assign match[1]    = is_read && occupied[1] && (entry1[59:0] == co_key);
  assign any_hit     = match[0] || match[1];
  assign hit_slot    = !match[0] && match[1];

  assign cand_here = co_cand[3:1] == way_id;
  assign pick      = any_hit ? hit_slot : co_cand[0];
  assign show      = any_hit || cand_here || is_direct;

  // ==========================================================================
  // P_OUT
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit   <= 1'b0;
    end else begin
      rsp_valid <= co_active && ((co_op == OP_JOB) || is_direct);
      rsp_hit   <= co_active && any_hit;
    end
  end

  // A scrub reports only the slots that neither replica can correct.
  always_ff @(posedge clk) begin
    rsp_slot   <= co_active && hit_slot;
    rsp_free   <= co_active ? ~(({entry1[76], entry0[76]}) | co_unc) : 2'b00;
    rsp_unc    <= co_active ? (co_scrub ? (co_unc & unc_other) : co_unc) : 2'b00;
    rsp_cor    <= co_active ? co_cor : 2'b00;
    rsp_bucket <= co_active ? co_bucket : 10'd0;
    rsp_entry  <= (co_active && show) ? (pick ? entry1 : entry0) : 78'd0;
  end

  // ==========================================================================
  // Job store capture
  // ==========================================================================

  assign cap_en     = co_active && ((co_op == OP_JOB) || is_direct);
  assign cap_jid    = co_jid;
  assign cap_bucket = co_bucket;
  assign cap_code0  = co_code0;
  assign cap_code1  = co_code1;
  assign cap_unc    = co_unc;
  assign cap_key    = co_key;
  assign cap_data   = co_data;
  assign cap_scrub  = co_scrub;

endmodule
