// ----------------------------------------------------------------------------
// fdb_way_write.sv    Table row writes and journal records
// ----------------------------------------------------------------------------

module fdb_way_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   way_id,
  input  logic         init_done,
  input  logic         clear,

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

  input  logic [59:0]  s_key,
  input  logic [16:0]  s_data,
  input  logic [3:0]   s_index,
  input  logic [59:0]  d_key,
  input  logic [16:0]  d_data,
  input  logic [3:0]   d_index,

  input  logic [9:0]   js0_bucket,
  input  logic [95:0]  js0_code0,
  input  logic [95:0]  js0_code1,
  input  logic [95:0]  js0_entry,
  input  logic [9:0]   js1_bucket,
  input  logic [95:0]  js1_code0,
  input  logic [95:0]  js1_code1,
  input  logic [95:0]  js1_entry,

  output logic         tbl_we,
  output logic [9:0]   tbl_bucket,
  output logic [191:0] row_s,
  output logic [191:0] row_d,

  output logic         rec_valid,
  output logic [127:0] rec,

  output logic [11:0]  count,

  output logic [1:0]   w0_jid,
  output logic [1:0]   w1_jid
);

  localparam logic [1:0] OP_ENTRY = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // codeword position of the valid bit (data bit 76)
  localparam int VALID_POS = 84;

  // ==========================================================================
  // P_IN
  // ==========================================================================

  logic        w0_valid;
  logic [2:0]  w0_way;
  logic [1:0]  w0_op;
  logic        w0_slot;
  logic [4:0]  w0_rec;
  logic [31:0] w0_seq;
  logic [16:0] w0_inj;

  logic        w1_valid;
  logic [2:0]  w1_way;
  logic [1:0]  w1_op;
  logic        w1_slot;
  logic [4:0]  w1_rec;
  logic [31:0] w1_seq;
  logic [16:0] w1_inj;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      w0_valid <= cmd_w0_valid;
      w1_valid <= cmd_w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    w0_way  <= cmd_w0_way;
    w0_jid  <= cmd_w0_jid;
    w0_op   <= cmd_w0_op;
    w0_slot <= cmd_w0_slot;
    w0_rec  <= cmd_w0_rec;
    w0_seq  <= cmd_w0_seq;
    w0_inj  <= cmd_w0_inj;
    w1_way  <= cmd_w1_way;
    w1_jid  <= cmd_w1_jid;
    w1_op   <= cmd_w1_op;
    w1_slot <= cmd_w1_slot;
    w1_rec  <= cmd_w1_rec;
    w1_seq  <= cmd_w1_seq;
    w1_inj  <= cmd_w1_inj;
  end

  // ==========================================================================
  // Command of this way
  // ==========================================================================

  logic        w0_here;
  logic        w1_here;
  logic        here;
  logic [1:0]  op;
  logic        slot;
  logic [4:0]  rec_info;
  logic [31:0] seq;
  logic [59:0] key;
  logic [16:0] data;
  logic [3:0]  index;

  // The two writes of a slot never name the same way.
  assign w0_here = w0_valid && (w0_way == way_id);
  assign w1_here = w1_valid && (w1_way == way_id);
  assign here    = init_done && (w0_here || w1_here);

  assign op       = w0_here ? w0_op   : w1_op;
  assign slot     = w0_here ? w0_slot : w1_slot;
  assign rec_info = w0_here ? w0_rec  : w1_rec;
  assign seq      = w0_here ? w0_seq  : w1_seq;
  assign key      = w0_here ? s_key   : d_key;
  assign data     = w0_here ? s_data  : d_data;
  assign index    = w0_here ? s_index : d_index;

  // ==========================================================================
  // Row data
  // ==========================================================================

  // Each command builds its rows from its own job; the way compare only
  // selects between the two at the end.
  logic [191:0] w0_row_s;
  logic [191:0] w0_row_d;
  logic [191:0] w1_row_s;
  logic [191:0] w1_row_d;
  logic [9:0]   js_bucket;
  logic [95:0]  js_code0;
  logic [95:0]  js_code1;

  fdb_way_row u_row0 (
    .clear (clear),
    .op    (w0_op),
    .slot  (w0_slot),
    .inj   (w0_inj),
    .code0 (js0_code0),
    .code1 (js0_code1),
    .entry (js0_entry),
    .row_s (w0_row_s),
    .row_d (w0_row_d)
  );

  fdb_way_row u_row1 (
    .clear (clear),
    .op    (w1_op),
    .slot  (w1_slot),
    .inj   (w1_inj),
    .code0 (js1_code0),
    .code1 (js1_code1),
    .entry (js1_entry),
    .row_s (w1_row_s),
    .row_d (w1_row_d)
  );

  assign js_bucket  = w0_here ? js0_bucket : js1_bucket;
  assign js_code0   = w0_here ? js0_code0  : js1_code0;
  assign js_code1   = w0_here ? js0_code1  : js1_code1;

  assign tbl_we     = here && (op != 2'd0);
  assign tbl_bucket = js_bucket;
  assign row_s      = w0_here ? w0_row_s : w1_row_s;
  assign row_d      = w0_here ? w0_row_d : w1_row_d;

  // ==========================================================================
  // Journal record
  // ==========================================================================

  logic [9:0] rec_bucket;

  assign rec_valid  = here && rec_info[4];
  // stash and overflow records take the bucket field from the command
  assign rec_bucket = (rec_info[3] || rec_info[2:0] == 3'd7) ? {6'd0, index} : js_bucket;
  assign rec        = {seq, rec_info[2:0], rec_info[3], way_id, rec_bucket, slot,
                       key, data[13:0], data[15:14], data[16], 1'b0};

  // ==========================================================================
  // Entry count
  // ==========================================================================

  logic was_valid;
  logic count_up;
  logic count_down;

  assign was_valid = slot ? js_code1[VALID_POS] : js_code0[VALID_POS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_up   <= 1'b0;
      count_down <= 1'b0;
      count      <= 12'd0;
    end else begin
      count_up   <= tbl_we && (op == OP_ENTRY) && !was_valid;
      count_down <= tbl_we && (op == OP_CLEAR) && was_valid;
      if (count_up)
        count <= count + 12'd1;
      else if (count_down)
        count <= count - 12'd1;
    end
  end

endmodule
