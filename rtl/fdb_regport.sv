// ----------------------------------------------------------------------------
// fdb_regport.sv    Register port handshake and clock crossing
// ----------------------------------------------------------------------------

module fdb_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic        rp_err,
  output logic [31:0] rp_rdata,

  input  logic        init_done,
  output logic        acc_req,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_err,
  input  logic [31:0] acc_rdata
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic host_rst_n;
  logic core_rst_n;

  fdb_reset_sync u_host_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (host_rst_n)
  );

  fdb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic req_level;
  logic req_seen;
  logic ack_level;
  logic ack_seen;
  logic core_busy;
  logic busy_seen;
  logic core_ready;
  logic ready_seen;

  // The synchronizers take the port resets directly: their second stage
  // loads the reset value at release, so an early release cannot upset it.
  fdb_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  fdb_sync2 u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  fdb_sync2 u_busy_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  fdb_sync2 u_ready_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // ==========================================================================
  // Host side
  // ==========================================================================

  typedef enum logic [1:0] {
    H_SETTLE,
    H_IDLE,
    H_WAIT_ACK,
    H_WAIT_DROP
  } host_state_t;

  host_state_t host_state;
  logic [1:0]  settle_count;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;
  logic [31:0] core_rdata;
  logic        core_err;
  logic        host_start;

  assign host_start = (host_state == H_IDLE) && rp_req && !busy_seen && !ack_seen;

  // After a host reset the busy flag is not trusted until its synchronizer
  // has refilled, because the core may still be finishing a dropped request.
  always_ff @(posedge reg_clk) begin
    if (!host_rst_n) begin
      host_state   <= H_SETTLE;
      settle_count <= 2'd0;
      req_level    <= 1'b0;
      ack_q        <= 1'b0;
      err_q        <= 1'b0;
      rdata_q      <= 32'd0;
    end else begin
      case (host_state)
        H_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3)
            host_state <= H_IDLE;
        end
        H_IDLE: begin
          if (host_start) begin
            req_level  <= 1'b1;
            host_state <= H_WAIT_ACK;
          end
        end
        // An acknowledge that reaches this side after the core reset has
        // cleared it is still taken, and held until rp_req falls, because
        // the access took effect before the reset. One that is missed
        // leaves the request pending, and the core performs it again after
        // initialization.
        H_WAIT_ACK: begin
          if (ack_seen && ready_seen) begin
            req_level  <= 1'b0;
            ack_q      <= 1'b1;
            err_q      <= core_err;
            rdata_q    <= core_rdata;
            host_state <= H_WAIT_DROP;
          end
        end
        default: begin
          if (!rp_req) begin
            ack_q      <= 1'b0;
            host_state <= H_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (host_start) begin
      hold_we    <= rp_we;
      hold_addr  <= rp_addr;
      hold_wdata <= rp_wdata;
    end
  end

  // The port reset acts on the outputs at once, not at the next edge.
  assign rp_ack   = ack_q && host_rst_n;
  assign rp_err   = err_q && host_rst_n;
  assign rp_rdata = rdata_q & {32{host_rst_n}};

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [1:0] {
    C_IDLE,
    C_START,
    C_RUN,
    C_ACK
  } core_state_t;

  core_state_t core_state;

  // A pending request waits for the end of initialization.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= C_IDLE;
      ack_level  <= 1'b0;
      core_ready <= 1'b0;
      acc_req    <= 1'b0;
    end else begin
      core_ready <= init_done;
      acc_req    <= 1'b0;
      case (core_state)
        C_IDLE: begin
          if (req_seen && init_done)
            core_state <= C_START;
        end
        C_START: begin
          acc_req    <= 1'b1;
          core_state <= C_RUN;
        end
        C_RUN: begin
          if (acc_done) begin
            ack_level  <= 1'b1;
            core_state <= C_ACK;
          end
        end
        default: begin
          if (!req_seen) begin
            ack_level  <= 1'b0;
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // request fields are stable while req_level is high
  always_ff @(posedge clk) begin
    if ((core_state == C_IDLE) && req_seen && init_done) begin
      acc_we    <= hold_we;
      acc_addr  <= hold_addr;
      acc_wdata <= hold_wdata;
    end
    if ((core_state == C_RUN) && acc_done) begin
      core_err   <= acc_err;
      core_rdata <= acc_rdata;
    end
  end

  // Registered, so that the busy synchronizer samples one flop of this clock
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      core_busy <= 1'b0;
    else
      core_busy <= (core_state != C_IDLE) || req_seen;
  end

endmodule
