// ----------------------------------------------------------------------------
// fdb_order_tb.sv    Journal order against concurrent table changes
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fdb_order_tb;

  import fdb_tb_pkg::*;

  localparam real CLK_HALF     = 0.357;
  localparam real REG_CLK_HALF = 2.5;
  localparam int  ACK_LIMIT    = 2000;
  localparam int  IDLE_LIMIT   = 4000;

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
    .bm_wr_in    ('0),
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
  // Journal checker
  // ==========================================================================

  // Replays records in sequence order on a shadow of the table and stash and
  // flags each one that the state left by its predecessors does not allow:
  //   (a) displacement or park while the entry had a free slot
  //   (b) overflow while the stash had room or the key a free slot, or
  //       displacement while the stash was full
  //   (c) a record that does not match the shadow
  //   (d) an insert into a free slot other than the preferred one
  class order_checker;

    logic [63:0] seed [8];
    logic [59:0] cell_key [int];
    longint      cell_seq [int];
    logic [59:0] stash_key [16];
    bit          stash_used [16];
    int          stash_from [16];
    bit          moving;
    logic [59:0] moving_key;
    int          moving_from;
    int          chain_moves;
    longint      next_seq;
    record_t     past [$];
    int          past_way [$];
    string       findings [$];
    string       rules [$];
    int          applied;
    int          deletes_in_chain;

    function void clear(logic [63:0] seeds [8]);
      foreach (seed[w]) seed[w] = seeds[w];
      cell_key.delete();
      cell_seq.delete();
      foreach (stash_used[i]) begin
        stash_used[i] = 1'b0;
        stash_key[i] = '0;
        stash_from[i] = 0;
      end
      moving = 1'b0;
      moving_key = '0;
      moving_from = 0;
      chain_moves = 0;
      next_seq = 0;
      past.delete();
      past_way.delete();
      findings.delete();
      rules.delete();
      applied = 0;
      deletes_in_chain = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Shadow queries
    // ------------------------------------------------------------------------

    function int place(int w, int b, int s);
      return w * 2048 + b * 2 + s;
    endfunction

    function bit occupied(int w, int b, int s);
      return cell_key.exists(place(w, b, s));
    endfunction

    function int stash_index(logic [59:0] key);
      foreach (stash_used[i])
        if (stash_used[i] && stash_key[i] == key) return i;
      return -1;
    endfunction

    function int stash_entries();
      int n = 0;
      foreach (stash_used[i]) n += stash_used[i];
      return n;
    endfunction

    function int table_entries();
      return cell_key.num();
    endfunction

    function bit in_table(logic [59:0] key);
      for (int w = 0; w < 8; w++) begin
        int b = bucket_of(key, seed[w]);
        for (int s = 0; s < 2; s++)
          if (occupied(w, b, s) && cell_key[place(w, b, s)] == key) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit held(logic [59:0] key);
      return in_table(key) || stash_index(key) >= 0 || (moving && moving_key == key);
    endfunction

    function int free_in(logic [59:0] key, int w);
      int b = bucket_of(key, seed[w]);
      return int'(!occupied(w, b, 0)) + int'(!occupied(w, b, 1));
    endfunction

    // Free slots of the key's buckets outside way skip, with the record that freed each
    function string free_text(logic [59:0] key, int skip);
      string s = "";
      for (int w = 0; w < 8; w++) begin
        int b = bucket_of(key, seed[w]);
        if (w == skip) continue;
        for (int k = 0; k < 2; k++)
          if (!occupied(w, b, k)) begin
            s = {s, $sformatf(" way %0d bucket %0d slot %0d", w, b, k)};
            if (cell_seq.exists(place(w, b, k)))
              s = {s, $sformatf(" (free since seq %0d)", cell_seq[place(w, b, k)])};
          end
      end
      return s;
    endfunction

    function bit has_free(logic [59:0] key, int skip);
      for (int w = 0; w < 8; w++)
        if (w != skip && free_in(key, w) > 0) return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Findings
    // ------------------------------------------------------------------------

    function string line(record_t r);
      string kind = record_name(r.kind);
      if (r.stash) kind = {kind, " stash"};
      return $sformatf("seq %0d %s way %0d bucket %0d slot %0d key %015h dest %0d attr %0d", r.seq, kind, r.way,
                       r.bucket, r.slot, r.key, r.dest, r.attr);
    endfunction

    function void flag(string rule, record_t r, int jw, string why);
      string s;
      int first = past.size() > 6 ? past.size() - 6 : 0;
      s = $sformatf("(%s) %s [journal %0d]: %s", rule, line(r), jw, why);
      for (int i = first; i < past.size(); i++)
        s = {s, $sformatf("\n      after %s [journal %0d]", line(past[i]), past_way[i])};
      findings.push_back(s);
      rules.push_back(rule);
    endfunction

    function int count_rule(string rule);
      int n = 0;
      foreach (rules[i]) if (rules[i] == rule) n++;
      return n;
    endfunction

    function string summary();
      string s = $sformatf("%0d findings", findings.size());
      foreach (rules[i])
        if (i < 4) s = {s, $sformatf(" (%s) at seq %0d;", rules[i], seq_of(findings[i]))};
      return s;
    endfunction

    function longint seq_of(string f);
      longint v = -1;
      void'($sscanf(f.substr(4, f.len() - 1), "seq %d", v));
      return v;
    endfunction

    // ------------------------------------------------------------------------
    // Replay of one record
    // ------------------------------------------------------------------------

    function void apply(record_t r, int jw);
      int w = r.way;
      int b = r.bucket;
      int s = r.slot;
      int p = place(w, b, s);
      bit hashed = !r.stash && r.kind != RT_OVERFLOW && !(r.kind == RT_DELETE && r.key == '0);

      if (r.seq != 32'(next_seq))
        flag("c", r, jw, $sformatf("sequence number %0d expected", next_seq));
      next_seq = longint'(r.seq) + 1;

      if (hashed && 10'(bucket_of(r.key, seed[w])) != r.bucket)
        flag("c", r, jw, $sformatf("the key hashes to bucket %0d in way %0d", bucket_of(r.key, seed[w]), w));
      if (!r.stash && r.kind != RT_OVERFLOW && jw != w)
        flag("c", r, jw, "record in another way's journal");

      case (r.kind)

        RT_INSERT: begin
          if (held(r.key))
            flag("c", r, jw, "the key is already held");
          if (occupied(w, b, s)) begin
            if (has_free(r.key, -1))
              flag("a", r, jw, {"displaces while free:", free_text(r.key, -1)});
            if (stash_entries() == 16)
              flag("b", r, jw, "displaces while the stash is full");
            if (moving)
              flag("c", r, jw, $sformatf("second chain while key %015h is being moved", moving_key));
            moving = 1'b1;
            moving_key = cell_key[p];
            moving_from = w;
            chain_moves = 0;
          end else begin
            int best_way = -1, best_free = 0;
            for (int k = 0; k < 8; k++)
              if (free_in(r.key, k) > best_free) begin
                best_free = free_in(r.key, k);
                best_way = k;
              end
            if (best_way != w || (s == 1 && !occupied(w, b, 0)))
              flag("d", r, jw, {"preferred slot not taken, free:", free_text(r.key, -1)});
          end
          cell_key[p] = r.key;
          cell_seq[p] = r.seq;
        end

        RT_UPDATE: begin
          if (r.stash) begin
            if (stash_index(r.key) < 0)
              flag("c", r, jw, "stash update of a key that is not parked");
          end else if (!occupied(w, b, s) || cell_key[p] != r.key)
            flag("c", r, jw, "update of a slot that does not hold the key");
          else
            cell_seq[p] = r.seq;
        end

        RT_MOVE: begin
          if (!moving || moving_key != r.key)
            flag("c", r, jw, "move of a key that no displacement has taken out");
          else if (w == moving_from)
            flag("c", r, jw, "victim returned to the way that it left");
          if (moving && moving_key == r.key) begin
            chain_moves++;
            if (chain_moves > 8)
              flag("c", r, jw, $sformatf("move %0d of one chain", chain_moves));
          end
          if (occupied(w, b, s)) begin
            if (moving && moving_key == r.key && has_free(r.key, moving_from))
              flag("a", r, jw, {"victim displaces while free:", free_text(r.key, moving_from)});
            moving = 1'b1;
            moving_key = cell_key[p];
            moving_from = w;
          end else begin
            moving = 1'b0;
          end
          cell_key[p] = r.key;
          cell_seq[p] = r.seq;
        end

        RT_PARK: begin
          int i = r.bucket[3:0];
          if (!r.stash)
            flag("c", r, jw, "park without the stash flag");
          if (!moving || moving_key != r.key)
            flag("c", r, jw, "park of a key that no displacement has taken out");
          else begin
            if (has_free(r.key, moving_from))
              flag("a", r, jw, {"parked while free:", free_text(r.key, moving_from)});
            if (jw != moving_from)
              flag("c", r, jw, $sformatf("park journaled away from way %0d that the entry left", moving_from));
          end
          if (stash_used[i])
            flag("c", r, jw, $sformatf("stash entry %0d already holds key %015h", i, stash_key[i]));
          stash_used[i] = 1'b1;
          stash_key[i] = r.key;
          stash_from[i] = jw;
          moving = 1'b0;
        end

        RT_UNPARK: begin
          int i = stash_index(r.key);
          if (i < 0)
            flag("c", r, jw, "unpark of a key that is not parked");
          else
            stash_used[i] = 1'b0;
          if (occupied(w, b, s))
            flag("c", r, jw, $sformatf("unpark over key %015h", cell_key[p]));
          cell_key[p] = r.key;
          cell_seq[p] = r.seq;
        end

        RT_DELETE: begin
          if (moving) deletes_in_chain++;
          if (r.stash) begin
            int i = stash_index(r.key);
            if (i < 0)
              flag("c", r, jw, "stash delete of a key that is not parked");
            else begin
              if (i != r.bucket[3:0])
                flag("c", r, jw, $sformatf("the key is in stash entry %0d", i));
              if (jw != stash_from[i])
                flag("c", r, jw, $sformatf("journaled away from way %0d that the entry left", stash_from[i]));
              stash_used[i] = 1'b0;
            end
          end else begin
            if (!occupied(w, b, s))
              flag("c", r, jw, "delete of an empty slot");
            else if (cell_key[p] != r.key)
              flag("c", r, jw, $sformatf("the slot holds key %015h", cell_key[p]));
            cell_key.delete(p);
            cell_seq[p] = r.seq;
          end
        end

        RT_OVERFLOW: begin
          if (jw != 0)
            flag("c", r, jw, "overflow outside way 0's journal");
          if (held(r.key))
            flag("b", r, jw, "overflow of a key that is held");
          if (stash_entries() < 16)
            flag("b", r, jw, $sformatf("overflow with %0d stash entries in use", stash_entries()));
          if (has_free(r.key, -1))
            flag("b", r, jw, {"overflow while free:", free_text(r.key, -1)});
        end

        default:
          flag("c", r, jw, "unknown record type");

      endcase

      past.push_back(r);
      past_way.push_back(jw);
      if (past.size() > 64) begin
        void'(past.pop_front());
        void'(past_way.pop_front());
      end
      applied++;
    endfunction

  endclass

  order_checker journal = new();

  // ==========================================================================
  // Clock count and lookup lanes
  // ==========================================================================

  longint      cycle = 0;
  bit          lanes_on = 1'b0;
  int          lane_phase = 0;
  logic [59:0] lane_pool [$];

  always @(posedge clk) cycle <= cycle + 1;

  // One key on both lanes for a single lookup, in place of the traffic
  bit          look_on = 1'b0;
  logic [59:0] look_key = '0;

  // Both lanes busy seven cycles of eight
  always @(negedge clk) begin
    bit busy;
    lane_phase = (lane_phase + 1) % 8;
    busy = lanes_on && lane_phase != 7;
    sa_valid = busy || look_on;
    da_valid = busy || look_on;
    if (look_on) begin
      sa_key = look_key;
      da_key = look_key;
    end else if (lane_pool.size() > 0) begin
      sa_key = lane_pool[$urandom_range(lane_pool.size() - 1)];
      da_key = lane_pool[$urandom_range(lane_pool.size() - 1)];
    end else begin
      sa_key = {$urandom, $urandom};
      da_key = {$urandom, $urandom};
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  int errors = 0;
  int accesses = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %s", text);
  endtask

  realtime last_access_end = -1.0;

  // A request raised off the reg_clk grid starts at once, so that a command
  // can be timed in clk cycles. Back-to-back requests start at the falling
  // edge that showed the last acknowledge low.
  task automatic host_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic err, input bit at_once = 1'b0);
    int waited = 0;
    if (!at_once && $realtime != last_access_end) @(negedge reg_clk);
    rp_we    = we;
    rp_addr  = addr;
    rp_wdata = wdata;
    rp_req   = 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!rp_ack && waited < ACK_LIMIT);
    if (!rp_ack) begin
      fail($sformatf("no acknowledge for %s of %04h", we ? "write" : "read", addr));
      $display("BENCH FAIL: register port hangs");
      $finish;
    end
    rdata  = rp_rdata;
    err    = rp_err;
    rp_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (rp_ack && waited < ACK_LIMIT);
    last_access_end = $realtime;
    accesses++;
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data);
    logic err;
    host_access(1'b0, addr, '0, data, err);
    if (err) fail($sformatf("read of %04h refused", addr));
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        err;
    host_access(1'b1, addr, data, unused, err);
    if (err) fail($sformatf("write of %08h to %04h refused", data, addr));
  endtask

  task automatic wait_idle(output bit idle);
    logic [31:0] status;
    int n = 0;
    idle = 1'b0;
    do begin
      rd(R_STATUS, status);
      n++;
    end while (!status[ST_ENGINE_IDLE] && n < IDLE_LIMIT);
    idle = status[ST_ENGINE_IDLE];
    if (!idle) fail("STATUS.ENGINE_IDLE does not rise");
  endtask

  task automatic set_cmd_key(input logic [59:0] key);
    wr(R_CMD_KEY_LO, key[31:0]);
    wr(R_CMD_KEY_HI, {4'd0, key[59:32]});
  endtask

  task automatic host_command(input logic [2:0] op, input logic [59:0] key, input logic [16:0] data,
                              output logic [2:0] status);
    logic [31:0] value;
    set_cmd_key(key);
    if (op != OP_DELETE) wr(R_CMD_DATA, {15'd0, data});
    wr(R_CMD_GO, {29'd0, op});
    rd(R_CMD_STATUS, value);
    status = value[2:0];
  endtask

  // ==========================================================================
  // Reset, seeds and learning
  // ==========================================================================

  localparam logic [63:0] SAME_SEED = 64'hC2B2_AE3D_27D4_EB4F;

  typedef struct {
    record_t r;
    int      way;
  } journal_entry_t;

  logic [63:0]    same_seeds [8];
  logic [15:0]    tail [8];
  journal_entry_t pending [$];

  initial foreach (same_seeds[w]) same_seeds[w] = SAME_SEED;

  task automatic fresh_reset();
    logic [31:0] status;
    @(negedge clk);
    rst_n = 1'b0;
    learn_valid = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    rd(R_STATUS, status);
    if (!status[ST_INIT_DONE]) fail("STATUS.INIT_DONE low after the first access");
    foreach (tail[w]) tail[w] = '0;
    pending.delete();
    journal.clear(same_seeds);
  endtask

  // Learning must be off for the commit, so it is switched back on after it
  task automatic commit_same_seed();
    logic [31:0] unused;
    logic        err;
    wr(R_CONTROL, 32'd0);
    for (int w = 0; w < 8; w++) begin
      wr(R_SEED_STAGE + 16'(2 * w), SAME_SEED[31:0]);
      wr(R_SEED_STAGE + 16'(2 * w + 1), SAME_SEED[63:32]);
    end
    host_access(1'b1, R_SEED_COMMIT, 32'd1, unused, err);
    if (err) fail("SEED_COMMIT refused after a reset");
    wr(R_CONTROL, 32'd1);
  endtask

  task automatic learn(input logic [59:0] key, input logic [13:0] dest, input logic [1:0] attr,
                       output longint accepted);
    int waited = 0;
    @(negedge clk);
    learn_key   = key;
    learn_dest  = dest;
    learn_attr  = attr;
    learn_valid = 1'b1;
    while (!learn_ready && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (!learn_ready) begin
      fail("learn_ready stays low");
      $display("BENCH FAIL: learn port hangs");
      $finish;
    end
    accepted = cycle + 1;
    @(posedge clk);
    #(0.1);
    learn_valid = 1'b0;
  endtask

  task automatic wait_until(input longint edge_count);
    @(negedge clk);
    while (cycle < edge_count) @(negedge clk);
  endtask

  // The learn is presented at edge start and taken two edges later with an
  // idle queue. A request that leads the learn is timed from that edge, one
  // that follows it from the actual acceptance.
  task automatic race_delete(input logic [59:0] key, input logic [13:0] dest, input int offset,
                             output longint accepted, output longint requested);
    longint start = cycle + 30;
    logic [31:0] unused;
    logic        err;
    bit          learned = 1'b0;
    fork
      begin
        wait_until(start);
        learn(key, dest, 2'd0, accepted);
        learned = 1'b1;
      end
      begin
        if (offset < 0)
          wait_until(start + 2 + offset);
        else begin
          wait (learned);
          wait_until(accepted + offset);
        end
        requested = cycle;
        host_access(1'b1, R_CMD_GO, {29'd0, OP_DELETE}, unused, err, 1'b1);
        if (err) fail("DELETE refused");
      end
    join
  endtask

  function automatic void keys_of_bucket(input logic [9:0] bucket, input logic [11:0] fid, input int n,
                                         ref logic [59:0] keys [$]);
    logic [59:0] k = {fid, 48'h0200_5E00_0000};
    keys.delete();
    while (keys.size() < n) begin
      k[47:0] = k[47:0] + 48'd1;
      if (bucket_of(k, SAME_SEED) == bucket) keys.push_back(k);
    end
  endfunction

  // ==========================================================================
  // Journal reading
  // ==========================================================================

  // Reads every new record, then replays those that follow the last one
  // replayed without a gap
  task automatic drain_journals(input bit consume);
    logic [31:0] head, word [4];
    for (int w = 0; w < 8; w++) begin
      rd(R_JRN_HEAD + 16'(4 * w), head);
      if (16'(head[15:0] - tail[w]) > 16'd256)
        fail($sformatf("way %0d journal: JRN_HEAD %0d, tail %0d", w, head[15:0], tail[w]));
      for (logic [15:0] i = tail[w]; i != head[15:0]; i++) begin
        journal_entry_t e;
        for (int j = 0; j < 4; j++)
          rd(R_JRN_WINDOW + 16'(1024 * w + 4 * i[7:0] + j), word[j]);
        e.r = {word[3], word[2], word[1], word[0]};
        e.way = w;
        begin
          int at = pending.size();
          while (at > 0 && pending[at - 1].r.seq > e.r.seq) at--;
          pending.insert(at, e);
        end
      end
      tail[w] = head[15:0];
      if (consume) wr(R_JRN_TAIL + 16'(4 * w), {16'd0, head[15:0]});
    end
    while (pending.size() > 0 && longint'(pending[0].r.seq) <= journal.next_seq) begin
      journal.apply(pending[0].r, pending[0].way);
      void'(pending.pop_front());
    end
  endtask

  // Engine idle: every record read, none missing, counts as the shadow
  task automatic final_check(output string figures);
    logic [31:0] entries, parked, sequence_next, drops;
    bit idle;
    int shadow_entries;
    figures = "";
    wait_idle(idle);
    if (!idle) figures = {figures, " engine not idle;"};
    drain_journals(1'b0);
    if (pending.size() > 0) begin
      figures = {figures, $sformatf(" gap before seq %0d (%0d records held);", pending[0].r.seq, pending.size())};
      while (pending.size() > 0) begin
        journal.apply(pending[0].r, pending[0].way);
        void'(pending.pop_front());
      end
    end
    rd(R_SEQUENCE, sequence_next);
    if (longint'(sequence_next) != journal.next_seq)
      figures = {figures, $sformatf(" SEQUENCE %0d, records to %0d;", sequence_next, journal.next_seq)};
    for (int w = 0; w < 8; w++) begin
      rd(R_JRN_DROPS + 16'(4 * w), drops);
      if (drops != 0) figures = {figures, $sformatf(" way %0d dropped %0d records;", w, drops)};
    end
    rd(R_ENTRY_COUNT, entries);
    rd(R_STASH_COUNT, parked);
    shadow_entries = journal.table_entries() + journal.stash_entries() + int'(journal.moving);
    if (journal.moving)
      figures = {figures, $sformatf(" key %015h still being moved;", journal.moving_key)};
    if (entries != 32'(shadow_entries))
      figures = {figures, $sformatf(" ENTRY_COUNT %0d, shadow %0d;", entries, shadow_entries)};
    if (parked != 32'(journal.stash_entries()))
      figures = {figures, $sformatf(" STASH_COUNT %0d, shadow %0d;", parked, journal.stash_entries())};
  endtask

  // ==========================================================================
  // Case reporting
  // ==========================================================================

  int cases_run = 0;
  int cases_failed = 0;

  int errors_reported = 0;

  task automatic report(input string name, input bit passed, input string figures);
    if (errors > errors_reported) begin
      passed = 1'b0;
      figures = {figures, $sformatf("; %0d bench errors", errors - errors_reported)};
      errors_reported = errors;
    end
    while (figures.len() > 0 && figures[0] == " ") figures = figures.substr(1, figures.len() - 1);
    cases_run++;
    if (passed)
      $display("CASE %s PASS", name);
    else begin
      cases_failed++;
      $display("CASE %s FAIL: %s", name, figures);
    end
  endtask

  function automatic string first_line(string text);
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "\n") return text.substr(0, i - 1);
    return text;
  endfunction

  // ==========================================================================
  // checker_selftest
  // ==========================================================================

  function automatic record_t make_record(longint seq, logic [2:0] kind, bit stash, int w, int b, int s,
                                          logic [59:0] key);
    record_t r = '0;
    r.seq    = 32'(seq);
    r.kind   = kind;
    r.stash  = stash;
    r.way    = 3'(w);
    r.bucket = 10'(b);
    r.slot   = 1'(s);
    r.key    = key;
    r.dest   = 14'(key[13:0]);
    return r;
  endfunction

  // Sixteen inserts fill the bucket in every way, in the preferred order
  function automatic void selftest_fill(ref logic [59:0] keys [$], input int bucket);
    for (int i = 0; i < 16; i++)
      journal.apply(make_record(i, RT_INSERT, 1'b0, i % 8, bucket, i / 8, keys[i]), i % 8);
  endfunction

  // One sequence: fill, then the records given; returns the rules flagged
  function automatic string selftest_run(ref logic [59:0] keys [$], input int bucket, ref record_t tail_records [$],
                                         ref int tail_ways [$]);
    string found = "";
    journal.clear(same_seeds);
    selftest_fill(keys, bucket);
    foreach (tail_records[i]) journal.apply(tail_records[i], tail_ways[i]);
    foreach (journal.rules[i]) found = {found, journal.rules[i]};
    return found;
  endfunction

  task automatic case_checker_selftest();
    logic [59:0] keys [$];
    logic [9:0]  bucket = 10'h2A5;
    record_t     seqs [$];
    int          ways [$];
    string       found, figures = "";
    longint      n;

    keys_of_bucket(bucket, 12'h0F1, 40, keys);

    // clean chain: displacement, eight moves, park
    seqs.delete(); ways.delete();
    n = 16;
    seqs.push_back(make_record(n++, RT_INSERT, 1'b0, 0, bucket, 0, keys[16])); ways.push_back(0);
    for (int m = 1; m <= 8; m++) begin
      seqs.push_back(make_record(n++, RT_MOVE, 1'b0, m % 8, bucket, 0, keys[m - 1])); ways.push_back(m % 8);
    end
    seqs.push_back(make_record(n++, RT_PARK, 1'b1, 0, 0, 0, keys[16])); ways.push_back(0);
    found = selftest_run(keys, bucket, seqs, ways);
    if (found != "") begin
      figures = {figures, $sformatf(" clean chain flagged '%s';", found)};
      foreach (journal.findings[i]) $display("  selftest: %s", journal.findings[i]);
    end

    // delete frees a slot, the next insert displaces anyway
    seqs.delete(); ways.delete();
    seqs.push_back(make_record(16, RT_DELETE, 1'b0, 3, bucket, 0, keys[3])); ways.push_back(3);
    seqs.push_back(make_record(17, RT_INSERT, 1'b0, 0, bucket, 0, keys[16])); ways.push_back(0);
    found = selftest_run(keys, bucket, seqs, ways);
    if (found != "a")
      figures = {figures, $sformatf(" displacement past a free slot gave '%s';", found)};
    else
      $display("  selftest flagged: %s", journal.findings[0]);

    // delete during a chain, the victim still displaces
    seqs.delete(); ways.delete();
    seqs.push_back(make_record(16, RT_INSERT, 1'b0, 0, bucket, 0, keys[16])); ways.push_back(0);
    seqs.push_back(make_record(17, RT_DELETE, 1'b0, 5, bucket, 1, keys[13])); ways.push_back(5);
    seqs.push_back(make_record(18, RT_MOVE, 1'b0, 2, bucket, 0, keys[0])); ways.push_back(2);
    found = selftest_run(keys, bucket, seqs, ways);
    if (found != "a")
      figures = {figures, $sformatf(" victim displacing past a free slot gave '%s';", found)};
    else
      $display("  selftest flagged: %s", journal.findings[0]);

    // the way the victim left does not count
    seqs.delete(); ways.delete();
    seqs.push_back(make_record(16, RT_INSERT, 1'b0, 0, bucket, 0, keys[16])); ways.push_back(0);
    seqs.push_back(make_record(17, RT_DELETE, 1'b0, 0, bucket, 1, keys[8])); ways.push_back(0);
    seqs.push_back(make_record(18, RT_MOVE, 1'b0, 2, bucket, 0, keys[0])); ways.push_back(2);
    found = selftest_run(keys, bucket, seqs, ways);
    if (found != "")
      figures = {figures, $sformatf(" free slot in the way left flagged '%s';", found)};

    // chain ends in a park while a slot is free
    seqs.delete(); ways.delete();
    n = 16;
    seqs.push_back(make_record(n++, RT_INSERT, 1'b0, 0, bucket, 0, keys[16])); ways.push_back(0);
    for (int m = 1; m <= 8; m++) begin
      seqs.push_back(make_record(n++, RT_MOVE, 1'b0, m % 8, bucket, 0, keys[m - 1])); ways.push_back(m % 8);
    end
    seqs.push_back(make_record(n++, RT_DELETE, 1'b0, 4, bucket, 1, keys[12])); ways.push_back(4);
    seqs.push_back(make_record(n++, RT_PARK, 1'b1, 0, 0, 0, keys[16])); ways.push_back(0);
    found = selftest_run(keys, bucket, seqs, ways);
    if (found != "a")
      figures = {figures, $sformatf(" park past a free slot gave '%s';", found)};
    else
      $display("  selftest flagged: %s", journal.findings[0]);

    // stash delete, then an overflow
    seqs.delete(); ways.delete();
    n = 16;
    for (int k = 0; k < 16; k++) begin
      seqs.push_back(make_record(n++, RT_INSERT, 1'b0, 0, bucket, 0, keys[16 + k])); ways.push_back(0);
      seqs.push_back(make_record(n++, RT_PARK, 1'b1, 0, k, 0, k == 0 ? keys[0] : keys[15 + k])); ways.push_back(0);
    end
    seqs.push_back(make_record(n++, RT_DELETE, 1'b1, 0, 5, 0, keys[20])); ways.push_back(0);
    seqs.push_back(make_record(n++, RT_OVERFLOW, 1'b0, 0, 0, 0, keys[33])); ways.push_back(0);
    found = selftest_run(keys, bucket, seqs, ways);
    if (found != "b")
      figures = {figures, $sformatf(" overflow with a free stash entry gave '%s';", found)};
    else
      $display("  selftest flagged: %s", journal.findings[0]);

    // records that do not match the shadow
    seqs.delete(); ways.delete();
    seqs.push_back(make_record(16, RT_DELETE, 1'b0, 3, bucket, 0, keys[3])); ways.push_back(3);
    seqs.push_back(make_record(17, RT_DELETE, 1'b0, 3, bucket, 0, keys[3])); ways.push_back(3);
    seqs.push_back(make_record(18, RT_MOVE, 1'b0, 6, bucket, 1, keys[14])); ways.push_back(6);
    seqs.push_back(make_record(20, RT_UPDATE, 1'b0, 1, bucket, 0, keys[2])); ways.push_back(1);
    found = selftest_run(keys, bucket, seqs, ways);
    if (found != "cccc")
      figures = {figures, $sformatf(" mismatches gave '%s', expected four (c);", found)};
    else
      $display("  selftest flagged: %s", journal.findings[0]);

    // insert into a free slot that is not the preferred one
    seqs.delete(); ways.delete();
    seqs.push_back(make_record(16, RT_DELETE, 1'b0, 6, bucket, 1, keys[14])); ways.push_back(6);
    seqs.push_back(make_record(17, RT_DELETE, 1'b0, 2, bucket, 0, keys[2])); ways.push_back(2);
    seqs.push_back(make_record(18, RT_INSERT, 1'b0, 6, bucket, 1, keys[16])); ways.push_back(6);
    found = selftest_run(keys, bucket, seqs, ways);
    if (found != "d")
      figures = {figures, $sformatf(" insert past the preferred slot gave '%s';", found)};
    else
      $display("  selftest flagged: %s", journal.findings[0]);

    report("checker_selftest", figures == "", figures);
  endtask

  // ==========================================================================
  // delete_during_chain
  // ==========================================================================

  // Per-offset verdict: one line for every offset, the findings of a failing one
  task automatic close_offset(input int offset, input longint lag, input string target, input string figures,
                              inout int failed, inout string first);
    logic [31:0] status;
    string       tail_figures;
    rd(R_CMD_STATUS, status);
    final_check(tail_figures);
    figures = {figures, tail_figures};
    if (status[2:0] != CS_DONE)
      figures = {figures, $sformatf(" DELETE outcome %0d;", status[2:0])};
    $display("  offset %0d: request %0d cycles after the learn, %s, %0d records, %0d deletes inside a chain, %s%s",
             offset, lag, target, journal.next_seq, journal.deletes_in_chain,
             journal.findings.size() == 0 ? "order kept" : journal.summary(), figures);
    if (journal.findings.size() > 0 || figures != "") begin
      failed++;
      foreach (journal.findings[i])
        if (i < 3) $display("    %s", journal.findings[i]);
      if (first == "")
        first = journal.findings.size() > 0 ? $sformatf("offset %0d %s", offset, first_line(journal.findings[0]))
                                            : $sformatf("offset %0d%s", offset, figures);
    end
    lanes_on = 1'b0;
  endtask

  // ==========================================================================
  // delete_during_chain
  // ==========================================================================

  task automatic case_delete_during_chain();
    logic [59:0] keys [$];
    logic [9:0]  bucket = 10'h2A5;
    int          failed = 0, runs = 0, in_chain = 0;
    string       first = "";

    keys_of_bucket(bucket, 12'h0A1, 17, keys);

    for (int offset = 0; offset <= 240; offset += 6) begin
      longint      accepted, requested;
      logic [59:0] target;
      string       figures = "";
      bit          idle;
      int          pick, at;

      fresh_reset();
      commit_same_seed();
      lane_pool = keys;
      lanes_on = 1'b1;
      for (int i = 0; i < 16; i++) learn(keys[i], 14'(100 + i), 2'(i), accepted);
      wait_idle(idle);
      drain_journals(1'b0);
      if (journal.table_entries() != 16 || journal.findings.size() > 0)
        figures = {figures, $sformatf(" %0d entries after the fill;", journal.table_entries())};

      // resident key to delete, taken in turn from each way and slot
      pick = offset / 6;
      at = journal.place(pick % 8, bucket, (pick / 8) % 2);
      target = journal.cell_key.exists(at) ? journal.cell_key[at] : keys[0];
      set_cmd_key(target);

      race_delete(keys[16], 14'd116, offset, accepted, requested);
      close_offset(offset, requested - accepted, $sformatf("deleting %015h", target), figures, failed, first);
      in_chain += journal.deletes_in_chain > 0;
      runs++;
    end

    report("delete_during_chain", failed == 0,
           $sformatf("%0d of %0d offsets broke the order or the counts (delete inside the chain at %0d); first: %s",
                     failed, runs, in_chain, first));
  endtask

  // ==========================================================================
  // delete_parked_vs_overflow
  // ==========================================================================

  task automatic case_delete_parked_vs_overflow();
    logic [59:0] keys [$];
    logic [9:0]  bucket = 10'h1C3;
    int          failed = 0, runs = 0;
    string       first = "";

    keys_of_bucket(bucket, 12'h0B2, 33, keys);

    for (int offset = -20; offset <= 3; offset++) begin
      longint      accepted, requested;
      logic [59:0] target;
      logic [31:0] parked;
      string       figures = "";
      bit          idle;
      int          index = (offset + 20) % 16;

      fresh_reset();
      commit_same_seed();
      lane_pool = keys;
      lanes_on = 1'b1;
      for (int i = 0; i < 32; i++) learn(keys[i], 14'(200 + i), 2'(i), accepted);
      wait_idle(idle);
      drain_journals(1'b0);
      rd(R_STASH_COUNT, parked);
      if (parked != 32'd16 || journal.stash_entries() != 16 || journal.table_entries() != 16)
        figures = {figures, $sformatf(" STASH_COUNT %0d, shadow %0d parked and %0d in the table after the fill;",
                                      parked, journal.stash_entries(), journal.table_entries())};

      // parked key to delete, a different stash entry for each offset
      target = journal.stash_used[index] ? journal.stash_key[index] : keys[31];
      set_cmd_key(target);

      race_delete(keys[32], 14'd232, offset, accepted, requested);
      close_offset(offset, requested - accepted, $sformatf("deleting parked %015h", target), figures, failed,
                   first);
      runs++;
    end

    report("delete_parked_vs_overflow", failed == 0,
           $sformatf("%0d of %0d offsets broke the order or the counts; first: %s", failed, runs, first));
  endtask

  // ==========================================================================
  // mixed_traffic
  // ==========================================================================

  localparam int MIXED_BATCHES = 20;
  localparam int MIXED_LEARNS  = 120;
  localparam int MIXED_HOST    = 12;

  task automatic case_mixed_traffic();
    logic [59:0] keys [$], group [$];
    logic [9:0]  buckets [3] = '{10'h0F0, 10'h2A5, 10'h31C};
    int          learns = 0, commands = 0, outcome [8];
    int          accesses_from = accesses;
    realtime     time_from = $realtime;
    string       figures;

    foreach (buckets[g]) begin
      keys_of_bucket(buckets[g], 12'(16'h0C0 + g), 24, group);
      foreach (group[i]) keys.push_back(group[i]);
    end
    foreach (outcome[i]) outcome[i] = 0;

    fresh_reset();
    commit_same_seed();
    lane_pool = keys;
    lanes_on = 1'b1;

    for (int batch = 0; batch < MIXED_BATCHES; batch++) begin
      fork
        for (int i = 0; i < MIXED_LEARNS; i++) begin
          longint accepted;
          repeat ($urandom_range(40)) @(negedge clk);
          learn(keys[$urandom_range(keys.size() - 1)], 14'($urandom_range(3)), 2'd0, accepted);
          learns++;
        end
        for (int i = 0; i < MIXED_HOST; i++) begin
          logic [2:0] status;
          logic [59:0] key = keys[$urandom_range(keys.size() - 1)];
          if ($urandom_range(2) == 0)
            host_command(OP_UPDATE, key, {3'b001, 14'($urandom_range(7))}, status);
          else
            host_command(OP_DELETE, key, '0, status);
          outcome[status]++;
          commands++;
        end
      join
      drain_journals(1'b1);
    end

    final_check(figures);
    $display("  %0d learns, %0d host commands (done %0d, no change %0d, not found %0d), %0d records replayed,",
             learns, commands, outcome[CS_DONE], outcome[CS_NO_CHANGE], outcome[CS_NOT_FOUND], journal.applied);
    $display("  %0d register accesses, %0.1f us simulated", accesses - accesses_from, ($realtime - time_from) / 1000.0);
    foreach (journal.findings[i])
      if (i < 5) $display("    %s", journal.findings[i]);
    lanes_on = 1'b0;
    if (journal.findings.size() > 0)
      figures = {$sformatf("%s (a %0d, b %0d, c %0d, d %0d) in %0d records;", journal.summary(),
                           journal.count_rule("a"), journal.count_rule("b"), journal.count_rule("c"),
                           journal.count_rule("d"), journal.applied), figures};
    report("mixed_traffic", figures == "", figures);
  endtask

  // ==========================================================================
  // parked_relearn
  // ==========================================================================

  // One key on both idle lanes, sampled at edge n; the results are read
  // before edge n + 13
  task automatic lookup(input logic [59:0] key, output logic [16:0] sa, output logic [16:0] da);
    @(posedge clk);
    #0.1;
    look_key = key;
    look_on = 1'b1;
    @(negedge clk);
    #0.1;
    look_on = 1'b0;
    @(posedge clk);
    repeat (13) @(negedge clk);
    sa = sa_result;
    da = da_result;
  endtask

  // READ_STASH of one entry: valid, key and {static, attr, dest}
  task automatic read_stash(input int index, output bit valid, output logic [59:0] key, output logic [16:0] data);
    logic [31:0] lo, hi, word;
    logic [2:0]  status;
    wr(R_CMD_WHERE, 32'(index));
    wr(R_CMD_GO, {29'd0, OP_READ_STASH});
    rd(R_CMD_STATUS, word);
    status = word[2:0];
    if (status != CS_DONE) fail($sformatf("READ_STASH %0d outcome %0d", index, status));
    rd(R_CMD_RESULT_LO, lo);
    rd(R_CMD_RESULT_HI, hi);
    rd(R_CMD_RESULT_DATA, word);
    valid = word[17];
    key = {hi[27:0], lo};
    data = word[16:0];
  endtask

  // Learn events for one key apply in the order of their acceptance
  // (interface datasheet, section 6.2). Each of the sixteen parked keys gets
  // a pair of learn events accepted a set number of cycles apart: the first
  // with other data, the second with the key's own data again. The second
  // waits for the first one's job and probes the stash while the first one's
  // stash update is still on its way to the entry, so it must find the new
  // data there and change the entry back. Each pair therefore makes two
  // stash update records, UPDATES rises by two, and the key ends with its
  // own data, on both lanes and in READ_STASH. The pairs run with idle lanes
  // and again with both lanes busy seven cycles of eight, which moves the
  // writes' slots; gaps of 1 to 16 cycles between the acceptances.
  task automatic case_parked_relearn();
    logic [59:0] keys [$];
    logic [9:0]  bucket = 10'h1C3;
    logic [59:0] parked_key [16];
    logic [16:0] own [16];
    logic [31:0] updates0, updates1, parked;
    int          failed = 0, pairs = 0, records = 0;
    string       figures = "", first = "", tail_figures;
    bit          idle;

    keys_of_bucket(bucket, 12'h0D4, 32, keys);
    fresh_reset();
    commit_same_seed();
    lane_pool = keys;
    lanes_on = 1'b1;
    foreach (keys[i]) begin
      longint accepted;
      learn(keys[i], 14'(300 + i), 2'(i), accepted);
    end
    wait_idle(idle);
    lanes_on = 1'b0;
    drain_journals(1'b1);
    rd(R_STASH_COUNT, parked);
    if (parked != 32'd16 || journal.stash_entries() != 16)
      figures = {figures, $sformatf(" STASH_COUNT %0d, shadow %0d parked after the fill;", parked,
                                    journal.stash_entries())};
    for (int i = 0; i < 16; i++) begin
      bit          valid;
      logic [59:0] key;
      read_stash(i, valid, key, own[i]);
      parked_key[i] = key;
      if (!valid || !journal.stash_used[i] || journal.stash_key[i] != key || own[i][16])
        figures = {figures, $sformatf(" stash %0d: valid %0d key %015h data %05h, shadow %015h;", i, valid, key,
                                      own[i], journal.stash_key[i])};
    end

    for (int busy = 0; busy < 2 && figures == ""; busy++)
      for (int gap = 1; gap <= 16; gap++) begin
        int          i = (gap - 1 + 5 * busy) % 16;
        logic [16:0] other, sa, da, data;
        logic [59:0] key;
        longint      accepted, second;
        bit          valid;
        string       miss = "";

        // the entry's data as it stands, so that each pair stands alone
        read_stash(i, valid, key, own[i]);
        if (!valid || key != parked_key[i] || own[i][16])
          miss = {miss, $sformatf(" before the pair, READ_STASH gives valid %0d key %015h data %05h;", valid, key,
                                  own[i])};
        other = {1'b0, ~own[i][15:14], own[i][13:0] ^ 14'h2AA};
        rd(R_UPDATES, updates0);
        lane_pool = keys;
        lanes_on = busy != 0;
        learn(parked_key[i], other[13:0], other[15:14], accepted);
        wait_until(accepted - 1 + gap);
        learn(parked_key[i], own[i][13:0], own[i][15:14], second);
        wait_idle(idle);
        lanes_on = 1'b0;
        repeat (16) @(negedge clk);
        rd(R_UPDATES, updates1);
        lookup(parked_key[i], sa, da);
        read_stash(i, valid, key, data);
        drain_journals(1'b1);
        pairs++;

        if (updates1 - updates0 != 32'd2)
          miss = {miss, $sformatf(" UPDATES rose by %0d;", updates1 - updates0)};
        if (sa != {1'b1, own[i][15:0]} || da != {1'b1, own[i][15:0]})
          miss = {miss, $sformatf(" lookups give %05h and %05h;", sa, da)};
        if (!valid || key != parked_key[i] || data != own[i])
          miss = {miss, $sformatf(" READ_STASH gives valid %0d key %015h data %05h;", valid, key, data)};
        $display("  lanes %s, gap %0d (accepted %0d apart), stash %0d: own data %05h, other %05h;%s",
                 busy ? "busy" : "idle", gap, second - accepted, i, own[i], other, miss == "" ? " kept" : miss);
        if (miss != "") begin
          failed++;
          if (first == "") first = $sformatf("lanes %s gap %0d stash %0d:%s", busy ? "busy" : "idle", gap, i, miss);
        end
      end

    final_check(tail_figures);
    figures = {figures, tail_figures};
    foreach (journal.findings[i])
      if (i < 5) $display("    %s", journal.findings[i]);
    if (journal.findings.size() > 0) figures = {figures, " ", journal.summary()};
    if (failed > 0)
      figures = {figures, $sformatf(" %0d of %0d pairs left the key with other data or a wrong count; first: %s",
                                    failed, pairs, first)};
    report("parked_relearn", figures == "", figures);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string only;
    if (!$value$plusargs("case=%s", only)) only = "";

    repeat (3) @(posedge reg_clk);
    reg_rst_n = 1'b1;

    if (only == "" || only == "checker_selftest")          case_checker_selftest();
    if (only == "" || only == "delete_during_chain")       case_delete_during_chain();
    if (only == "" || only == "delete_parked_vs_overflow") case_delete_parked_vs_overflow();
    if (only == "" || only == "mixed_traffic")             case_mixed_traffic();
    if (only == "" || only == "parked_relearn")            case_parked_relearn();

    if (cases_run == 0)
      $display("BENCH FAIL: no case named %s", only);
    else if (cases_failed == 0 && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d cases failed, %0d errors", cases_failed, cases_run, errors);
    $finish;
  end

endmodule
