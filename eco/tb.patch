diff -ruN a/tb/fdb_tb_env.sv b/tb/fdb_tb_env.sv
--- a/tb/fdb_tb_env.sv
+++ b/tb/fdb_tb_env.sv
@@ -117,6 +117,13 @@
   bit          focus_on    = 1'b0;
   logic [59:0] focus_key   = '0;
 
+  // Edges that bracket the insert of a watched key on lane sa: the last read
+  // that missed it and the first that hit it
+  bit          watch_on    = 1'b0;
+  logic [59:0] watch_key   = '0;
+  longint      watch_old   = -1;
+  longint      watch_new   = -1;
+
   // Result pairs of two keys looked up in one cycle (sa: p_key, da: z_key)
   bit          pair_on     = 1'b0;
   logic [59:0] pair_p_key  = '0;
@@ -535,6 +542,10 @@
         ok = 1'b0;
         why = $sformatf("%s lookup of %015h read at edge %0d: malformed result %05h", lname, key, t, r);
       end else if (km.exists(key)) begin
+        if (watch_on && lane == 0 && key == watch_key) begin
+          if (!r[16]) watch_old = t;
+          else if (watch_new < 0) watch_new = t;
+        end
         if (!km[key].check(r, t, lane[0])) begin
           ok = 1'b0;
           why = $sformatf("%s lookup of %015h read at edge %0d: %s, allowed:%s", lname, key, t, result_text(r),
diff -ruN a/tb/fdb_tb_pkg.sv b/tb/fdb_tb_pkg.sv
--- a/tb/fdb_tb_pkg.sv
+++ b/tb/fdb_tb_pkg.sv
@@ -42,6 +42,7 @@
   localparam logic [15:0] R_JRN_TAIL        = 16'h0081;
   localparam logic [15:0] R_JRN_DROPS       = 16'h0082;
   localparam logic [15:0] R_JRN_FLAG        = 16'h0083;
+  localparam logic [15:0] R_WAY_COUNT       = 16'h00A0;
   localparam logic [15:0] R_JRN_WINDOW      = 16'h8000;
 
   localparam logic [31:0] ID_VALUE          = 32'h4644_4201;
diff -ruN a/tb/fdb_tb_tests.sv b/tb/fdb_tb_tests.sv
--- a/tb/fdb_tb_tests.sv
+++ b/tb/fdb_tb_tests.sv
@@ -186,6 +186,30 @@
     for (int i = first; i <= last; i++) pool.push_back(keys[i]);
   endfunction
 
+  // Way counts, ENTRY_COUNT and STASH_COUNT read with the engine idle and no
+  // learn or host command started; the eight counts and STASH_COUNT must add
+  // up to ENTRY_COUNT. expected holds the bench's count of each way, or -1.
+  task way_census(input string what, input int expected[8], output longint counts[8]);
+    logic [31:0] status;
+    longint      entries, stash, sum = 0;
+    rd(R_STATUS, status);
+    check(status[ST_ENGINE_IDLE], $sformatf("%s: way census started with STATUS.ENGINE_IDLE at 0", what));
+    read_counter(R_ENTRY_COUNT, entries);
+    read_counter(R_STASH_COUNT, stash);
+    for (int w = 0; w < 8; w++) begin
+      read_counter(R_WAY_COUNT + 16'(w), counts[w]);
+      sum += counts[w];
+      check(counts[w] <= 2048, $sformatf("%s: WAY_COUNT[%0d] reads %0d, above 2,048", what, w, counts[w]));
+      if (expected[w] >= 0)
+        check(counts[w] == longint'(expected[w]), $sformatf("%s: WAY_COUNT[%0d] reads %0d, expected %0d", what, w,
+                                                            counts[w], expected[w]));
+    end
+    check(sum + stash == entries, $sformatf("%s: way counts add up to %0d and STASH_COUNT is %0d, ENTRY_COUNT %0d",
+                                            what, sum, stash, entries));
+    say($sformatf("%s: way census %0d %0d %0d %0d %0d %0d %0d %0d, stash %0d, ENTRY_COUNT %0d", what, counts[0],
+                  counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7], stash, entries));
+  endtask
+
   // ==========================================================================
   // workload: insert rate at 90% occupancy under full lookup load
   // ==========================================================================
@@ -233,6 +257,13 @@
     read_counter(R_SLOT_STARVED, starved);
     check(starved == 0, $sformatf("SLOT_STARVED is %0d with the write-slot rule kept", starved));
     check(interval <= 16.0, $sformatf("insert interval %0.2f cycles at full load", interval));
+
+    // Displacements make the places free, so only the sum is known here
+    begin
+      int     unknown[8] = '{default: -1};
+      longint counts[8];
+      way_census("workload", unknown, counts);
+    end
   endtask
 
   // ==========================================================================
@@ -1225,6 +1256,64 @@
     end
     ecc_quiet_window("after scrubs and rewrites", 120);
     rewrite_sweep(g);
+    way_counts_ecc();
+  endtask
+
+  // A way counts by the valid bit of the slot as the writing job holds it,
+  // corrected. A single flip of that bit in the stored entry, or in the
+  // cleared slot that a delete leaves, changes nothing: the delete and the
+  // next insert there are both counted. Each step is checked against the
+  // count read before it.
+  task way_counts_ecc();
+    logic [59:0] k;
+    logic [2:0]  status;
+    bit          taken[logic [9:0]];
+    int          unknown[8] = '{default: -1};
+    int          valid_pos = data_position(76);
+    int          w, b, s;
+    longint      counts[8], c0, c1, e0;
+    slot_t       r;
+
+    say("ecc: way count with the source copy's valid bit flipped (correctably) in an entry and in a cleared slot");
+    lane_load = 0;
+    way_census("ecc", unknown, counts);
+    c0 = counts[0];
+    read_counter(R_ENTRY_COUNT, e0);
+    foreach (km[key]) taken[bucket_of(key, seed_model[0])] = 1'b1;
+    do k = new_key(); while (taken.exists(bucket_of(k, seed_model[0])));
+    check(pm_insert(k, w, b, s) && w == 0 && s == 0, "bench: way count key placement");
+
+    wr(R_ERR_INJECT, inject_word(1, 0, valid_pos, 0));
+    host_change(OP_INSERT, k, random_dest(), 2'd1, 1'b0, status);
+    read_slot(0, b, 0, r);
+    check(r.valid && r.corrected && r.key == k, $sformatf("entry with a flipped valid bit: valid %0d cor %0d", r.valid,
+                                                          r.corrected));
+    read_counter(R_WAY_COUNT, c1);
+    check(c1 == c0 + 1, $sformatf("WAY_COUNT[0] went from %0d to %0d at an insert into an empty slot", c0, c1));
+
+    wr(R_ERR_INJECT, inject_word(1, 0, valid_pos, 0));
+    host_change(OP_DELETE, k, '0, '0, 1'b0, status);
+    read_slot(0, b, 0, r);
+    check(!r.valid && r.corrected, $sformatf("cleared slot with a flipped valid bit: valid %0d cor %0d", r.valid,
+                                             r.corrected));
+    c0 = c1;
+    read_counter(R_WAY_COUNT, c1);
+    check(c1 == c0 - 1, $sformatf("WAY_COUNT[0] went from %0d to %0d at the delete of an entry whose stored valid bit is flipped",
+                                  c0, c1));
+    expect_reg(R_ENTRY_COUNT, 32'(e0), "ENTRY_COUNT after the delete");
+
+    host_change(OP_INSERT, k, random_dest(), 2'd2, 1'b0, status);
+    c0 = c1;
+    read_counter(R_WAY_COUNT, c1);
+    check(c1 == c0 + 1, $sformatf("WAY_COUNT[0] went from %0d to %0d at an insert into a slot whose stored valid bit is flipped",
+                                  c0, c1));
+
+    host_change(OP_DELETE, k, '0, '0, 1'b0, status);
+    c0 = c1;
+    read_counter(R_WAY_COUNT, c1);
+    check(c1 == c0 - 1, $sformatf("WAY_COUNT[0] went from %0d to %0d at the delete of a clean entry", c0, c1));
+    pm_valid[0][b][0] = 1'b0;
+    way_census("ecc: after the flipped valid bits", unknown, counts);
   endtask
 
   // New keys outside the group's buckets, learned just ahead of a learn that
@@ -1545,6 +1634,9 @@
     expect_reg(R_LEARN_DISCARDED, 32'd0, "LEARN_DISCARDED after rst_n");
     sweep(keys);
     interrupted_window_read();
+    way_fill();
+    way_reads_in_traffic();
+    way_counts_reset();
   endtask
 
   // Journal window read of way 0 cut by rst_n
@@ -1583,6 +1675,199 @@
     expect_reg(R_STATUS, 32'h0000_0007, "STATUS after rst_n");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Way counts: way 0 filled, reads during its writes, rst_n
+  // --------------------------------------------------------------------------
+
+  logic [59:0] fill_first[1024];
+  logic [59:0] fill_second[1024];
+  logic [59:0] fill_blocker[7];
+  logic [59:0] fill_toggle;
+  int          fill_spot;
+
+  // Keys whose 60 bits repeat after 30, XORed with the seed of ways 1 to 7,
+  // land in bucket seed[63:54] of each of those ways: the hash of a pattern
+  // that repeats after 30 bits folds six groups that cancel in pairs. Way 0
+  // has another seed and spreads them over its buckets.
+  function logic [59:0] fill_key();
+    logic [29:0] half = 30'($urandom);
+    return {half, half} ^ seed_model[1][59:0];
+  endfunction
+
+  // The key must go to way/slot by the placement rule before it is learned
+  task fill_learn(input logic [59:0] key, input int way, input int slot);
+    int w, b, s;
+    if (!pm_insert(key, w, b, s) || w != way || s != slot)
+      fail($sformatf("bench: fill key %015h placed in way %0d slot %0d, wanted way %0d slot %0d", key, w, s, way, slot));
+    learn(key, random_dest(), 2'($urandom));
+  endtask
+
+  // Slot 0 of every bucket of way 0, then one entry in the common bucket of
+  // each of ways 1 to 7, then slot 1 of every bucket of way 0: 2,055 learns,
+  // of which only the seven in ways 1 to 7 are not in way 0. A key goes to
+  // slot 1 of way 0 only when each of its other seven buckets holds an entry.
+  task way_fill();
+    logic [63:0] seeds[8];
+    bit          have[2][1024];
+    int          found = 0, draws = 0;
+    int          expected[8] = '{2048, 1, 1, 1, 1, 1, 1, 1};
+    longint      counts[8];
+    logic [2:0]  status;
+
+    say("core_reset: way 0 filled to 2,048 slots, ways 1 to 7 on one seed, idle lanes");
+    lane_load = 0;
+    seeds[0] = reset_seed(0);
+    for (int w = 1; w < 8; w++) seeds[w] = reset_seed(1);
+    commit_seeds(seeds);
+    while (found < 2055 && draws < 200000) begin
+      logic [59:0] k = fill_key();
+      int          b = int'(bucket_of(k, seed_model[0]));
+      bit          common = 1'b1;
+      draws++;
+      if (used.exists(k)) continue;
+      for (int w = 1; w < 8; w++) common &= bucket_of(k, seed_model[w]) == seed_model[w][63:54];
+      check(common, $sformatf("bench: fill key %015h misses the common bucket", k));
+      if (found >= 2048)
+        fill_blocker[found - 2048] = k;
+      else if (!have[0][b]) begin
+        fill_first[b] = k;
+        have[0][b] = 1'b1;
+      end else if (!have[1][b]) begin
+        fill_second[b] = k;
+        have[1][b] = 1'b1;
+      end else
+        continue;
+      used[k] = 1'b1;
+      found++;
+    end
+    check(found == 2055, $sformatf("bench: %0d fill keys in %0d draws", found, draws));
+
+    for (int b = 0; b < 1024; b++) fill_learn(fill_first[b], 0, 0);
+    settle();
+    expect_reg(R_WAY_COUNT, 32'd1024, "WAY_COUNT[0] with slot 0 of every bucket filled");
+    for (int i = 0; i < 7; i++) fill_learn(fill_blocker[i], i + 1, 0);
+    settle();
+    for (int b = 0; b < 1024; b++) fill_learn(fill_second[b], 0, 1);
+    settle();
+    way_census("core_reset: way 0 full", expected, counts);
+
+    fill_spot = $urandom_range(1023);
+    fill_toggle = fill_second[fill_spot];
+    host_change(OP_DELETE, fill_toggle, '0, '0, 1'b0, status);
+    pm_valid[0][fill_spot][1] = 1'b0;
+    expect_reg(R_WAY_COUNT, 32'd2047, "WAY_COUNT[0] after one DELETE in a full way");
+  endtask
+
+  // The key of the free slot is learned again at offsets of -110 to +40
+  // cycles from the start of a WAY_COUNT[0] read, under lookups and learn
+  // updates, and deleted after each round. The lookups of the key on lane sa
+  // bracket the edge of its write; a read must return 2,047 or 2,048, and the
+  // value after the write (2,048) when the write's count was in place before
+  // the request, the value before (2,047) when the write came after the
+  // acknowledge. A way's count follows its write by two cycles.
+  task way_reads_in_traffic();
+    int          offsets[12] = '{-110, -80, -68, -62, -56, -50, -44, -38, -32, -20, 0, 40};
+    int          n_after = 0, n_before = 0, n_either = 0, got_after = 0;
+    logic [2:0]  status;
+
+    say("core_reset: WAY_COUNT[0] read while a learn fills and a DELETE empties its last slot, lookups and updates around");
+    pool.delete();
+    for (int i = 0; i < 64; i++) pool.push_back(fill_first[$urandom_range(1023)]);
+    focus_key = fill_toggle;
+    focus_on = 1'b1;
+    absent_pct = 10;
+    lane_load = 1;
+    wait_cycles(16);
+    foreach (offsets[i]) begin
+      longint t0 = cyc + 4, value, other, req, ack;
+      int     pw, pb, ps;
+      watch_key = fill_toggle;
+      watch_old = -1;
+      watch_new = -1;
+      watch_on = 1'b1;
+      learn(fill_first[$urandom_range(1023)], random_dest(), 2'($urandom));
+      learn(fill_blocker[i % 7], random_dest(), 2'($urandom));
+      check(pm_insert(fill_toggle, pw, pb, ps) && pw == 0 && pb == fill_spot && ps == 1,
+            "bench: the toggled key does not return to its slot of way 0");
+      learn(fill_toggle, random_dest(), 2'($urandom), t0 + (offsets[i] > 0 ? offsets[i] : 0));
+      while (cyc < t0 + (offsets[i] < 0 ? -offsets[i] : 0)) @(clk_tick);
+      read_counter(R_WAY_COUNT, value);
+      req = rp_req_cyc;
+      ack = rp_ack_cyc;
+      read_counter(R_WAY_COUNT + 16'(1 + i % 7), other);
+      settle();
+      watch_on = 1'b0;
+
+      check(other == 1, $sformatf("WAY_COUNT[%0d] reads %0d during updates of its entry, expected 1", 1 + i % 7, other));
+      if (watch_old < 0 || watch_new < 0 || watch_new <= watch_old) begin
+        fail($sformatf("bench: the write of %015h is not bracketed by lookups (%0d, %0d)", fill_toggle, watch_old,
+                       watch_new));
+        continue;
+      end
+      say($sformatf("core_reset: WAY_COUNT[0] read from edge %0d to %0d reads %0d; the learn's write between edges %0d and %0d",
+                    req, ack, value, watch_old + 1, watch_new));
+      if (value == 2048) got_after++;
+      if (watch_new + 2 < req) begin
+        n_after++;
+        check(value == 2048, $sformatf("WAY_COUNT[0] reads %0d, expected 2048: written by edge %0d, read requested at %0d",
+                                       value, watch_new, req));
+      end else if (watch_old >= ack) begin
+        n_before++;
+        check(value == 2047, $sformatf("WAY_COUNT[0] reads %0d, expected 2047: written after edge %0d, read acknowledged at %0d",
+                                       value, watch_old, ack));
+      end else begin
+        n_either++;
+        check(value == 2047 || value == 2048,
+              $sformatf("WAY_COUNT[0] reads %0d, expected 2047 or 2048: written in edges %0d to %0d, read from %0d to %0d",
+                        value, watch_old + 1, watch_new, req, ack));
+      end
+      host_change(OP_DELETE, fill_toggle, '0, '0, 1'b0, status);
+      pm_valid[0][fill_spot][1] = 1'b0;
+    end
+    focus_on = 1'b0;
+    expect_reg(R_WAY_COUNT, 32'd2047, "WAY_COUNT[0] after the reads in traffic");
+    check(n_after > 0 && n_before > 0 && n_either > 0,
+          $sformatf("bench: writes before, after and during the reads: %0d, %0d, %0d", n_after, n_before, n_either));
+    say($sformatf("core_reset: %0d reads after the write, %0d before it, %0d during it; %0d read 2048", n_after, n_before,
+                  n_either, got_after));
+  endtask
+
+  // rst_n while way 0 is full and learns stream into the other ways; a
+  // WAY_COUNT[0] read requested during the reset is served in the first
+  // cycle after initialization, before any learn, and reads 0
+  task way_counts_reset();
+    logic [31:0] data;
+    logic [63:0] r7 = reset_seed(7);
+    int          zero[8] = '{default: 0};
+    longint      counts[8];
+    longint      init_before = inits;
+
+    say("core_reset: rst_n for 8 cycles in traffic with way 0 full, WAY_COUNT[0] read requested during the reset");
+    pool.delete();
+    for (int i = 0; i < 64; i++) pool.push_back(fill_second[$urandom_range(1023)]);
+    stream_pool = 1'b1;
+    learn_stream = 1'b1;
+    lane_load = 1;
+    wait_cycles(200);
+    fork
+      pulse_rst_n(8);
+      begin
+        while (vif.rst_n) @(clk_tick);
+        learn_stream = 1'b0;
+        stream_pool = 1'b0;
+        lq.delete();
+        wait_cycles(2);
+        rp_end_edge = -1;
+        rd(R_WAY_COUNT, data);
+      end
+    join
+    check(inits == init_before + 1 && rp_ack_cyc >= init_done_cyc,
+          "a WAY_COUNT read issued during the reset was acknowledged before initialization ended");
+    check(data == 32'd0, $sformatf("WAY_COUNT[0] reads %08h in its first read after rst_n, expected 0", data));
+    way_census("core_reset: after rst_n", zero, counts);
+    expect_reg(R_SEED + 16'd14, r7[31:0], "SEED_LO[7] after rst_n");
+  endtask
+
   // ==========================================================================
   // reg_reset: reg_rst_n in every cycle of a transfer
   // ==========================================================================
@@ -1710,6 +1995,22 @@
     end
     lane_load = 1;
     sweep(keys);
+    way_counts_kept();
+  endtask
+
+  // reg_rst_n at every other edge of WAY_COUNT reads; the counts stay
+  task way_counts_kept();
+    longint held[8], after[8];
+    int     expected[8] = '{default: -1};
+    int     edges;
+    wait_engine_idle();
+    way_census("reg_reset: before reg_rst_n", expected, held);
+    transfer_edges(1'b0, R_WAY_COUNT, '0, edges);
+    say($sformatf("reg_reset: a WAY_COUNT read takes %0d edges; reset at every other", edges));
+    for (int off = 0; off <= edges + 1; off += 2)
+      interrupted_access(1'b0, R_WAY_COUNT + 16'(off % 8), '0, off);
+    foreach (expected[w]) expected[w] = int'(held[w]);
+    way_census("reg_reset: after reg_rst_n", expected, after);
   endtask
 
   // ==========================================================================
@@ -2061,6 +2362,12 @@
     expect_reg(R_ENTRY_COUNT, 32'(sh_slot.size() + sh_stash.size()), "ENTRY_COUNT against the shadow");
     expect_reg(R_STASH_COUNT, 32'(sh_stash.size()), "STASH_COUNT against the shadow");
     say($sformatf("replay: shadow of %0d slots and %0d stash entries matches", sh_slot.size(), sh_stash.size()));
+    begin
+      int     per_way[8] = '{default: 0};
+      longint counts[8];
+      foreach (sh_slot[idx]) per_way[idx / 2048]++;
+      way_census("replay", per_way, counts);
+    end
     sweep(all);
   endtask
 
@@ -2092,7 +2399,7 @@
     int          w, b, slot, per_way[8];
     longint      seq0, updates0, head[8], total, dropped;
     logic [63:0] seed0 = reset_seed(0);
-    logic [15:0] unused_addr[4] = '{16'h0013, 16'h0042, 16'h00A0, 16'h7FFF};
+    logic [15:0] unused_addr[4] = '{16'h0013, 16'h0042, 16'h00A8, 16'h7FFF};
     logic [2:0]  bad_ops[3] = '{3'd0, 3'd6, 3'd7};
     cycle_limit = 300000;
     read_status = 1'b1;
@@ -2284,6 +2591,28 @@
     pool = keys;
     lane_load = 1;
     sweep(keys);
+    way_count_writes();
+  endtask
+
+  // WAY_COUNT is read-only: a write of the complement of each count is
+  // acknowledged without error and changes nothing
+  task way_count_writes();
+    longint      counts[8], after[8];
+    int          expected[8] = '{default: -1};
+    logic [31:0] data;
+    bit          err, aborted;
+    say("host: writes to WAY_COUNT, and reads of 00A8 to 00BF");
+    way_census("host", expected, counts);
+    for (int w = 0; w < 8; w++) begin
+      rp_access(1'b1, R_WAY_COUNT + 16'(w), ~32'(counts[w]), data, err, aborted);
+      check(!err && !aborted, $sformatf("write to WAY_COUNT[%0d]: rp_err %0d, aborted %0d", w, err, aborted));
+      expected[w] = int'(counts[w]);
+    end
+    way_census("host: after writes to WAY_COUNT", expected, after);
+    for (logic [15:0] a = 16'h00A8; a <= 16'h00BF; a++) begin
+      rp_access(1'b0, a, '0, data, err, aborted);
+      check(data == 0 && !err, $sformatf("unused address %04h reads %08h err %0d", a, data, err));
+    end
   endtask
 
 endclass
