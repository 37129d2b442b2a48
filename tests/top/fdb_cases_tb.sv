// ----------------------------------------------------------------------------
// fdb_cases_tb.sv    Directed core reset and slot read cases
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fdb_cases_tb;

  import fdb_tb_pkg::*;

  localparam real CLK_HALF       = 0.357;
  localparam real REG_CLK_HALF   = 2.5;
  localparam real CLK_PERIOD     = 2.0 * CLK_HALF;
  localparam real REG_CLK_PERIOD = 2.0 * REG_CLK_HALF;
  localparam int  ACK_LIMIT      = 4000;
  localparam int  READ_LIMIT     = 400;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         sa_valid = 1'b0;
  logic [59:0]  sa_key = '0;
  logic [16:0]  sa_result;
  logic         da_valid = 1'b0;
  logic [59:0]  da_key = '0;
  logic [16:0]  da_result;
  logic         learn_valid = 1'b0;
  logic [59:0]  learn_key = '0;
  logic [13:0]  learn_dest = '0;
  logic [1:0]   learn_attr = '0;
  logic         learn_ready;
  logic [575:0] bm_wr_out;
  logic         rp_req = 1'b0;
  logic         rp_we = 1'b0;
  logic [15:0]  rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         rp_ack;
  logic         rp_err;
  logic [31:0]  rp_rdata;
  logic [8:0]   scan_out;

  always #(CLK_HALF) clk = !clk;
  always #(REG_CLK_HALF) reg_clk = !reg_clk;

  fdb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .sa_valid    (sa_valid),
    .sa_key      (sa_key),
    .sa_result   (sa_result),
    .da_valid    (da_valid),
    .da_key      (da_key),
    .da_result   (da_result),
    .learn_valid (learn_valid),
    .learn_key   (learn_key),
    .learn_dest  (learn_dest),
    .learn_attr  (learn_attr),
    .learn_ready (learn_ready),
    .bm_wr_in    (576'd0),
    .bm_wr_out   (bm_wr_out),
    .rp_req      (rp_req),
    .rp_we       (rp_we),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_err      (rp_err),
    .rp_rdata    (rp_rdata),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Findings and case verdicts
  // ==========================================================================

  string findings[$];
  string current_case = "";
  bit    bench_failed = 1'b0;
  int    cases_run = 0;

  function automatic void fail(string text);
    findings.push_back(text);
    $display("  %s: %s", current_case, text);
  endfunction

  function automatic void open_case(string name);
    current_case = name;
    findings.delete();
    cases_run++;
  endfunction

  function automatic void close_case();
    string text;
    if (findings.size() == 0) begin
      $display("CASE %s PASS", current_case);
    end else begin
      text = findings[0];
      for (int i = 1; i < findings.size() && i < 3; i++)
        text = {text, "; ", findings[i]};
      if (findings.size() > 3)
        text = {text, $sformatf("; %0d findings in all", findings.size())};
      $display("CASE %s FAIL: %s", current_case, text);
      bench_failed = 1'b1;
    end
    current_case = "";
  endfunction

  // Steps of a sweep: each step's problems, then one finding per sweep
  string step_problems[$];
  int    failed_steps[$];
  int    steps_run = 0;
  string first_failure = "";

  function automatic void problem(string text);
    step_problems.push_back(text);
  endfunction

  function automatic void tally_start();
    failed_steps.delete();
    steps_run     = 0;
    first_failure = "";
    step_problems.delete();
  endfunction

  function automatic void step_end(string tag, int id, string figures);
    string text;
    steps_run++;
    if (figures != "")
      $display("  %s: %s: %s", current_case, tag, figures);
    if (step_problems.size() == 0) return;
    text = step_problems[0];
    for (int i = 1; i < step_problems.size(); i++)
      text = {text, ", ", step_problems[i]};
    $display("  %s: %s: fails: %s", current_case, tag, text);
    if (failed_steps.size() == 0)
      first_failure = $sformatf("%s: %s", tag, text);
    failed_steps.push_back(id);
    step_problems.delete();
  endfunction

  function automatic string id_ranges();
    string text = "";
    int    first;
    for (int i = 0; i < failed_steps.size(); i++) begin
      if (i > 0 && failed_steps[i] == failed_steps[i - 1] + 1 &&
          (i + 1 < failed_steps.size() && failed_steps[i + 1] == failed_steps[i] + 1))
        continue;
      if (i > 0 && failed_steps[i] == failed_steps[i - 1] + 1)
        text = {text, $sformatf("-%0d", failed_steps[i])};
      else
        text = {text, (i > 0) ? " " : "", $sformatf("%0d", failed_steps[i])};
    end
    return text;
  endfunction

  function automatic void tally_close(string name, string ids);
    if (failed_steps.size() != 0)
      findings.push_back($sformatf("%s: %0d of %0d steps fail (%s %s); first %s", name, failed_steps.size(),
                                   steps_run, ids, id_ranges(), first_failure));
    tally_start();
  endfunction

  // ==========================================================================
  // Host samples and handshake monitor
  // ==========================================================================

  longint      reg_edges = 0;
  logic        ack_sample = 1'b0;
  logic        err_sample = 1'b0;
  logic [31:0] rdata_sample = '0;

  always @(posedge reg_clk) begin
    reg_edges    <= reg_edges + 1;
    ack_sample   <= rp_ack;
    err_sample   <= rp_err;
    rdata_sample <= rp_rdata;
  end

  bit     watch_ack = 1'b0;
  longint ack_high_samples = 0;
  longint samples_at_rise = 0;
  real    ack_rise_time = 0.0;
  int     unseen_pulses = 0;
  int     early_ack_falls = 0;

  always @(posedge reg_clk)
    if (rp_ack === 1'b1) ack_high_samples <= ack_high_samples + 1;

  int     ack_rises = 0;
  int     unrequested_acks = 0;
  real    first_ack_rise = 0.0;

  always @(posedge rp_ack) begin
    ack_rise_time   = $realtime;
    samples_at_rise = ack_high_samples;
    if (watch_ack) begin
      if (ack_rises == 0) first_ack_rise = $realtime;
      if (rp_req !== 1'b1) unrequested_acks++;
      ack_rises++;
    end
  end

  // A fall that no host edge saw, or a fall before rp_req fell
  always @(negedge rp_ack)
    if (watch_ack) begin
      if (ack_high_samples == samples_at_rise) unseen_pulses++;
      if (rp_req === 1'b1) early_ack_falls++;
    end

  function automatic void watch_start();
    unseen_pulses    = 0;
    early_ack_falls  = 0;
    ack_rises        = 0;
    unrequested_acks = 0;
    watch_ack        = 1'b1;
  endfunction

  function automatic void watch_stop();
    watch_ack = 1'b0;
  endfunction

  // ==========================================================================
  // Register port host
  // ==========================================================================

  // The host drives its outputs 1 ps after its own clock edge and sees
  // rp_ack, rp_err and rp_rdata as sampled at that edge.
  task automatic host_edge();
    @(posedge reg_clk);
    #0.001;
  endtask

  typedef struct {
    bit          acked;
    bit          stuck;
    logic [31:0] rdata;
    logic        err;
    real         raised;
    real         ack_rise;
    longint      sample_edge;
  } access_t;

  task automatic host_raise(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output access_t a);
    rp_we    = we;
    rp_addr  = addr;
    rp_wdata = wdata;
    rp_req   = 1'b1;
    a.acked       = 1'b0;
    a.stuck       = 1'b0;
    a.rdata       = 'x;
    a.err         = 1'bx;
    a.raised      = $realtime;
    a.ack_rise    = 0.0;
    a.sample_edge = 0;
  endtask

  task automatic host_wait(input int limit, inout access_t a);
    for (int n = 0; n < limit && !a.acked; n++) begin
      host_edge();
      if (ack_sample) begin
        a.acked       = 1'b1;
        a.rdata       = rdata_sample;
        a.err         = err_sample;
        a.ack_rise    = ack_rise_time;
        a.sample_edge = reg_edges;
      end
    end
  endtask

  // Called in the host cycle that saw rp_ack high
  task automatic host_release(inout access_t a);
    rp_req = 1'b0;
    for (int n = 0; n < ACK_LIMIT; n++) begin
      host_edge();
      if (!ack_sample) return;
    end
    a.stuck = 1'b1;
  endtask

  // Clears a request that was never acknowledged
  task automatic host_abandon();
    rp_req    = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) host_edge();
    reg_rst_n = 1'b1;
    repeat (2) host_edge();
  endtask

  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    access_t a;
    host_edge();
    host_raise(we, addr, wdata, a);
    host_wait(ACK_LIMIT, a);
    if (!a.acked) begin
      fail($sformatf("access to %04h not acknowledged in %0d reg_clk cycles", addr, ACK_LIMIT));
      host_abandon();
      rdata = 'x;
      err   = 1'b0;
      return;
    end
    host_release(a);
    if (a.stuck)
      fail($sformatf("rp_ack of %04h still high %0d reg_clk cycles after rp_req fell", addr, ACK_LIMIT));
    rdata = a.rdata;
    err   = a.err;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        err;
    reg_access(1'b1, addr, wdata, rdata, err);
    if (err === 1'b1)
      fail($sformatf("write %04h = %08h refused", addr, wdata));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic err;
    reg_access(1'b0, addr, 32'd0, rdata, err);
    if (err === 1'b1)
      fail($sformatf("read %04h refused", addr));
  endtask

  // ==========================================================================
  // Core reset and initialization
  // ==========================================================================

  real    ready_rise_time = 0.0;
  real    reset_fall_time = 0.0;
  real    reset_rise_time = 0.0;
  real    init_end_time = 0.0;
  longint reset_fall_edge = 0;

  always @(posedge learn_ready) ready_rise_time = $realtime;

  task automatic wait_init();
    for (int n = 0; n < 2000; n++) begin
      @(posedge clk);
      #0.01;
      if (learn_ready === 1'b1) begin
        init_end_time = ready_rise_time;
        if (init_end_time <= reset_rise_time)
          fail("learn_ready did not fall during rst_n");
        return;
      end
    end
    fail("learn_ready low 2,000 cycles after the release of rst_n");
    init_end_time = $realtime;
  endtask

  // rst_n falls 0.2 ns after the given number of clk edges, is held low for
  // eight edges and released
  task automatic core_reset(input int delay_edges);
    repeat (delay_edges) @(posedge clk);
    #0.2;
    rst_n           = 1'b0;
    reset_fall_time = $realtime;
    reset_fall_edge = reg_edges;
    repeat (8) @(posedge clk);
    #0.2;
    rst_n           = 1'b1;
    reset_rise_time = $realtime;
    wait_init();
  endtask

  // ==========================================================================
  // Lookup lanes
  // ==========================================================================

  typedef enum int {LANES_IDLE, LANES_SOURCE, LANES_BOTH, LANES_DEST} traffic_t;

  traffic_t    traffic = LANES_IDLE;
  int          lane_position = 0;
  bit          probe_pending = 1'b0;
  bit          probe_lane = 1'b0;
  logic [59:0] probe_key = '0;

  // Position 7 of every eight is the write slot
  always @(negedge clk) begin
    bit busy;
    lane_position = (lane_position + 1) % 8;
    busy          = lane_position != 7;
    sa_key        = {$urandom, $urandom};
    da_key        = {$urandom, $urandom};
    case (traffic)
      LANES_SOURCE: begin sa_valid = busy; da_valid = 1'b0; end
      LANES_BOTH:   begin sa_valid = busy; da_valid = busy; end
      LANES_DEST:   begin sa_valid = 1'b0; da_valid = busy; end
      default: begin
        sa_valid = probe_pending && !probe_lane;
        da_valid = probe_pending && probe_lane;
        if (probe_pending) begin
          if (probe_lane) da_key = probe_key;
          else            sa_key = probe_key;
        end
        probe_pending = 1'b0;
      end
    endcase
  end

  // Busy edges before the first write slot for a request raised now
  function automatic int lane_phase();
    return (7 - lane_position + 8) % 8;
  endfunction

  // One key on an idle lane; the result is read before edge n + 13
  task automatic lookup(input bit lane, input logic [59:0] key, output logic [16:0] result);
    @(posedge clk);
    #0.1;
    probe_key     = key;
    probe_lane    = lane;
    probe_pending = 1'b1;
    @(posedge clk);
    repeat (13) @(negedge clk);
    result = lane ? da_result : sa_result;
  endtask

  task automatic learn(input logic [59:0] key, input logic [13:0] dest, input logic [1:0] attr);
    int waited = 0;
    @(negedge clk);
    learn_valid = 1'b1;
    learn_key   = key;
    learn_dest  = dest;
    learn_attr  = attr;
    while (learn_ready !== 1'b1 && waited < 10000) begin
      @(negedge clk);
      waited++;
    end
    if (learn_ready !== 1'b1)
      fail($sformatf("learn of %015h not accepted in 10,000 cycles", key));
    @(negedge clk);
    learn_valid = 1'b0;
  endtask

  // Engine idle with the given number of records issued
  task automatic wait_settled(input int records);
    logic [31:0] status;
    logic [31:0] sequence_value;
    for (int n = 0; n < 300; n++) begin
      reg_read(R_STATUS, status);
      reg_read(R_SEQUENCE, sequence_value);
      if (status[ST_ENGINE_IDLE] && sequence_value == records) return;
    end
    fail($sformatf("engine not idle at SEQUENCE %0d (STATUS %08h, SEQUENCE %0d)", records, status, sequence_value));
  endtask

  function automatic logic [59:0] random_key();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [31:0] where_of(int way, int bucket, int slot);
    return 32'(bucket) | (32'(slot) << 10) | (32'(way) << 11);
  endfunction

  // CMD_RESULT_DATA of a clean, valid, non-static entry
  function automatic logic [31:0] entry_word(int way, logic [13:0] dest, logic [1:0] attr);
    return 32'(dest) | (32'(attr) << 14) | (32'd1 << 17) | (32'(way) << 20);
  endfunction

  task automatic read_slot(input int way, input int bucket, input int slot,
                           output logic [59:0] key, output logic [31:0] data, output logic [31:0] status);
    logic [31:0] low, high;
    reg_write(R_CMD_WHERE, where_of(way, bucket, slot));
    reg_write(R_CMD_GO, 32'(OP_READ_SLOT));
    reg_read(R_CMD_STATUS, status);
    reg_read(R_CMD_RESULT_LO, low);
    reg_read(R_CMD_RESULT_HI, high);
    reg_read(R_CMD_RESULT_DATA, data);
    key = {high[27:0], low};
  endtask

  // ==========================================================================
  // Case reset_after_ack and reset_pending_go
  // ==========================================================================

  // Interface datasheet, section 2.1: while rst_n is low and until
  // initialization ends, rp_ack stays 0, except that a request completed
  // before rst_n fell may still be acknowledged within three reg_clk cycles
  // of the fall. A request that is pending, or arrives, is performed after
  // initialization ends.

  typedef enum int {STEP_WRITE, STEP_READ, STEP_INSERT, STEP_PENDING} step_t;

  localparam logic [59:0] KEY_K        = 60'hA5C_0FFE_E123_4567;
  localparam logic [13:0] INSERT_DEST  = 14'h2A5;
  localparam logic [1:0]  INSERT_ATTR  = 2'd1;
  localparam logic [13:0] PENDING_DEST = 14'h123;
  localparam logic [1:0]  PENDING_ATTR = 2'd2;

  task automatic reset_step(input step_t kind, input int fall_edges);
    access_t     a;
    logic [31:0] value, sequence_value, count, status;
    logic [31:0] key_low, key_high, data;
    logic [16:0] result, zero_result;
    logic [13:0] dest;
    logic [1:0]  attr;
    string       tag, figures;
    bit          early, late;
    longint      ack_edge;

    case (kind)
      STEP_WRITE:  tag = "write CONTROL";
      STEP_READ:   tag = "read CONTROL";
      STEP_INSERT: tag = "INSERT";
      default:     tag = "pending INSERT";
    endcase
    tag  = $sformatf("%s, fall %0d", tag, fall_edges);
    dest = (kind == STEP_PENDING) ? PENDING_DEST : INSERT_DEST;
    attr = (kind == STEP_PENDING) ? PENDING_ATTR : INSERT_ATTR;

    core_reset(0);

    // set-up
    case (kind)
      STEP_WRITE: begin
        reg_read(R_CONTROL, value);
        if (value !== 32'd1) problem($sformatf("CONTROL reads %0d before the request", value));
      end
      STEP_READ:
        reg_write(R_CONTROL, 32'd0);
      default: begin
        reg_write(R_CMD_KEY_LO, KEY_K[31:0]);
        reg_write(R_CMD_KEY_HI, {4'd0, KEY_K[59:32]});
        reg_write(R_CMD_DATA, {16'd0, attr, dest});
      end
    endcase

    // request and reset
    host_edge();
    watch_start();
    case (kind)
      STEP_WRITE: host_raise(1'b1, R_CONTROL, 32'd0, a);
      STEP_READ:  host_raise(1'b0, R_CONTROL, 32'd0, a);
      default:    host_raise(1'b1, R_CMD_GO, 32'(OP_INSERT), a);
    endcase
    fork
      core_reset(fall_edges);
      begin
        host_wait(ACK_LIMIT, a);
        if (a.acked) host_release(a);
      end
    join

    if (!a.acked) begin
      problem($sformatf("no acknowledge in %0d reg_clk cycles", ACK_LIMIT));
      host_abandon();
      watch_stop();
      step_end(tag, fall_edges, "");
      return;
    end

    // handshake
    ack_edge = a.sample_edge - reset_fall_edge;
    early    = ack_edge <= 3;
    late     = a.ack_rise > init_end_time;
    figures  = $sformatf("rp_ack rose %0d time(s), first %.2f reg_clk cycles from the fall; seen at edge %0d after the fall; initialization ended %.1f cycles after the fall",
                         ack_rises, (first_ack_rise - reset_fall_time) / REG_CLK_PERIOD, ack_edge,
                         (init_end_time - reset_fall_time) / REG_CLK_PERIOD);
    if (!early && !late)
      problem($sformatf("acknowledge seen at edge %0d after the fall, before initialization ended", ack_edge));
    if (a.stuck)
      problem($sformatf("rp_ack still high %0d reg_clk cycles after rp_req fell", ACK_LIMIT));

    // effect of the request
    case (kind)
      STEP_WRITE: begin
        reg_read(R_CONTROL, value);
        figures = $sformatf("%s; CONTROL then %0d", figures, value);
        if (early && value !== 32'd1)
          problem($sformatf("acknowledged by the fall, CONTROL reads %0d after initialization", value));
        if (late && value !== 32'd0)
          problem($sformatf("acknowledged after initialization, CONTROL reads %0d", value));
      end

      STEP_READ: begin
        reg_read(R_CONTROL, value);
        figures = $sformatf("%s; read returned %0d, CONTROL then %0d", figures, a.rdata, value);
        if (early && a.rdata !== 32'd0)
          problem($sformatf("acknowledged by the fall, read returned %0d", a.rdata));
        if (late && a.rdata !== 32'd1)
          problem($sformatf("acknowledged after initialization, read returned %0d", a.rdata));
        if (value !== 32'd1)
          problem($sformatf("CONTROL reads %0d after initialization", value));
      end

      default: begin
        if (kind == STEP_PENDING) begin
          reg_read(R_CMD_KEY_LO, key_low);
          reg_read(R_CMD_KEY_HI, key_high);
          reg_read(R_CMD_DATA, data);
          figures = $sformatf("%s; CMD_KEY_LO %08h CMD_KEY_HI %08h CMD_DATA %08h", figures, key_low, key_high, data);
        end
        reg_read(R_CMD_STATUS, status);
        reg_read(R_SEQUENCE, sequence_value);
        reg_read(R_ENTRY_COUNT, count);
        lookup(1'b0, KEY_K, result);
        lookup(1'b0, 60'd0, zero_result);
        figures = $sformatf("%s; CMD_STATUS %0d, SEQUENCE %0d, ENTRY_COUNT %0d, K %s, key 0 %s", figures, status,
                            sequence_value, count, result_text(result), result_text(zero_result));

        // A command completed before the fall leaves an empty table
        if (early && (result !== 17'd0 || sequence_value !== 32'd0 || count !== 32'd0))
          problem($sformatf("acknowledged by the fall, then K %s, SEQUENCE %0d, ENTRY_COUNT %0d",
                            result_text(result), sequence_value, count));
        if (late && kind == STEP_INSERT && (result !== result_of(dest, attr) || sequence_value !== 32'd1 ||
                                            count !== 32'd1))
          problem($sformatf("acknowledged after initialization, then K %s, key 0 %s, SEQUENCE %0d, ENTRY_COUNT %0d",
                            result_text(result), result_text(zero_result), sequence_value, count));
        if (kind == STEP_PENDING && zero_result !== 17'd0)
          problem($sformatf("key 0 %s", result_text(zero_result)));
        if (late && kind == STEP_PENDING) begin
          if (result[16] && (result !== result_of(dest, attr) || count !== 32'd1))
            problem($sformatf("K %s, ENTRY_COUNT %0d", result_text(result), count));
          if (!result[16] && count !== 32'd0)
            problem($sformatf("K misses, ENTRY_COUNT %0d", count));
          if (status[2:0] == CS_DONE && result !== result_of(dest, attr))
            problem($sformatf("CMD_STATUS %0d (DONE) with K %s", status[2:0], result_text(result)));
        end
      end
    endcase

    watch_stop();
    if (unseen_pulses != 0)
      problem($sformatf("rp_ack rose %.2f reg_clk cycles from the fall and fell before a host edge saw it",
                        (first_ack_rise - reset_fall_time) / REG_CLK_PERIOD));
    if (early_ack_falls != 0)
      problem("rp_ack fell while rp_req was high");
    if (unrequested_acks != 0)
      problem("rp_ack rose while rp_req was low");
    step_end(tag, fall_edges, figures);
  endtask

  // INSERT latency without a reset, for the choice of the sweep window
  task automatic insert_latency();
    access_t a;
    core_reset(0);
    reg_write(R_CMD_KEY_LO, KEY_K[31:0]);
    reg_write(R_CMD_KEY_HI, {4'd0, KEY_K[59:32]});
    reg_write(R_CMD_DATA, {16'd0, INSERT_ATTR, INSERT_DEST});
    host_edge();
    host_raise(1'b1, R_CMD_GO, 32'(OP_INSERT), a);
    host_wait(ACK_LIMIT, a);
    if (!a.acked) begin
      fail("INSERT without a reset not acknowledged");
      host_abandon();
      return;
    end
    host_release(a);
    $display("  %s: INSERT without a reset: rp_ack rose %.1f clk cycles after rp_req", current_case,
             (a.ack_rise - a.raised) / CLK_PERIOD);
  endtask

  task automatic run_reset_after_ack();
    open_case("reset_after_ack");
    tally_start();
    for (int n = 25; n <= 40; n++) reset_step(STEP_WRITE, n);
    tally_close("write CONTROL", "falls");
    for (int n = 25; n <= 40; n++) reset_step(STEP_READ, n);
    tally_close("read CONTROL", "falls");
    insert_latency();
    for (int n = 50; n <= 70; n++) reset_step(STEP_INSERT, n);
    tally_close("INSERT", "falls");
    close_case();
  endtask

  // The command registers' value after rst_n is printed, not checked
  task automatic run_reset_pending_go();
    open_case("reset_pending_go");
    tally_start();
    for (int n = 30; n <= 56; n += 2) reset_step(STEP_PENDING, n);
    tally_close("pending INSERT", "falls");
    close_case();
  endtask

  // ==========================================================================
  // Case read_slot_source_busy
  // ==========================================================================

  function automatic string traffic_name(traffic_t t);
    case (t)
      LANES_SOURCE: return "source lane busy";
      LANES_BOTH:   return "both lanes busy";
      LANES_DEST:   return "destination lane busy";
      default:      return "lanes idle";
    endcase
  endfunction

  // One command under traffic, raised with the write slot at the given phase
  task automatic busy_read(input logic [2:0] op, input logic [31:0] where, input int phase,
                           input logic [59:0] key, input logic [31:0] data_expected, inout real worst);
    access_t     a;
    traffic_t    running = traffic;
    logic [31:0] status, low, high, data;
    real         cycles, idle_at;
    string       tag, figures;
    bit          stopped = 1'b0;

    if (op == OP_READ_SLOT)
      tag = $sformatf("%s, READ_SLOT way %0d bucket %0d slot %0d, phase %0d", traffic_name(running),
                      where[13:11], where[9:0], where[10], phase);
    else
      tag = $sformatf("%s, READ_STASH index %0d, phase %0d", traffic_name(running), where[3:0], phase);
    reg_write(R_CMD_WHERE, where);

    for (int n = 0; n < 16 && lane_phase() != phase; n++) host_edge();
    if (lane_phase() != phase) begin
      problem("phase not reached");
      step_end(tag, phase, "");
      return;
    end
    host_raise(1'b1, R_CMD_GO, 32'(op), a);
    host_wait(200, a);

    // A starved command is given idle lanes so that its latency can be read
    if (!a.acked) begin
      stopped = 1'b1;
      idle_at = $realtime;
      traffic = LANES_IDLE;
      host_wait(ACK_LIMIT, a);
    end
    if (!a.acked) begin
      problem("no acknowledge, also with idle lanes");
      host_abandon();
      traffic = running;
      step_end(tag, phase, "");
      return;
    end
    host_release(a);
    cycles = (a.ack_rise - a.raised) / CLK_PERIOD;
    if (cycles > worst) worst = cycles;
    if (stopped) begin
      figures = $sformatf("no acknowledge in %.0f clk cycles of traffic, rp_ack rose %.0f clk cycles after the lanes went idle",
                          (idle_at - a.raised) / CLK_PERIOD, (a.ack_rise - idle_at) / CLK_PERIOD);
      problem($sformatf("no acknowledge in %.0f clk cycles of traffic (limit %0d)", (idle_at - a.raised) / CLK_PERIOD,
                        READ_LIMIT));
      traffic = running;
      repeat (16) @(posedge clk);
    end else begin
      figures = $sformatf("acknowledged after %.0f clk cycles", cycles);
      if (cycles > READ_LIMIT)
        problem($sformatf("acknowledged after %.0f clk cycles (limit %0d)", cycles, READ_LIMIT));
    end

    reg_read(R_CMD_STATUS, status);
    reg_read(R_CMD_RESULT_LO, low);
    reg_read(R_CMD_RESULT_HI, high);
    reg_read(R_CMD_RESULT_DATA, data);
    figures = $sformatf("%s; CMD_STATUS %0d, CMD_RESULT key %015h data %08h", figures, status, {high[27:0], low}, data);
    if (status[2:0] != CS_DONE)
      problem($sformatf("CMD_STATUS %0d", status[2:0]));
    if (data_expected[17]) begin
      if ({high[27:0], low} !== key || data[22:0] !== data_expected[22:0])
        problem($sformatf("CMD_RESULT %015h %08h, expected %015h %08h", {high[27:0], low}, data, key, data_expected));
    end else if (data[19:17] !== 3'd0) begin
      problem($sformatf("CMD_RESULT_DATA %08h for an empty place", data));
    end
    step_end(tag, phase, figures);
  endtask

  task automatic run_read_slot_source_busy();
    logic [59:0] keys[4];
    int          buckets[4];
    logic [59:0] key;
    logic [31:0] data, status, starved;
    real         worst[4];
    bit          distinct;

    open_case("read_slot_source_busy");
    core_reset(0);

    // keys with their own bucket in way 0, so each lands in slot 0 there
    for (int i = 0; i < 4; i++) begin
      do begin
        keys[i]    = random_key();
        buckets[i] = bucket_of(keys[i], reset_seed(0));
        distinct   = 1'b1;
        for (int j = 0; j < i; j++)
          if (buckets[j] == buckets[i]) distinct = 1'b0;
      end while (!distinct);
      learn(keys[i], 14'h200 + 14'(i), 2'(i));
    end
    wait_settled(4);

    for (int i = 0; i < 4; i++) begin
      read_slot(0, buckets[i], 0, key, data, status);
      if (key !== keys[i] || data[22:0] !== entry_word(0, 14'h200 + 14'(i), 2'(i)))
        fail($sformatf("placement: way 0 bucket %0d slot 0 holds %015h %08h, expected %015h", buckets[i], key,
                       data, keys[i]));
    end

    foreach (worst[m]) worst[m] = 0.0;
    tally_start();

    traffic = LANES_SOURCE;
    repeat (24) @(posedge clk);
    for (int phase = 0; phase < 8; phase++)
      busy_read(OP_READ_SLOT, where_of(0, buckets[0], 0), phase, keys[0], entry_word(0, 14'h200, 2'd0), worst[0]);
    tally_close("READ_SLOT of a learned key, source lane busy", "phases");
    for (int phase = 0; phase < 8; phase++)
      busy_read(OP_READ_SLOT, where_of(0, buckets[1], 0), phase, keys[1], entry_word(0, 14'h201, 2'd1), worst[0]);
    tally_close("READ_SLOT of a second learned key, source lane busy", "phases");
    for (int phase = 0; phase < 8; phase++)
      busy_read(OP_READ_SLOT, where_of(5, 777 - 37 * phase, phase % 2), phase, 60'd0, 32'd0, worst[0]);
    tally_close("READ_SLOT of empty slots, source lane busy", "phases");

    traffic = LANES_BOTH;
    for (int phase = 0; phase < 8; phase++)
      busy_read(OP_READ_SLOT, where_of(0, buckets[2], 0), phase, keys[2], entry_word(0, 14'h202, 2'd2), worst[1]);
    tally_close("READ_SLOT, both lanes busy", "phases");

    traffic = LANES_DEST;
    for (int phase = 0; phase < 8; phase++)
      busy_read(OP_READ_SLOT, where_of(0, buckets[3], 0), phase, keys[3], entry_word(0, 14'h203, 2'd3), worst[2]);
    tally_close("READ_SLOT, destination lane busy", "phases");

    traffic = LANES_SOURCE;
    for (int phase = 0; phase < 8; phase++)
      busy_read(OP_READ_STASH, 32'(phase * 2), phase, 60'd0, 32'd0, worst[3]);
    tally_close("READ_STASH, source lane busy", "phases");

    traffic = LANES_IDLE;
    reg_read(R_SLOT_STARVED, starved);
    if (starved !== 32'd0)
      fail($sformatf("SLOT_STARVED %0d after the traffic", starved));
    $display("  %s: longest acknowledge in clk cycles: READ_SLOT %.0f source busy, %.0f both busy, %.0f destination busy; READ_STASH %.0f source busy",
             current_case, worst[0], worst[1], worst[2], worst[3]);
    close_case();
  endtask

  // ==========================================================================
  // Case read_slot_corrected
  // ==========================================================================

  localparam logic [63:0] COMMON_SEED = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [13:0] DEST_A      = 14'h0A1;
  localparam logic [1:0]  ATTR_A      = 2'd1;
  localparam logic [13:0] DEST_B      = 14'h0B2;
  localparam logic [1:0]  ATTR_B      = 2'd2;
  localparam logic [13:0] DEST_B_NEW  = 14'h1B3;
  localparam logic [1:0]  ATTR_B_NEW  = 2'd3;
  localparam int          FLIP_P0     = 37;
  localparam int          FLIP_P1     = 70;

  // With one seed in every way a bucket holds slot 0 in each way before
  // slot 1 in any, so seven fillers go between A and B.
  task automatic fill_row(output logic [59:0] key_a, output logic [59:0] key_b, output int bucket);
    logic [59:0] group[$];
    logic [59:0] key;
    logic [31:0] value, data, status;
    logic        err;

    core_reset(0);
    for (int w = 0; w < 8; w++) begin
      reg_write(R_SEED_STAGE + 16'(2 * w), COMMON_SEED[31:0]);
      reg_write(R_SEED_STAGE + 16'(2 * w + 1), COMMON_SEED[63:32]);
    end
    reg_write(R_CONTROL, 32'd0);
    reg_access(1'b1, R_SEED_COMMIT, 32'd0, value, err);
    if (err !== 1'b0) fail("SEED_COMMIT refused");
    reg_write(R_CONTROL, 32'd1);
    reg_read(R_SEED + 16'd15, value);
    if (value !== COMMON_SEED[63:32]) fail($sformatf("SEED_HI[7] reads %08h after the commit", value));

    key_a  = random_key();
    bucket = bucket_of(key_a, COMMON_SEED);
    group.push_back(key_a);
    while (group.size() < 9) begin
      bit fresh;
      fresh = 1'b1;
      key   = random_key();
      foreach (group[i])
        if (group[i] == key) fresh = 1'b0;
      if (fresh && bucket_of(key, COMMON_SEED) == bucket) group.push_back(key);
    end
    key_b = group[8];

    learn(key_a, DEST_A, ATTR_A);
    wait_settled(1);
    for (int i = 1; i < 8; i++) begin
      learn(group[i], 14'h300 + 14'(i), 2'd0);
      wait_settled(i + 1);
    end
    learn(key_b, DEST_B, ATTR_B);
    wait_settled(9);

    read_slot(0, bucket, 0, key, data, status);
    if (key !== key_a || data[22:0] !== entry_word(0, DEST_A, ATTR_A))
      fail($sformatf("set-up: way 0 bucket %0d slot 0 holds %015h %08h, expected %015h", bucket, key, data, key_a));
    read_slot(0, bucket, 1, key, data, status);
    if (key !== key_b || data[22:0] !== entry_word(0, DEST_B, ATTR_B))
      fail($sformatf("set-up: way 0 bucket %0d slot 1 holds %015h %08h, expected %015h", bucket, key, data, key_b));
  endtask

  task automatic run_read_slot_corrected();
    logic [59:0] key_a, key_b, key;
    logic [31:0] data, status, inject, expected;
    logic [16:0] result;
    int          bucket;

    open_case("read_slot_corrected");

    // one flip in the update of slot 1, source replica
    fill_row(key_a, key_b, bucket);
    reg_write(R_ERR_INJECT, 32'd1 | (32'(FLIP_P0) << 8));
    learn(key_b, DEST_B_NEW, ATTR_B_NEW);
    wait_settled(10);
    reg_read(R_ERR_INJECT, inject);

    read_slot(0, bucket, 0, key, data, status);
    $display("  %s: one flip: slot 0 key %015h data %08h status %0d, ERR_INJECT %08h after the update",
             current_case, key, data, status, inject);
    if (data[19:18] !== 2'b00)
      fail($sformatf("one flip: slot 0 CMD_RESULT_DATA %08h, corrected %0d uncorrectable %0d", data, data[18], data[19]));
    expected = entry_word(0, DEST_A, ATTR_A);
    if (key !== key_a || data[17:0] !== expected[17:0])
      fail($sformatf("one flip: slot 0 holds %015h %08h, expected %015h", key, data, key_a));

    read_slot(0, bucket, 1, key, data, status);
    $display("  %s: one flip: slot 1 key %015h data %08h status %0d", current_case, key, data, status);
    if (data[18] !== 1'b1 || data[19] !== 1'b0)
      fail($sformatf("one flip: slot 1 CMD_RESULT_DATA %08h, corrected %0d uncorrectable %0d", data, data[18], data[19]));
    expected = entry_word(0, DEST_B_NEW, ATTR_B_NEW);
    if (key !== key_b || data[17:0] !== expected[17:0])
      fail($sformatf("one flip: slot 1 holds %015h %08h, expected %015h dest %0h attr %0d", key, data, key_b,
                     DEST_B_NEW, ATTR_B_NEW));

    // two flips in the update of slot 1, source replica
    fill_row(key_a, key_b, bucket);
    reg_write(R_ERR_INJECT, 32'd2 | (32'(FLIP_P0) << 8) | (32'(FLIP_P1) << 16));
    learn(key_b, DEST_B_NEW, ATTR_B_NEW);
    wait_settled(10);

    read_slot(0, bucket, 0, key, data, status);
    $display("  %s: two flips: slot 0 key %015h data %08h status %0d", current_case, key, data, status);
    if (data[19:18] !== 2'b00)
      fail($sformatf("two flips: slot 0 CMD_RESULT_DATA %08h, corrected %0d uncorrectable %0d", data, data[18], data[19]));

    read_slot(0, bucket, 1, key, data, status);
    $display("  %s: two flips: slot 1 key %015h data %08h status %0d", current_case, key, data, status);
    if (data[19] !== 1'b1)
      fail($sformatf("two flips: slot 1 CMD_RESULT_DATA %08h, uncorrectable %0d", data, data[19]));

    for (int i = 0; i < 4; i++) begin
      lookup(1'b0, key_a, result);
      if (result !== result_of(DEST_A, ATTR_A))
        fail($sformatf("two flips: lookup %0d of slot 0's key on the source lane: %s", i, result_text(result)));
    end
    close_case();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string selected = "";
    void'($value$plusargs("case=%s", selected));

    repeat (3) @(posedge reg_clk);
    reg_rst_n = 1'b1;

    if (selected == "" || selected == "reset_after_ack")       run_reset_after_ack();
    if (selected == "" || selected == "reset_pending_go")      run_reset_pending_go();
    if (selected == "" || selected == "read_slot_source_busy") run_read_slot_source_busy();
    if (selected == "" || selected == "read_slot_corrected")   run_read_slot_corrected();

    if (cases_run == 0)
      $display("BENCH FAIL: no case named %s", selected);
    else if (bench_failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    if (current_case != "")
      $display("CASE %s FAIL: watchdog at %.0f ns", current_case, $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
