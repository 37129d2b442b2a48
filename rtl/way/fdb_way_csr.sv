// ----------------------------------------------------------------------------
// fdb_way_csr.sv    Register access of one way
// ----------------------------------------------------------------------------

module fdb_way_csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   way_id,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  output logic [63:0]  seed,

  input  logic [15:0]  jrn_head,
  input  logic [15:0]  jrn_tail,
  input  logic [31:0]  jrn_drops,
  input  logic         jrn_flag,
  input  logic [11:0]  count,
  output logic         tail_we,
  output logic [15:0]  tail_wdata,
  output logic         flag_clr,

  output logic         jrn_rd_req,
  output logic [7:0]   jrn_rd_index,
  input  logic         jrn_rd_grant,
  input  logic [127:0] jrn_rd_data
);

  localparam logic [11:0] A_SEED_LO   = 12'h000;
  localparam logic [11:0] A_SEED_HI   = 12'h001;
  localparam logic [11:0] A_JRN_HEAD  = 12'h002;
  localparam logic [11:0] A_JRN_TAIL  = 12'h003;
  localparam logic [11:0] A_JRN_DROPS = 12'h004;
  localparam logic [11:0] A_JRN_FLAG  = 12'h005;
  localparam logic [11:0] A_COUNT     = 12'h006;

  // ==========================================================================
  // Reset seed
  // ==========================================================================

  // low 64 bits of 0x9E3779B97F4A7C15 * (way + 1)
  logic [63:0] reset_seed;

  always_comb begin
    case (way_id)
      3'd0:    reset_seed = 64'h9E3779B97F4A7C15;
      3'd1:    reset_seed = 64'h3C6EF372FE94F82A;
      3'd2:    reset_seed = 64'hDAA66D2C7DDF743F;
      3'd3:    reset_seed = 64'h78DDE6E5FD29F054;
      3'd4:    reset_seed = 64'h1715609F7C746C69;
      3'd5:    reset_seed = 64'hB54CDA58FBBEE87E;
      3'd6:    reset_seed = 64'h538454127B096493;
      default: reset_seed = 64'hF1BBCDCBFA53E0A8;
    endcase
  end

  // ==========================================================================
  // Request
  // ==========================================================================

  logic        busy;
  logic        wait_data;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        is_jrn;
  logic        finish;

  // One access at a time: a request that arrives while busy is not taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      wait_data <= 1'b0;
    end else begin
      if (!busy && csr_req)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;
      wait_data <= jrn_rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && csr_req) begin
      we_q    <= csr_we;
      addr_q  <= csr_addr;
      wdata_q <= csr_wdata;
    end
  end

  // journal window 0x400 to 0x7FF
  assign is_jrn = addr_q[11:10] == 2'b01;

  assign jrn_rd_req   = busy && !wait_data && is_jrn && !we_q;
  assign jrn_rd_index = addr_q[9:2];
  assign finish       = busy && (wait_data || !(is_jrn && !we_q));

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic do_write;

  assign do_write   = busy && we_q;
  assign tail_we    = do_write && (addr_q == A_JRN_TAIL);
  assign tail_wdata = wdata_q[15:0];
  assign flag_clr   = do_write && (addr_q == A_JRN_FLAG) && wdata_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed <= reset_seed;
    end else begin
      if (do_write && (addr_q == A_SEED_LO))
        seed[31:0] <= wdata_q;
      if (do_write && (addr_q == A_SEED_HI))
        seed[63:32] <= wdata_q;
    end
  end

  // ==========================================================================
  // Read data and acknowledge
  // ==========================================================================

  logic [31:0] read_value;
  logic [31:0] jrn_word;

  always_comb begin
    case (addr_q[1:0])
      2'd0:    jrn_word = jrn_rd_data[31:0];
      2'd1:    jrn_word = jrn_rd_data[63:32];
      2'd2:    jrn_word = jrn_rd_data[95:64];
      default: jrn_word = jrn_rd_data[127:96];
    endcase
  end

  always_comb begin
    read_value = 32'd0;
    if (wait_data) begin
      read_value = jrn_word;
    end else if (!we_q) begin
      case (addr_q)
        A_SEED_LO:   read_value = seed[31:0];
        A_SEED_HI:   read_value = seed[63:32];
        A_JRN_HEAD:  read_value = {16'd0, jrn_head};
        A_JRN_TAIL:  read_value = {16'd0, jrn_tail};
        A_JRN_DROPS: read_value = jrn_drops;
        A_JRN_FLAG:  read_value = {31'd0, jrn_flag};
        A_COUNT:     read_value = {20'd0, count};
        default:     read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack   <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      csr_ack   <= finish;
      csr_rdata <= finish ? read_value : 32'd0;
    end
  end

endmodule
