// ----------------------------------------------------------------------------
// fdb_tb_pkg.sv    Reference hash, SEC-DED code and register map
// ----------------------------------------------------------------------------

package fdb_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] R_ID              = 16'h0000;
  localparam logic [15:0] R_CONTROL         = 16'h0001;
  localparam logic [15:0] R_STATUS          = 16'h0002;
  localparam logic [15:0] R_ENTRY_COUNT     = 16'h0003;
  localparam logic [15:0] R_STASH_COUNT     = 16'h0004;
  localparam logic [15:0] R_SEQUENCE        = 16'h0005;
  localparam logic [15:0] R_INSERTS         = 16'h0008;
  localparam logic [15:0] R_UPDATES         = 16'h0009;
  localparam logic [15:0] R_MOVES           = 16'h000A;
  localparam logic [15:0] R_PARKS           = 16'h000B;
  localparam logic [15:0] R_UNPARKS         = 16'h000C;
  localparam logic [15:0] R_DELETES         = 16'h000D;
  localparam logic [15:0] R_OVERFLOWS       = 16'h000E;
  localparam logic [15:0] R_ECC_CORRECTED   = 16'h000F;
  localparam logic [15:0] R_ECC_UNCORR      = 16'h0010;
  localparam logic [15:0] R_LEARN_DISCARDED = 16'h0011;
  localparam logic [15:0] R_SLOT_STARVED    = 16'h0012;
  localparam logic [15:0] R_SEED_STAGE      = 16'h0020;
  localparam logic [15:0] R_SEED            = 16'h0030;
  localparam logic [15:0] R_SEED_COMMIT     = 16'h0040;
  localparam logic [15:0] R_ERR_INJECT      = 16'h0041;
  localparam logic [15:0] R_CMD_KEY_LO      = 16'h0050;
  localparam logic [15:0] R_CMD_KEY_HI      = 16'h0051;
  localparam logic [15:0] R_CMD_DATA        = 16'h0052;
  localparam logic [15:0] R_CMD_WHERE       = 16'h0053;
  localparam logic [15:0] R_CMD_GO          = 16'h0054;
  localparam logic [15:0] R_CMD_STATUS      = 16'h0055;
  localparam logic [15:0] R_CMD_RESULT_LO   = 16'h0056;
  localparam logic [15:0] R_CMD_RESULT_HI   = 16'h0057;
  localparam logic [15:0] R_CMD_RESULT_DATA = 16'h0058;
  localparam logic [15:0] R_JRN_HEAD        = 16'h0080;
  localparam logic [15:0] R_JRN_TAIL        = 16'h0081;
  localparam logic [15:0] R_JRN_DROPS       = 16'h0082;
  localparam logic [15:0] R_JRN_FLAG        = 16'h0083;
  localparam logic [15:0] R_WAY_COUNT       = 16'h00A0;
  localparam logic [15:0] R_JRN_WINDOW      = 16'h8000;

  localparam logic [31:0] ID_VALUE          = 32'h4644_4201;

  // STATUS bits
  localparam int ST_INIT_DONE   = 0;
  localparam int ST_ENGINE_IDLE = 1;
  localparam int ST_TABLE_EMPTY = 2;
  localparam int ST_STASH_FULL  = 3;

  // ==========================================================================
  // Host commands and outcomes
  // ==========================================================================

  localparam logic [2:0] OP_INSERT     = 3'd1;
  localparam logic [2:0] OP_UPDATE     = 3'd2;
  localparam logic [2:0] OP_DELETE     = 3'd3;
  localparam logic [2:0] OP_READ_SLOT  = 3'd4;
  localparam logic [2:0] OP_READ_STASH = 3'd5;

  localparam logic [2:0] CS_DONE       = 3'd1;
  localparam logic [2:0] CS_NO_CHANGE  = 3'd2;
  localparam logic [2:0] CS_NOT_FOUND  = 3'd3;
  localparam logic [2:0] CS_OVERFLOW   = 3'd4;
  localparam logic [2:0] CS_BAD_OP     = 3'd7;

  // ==========================================================================
  // Journal records
  // ==========================================================================

  localparam logic [2:0] RT_INSERT   = 3'd1;
  localparam logic [2:0] RT_UPDATE   = 3'd2;
  localparam logic [2:0] RT_MOVE     = 3'd3;
  localparam logic [2:0] RT_PARK     = 3'd4;
  localparam logic [2:0] RT_UNPARK   = 3'd5;
  localparam logic [2:0] RT_DELETE   = 3'd6;
  localparam logic [2:0] RT_OVERFLOW = 3'd7;

  typedef struct packed {
    logic [31:0] seq;
    logic [2:0]  kind;
    logic        stash;
    logic [2:0]  way;
    logic [9:0]  bucket;
    logic        slot;
    logic [59:0] key;
    logic [13:0] dest;
    logic [1:0]  attr;
    logic        static_;
    logic        rsvd;
  } record_t;

  function automatic string record_name(logic [2:0] kind);
    case (kind)
      RT_INSERT:   return "insert";
      RT_UPDATE:   return "update";
      RT_MOVE:     return "move";
      RT_PARK:     return "park";
      RT_UNPARK:   return "unpark";
      RT_DELETE:   return "delete";
      RT_OVERFLOW: return "overflow";
      default:     return "bad";
    endcase
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("seq %0d %s%s way %0d bucket %0d slot %0d key %015h dest %0d attr %0d static %0d",
                     r.seq, record_name(r.kind), r.stash ? " stash" : "", r.way, r.bucket, r.slot,
                     r.key, r.dest, r.attr, r.static_);
  endfunction

  // ==========================================================================
  // Lookup result
  // ==========================================================================

  // Packed as the result port: {hit, attr, dest}
  function automatic logic [16:0] result_of(logic [13:0] dest, logic [1:0] attr);
    return {1'b1, attr, dest};
  endfunction

  function automatic string result_text(logic [16:0] r);
    if (!r[16])
      return (r == 0) ? "miss" : $sformatf("miss with data %05h", r);
    return $sformatf("hit dest %0d attr %0d", r[13:0], r[15:14]);
  endfunction

  // ==========================================================================
  // Keyed bucket hash
  // ==========================================================================

  function automatic logic [63:0] reset_seed(int way);
    logic [63:0] golden = 64'h9E37_79B9_7F4A_7C15;
    return golden * 64'(way + 1);
  endfunction

  function automatic logic [9:0] bucket_of(logic [59:0] key, logic [63:0] seed);
    logic [59:0] x, y, z;
    logic [9:0]  h;
    x = key ^ seed[59:0];
    for (int i = 0; i < 60; i++)
      y[i] = x[i] ^ (~x[(i + 1) % 60] & x[(i + 2) % 60]);
    for (int i = 0; i < 60; i++)
      z[i] = y[i] ^ (~y[(i + 7) % 60] & y[(i + 19) % 60]);
    for (int j = 0; j < 10; j++) begin
      h[j] = 1'b0;
      for (int m = 0; m < 6; m++)
        h[j] ^= z[j + 10 * m];
    end
    return h ^ seed[63:54];
  endfunction

  // ==========================================================================
  // SEC-DED code
  // ==========================================================================

  function automatic bit is_check_position(int p);
    return (p & (p - 1)) == 0;
  endfunction

  // Codeword position of data bit k
  function automatic int data_position(int k);
    int n = 0;
    for (int p = 3; p < 96; p++)
      if (!is_check_position(p)) begin
        if (n == k) return p;
        n++;
      end
    return -1;
  endfunction

  function automatic logic [95:0] ecc_encode(logic [87:0] data);
    logic [95:0] c = '0;
    int          k = 0;
    for (int p = 1; p < 96; p++)
      if (!is_check_position(p)) begin
        c[p] = data[k];
        k++;
      end
    for (int i = 0; i < 7; i++) begin
      logic x = 1'b0;
      for (int p = 1; p < 96; p++)
        if (!is_check_position(p) && ((p >> i) & 1) == 1)
          x ^= c[p];
      c[1 << i] = x;
    end
    c[0] = ^c[95:1];
    return c;
  endfunction

  typedef enum int {ECC_CLEAN, ECC_CORRECTED, ECC_UNCORRECTABLE} ecc_outcome_t;

  function automatic ecc_outcome_t ecc_decode(logic [95:0] c, output logic [87:0] data);
    int   s = 0;
    logic q = ^c;
    int   k = 0;
    ecc_outcome_t outcome;
    for (int p = 1; p < 96; p++)
      if (c[p]) s ^= p;
    if (s == 0 && !q)
      outcome = ECC_CLEAN;
    else if (q && s < 96) begin
      c[s] = ~c[s];
      outcome = ECC_CORRECTED;
    end else
      outcome = ECC_UNCORRECTABLE;
    for (int p = 1; p < 96; p++)
      if (!is_check_position(p)) begin
        data[k] = c[p];
        k++;
      end
    return outcome;
  endfunction

  // Host view of one slot or stash entry
  typedef struct packed {
    logic [2:0]  status;
    logic [59:0] key;
    logic [13:0] dest;
    logic [1:0]  attr;
    logic        static_;
    logic        valid;
    logic        corrected;
    logic        uncorrectable;
    logic [2:0]  way;
  } slot_t;

  // Entry data bits of the table entry
  function automatic logic [87:0] entry_data(logic [59:0] key, logic [13:0] dest, logic [1:0] attr,
                                             logic static_);
    return {10'd0, static_, 1'b1, attr, dest, key};
  endfunction

endpackage
