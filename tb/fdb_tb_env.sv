// ----------------------------------------------------------------------------
// fdb_tb_env.sv    Bench state, checkers, drivers and host access
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

import fdb_tb_pkg::*;

class fdb_tb_env;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam longint LEARN_DUE   = 4000;
  localparam int     INIT_MAX    = 300;
  localparam int     LATENCY     = 13;
  localparam int     BUS_LATENCY = 3;
  localparam int     RP_LIMIT    = 4000;
  localparam int     ENTRIES     = 16384;

  virtual fdb_tb_if vif;

  // Outputs of the table, kept current by the bench module
  logic [16:0]      sa_result   = '0;
  logic [16:0]      da_result   = '0;
  logic             learn_ready = 1'b0;
  logic [575:0]     bm_wr_out   = '0;
  logic             rp_ack      = 1'b0;
  logic             rp_err      = 1'b0;
  logic [31:0]      rp_rdata    = '0;
  event             clk_tick;
  event             reg_tick;
  real              period_ns = 0.714;
  string            test_name = "";

  // Values for the next clk edge, applied by the bench module
  logic             nx_sa_valid    = 1'b0;
  logic [59:0]      nx_sa_key      = '0;
  logic             nx_da_valid    = 1'b0;
  logic [59:0]      nx_da_key      = '0;
  logic             nx_learn_valid = 1'b0;
  logic [59:0]      nx_learn_key   = '0;
  logic [13:0]      nx_learn_dest  = '0;
  logic [1:0]       nx_learn_attr  = '0;
  logic [575:0]     nx_bus         = '0;

  function new(virtual fdb_tb_if vif_in);
    vif = vif_in;
    for (int w = 0; w < 8; w++) seed_model[w] = reset_seed(w);
    stage_model = seed_model;
    pm_clear();
    for (int i = 0; i < 4; i++) bus_hist[i] = '0;
    for (int lane = 0; lane < 2; lane++) begin
      n_lookups[lane] = 0;
      n_hits[lane] = 0;
      n_idle[lane] = 0;
      for (int w = 0; w < 8; w++) hits_way[lane][w] = 0;
      for (int i = 0; i < 16; i++) begin
        hist_valid[lane][i] = 1'b0;
        hist_key[lane][i] = '0;
      end
    end
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cyc          = 0;
  longint cycle_limit  = 200000;

  // One key whose events are printed (+trace_key=HEX)
  bit          trace_on    = 1'b0;
  logic [59:0] trace_key   = '0;
  logic [16:0] trace_last[2];
  int     max_errors   = 25;
  int     errors       = 0;
  bit     finished     = 1'b0;

  // Key models and lookup pool
  fdb_tb_key   km[logic [59:0]];
  logic [59:0] pool[$];
  bit          used[logic [59:0]];

  // Active seeds and placement model
  logic [63:0] seed_model[8];
  logic [63:0] stage_model[8];
  logic [59:0] pm_key[8][1024][2];
  bit          pm_valid[8][1024][2];

  // Configuration as the bench believes it
  bit          learn_enable      = 1'b1;
  bit          overflow_possible = 1'b0;

  // Reset and initialization
  bit     init_busy       = 1'b1;
  int     init_wait       = 0;
  longint init_done_cyc   = 0;
  longint reset_fall_cyc  = 0;
  int     inits           = 0;
  bit     check_start     = 1'b0;
  longint check_from      = 0;
  longint first_learn_cyc = -1;
  bit     lanes_on_ready  = 1'b0;
  bit     lanes_at_ready  = 1'b0;

  // Lane traffic
  int          lane_load   = 0;
  int          absent_pct  = 20;
  bit          lane_rr     = 1'b0;
  int          busy_run    = 0;
  int          rr_index    = 0;
  int          starve_left = 0;
  longint      last_busy   = 0;
  logic [1:0]  starve_lanes = 2'b11;
  bit          focus_on    = 1'b0;
  logic [59:0] focus_key   = '0;

  // Edges that bracket the insert of a watched key on lane sa: the last read
  // that missed it and the first that hit it
  bit          watch_on    = 1'b0;
  logic [59:0] watch_key   = '0;
  longint      watch_old   = -1;
  longint      watch_new   = -1;

  // Result pairs of two keys looked up in one cycle (sa: p_key, da: z_key)
  bit          pair_on     = 1'b0;
  logic [59:0] pair_p_key  = '0;
  logic [59:0] pair_z_key  = '0;
  logic [16:0] pair_p_new  = '0;
  logic [16:0] pair_p_old  = '0;
  int          pair_new_miss = 0;
  int          pair_old_hit  = 0;
  int          pair_seen     = 0;

  // Lookup history, by lane and by edge modulo 16
  bit          hist_valid[2][16];
  logic [59:0] hist_key[2][16];

  // Lookup statistics
  longint n_lookups[2];
  longint n_hits[2];
  longint n_idle[2];
  longint n_bus         = 0;
  longint lookup_errors = 0;
  longint hits_way[2][8];
  int     sa_hits[logic [59:0]];
  int     da_hits[logic [59:0]];
  bit     win_on        = 1'b0;
  longint win_bad       = 0;

  // Through-bus history
  logic [575:0] bus_hist[4];

  // Learn port
  typedef struct {
    logic [59:0] key;
    logic [13:0] dest;
    logic [1:0]  attr;
    longint      not_before;
  } learn_t;

  learn_t lq[$];

  // Learn events that change the table, in order of acceptance
  typedef struct {
    logic [59:0] key;
    logic [16:0] value;
  } logged_t;

  bit      log_learns = 1'b0;
  logged_t learn_log[$];
  bit     learn_stream = 1'b0;
  bit     stream_pool  = 1'b0;
  longint n_learn_acc  = 0;
  longint n_learn_new  = 0;
  longint n_discarded  = 0;

  // Error-correction events expected from lookups
  bit     ecc_track = 1'b0;
  int     corrupt[int];
  longint exp_cor   = 0;
  longint exp_unc   = 0;

  // Register port
  longint rp_req_cyc = 0;
  longint rp_ack_cyc = 0;
  int     rp_cycles  = 0;
  logic [31:0] cmd_cache[4];
  bit          cmd_cached[4];

  // Journal records read, and the tail written to each journal
  record_t     jrn[$];
  logic [15:0] tail_copy[8];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function void say(string s);
    $display("[%0d] %s", cyc, s);
  endfunction

  function void fail(string s);
    errors++;
    if (errors <= max_errors)
      $display("[%0d] ERROR %s", cyc, s);
    if (errors == max_errors) begin
      $display("[%0d] too many errors, stopping", cyc);
      finish_bench();
    end
  endfunction

  function void check(bit ok, string s);
    if (!ok) fail(s);
  endfunction

  function void finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("checked: %0d source and %0d destination lookups (%0d and %0d hits), %0d idle-lane results, %0d through-bus words",
             n_lookups[0], n_lookups[1], n_hits[0], n_hits[1], n_idle[0] + n_idle[1], n_bus);
    $display("checked: %0d learn events accepted, %0d new keys, %0d discarded, %0d initializations, %0d register accesses",
             n_learn_acc, n_learn_new, n_discarded, inits, n_access);
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ==========================================================================
  // Key model
  // ==========================================================================

  function fdb_tb_key key_model(logic [59:0] key);
    if (!km.exists(key))
      km[key] = new(key);
    return km[key];
  endfunction

  function logic [59:0] random_key();
    return {12'($urandom_range(12'hFFE)), 16'($urandom), $urandom};
  endfunction

  function logic [59:0] absent_key();
    return {12'hFFF, 16'($urandom), $urandom};
  endfunction

  function logic [59:0] new_key();
    logic [59:0] k;
    do k = random_key(); while (used.exists(k));
    used[k] = 1'b1;
    return k;
  endfunction

  function logic [13:0] random_dest();
    return 14'($urandom);
  endfunction

  // A learn event as the engine will apply it, in order of acceptance
  function void model_learn(logic [59:0] key, logic [13:0] dest, logic [1:0] attr, longint t);
    fdb_tb_key   k;
    logic [16:0] v = result_of(dest, attr);
    n_learn_acc++;
    if (!learn_enable) begin
      n_discarded++;
      return;
    end
    k = key_model(key);
    if (trace_on && key == trace_key)
      say($sformatf("trace: learn %015h accepted: dest %0d attr %0d", key, dest, attr));
    if (k.last_maybe())
      void'(k.add(v, 1'b0, 1'b1, t, t + LEARN_DUE));
    else if (k.last_value()[16]) begin
      if (!k.last_static() && k.last_value() != v) begin
        void'(k.add(v, 1'b0, 1'b0, t, t + LEARN_DUE));
        if (log_learns) learn_log.push_back('{key, v});
      end
    end else begin
      void'(k.add(v, 1'b0, overflow_possible, t, t + LEARN_DUE));
      if (log_learns && !overflow_possible) learn_log.push_back('{key, v});
      n_learn_new++;
      if (stream_pool) pool.push_back(key);
    end
  endfunction

  // Every key's history is in effect by now
  function void model_settle();
    foreach (km[key]) km[key].settle(cyc);
  endfunction

  function void model_reset();
    km.delete();
    learn_enable = 1'b1;
    overflow_possible = 1'b0;
    for (int w = 0; w < 8; w++) seed_model[w] = reset_seed(w);
    stage_model = seed_model;
    pm_clear();
    corrupt.delete();
    foreach (cmd_cached[i]) cmd_cached[i] = 1'b0;
    foreach (tail_copy[i]) tail_copy[i] = '0;
  endfunction

  function int present_count();
    int n = 0;
    foreach (km[key]) if (km[key].present()) n++;
    return n;
  endfunction

  // ==========================================================================
  // Placement model (free slots only, no displacement)
  // ==========================================================================

  function void pm_clear();
    for (int w = 0; w < 8; w++)
      for (int b = 0; b < 1024; b++) begin
        pm_valid[w][b][0] = 1'b0;
        pm_valid[w][b][1] = 1'b0;
      end
  endfunction

  // Most free slots, then lowest way, then lower slot
  function bit pm_place(logic [59:0] key, output int way, output int bucket, output int slot);
    int best = 0;
    way = -1; bucket = -1; slot = -1;
    for (int w = 0; w < 8; w++) begin
      int b = int'(bucket_of(key, seed_model[w]));
      int f = int'(!pm_valid[w][b][0]) + int'(!pm_valid[w][b][1]);
      if (f > best) begin
        best = f;
        way = w;
        bucket = b;
      end
    end
    if (best == 0) return 1'b0;
    slot = pm_valid[way][bucket][0] ? 1 : 0;
    return 1'b1;
  endfunction

  function void pm_set(int w, int b, int s, logic [59:0] key);
    pm_valid[w][b][s] = 1'b1;
    pm_key[w][b][s] = key;
  endfunction

  // Predicts, records and returns the place of a key inserted now
  function bit pm_insert(logic [59:0] key, output int w, output int b, output int s);
    if (!pm_place(key, w, b, s)) return 1'b0;
    pm_set(w, b, s, key);
    key_model(key).way = w;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Seeds and colliding keys
  // ==========================================================================

  // Ways that share seed bits [59:0] hash every key alike; bits [63:60]
  // then only move the bucket, so keys that collide in one way collide in all
  function logic [63:0] collision_seed(int w);
    logic [63:0] s = reset_seed(5);
    return {s[63:60] ^ 4'(w ^ 5), s[59:0]};
  endfunction

  // Keys whose buckets equal those of key base in every way
  function void make_group(logic [59:0] base, int n, ref logic [59:0] g[$]);
    logic [9:0] target = bucket_of(base, seed_model[0]);
    g.delete();
    g.push_back(base);
    used[base] = 1'b1;
    while (g.size() < n) begin
      logic [59:0] k = random_key();
      if (!used.exists(k) && bucket_of(k, seed_model[0]) == target) begin
        used[k] = 1'b1;
        g.push_back(k);
      end
    end
  endfunction

  function bit same_buckets(logic [59:0] a, logic [59:0] b);
    for (int w = 0; w < 8; w++)
      if (bucket_of(a, seed_model[w]) != bucket_of(b, seed_model[w])) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Monitor and drivers, at every rising edge of clk
  // ==========================================================================

  function void on_clk();
    cyc = cyc + 1;
    if (!finished) begin
      monitor_bus();
      monitor_reset();
      monitor_lanes();
      monitor_learn();
      drive_lanes();
      drive_learn();
      drive_bus();
      if (cyc > cycle_limit) begin
        fail($sformatf("watchdog: test '%s' still running at cycle %0d", test_name, cyc));
        finish_bench();
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Through-bus
  // --------------------------------------------------------------------------

  function void monitor_bus();
    bus_hist[cyc % 4] = vif.bm_wr_in;
    if (cyc > BUS_LATENCY + 1) begin
      n_bus++;
      if (bm_wr_out !== bus_hist[(cyc - BUS_LATENCY) % 4])
        fail($sformatf("through-bus: word sampled at edge %0d did not arrive at edge %0d", cyc - BUS_LATENCY, cyc));
    end
  endfunction

  function void drive_bus();
    logic [575:0] word;
    for (int i = 0; i < 18; i++) word[32 * i +: 32] = $urandom;
    nx_bus = word;
  endfunction

  // --------------------------------------------------------------------------
  // Reset and initialization
  // --------------------------------------------------------------------------

  function void on_rst_fall();
    model_reset();
    reset_fall_cyc = cyc;
    first_learn_cyc = -1;
  endfunction

  function void monitor_reset();
    bit judged = check_start && cyc >= check_from;
    if (!vif.rst_n) begin
      init_busy = 1'b1;
      init_wait = 0;
      if (judged && learn_ready !== 1'b0)
        fail("learn_ready is not 0 while rst_n is low");
    end else if (init_busy) begin
      if (learn_ready === 1'b1) begin
        init_busy = 1'b0;
        init_done_cyc = cyc;
        lanes_at_ready = vif.sa_valid && vif.da_valid;
        inits++;
        say($sformatf("initialization ended %0d cycles after the release of rst_n", init_wait));
      end else begin
        init_wait++;
        if (init_wait == INIT_MAX + 1)
          fail($sformatf("initialization has not ended %0d cycles after the release of rst_n", INIT_MAX));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Lookup lanes
  // --------------------------------------------------------------------------

  function void monitor_lanes();
    logic [16:0] r[2];
    int          slot = int'(cyc % 16);
    int          old  = int'((cyc + 16 - LATENCY) % 16);
    bit          judged = check_start && cyc >= check_from;
    bit          busy = !vif.rst_n || init_busy;
    r[0] = sa_result;
    r[1] = da_result;

    if (judged && cyc > LATENCY + 2) begin
      for (int lane = 0; lane < 2; lane++)
        check_result(lane, hist_valid[lane][old], hist_key[lane][old], r[lane], cyc - LATENCY + 3, busy);
      // A copy that is uncorrectable in one replica only is seen by one lane only
      if (!busy && hist_valid[0][old] && hist_valid[1][old] && hist_key[0][old] == hist_key[1][old]
          && r[0] !== r[1] && !damaged(hist_key[0][old]))
        fail($sformatf("both lanes looked up key %015h at edge %0d: %s and %s", hist_key[0][old],
                       cyc - LATENCY, result_text(r[0]), result_text(r[1])));
      if (pair_on && !busy && hist_valid[0][old] && hist_valid[1][old] && hist_key[0][old] == pair_p_key
          && hist_key[1][old] == pair_z_key) begin
        pair_seen++;
        if (r[0] === pair_p_new && r[1][16] !== 1'b1) pair_new_miss++;
        if (r[0] === pair_p_old && r[1][16] === 1'b1) pair_old_hit++;
      end
    end

    hist_valid[0][slot] = vif.sa_valid;
    hist_key[0][slot]   = vif.sa_key;
    hist_valid[1][slot] = vif.da_valid;
    hist_key[1][slot]   = vif.da_key;

    if (ecc_track && vif.rst_n)
      for (int lane = 0; lane < 2; lane++)
        if (hist_valid[lane][slot])
          for (int w = 0; w < 8; w++) begin
            int row = (lane * 8 + w) * 1024 + int'(bucket_of(hist_key[lane][slot], seed_model[w]));
            if (corrupt.exists(row)) begin
              exp_cor += corrupt[row] & 1;
              exp_unc += (corrupt[row] >> 1) & 1;
            end
          end
  endfunction

  function bit damaged(logic [59:0] key);
    return km.exists(key) && (km[key].ignore || km[key].bad_lane[0] || km[key].bad_lane[1]);
  endfunction

  // t is the edge at which the lookup's buckets were read
  function void check_result(int lane, bit valid, logic [59:0] key, logic [16:0] r, longint t, bit busy);
    string lname = lane ? "da" : "sa";
    bit    ok = 1'b1;
    string why = "";
    if (busy) begin
      if (r !== '0) begin
        ok = 1'b0;
        why = $sformatf("%s_result is %s during reset or initialization (rst_n fell after edge %0d)", lname,
                        result_text(r), reset_fall_cyc);
      end
    end else if (!valid) begin
      n_idle[lane]++;
      if (r !== '0) begin
        ok = 1'b0;
        why = $sformatf("%s_result is %05h for an idle lane", lname, r);
      end
    end else begin
      if (trace_on && key == trace_key && r !== trace_last[lane]) begin
        say($sformatf("trace: %s lookup read at edge %0d: %s", lname, t, result_text(r)));
        trace_last[lane] = r;
      end
      n_lookups[lane]++;
      if (r[16] === 1'b1) begin
        n_hits[lane]++;
        if (lane == 0) sa_hits[key] = sa_hits.exists(key) ? sa_hits[key] + 1 : 1;
        else da_hits[key] = da_hits.exists(key) ? da_hits[key] + 1 : 1;
        if (km.exists(key) && km[key].way >= 0) hits_way[lane][km[key].way]++;
      end
      if ($isunknown(r) || (r[16] == 1'b0 && r != '0)) begin
        ok = 1'b0;
        why = $sformatf("%s lookup of %015h read at edge %0d: malformed result %05h", lname, key, t, r);
      end else if (km.exists(key)) begin
        if (watch_on && lane == 0 && key == watch_key) begin
          if (!r[16]) watch_old = t;
          else if (watch_new < 0) watch_new = t;
        end
        if (!km[key].check(r, t, lane[0])) begin
          ok = 1'b0;
          why = $sformatf("%s lookup of %015h read at edge %0d: %s, allowed:%s", lname, key, t, result_text(r),
                          km[key].bad_lane[lane] ? " miss (uncorrectable copy)" : km[key].allowed(t));
        end
      end else if (r != '0) begin
        ok = 1'b0;
        why = $sformatf("%s lookup of absent key %015h read at edge %0d: %s", lname, key, t, result_text(r));
      end
    end
    if (!ok) begin
      lookup_errors++;
      if (win_on) win_bad++;
      fail(why);
    end
  endfunction

  function logic [59:0] pick_key(int lane);
    if (pair_on)
      return lane ? pair_z_key : pair_p_key;
    if (lane == 0 && focus_on)
      return focus_key;
    if (pool.size() == 0 || $urandom_range(99) < absent_pct)
      return absent_key();
    if (lane_rr)
      return pool[(rr_index + lane * (pool.size() / 2)) % pool.size()];
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  // Values for the next edge. Every load keeps a write slot in eight cycles
  // except the starve burst, which breaks the rule on purpose.
  function void drive_lanes();
    bit vs = 1'b0, vd = 1'b0;
    if (starve_left > 0) begin
      vs = starve_lanes[0];
      vd = starve_lanes[1];
      starve_left--;
    end else
      case (lane_load)
        1: begin vs = busy_run < 7; vd = vs; end
        2: if (busy_run < 7 && $urandom_range(3) != 0) begin
             vs = $urandom_range(3) != 0;
             vd = $urandom_range(3) != 0;
           end
        3: vs = busy_run < 7;
        6: vs = !vif.sa_valid;
        5: begin vs = busy_run < 3; vd = vs; end
        default: ;
      endcase
    busy_run = (vs || vd) ? busy_run + 1 : 0;
    if (vs || vd) last_busy = cyc + 1;
    if (vs || vd) rr_index++;
    nx_sa_valid = vs;
    nx_da_valid = vd;
    nx_sa_key   = vs ? pick_key(0) : random_key();
    if (vd && vs && $urandom_range(9) == 0 && !focus_on && !pair_on)
      nx_da_key = (lane_rr && pool.size() > 0) ? pool[rr_index % pool.size()] : pick_key(1);
    else
      nx_da_key = vd ? pick_key(1) : random_key();
  endfunction

  // A lookup in the very cycle after initialization ends: returns 1 when the
  // lanes are to be raised now, with the keys in nx_sa_key and nx_da_key
  function bit on_ready_rise();
    if (!lanes_on_ready || !vif.rst_n) return 1'b0;
    nx_sa_key = pick_key(0);
    nx_da_key = pick_key(1);
    lanes_on_ready = 1'b0;
    last_busy = cyc + 1;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Learn port
  // --------------------------------------------------------------------------

  function void monitor_learn();
    if (vif.rst_n && vif.learn_valid && learn_ready === 1'b1) begin
      if (lq.size() == 0 || lq[0].key != vif.learn_key)
        fail("learn port: accepted event is not the one offered");
      else
        void'(lq.pop_front());
      if (first_learn_cyc < 0) first_learn_cyc = cyc;
      model_learn(vif.learn_key, vif.learn_dest, vif.learn_attr, cyc);
    end
  endfunction

  function void drive_learn();
    if (lq.size() == 0 && learn_stream) begin
      learn_t e;
      e.key = new_key();
      e.dest = random_dest();
      e.attr = 2'($urandom);
      e.not_before = 0;
      lq.push_back(e);
    end
    if (lq.size() > 0 && lq[0].not_before <= cyc + 1) begin
      nx_learn_valid = 1'b1;
      nx_learn_key   = lq[0].key;
      nx_learn_dest  = lq[0].dest;
      nx_learn_attr  = lq[0].attr;
    end else begin
      nx_learn_valid = 1'b0;
      nx_learn_key   = random_key();
      nx_learn_dest  = random_dest();
      nx_learn_attr  = 2'($urandom);
    end
  endfunction

  function void learn(logic [59:0] key, logic [13:0] dest, logic [1:0] attr = 2'd0,
                                longint not_before = 0);
    learn_t e;
    e.key = key;
    e.dest = dest;
    e.attr = attr;
    e.not_before = not_before;
    lq.push_back(e);
  endfunction

  // ==========================================================================
  // Register port checks, at every rising edge of reg_clk
  // ==========================================================================

  int  reg_reset_edges = 0;
  int  core_busy_edges = 0;
  bit  rp_ack_last     = 1'b0;
  longint reg_edges    = 0;
  longint n_access     = 0;
  longint rp_end_edge  = -1;
  bit          host_open   = 1'b0;
  bit          host_acked  = 1'b0;
  logic [48:0] host_fields = '0;

  function void on_reg_clk();
    reg_edges++;
    if (!finished && check_start) begin
      check_host();
      if (!vif.reg_rst_n) begin
        reg_reset_edges++;
        if (rp_ack !== 1'b0 || rp_err !== 1'b0 || rp_rdata !== '0)
          fail($sformatf("register port not cleared during reg_rst_n: ack %b err %b rdata %08h",
                         rp_ack, rp_err, rp_rdata));
      end
      // An acknowledge already crossing when rst_n falls may still arrive
      core_busy_edges = (!vif.rst_n || init_busy) ? core_busy_edges + 1 : 0;
      if (rp_ack === 1'b1 && !rp_ack_last && core_busy_edges > 3)
        fail("rp_ack rose during core reset or initialization");
      rp_ack_last = rp_ack;
    end
  endfunction

  // Requests as the block samples them at this edge. The outputs are still
  // those of the previous edge, which the host saw when it set the request.
  function void check_host();
    logic [48:0] fields = {vif.rp_we, vif.rp_addr, vif.rp_wdata};
    if (!vif.reg_rst_n) begin
      host_open = 1'b0;
      return;
    end
    if (host_open && rp_ack === 1'b1) host_acked = 1'b1;
    if (host_open && !host_acked && (vif.rp_req !== 1'b1 || fields !== host_fields)) begin
      fail($sformatf("bench: register request %s before its acknowledge: addr %04h to %04h, req %b",
                     vif.rp_req === 1'b1 ? "changed" : "dropped", host_fields[47:32], vif.rp_addr,
                     vif.rp_req));
      host_fields = fields;
    end
    if (vif.rp_req === 1'b1 && !host_open) begin
      if (rp_ack !== 1'b0)
        fail($sformatf("bench: register request for %04h raised while rp_ack is high", vif.rp_addr));
      host_open = 1'b1;
      host_acked = 1'b0;
      host_fields = fields;
    end else if (vif.rp_req !== 1'b1) begin
      host_open = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  // The host acts half a nanosecond after each reg_clk edge, so it sees the
  // outputs of that edge and the block samples its requests at the next one
  task reg_edge();
    @(reg_tick);
    #(0.5);
  endtask

  task rp_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit err, output bit aborted);
    int n = 0;
    rdata = '0;
    err = 1'b0;
    aborted = 1'b0;
    n_access++;
    // A request may follow the fall of rp_ack at once: the host has seen it
    if (reg_edges != rp_end_edge || !vif.reg_rst_n) reg_edge();
    vif.rp_we    = we;
    vif.rp_addr  = addr;
    vif.rp_wdata = wdata;
    vif.rp_req   = 1'b1;
    rp_req_cyc = cyc;
    forever begin
      reg_edge();
      if (!vif.reg_rst_n) begin
        vif.rp_req = 1'b0;
        aborted = 1'b1;
        while (!vif.reg_rst_n) reg_edge();
        return;
      end
      if (rp_ack === 1'b1) break;
      n++;
      if (n == RP_LIMIT) begin
        fail($sformatf("register port: no acknowledge for %s of %04h", we ? "write" : "read", addr));
        finish_bench();
      end
    end
    rp_ack_cyc = cyc;
    rdata = rp_rdata;
    err = rp_err;
    vif.rp_req = 1'b0;
    n = 0;
    do begin
      reg_edge();
      n++;
      if (n == RP_LIMIT) begin
        fail("register port: rp_ack stays high after rp_req fell");
        finish_bench();
      end
    end while (rp_ack === 1'b1 && vif.reg_rst_n);
    rp_cycles = n;
    rp_end_edge = reg_edges;
  endtask

  task rd(input logic [15:0] addr, output logic [31:0] data);
    bit err, aborted;
    rp_access(1'b0, addr, '0, data, err, aborted);
    check(!err, $sformatf("read of %04h refused", addr));
    check(!aborted, $sformatf("read of %04h aborted", addr));
  endtask

  task wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit err, aborted;
    rp_access(1'b1, addr, data, unused, err, aborted);
    check(!err, $sformatf("write of %08h to %04h refused", data, addr));
    check(!aborted, $sformatf("write of %04h aborted", addr));
  endtask

  task expect_reg(input logic [15:0] addr, input logic [31:0] value, input string name,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    rd(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s (%04h) reads %08h, expected %08h (mask %08h)", name, addr, data, value, mask));
  endtask

  task read_counter(input logic [15:0] addr, output longint value);
    logic [31:0] data;
    rd(addr, data);
    value = data;
  endtask

  task wait_engine_idle(input int limit = 400);
    logic [31:0] status;
    int n = 0;
    do begin
      rd(R_STATUS, status);
      n++;
      if (n == limit) begin
        fail("STATUS.ENGINE_IDLE does not rise");
        return;
      end
    end while (!status[ST_ENGINE_IDLE]);
  endtask

  // All offered learn events accepted, then the engine idle; returns the
  // edge of the acceptance of the last one
  task accept_all(output longint t);
    int n = 0;
    while (lq.size() > 0 || vif.learn_valid) begin
      @(clk_tick);
      n++;
      if (n == 100000) begin
        fail("learn events are not accepted");
        break;
      end
    end
    t = cyc;
  endtask

  // All offered learn events accepted and applied
  task settle();
    int n = 0;
    while (lq.size() > 0 || vif.learn_valid) begin
      @(clk_tick);
      n++;
      if (n == 100000) begin
        fail("learn events are not accepted");
        return;
      end
    end
    repeat (4) @(clk_tick);
    wait_engine_idle();
    model_settle();
    begin
      longint quiet = last_busy + LATENCY + 4;
      while (cyc < quiet) @(clk_tick);
    end
  endtask

  task wait_cycles(input int n);
    repeat (n) @(clk_tick);
  endtask

  // Looks up every key of keys on both lanes
  task sweep(ref logic [59:0] keys[$]);
    logic [59:0] saved[$] = pool;
    int load = lane_load, pct = absent_pct;
    bit rr = lane_rr;
    pool = keys;
    lane_rr = 1'b1;
    absent_pct = 0;
    lane_load = 1;
    wait_cycles(keys.size() * 8 / 7 + 8);
    pool = saved;
    lane_rr = rr;
    absent_pct = pct;
    lane_load = load;
    wait_cycles(LATENCY + 2);
  endtask

  // ==========================================================================
  // Host commands
  // ==========================================================================

  task cmd_reg(input int i, input logic [31:0] value);
    if (cmd_cached[i] && cmd_cache[i] == value) return;
    wr(R_CMD_KEY_LO + 16'(i), value);
    cmd_cache[i] = value;
    cmd_cached[i] = 1'b1;
  endtask

  task cmd_setup(input logic [59:0] key, input logic [16:0] data, input logic [13:0] where);
    cmd_reg(0, key[31:0]);
    cmd_reg(1, {4'd0, key[59:32]});
    cmd_reg(2, {15'd0, data});
    cmd_reg(3, {18'd0, where});
  endtask

  task cmd_go(input logic [2:0] op, output logic [2:0] status);
    logic [31:0] data;
    wr(R_CMD_GO, {29'd0, op});
    rd(R_CMD_STATUS, data);
    status = data[2:0];
  endtask

  task read_result(output slot_t s);
    logic [31:0] lo, hi, data;
    rd(R_CMD_RESULT_LO, lo);
    rd(R_CMD_RESULT_HI, hi);
    rd(R_CMD_RESULT_DATA, data);
    s.key = {hi[27:0], lo};
    s.dest = data[13:0];
    s.attr = data[15:14];
    s.static_ = data[16];
    s.valid = data[17];
    s.corrected = data[18];
    s.uncorrectable = data[19];
    s.way = data[22:20];
  endtask

  // The outcome of a read command is read back only where the host test asks
  // for it; elsewhere the slot's contents are the check
  bit read_status = 1'b0;

  task read_go(input logic [2:0] op, output logic [2:0] status);
    if (read_status)
      cmd_go(op, status);
    else begin
      wr(R_CMD_GO, {29'd0, op});
      status = CS_DONE;
    end
  endtask

  task read_slot(input int w, input int b, input int slot, output slot_t s);
    logic [2:0] status;
    cmd_reg(3, {18'd0, 3'(w), 1'(slot), 10'(b)});
    read_go(OP_READ_SLOT, status);
    read_result(s);
    s.status = status;
    check(status == CS_DONE, $sformatf("READ_SLOT way %0d bucket %0d slot %0d: status %0d", w, b, slot, status));
  endtask

  task read_stash(input int i, output slot_t s);
    logic [2:0] status;
    cmd_reg(3, {28'd0, 4'(i)});
    read_go(OP_READ_STASH, status);
    read_result(s);
    s.status = status;
    check(status == CS_DONE, $sformatf("READ_STASH %0d: status %0d", i, status));
  endtask

  task expect_slot(input int w, input int b, input int slot, input logic [59:0] key, input string what);
    slot_t s;
    fdb_tb_key k;
    read_slot(w, b, slot, s);
    if (!km.exists(key) || !km[key].present()) begin
      fail($sformatf("%s: key %015h is not expected in the table", what, key));
      return;
    end
    k = km[key];
    if (!s.valid || s.uncorrectable || s.key != key || {1'b1, s.attr, s.dest} != k.last_value()
        || s.static_ != k.last_static())
      fail($sformatf("%s: way %0d bucket %0d slot %0d holds valid %0d unc %0d key %015h dest %0d attr %0d static %0d, expected key %015h %s static %0d",
                     what, w, b, slot, s.valid, s.uncorrectable, s.key, s.dest, s.attr, s.static_, key,
                     result_text(k.last_value()), k.last_static()));
  endtask

  task expect_empty_slot(input int w, input int b, input int slot, input string what);
    slot_t s;
    read_slot(w, b, slot, s);
    if (s.valid || s.uncorrectable)
      fail($sformatf("%s: way %0d bucket %0d slot %0d holds key %015h (valid %0d unc %0d), expected empty",
                     what, w, b, slot, s.key, s.valid, s.uncorrectable));
  endtask

  // INSERT, UPDATE or DELETE through the host port, with its expected outcome
  task host_change(input logic [2:0] op, input logic [59:0] key, input logic [13:0] dest,
                             input logic [1:0] attr, input bit static_, output logic [2:0] status);
    fdb_tb_key   k = key_model(key);
    logic [16:0] v = result_of(dest, attr);
    logic [2:0]  expected;
    bit          unsure = k.last_maybe();
    bit          present = k.last_value()[16];
    int          version = -1;
    if (op == OP_DELETE) begin
      expected = present ? CS_DONE : CS_NOT_FOUND;
      if (present) version = k.add('0, 1'b0, 1'b0, cyc, fdb_tb_key::FOREVER);
    end else if (present) begin
      expected = (k.last_value() == v && k.last_static() == static_) ? CS_NO_CHANGE : CS_DONE;
      if (expected == CS_DONE) version = k.add(v, static_, 1'b0, cyc, fdb_tb_key::FOREVER);
    end else if (op == OP_UPDATE)
      expected = CS_NOT_FOUND;
    else begin
      expected = CS_DONE;
      version = k.add(v, static_, overflow_possible, cyc, fdb_tb_key::FOREVER);
    end
    cmd_setup(key, {static_, attr, dest}, '0);
    if (trace_on && key == trace_key)
      say($sformatf("trace: host operation %0d on %015h requested", op, key));
    cmd_go(op, status);
    if (trace_on && key == trace_key)
      say($sformatf("trace: host operation %0d on %015h done, status %0d", op, key, status));
    if (version >= 0) k.set_due(version, cyc);
    if (status == CS_OVERFLOW && overflow_possible && op != OP_DELETE && !present) begin
      k.set_dropped(version);
      return;
    end
    if (unsure) return;
    check(status == expected, $sformatf("host %s of %015h: status %0d, expected %0d",
                                        op == OP_INSERT ? "INSERT" : op == OP_UPDATE ? "UPDATE" : "DELETE",
                                        key, status, expected));
  endtask

  // ==========================================================================
  // Seeds
  // ==========================================================================

  // Other tests read back one way's active seed; the seeds test reads all
  task commit_seeds(input logic [63:0] seeds[8], input bit read_all = 1'b0);
    logic [31:0] unused;
    bit err, aborted;
    wr(R_CONTROL, 32'd0);
    learn_enable = 1'b0;
    for (int w = 0; w < 8; w++) begin
      if (stage_model[w][31:0] != seeds[w][31:0] || read_all)
        wr(R_SEED_STAGE + 16'(2 * w), seeds[w][31:0]);
      if (stage_model[w][63:32] != seeds[w][63:32] || read_all)
        wr(R_SEED_STAGE + 16'(2 * w + 1), seeds[w][63:32]);
      stage_model[w] = seeds[w];
    end
    rp_access(1'b1, R_SEED_COMMIT, 32'd1, unused, err, aborted);
    check(!err && !aborted, "SEED_COMMIT refused on an empty, idle table with learning disabled");
    if (!err) foreach (seeds[w]) seed_model[w] = seeds[w];
    // Only the seeds test reads the active seeds back
    if (read_all)
      for (int w = 0; w < 8; w++) begin
        expect_reg(R_SEED + 16'(2 * w), seeds[w][31:0], $sformatf("SEED_LO[%0d]", w));
        expect_reg(R_SEED + 16'(2 * w + 1), seeds[w][63:32], $sformatf("SEED_HI[%0d]", w));
      end
    wr(R_CONTROL, 32'd1);
    learn_enable = 1'b1;
    pm_clear();
  endtask

  task use_collision_seeds();
    logic [63:0] seeds[8];
    for (int w = 0; w < 8; w++) seeds[w] = collision_seed(w);
    commit_seeds(seeds);
  endtask

  // ==========================================================================
  // Journal
  // ==========================================================================

  // The bench is the only writer of JRN_TAIL, so it keeps its own copy
  task drain_journal(input int w, input bit keep = 1'b1);
    logic [31:0] head, word[4];
    logic [15:0] tail = tail_copy[w];
    rd(R_JRN_HEAD + 16'(4 * w), head);
    check(16'(head - tail) <= 16'd256, $sformatf("way %0d journal: JRN_HEAD %0d, JRN_TAIL %0d", w, head, tail));
    if (head[15:0] == tail) return;
    for (logic [15:0] i = tail[15:0]; i != head[15:0]; i++) begin
      record_t r;
      for (int j = 0; j < 4; j++)
        rd(R_JRN_WINDOW + 16'(1024 * w + 4 * i[7:0] + j), word[j]);
      r = {word[3], word[2], word[1], word[0]};
      check(r.rsvd == 1'b0, $sformatf("way %0d journal record %0d: reserved bit set", w, i));
      if (!r.stash && r.kind != RT_OVERFLOW)
        check(r.way == 3'(w), $sformatf("way %0d journal holds a record of way %0d: %s", w, r.way, record_text(r)));
      if (keep) jrn.push_back(r);
    end
    wr(R_JRN_TAIL + 16'(4 * w), head);
    tail_copy[w] = head[15:0];
  endtask

  // Marks every record of a journal consumed without reading it
  task skip_journal(input int w);
    logic [31:0] head;
    rd(R_JRN_HEAD + 16'(4 * w), head);
    if (head[15:0] == tail_copy[w]) return;
    wr(R_JRN_TAIL + 16'(4 * w), head);
    tail_copy[w] = head[15:0];
  endtask

  task drain_all();
    for (int w = 0; w < 8; w++) drain_journal(w);
  endtask

  function int count_records(logic [2:0] kind);
    int n = 0;
    foreach (jrn[i]) if (jrn[i].kind == kind) n++;
    return n;
  endfunction

  // ==========================================================================
  // Power-on and resets
  // ==========================================================================

  task wait_init();
    int n = 0;
    while (init_busy || !vif.rst_n) begin
      @(clk_tick);
      n++;
      if (n == 20 * INIT_MAX) begin
        fail("learn_ready never rises after reset");
        finish_bench();
      end
    end
  endtask

  task power_on();
    #(0.1);
    vif.rst_n = 1'b0;
    vif.reg_rst_n = 1'b0;
    check_start = 1'b1;
    check_from = 2;
    repeat (10) @(clk_tick);
    repeat (3) @(reg_tick);
    #(1.0);
    vif.reg_rst_n = 1'b1;
    @(clk_tick);
    #(period_ns / 4.0);
    vif.rst_n = 1'b1;
    wait_init();
  endtask

  // rst_n low for exactly n rising edges, asserted and released between edges
  task pulse_rst_n(input int n);
    @(clk_tick);
    #(period_ns * 0.3);
    vif.rst_n = 1'b0;
    repeat (n) @(clk_tick);
    #(period_ns * 0.3);
    vif.rst_n = 1'b1;
  endtask

endclass
