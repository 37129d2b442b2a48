// ----------------------------------------------------------------------------
// fdb_regfile.sv    Register map, counters and way CSR access
// ----------------------------------------------------------------------------

module fdb_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             acc_req,
  input  logic             acc_we,
  input  logic [15:0]      acc_addr,
  input  logic [31:0]      acc_wdata,
  output logic             acc_done,
  output logic             acc_err,
  output logic [31:0]      acc_rdata,

  output logic             learn_enable,
  input  logic             init_done,
  input  logic             lq_valid,
  input  logic             engine_idle,
  input  logic             stash_full,
  input  logic [14:0]      entry_count,
  input  logic [4:0]       stash_count,
  input  logic [31:0]      seq_next,

  input  logic [1:0]       ev_insert,
  input  logic [1:0]       ev_update,
  input  logic [1:0]       ev_move,
  input  logic [1:0]       ev_park,
  input  logic [1:0]       ev_unpark,
  input  logic [1:0]       ev_delete,
  input  logic [1:0]       ev_overflow,
  input  logic [4:0]       ecc_cor_inc,
  input  logic [4:0]       ecc_unc_inc,
  input  logic             ev_learn_discard,
  input  logic             ev_slot_starved,

  output logic             inj_armed,
  output logic [16:0]      inj_cfg,
  input  logic             inj_taken,

  output logic             hc_go,
  output logic [2:0]       hc_op,
  output logic [59:0]      hc_key,
  output logic [16:0]      hc_data,
  output logic [13:0]      hc_where,
  input  logic             hc_done,
  input  logic [2:0]       hc_status,
  // fields fill [82:0]; the port is wider than its fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [99:0]      hc_result,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0]       csr_req,
  output logic             csr_we,
  output logic [11:0]      csr_addr,
  output logic [31:0]      csr_wdata,
  input  logic [7:0]       csr_ack,
  input  logic [7:0][31:0] csr_rdata
);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_CONTROL     = 16'h0001;
  localparam logic [15:0] A_STATUS      = 16'h0002;
  localparam logic [15:0] A_ENTRY_COUNT = 16'h0003;
  localparam logic [15:0] A_STASH_COUNT = 16'h0004;
  localparam logic [15:0] A_SEQUENCE    = 16'h0005;
  localparam logic [15:0] A_INSERTS     = 16'h0008;
  localparam logic [15:0] A_UPDATES     = 16'h0009;
  localparam logic [15:0] A_MOVES       = 16'h000A;
  localparam logic [15:0] A_PARKS       = 16'h000B;
  localparam logic [15:0] A_UNPARKS     = 16'h000C;
  localparam logic [15:0] A_DELETES     = 16'h000D;
  localparam logic [15:0] A_OVERFLOWS   = 16'h000E;
  localparam logic [15:0] A_ECC_COR     = 16'h000F;
  localparam logic [15:0] A_ECC_UNC     = 16'h0010;
  localparam logic [15:0] A_DISCARDED   = 16'h0011;
  localparam logic [15:0] A_STARVED     = 16'h0012;
  localparam logic [15:0] A_SEED_COMMIT = 16'h0040;
  localparam logic [15:0] A_ERR_INJECT  = 16'h0041;
  localparam logic [15:0] A_CMD_KEY_LO  = 16'h0050;
  localparam logic [15:0] A_CMD_KEY_HI  = 16'h0051;
  localparam logic [15:0] A_CMD_DATA    = 16'h0052;
  localparam logic [15:0] A_CMD_WHERE   = 16'h0053;
  localparam logic [15:0] A_CMD_GO      = 16'h0054;
  localparam logic [15:0] A_CMD_STATUS  = 16'h0055;
  localparam logic [15:0] A_RESULT_LO   = 16'h0056;
  localparam logic [15:0] A_RESULT_HI   = 16'h0057;
  localparam logic [15:0] A_RESULT_DATA = 16'h0058;
  localparam logic [15:0] A_WAY_COUNT   = 16'h00A0;

  localparam logic [31:0] ID_VALUE      = 32'h4644_4201;
  localparam logic [63:0] GOLDEN        = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [11:0] CSR_JRN_FLAG  = 12'h005;
  localparam logic [11:0] CSR_COUNT     = 12'h006;
  localparam logic [2:0]  BAD_OPERATION = 3'd7;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       is_status;
  logic       is_seed_stage;
  logic       is_seed_active;
  logic       is_jrn;
  logic       is_count;
  logic       is_window;
  logic       is_commit;
  logic       is_go;
  logic       jrn_writable;
  logic       go_valid;
  logic [2:0] target_way;

  assign is_status      = (acc_addr == A_STATUS) && !acc_we;
  assign is_seed_stage  = acc_addr[15:4] == 12'h002;
  assign is_seed_active = (acc_addr[15:4] == 12'h003) && !acc_we;
  assign is_jrn         = acc_addr[15:5] == 11'h004;
  assign is_count       = (acc_addr[15:3] == A_WAY_COUNT[15:3]) && !acc_we;
  assign is_window      = (acc_addr[15:13] == 3'b100) && !acc_we;
  assign is_commit      = (acc_addr == A_SEED_COMMIT) && acc_we;
  assign is_go          = (acc_addr == A_CMD_GO) && acc_we;
  assign go_valid       = (acc_wdata[2:0] != 3'd0) && (acc_wdata[2:0] <= 3'd5);

  // JRN_TAIL and JRN_FLAG are the writable journal registers
  assign jrn_writable = acc_addr[0];

  always_comb begin
    if (is_seed_active)
      target_way = acc_addr[3:1];
    else if (is_jrn)
      target_way = acc_addr[4:2];
    else if (is_count)
      target_way = acc_addr[2:0];
    else
      target_way = acc_addr[12:10];
  end

  // ==========================================================================
  // Access sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    R_IDLE,
    R_CSR,
    R_COMMIT,
    R_COMMIT_WAIT,
    R_COMMAND,
    R_DONE
  } state_t;

  state_t      state;
  logic [7:0]  pending;
  logic [7:0]  way_flags;
  logic [31:0] csr_word;
  logic [3:0]  commit_index;
  logic        status_read;
  logic        commit_ok;
  logic        idle_status;
  logic        table_empty;
  logic [31:0] local_rdata;
  logic [31:0] status_word;
  logic [31:0] acked_word;
  logic [7:0]  acked_flags;

  logic [31:0] stage_seed [16];
  logic [31:0] cmd_key_lo;
  logic [27:0] cmd_key_hi;
  logic [16:0] cmd_data;
  logic [13:0] cmd_where;
  logic [2:0]  cmd_status;
  logic [82:0] cmd_result;
  logic [1:0]  inj_count;
  logic        inj_replica;
  logic [6:0]  inj_p0;
  logic [6:0]  inj_p1;

  assign idle_status = engine_idle && !lq_valid;
  assign table_empty = entry_count == 15'd0;
  assign commit_ok   = !learn_enable && idle_status && table_empty;

  always_comb begin
    acked_word  = '0;
    acked_flags = '0;
    for (int w = 0; w < 8; w++) begin
      acked_word     = acked_word | ({32{csr_ack[w]}} & csr_rdata[w]);
      acked_flags[w] = csr_ack[w] && csr_rdata[w][0];
    end
  end

  assign status_word = {16'd0, way_flags, 4'd0, stash_full, table_empty, idle_status, init_done};

  // The access kind is decoded a cycle ahead, because the register port sets
  // the address, write flag and data one cycle before it raises acc_req.
  logic       start_status;
  logic       start_csr;
  logic       start_commit;
  logic       start_go;
  logic [7:0] start_target;

  always_ff @(posedge clk) begin
    start_status <= is_status;
    start_csr    <= is_seed_active || is_window || is_count || (is_jrn && (!acc_we || jrn_writable));
    start_commit <= is_commit;
    start_go     <= is_go && go_valid;
    start_target <= 8'(1) << target_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= R_IDLE;
      pending  <= '0;
      csr_req  <= '0;
      hc_go    <= 1'b0;
      acc_done <= 1'b0;
      acc_err  <= 1'b0;
    end else begin
      csr_req  <= '0;
      hc_go    <= 1'b0;
      acc_done <= 1'b0;
      acc_err  <= 1'b0;
      case (state)
        R_IDLE: begin
          if (acc_req) begin
            if (start_status) begin
              csr_req <= 8'hFF;
              pending <= 8'hFF;
              state   <= R_CSR;
            end else if (start_csr) begin
              csr_req <= start_target;
              pending <= start_target;
              state   <= R_CSR;
            end else if (start_commit && commit_ok) begin
              state <= R_COMMIT;
            end else if (start_go) begin
              hc_go <= 1'b1;
              state <= R_COMMAND;
            end else begin
              acc_done <= 1'b1;
              acc_err  <= start_commit;
            end
          end
        end
        R_CSR: begin
          pending <= pending & ~csr_ack;
          if ((pending & ~csr_ack) == 8'd0)
            state <= R_DONE;
        end
        R_COMMIT: begin
          csr_req <= 8'(1) << commit_index[3:1];
          state   <= R_COMMIT_WAIT;
        end
        R_COMMIT_WAIT: begin
          if (csr_ack != 8'd0) begin
            if (commit_index == 4'd15)
              state <= R_DONE;
            else
              state <= R_COMMIT;
          end
        end
        R_COMMAND: begin
          if (hc_done)
            state <= R_DONE;
        end
        default: begin
          acc_done <= 1'b1;
          state    <= R_IDLE;
        end
      endcase
    end
  end

  // way CSR command fields and collected answers
  always_ff @(posedge clk) begin
    if (state == R_IDLE) begin
      csr_word  <= '0;
      way_flags <= '0;
    end else begin
      csr_word  <= csr_word | acked_word;
      way_flags <= way_flags | acked_flags;
    end
  end

  logic csr_clk;

  fdb_clock_gate u_gate_csr (
    .clk         (clk),
    .enable      (((state == R_IDLE) && acc_req) || (state == R_COMMIT)),
    .test_enable (scan_en),
    .gated_clk   (csr_clk)
  );

  always_ff @(posedge csr_clk) begin
    if ((state == R_IDLE) && acc_req) begin
      status_read <= is_status;
      csr_we      <= acc_we;
      csr_wdata   <= acc_wdata;
      if (is_status)
        csr_addr <= CSR_JRN_FLAG;
      else if (is_seed_active)
        csr_addr <= {11'd0, acc_addr[0]};
      else if (is_jrn)
        csr_addr <= 12'h002 + {10'd0, acc_addr[1:0]};
      else if (is_count)
        csr_addr <= CSR_COUNT;
      else
        csr_addr <= {2'b01, acc_addr[9:0]};
    end
    if (state == R_COMMIT) begin
      csr_we    <= 1'b1;
      csr_addr  <= {11'd0, commit_index[0]};
      csr_wdata <= stage_seed[commit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_index <= '0;
    else if (state == R_IDLE)
      commit_index <= '0;
    else if ((state == R_COMMIT_WAIT) && (csr_ack != 8'd0))
      commit_index <= commit_index + 4'd1;
  end

  logic rdata_clk;

  fdb_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (((state == R_IDLE) && acc_req) || (state == R_DONE)),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if ((state == R_IDLE) && acc_req)
      acc_rdata <= local_rdata;
    else if (state == R_DONE)
      acc_rdata <= status_read ? status_word : (csr_we ? 32'd0 : csr_word);
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  localparam int COUNTERS   = 11;
  localparam int C_INSERT   = 0;
  localparam int C_UPDATE   = 1;
  localparam int C_MOVE     = 2;
  localparam int C_PARK     = 3;
  localparam int C_UNPARK   = 4;
  localparam int C_DELETE   = 5;
  localparam int C_OVERFLOW = 6;
  localparam int C_ECC_COR  = 7;
  localparam int C_ECC_UNC  = 8;
  localparam int C_DISCARD  = 9;
  localparam int C_STARVED  = 10;

  logic [COUNTERS-1:0][31:0] cnt;
  logic [COUNTERS-1:0][4:0]  cnt_inc;

  assign cnt_inc[C_INSERT]   = 5'(ev_insert);
  assign cnt_inc[C_UPDATE]   = 5'(ev_update);
  assign cnt_inc[C_MOVE]     = 5'(ev_move);
  assign cnt_inc[C_PARK]     = 5'(ev_park);
  assign cnt_inc[C_UNPARK]   = 5'(ev_unpark);
  assign cnt_inc[C_DELETE]   = 5'(ev_delete);
  assign cnt_inc[C_OVERFLOW] = 5'(ev_overflow);
  assign cnt_inc[C_ECC_COR]  = ecc_cor_inc;
  assign cnt_inc[C_ECC_UNC]  = ecc_unc_inc;
  assign cnt_inc[C_DISCARD]  = 5'(ev_learn_discard);
  assign cnt_inc[C_STARVED]  = 5'(ev_slot_starved);

  // Carry-select counters: an increment is below 32, so it is added to the
  // five low bits alone, and bits [15:5] and [31:16] take their own +1, which
  // is worked out from the register, when the carries reach them.
  // The bits above the low five have their own gates, open at a carry or
  // during reset.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_count
    logic [5:0] low_sum;
    logic       mid_carry;
    logic       high_carry;
    logic       mid_clk;
    logic       high_clk;

    assign low_sum    = 6'(cnt[c][4:0]) + 6'(cnt_inc[c]);
    assign mid_carry  = low_sum[5];
    assign high_carry = mid_carry && (&cnt[c][15:5]);

    fdb_clock_gate u_gate_mid (
      .clk         (clk),
      .enable      (mid_carry || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (mid_clk)
    );

    fdb_clock_gate u_gate_high (
      .clk         (clk),
      .enable      (high_carry || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    logic [4:0]  low_q;
    logic [10:0] mid_q;
    logic [15:0] high_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        low_q <= '0;
      else
        low_q <= low_sum[4:0];
    end

    always_ff @(posedge mid_clk) begin
      if (!rst_n)
        mid_q <= '0;
      else if (mid_carry)
        mid_q <= mid_q + 11'd1;
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n)
        high_q <= '0;
      else if (high_carry)
        high_q <= high_q + 16'd1;
    end

    assign cnt[c] = {high_q, mid_q, low_q};
  end

  // ==========================================================================
  // Host registers
  // ==========================================================================

  // write selects, decoded a cycle ahead as the access kind
  logic        local_write;
  logic        wr_control;
  logic [15:0] wr_seed;
  logic        wr_inject;
  logic        wr_key_lo;
  logic        wr_key_hi;
  logic        wr_data;
  logic        wr_where;
  logic        wr_bad_go;

  always_ff @(posedge clk) begin
    wr_control <= acc_we && (acc_addr == A_CONTROL);
    wr_seed    <= {16{acc_we && is_seed_stage}} & (16'd1 << acc_addr[3:0]);
    wr_inject  <= acc_we && (acc_addr == A_ERR_INJECT);
    wr_key_lo  <= acc_we && (acc_addr == A_CMD_KEY_LO);
    wr_key_hi  <= acc_we && (acc_addr == A_CMD_KEY_HI);
    wr_data    <= acc_we && (acc_addr == A_CMD_DATA);
    wr_where   <= acc_we && (acc_addr == A_CMD_WHERE);
    wr_bad_go  <= is_go && !go_valid;
  end

  assign local_write = (state == R_IDLE) && acc_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_enable <= 1'b1;
      inj_count   <= '0;
      inj_replica <= 1'b0;
      inj_p0      <= '0;
      inj_p1      <= '0;
      cmd_status  <= '0;
    end else begin
      if (inj_taken)
        inj_count <= 2'd0;
      if (local_write) begin
        if (wr_control)
          learn_enable <= acc_wdata[0];
        if (wr_inject) begin
          inj_count   <= acc_wdata[1:0];
          inj_replica <= acc_wdata[2];
          inj_p0      <= acc_wdata[14:8];
          inj_p1      <= acc_wdata[22:16];
        end
        if (wr_bad_go)
          cmd_status <= BAD_OPERATION;
      end
      if ((state == R_COMMAND) && hc_done)
        cmd_status <= hc_status;
    end
  end

  // Gated host registers. Each gate is also open during reset, so that the
  // reset value is loaded.
  for (genvar i = 0; i < 16; i++) begin : g_seed
    localparam logic [63:0] PAIR = 64'(GOLDEN * 64'(i / 2 + 1));

    logic        seed_clk;
    logic [31:0] seed_q;

    fdb_clock_gate u_gate_seed (
      .clk         (clk),
      .enable      ((local_write && wr_seed[i]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (!rst_n)
        seed_q <= (i % 2 == 0) ? PAIR[31:0] : PAIR[63:32];
      else if (local_write && wr_seed[i])
        seed_q <= acc_wdata;
    end

    assign stage_seed[i] = seed_q;
  end

  logic [3:0] field_write;
  logic [3:0] field_clk;

  assign field_write = {wr_where, wr_data, wr_key_hi, wr_key_lo};

  // The command fields have no reset, so that a command pending over a core
  // reset runs after initialization on the fields that the host wrote.
  for (genvar f = 0; f < 4; f++) begin : g_field
    fdb_clock_gate u_gate_field (
      .clk         (clk),
      .enable      (local_write && field_write[f]),
      .test_enable (scan_en),
      .gated_clk   (field_clk[f])
    );
  end

  always_ff @(posedge field_clk[0]) begin
    if (local_write && wr_key_lo)
      cmd_key_lo <= acc_wdata;
  end

  always_ff @(posedge field_clk[1]) begin
    if (local_write && wr_key_hi)
      cmd_key_hi <= acc_wdata[27:0];
  end

  always_ff @(posedge field_clk[2]) begin
    if (local_write && wr_data)
      cmd_data <= acc_wdata[16:0];
  end

  always_ff @(posedge field_clk[3]) begin
    if (local_write && wr_where)
      cmd_where <= acc_wdata[13:0];
  end

  logic result_clk;

  fdb_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (((state == R_COMMAND) && hc_done) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n)
      cmd_result <= '0;
    else if ((state == R_COMMAND) && hc_done)
      cmd_result <= hc_result[82:0];
  end

  always_ff @(posedge clk) begin
    if ((state == R_IDLE) && acc_req && is_go)
      hc_op <= acc_wdata[2:0];
  end

  assign hc_key    = {cmd_key_hi, cmd_key_lo};
  assign hc_data   = cmd_data;
  assign hc_where  = cmd_where;
  assign inj_armed = inj_count != 2'd0;
  assign inj_cfg   = {inj_count, inj_replica, inj_p1, inj_p0};

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The source of a read is decoded a cycle ahead as the access kind, and
  // the word is then picked by an AND-OR of the registered selects.
  localparam int WORDS = 25;
  localparam logic [WORDS-1:0][15:0] WORD_ADDR = {
    A_RESULT_DATA,
    A_RESULT_HI,
    A_RESULT_LO,
    A_CMD_STATUS,
    A_CMD_WHERE,
    A_CMD_DATA,
    A_CMD_KEY_HI,
    A_CMD_KEY_LO,
    A_ERR_INJECT,
    A_STARVED,
    A_DISCARDED,
    A_ECC_UNC,
    A_ECC_COR,
    A_OVERFLOWS,
    A_DELETES,
    A_UNPARKS,
    A_PARKS,
    A_MOVES,
    A_UPDATES,
    A_INSERTS,
    A_SEQUENCE,
    A_STASH_COUNT,
    A_ENTRY_COUNT,
    A_CONTROL,
    A_ID
  };

  logic [WORDS-1:0][31:0] word;
  logic [WORDS-1:0]       word_sel;
  logic [15:0]            seed_sel;

  assign word[0]    = ID_VALUE;
  assign word[1]    = {31'd0, learn_enable};
  assign word[2]    = {17'd0, entry_count};
  assign word[3]    = {27'd0, stash_count};
  assign word[4]    = seq_next;
  assign word[5]    = cnt[C_INSERT];
  assign word[6]    = cnt[C_UPDATE];
  assign word[7]    = cnt[C_MOVE];
  assign word[8]    = cnt[C_PARK];
  assign word[9]    = cnt[C_UNPARK];
  assign word[10]   = cnt[C_DELETE];
  assign word[11]   = cnt[C_OVERFLOW];
  assign word[12]   = cnt[C_ECC_COR];
  assign word[13]   = cnt[C_ECC_UNC];
  assign word[14]   = cnt[C_DISCARD];
  assign word[15]   = cnt[C_STARVED];
  assign word[16]   = {9'd0, inj_p1, 1'b0, inj_p0, 5'd0, inj_replica, inj_count};
  assign word[17]   = cmd_key_lo;
  assign word[18]   = {4'd0, cmd_key_hi};
  assign word[19]   = {15'd0, cmd_data};
  assign word[20]   = {18'd0, cmd_where};
  assign word[21]   = {29'd0, cmd_status};
  assign word[22]   = cmd_result[31:0];
  assign word[23]   = {4'd0, cmd_result[59:32]};
  assign word[24]   = {9'd0, cmd_result[82:60]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++)
      word_sel[i] <= !acc_we && (acc_addr == WORD_ADDR[i]);
    seed_sel <= {16{!acc_we && is_seed_stage}} & (16'd1 << acc_addr[3:0]);
  end

  always_comb begin
    local_rdata = '0;
    for (int i = 0; i < WORDS; i++)
      local_rdata = local_rdata | ({32{word_sel[i]}} & word[i]);
    for (int i = 0; i < 16; i++)
      local_rdata = local_rdata | ({32{seed_sel[i]}} & stage_seed[i]);
  end

endmodule
