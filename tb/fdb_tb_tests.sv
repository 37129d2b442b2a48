// ----------------------------------------------------------------------------
// fdb_tb_tests.sv    Test sequences of the top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

import fdb_tb_pkg::*;

class fdb_tb_tests extends fdb_tb_env;

  function new(virtual fdb_tb_if vif_in);
    super.new(vif_in);
  endfunction

  task run(string name);
    test_name = name;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 25;
    trace_on = $value$plusargs("trace_key=%h", trace_key);
    for (int i = 0; i < 576; i += 32) nx_bus[i +: 32] = $urandom;
    say($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
    power_on();
    case (test_name)
      "workload":    t_workload();
      "latency":     t_latency();
      "moves":       t_moves();
      "collide":     t_collide();
      "ecc":         t_ecc();
      "stash":       t_stash();
      "seeds":       t_seeds();
      "core_reset":  t_core_reset();
      "reg_reset":   t_reg_reset();
      "both_resets": t_both_resets();
      "replay":      t_replay();
      "host":        t_host();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(LATENCY + 4);
    finish_bench();
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  function bit entry_matches(slot_t s);
    if (!km.exists(s.key) || !km[s.key].present()) return 1'b0;
    return {1'b1, s.attr, s.dest} == km[s.key].last_value() && s.static_ == km[s.key].last_static();
  endfunction

  // Learns keys into free slots of an idle table and records their places
  task fill_free(ref logic [59:0] keys[$], input int first, input int last);
    int w, b, s;
    for (int i = first; i <= last; i++) begin
      check(pm_insert(keys[i], w, b, s), "bench: no free slot in the placement model");
      learn(keys[i], random_dest(), 2'($urandom));
    end
    settle();
  endtask

  // Reads the sixteen slots of a colliding group and the stash, and checks
  // that every present key of the group is held exactly once, with its data
  task group_census(ref logic [59:0] g[$], ref logic [59:0] resident[$], ref logic [59:0] parked[$]);
    slot_t s;
    int    seen[logic [59:0]];
    resident.delete();
    parked.delete();
    for (int w = 0; w < 8; w++)
      for (int slot = 0; slot < 2; slot++) begin
        read_slot(w, int'(bucket_of(g[0], seed_model[w])), slot, s);
        if (s.uncorrectable)
          fail($sformatf("census: way %0d slot %0d is uncorrectable", w, slot));
        else if (s.valid) begin
          if (!entry_matches(s))
            fail($sformatf("census: way %0d slot %0d holds %015h dest %0d attr %0d static %0d, not expected",
                           w, slot, s.key, s.dest, s.attr, s.static_));
          seen[s.key] = seen.exists(s.key) ? seen[s.key] + 1 : 1;
          resident.push_back(s.key);
          if (km.exists(s.key)) km[s.key].way = w;
        end
      end
    for (int i = 0; i < 16; i++) begin
      read_stash(i, s);
      if (s.valid) begin
        if (!entry_matches(s))
          fail($sformatf("census: stash %0d holds %015h dest %0d attr %0d static %0d, not expected",
                         i, s.key, s.dest, s.attr, s.static_));
        seen[s.key] = seen.exists(s.key) ? seen[s.key] + 1 : 1;
        parked.push_back(s.key);
      end
    end
    foreach (g[i])
      if (km.exists(g[i]) && km[g[i]].present()) begin
        if (!seen.exists(g[i]) || seen[g[i]] != 1)
          fail($sformatf("census: key %015h is held %0d times", g[i], seen.exists(g[i]) ? seen[g[i]] : 0));
      end else if (seen.exists(g[i]))
        fail($sformatf("census: absent key %015h is held", g[i]));
    say($sformatf("census: %0d keys in the group's slots, %0d in the stash", resident.size(), parked.size()));
  endtask

  // Drains the journals and replays their insert records in sequence order
  // through the placement model, which must give each key the place that the
  // record names. The model holds the table as it was before them, except for
  // keys that it already placed as the only job of their time.
  task placement_replay(output int beyond_way0, output int inserts);
    record_t by_seq[int];
    int      w, b, s;
    jrn.delete();
    drain_all();
    foreach (jrn[i]) by_seq[int'(jrn[i].seq)] = jrn[i];
    beyond_way0 = 0;
    inserts = 0;
    foreach (by_seq[q]) begin
      record_t r = by_seq[q];
      if (r.kind != RT_INSERT) begin
        fail($sformatf("placement: unexpected record %s", record_text(r)));
        continue;
      end
      inserts++;
      if (pm_valid[r.way][r.bucket][r.slot] && pm_key[r.way][r.bucket][r.slot] == r.key) begin
        if (r.way != 0) beyond_way0++;
        continue;
      end
      if (!pm_place(r.key, w, b, s) || w != int'(r.way) || b != int'(r.bucket) || s != int'(r.slot))
        fail($sformatf("placement: %s, the rule gives way %0d bucket %0d slot %0d", record_text(r), w, b, s));
      pm_set(int'(r.way), int'(r.bucket), int'(r.slot), r.key);
      if (km.exists(r.key)) km[r.key].way = int'(r.way);
      if (r.way != 0) beyond_way0++;
    end
  endtask

  // Reads the place that the placement model gave a key
  task expect_placed(input logic [59:0] key, input string what);
    int w = km[key].way;
    int b = int'(bucket_of(key, seed_model[w]));
    int s = (pm_valid[w][b][1] && pm_key[w][b][1] == key) ? 1 : 0;
    expect_slot(w, b, s, key, what);
  endtask

  // The n-th present key of keys, counting round
  function logic [59:0] present_member(ref logic [59:0] keys[$], input int n);
    logic [59:0] present[$];
    foreach (keys[i]) if (km.exists(keys[i]) && km[keys[i]].present()) present.push_back(keys[i]);
    return present[n % present.size()];
  endfunction

  // Keys in the group's sixteen slots, told apart by the low word of the key
  task group_slots(ref logic [59:0] g[$], ref logic [59:0] resident[$]);
    logic [2:0]  status;
    logic [31:0] lo;
    resident.delete();
    for (int w = 0; w < 8; w++)
      for (int slot = 0; slot < 2; slot++) begin
        cmd_reg(3, {18'd0, 3'(w), 1'(slot), bucket_of(g[0], seed_model[w])});
        cmd_go(OP_READ_SLOT, status);
        rd(R_CMD_RESULT_LO, lo);
        foreach (g[i])
          if (g[i][31:0] == lo && km.exists(g[i]) && km[g[i]].present()) begin
            resident.push_back(g[i]);
            km[g[i]].way = w;
          end
      end
  endtask

  task expect_counts(input longint inserts, input longint updates, input longint moves,
                               input longint parks, input longint unparks, input longint deletes,
                               input longint overflows);
    expect_reg(R_INSERTS,   32'(inserts),   "INSERTS");
    expect_reg(R_UPDATES,   32'(updates),   "UPDATES");
    expect_reg(R_MOVES,     32'(moves),     "MOVES");
    expect_reg(R_PARKS,     32'(parks),     "PARKS");
    expect_reg(R_UNPARKS,   32'(unparks),   "UNPARKS");
    expect_reg(R_DELETES,   32'(deletes),   "DELETES");
    expect_reg(R_OVERFLOWS, 32'(overflows), "OVERFLOWS");
  endtask

  task expect_occupancy(input int stash);
    expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT");
    expect_reg(R_STASH_COUNT, 32'(stash), "STASH_COUNT");
    expect_reg(R_STATUS, (stash == 16) ? 32'h8 : 32'h0, "STATUS.STASH_FULL", 32'h8);
  endtask

  function void pool_add(ref logic [59:0] keys[$], input int first, input int last);
    for (int i = first; i <= last; i++) pool.push_back(keys[i]);
  endfunction

  // Way counts, ENTRY_COUNT and STASH_COUNT read with the engine idle and no
  // learn or host command started; the eight counts and STASH_COUNT must add
  // up to ENTRY_COUNT. expected holds the bench's count of each way, or -1.
  task way_census(input string what, input int expected[8], output longint counts[8]);
    logic [31:0] status;
    longint      entries, stash, sum = 0;
    rd(R_STATUS, status);
    check(status[ST_ENGINE_IDLE], $sformatf("%s: way census started with STATUS.ENGINE_IDLE at 0", what));
    read_counter(R_ENTRY_COUNT, entries);
    read_counter(R_STASH_COUNT, stash);
    for (int w = 0; w < 8; w++) begin
      read_counter(R_WAY_COUNT + 16'(w), counts[w]);
      sum += counts[w];
      check(counts[w] <= 2048, $sformatf("%s: WAY_COUNT[%0d] reads %0d, above 2,048", what, w, counts[w]));
      if (expected[w] >= 0)
        check(counts[w] == longint'(expected[w]), $sformatf("%s: WAY_COUNT[%0d] reads %0d, expected %0d", what, w,
                                                            counts[w], expected[w]));
    end
    check(sum + stash == entries, $sformatf("%s: way counts add up to %0d and STASH_COUNT is %0d, ENTRY_COUNT %0d",
                                            what, sum, stash, entries));
    say($sformatf("%s: way census %0d %0d %0d %0d %0d %0d %0d %0d, stash %0d, ENTRY_COUNT %0d", what, counts[0],
                  counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7], stash, entries));
  endtask

  // ==========================================================================
  // workload: insert rate at 90% occupancy under full lookup load
  // ==========================================================================

  task t_workload();
    int          target = (ENTRIES * 90 + 99) / 100;
    logic [31:0] count;
    longint      start, inserts0, inserts, starved, overflows;
    real         interval, occupancy;
    cycle_limit = 600000;

    say($sformatf("workload: filling to %0d entries with idle lanes", target));
    stream_pool = 1'b1;
    learn_stream = 1'b1;
    while (n_learn_new < target) @(clk_tick);
    do rd(R_ENTRY_COUNT, count); while (count < target);
    occupancy = 100.0 * real'(count) / real'(ENTRIES);
    say($sformatf("workload: ENTRY_COUNT %0d at the start of the window", count));

    // Window
    absent_pct = 25;
    lane_load = 1;
    @(clk_tick);
    start = cyc;
    inserts0 = n_learn_new;
    win_bad = 0;
    win_on = 1'b1;
    while (n_learn_new - inserts0 < 320) @(clk_tick);
    inserts = n_learn_new - inserts0;
    interval = real'(cyc - start) / real'(inserts);
    say($sformatf("workload: %0d inserts accepted in %0d cycles at seven-of-eight lookup load", inserts, cyc - start));
    wait_cycles(LATENCY);
    win_on = 1'b0;
    $display("FIGURE insert_interval_cycles %0.2f", interval);
    $display("FIGURE lookups_delayed %0d", win_bad);
    $display("FIGURE occupancy_pct %0.1f", occupancy);

    // Drain and compare
    learn_stream = 1'b0;
    settle();
    read_counter(R_OVERFLOWS, overflows);
    check(overflows == 0, $sformatf("workload: %0d overflows below 95%% occupancy", overflows));
    expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT");
    expect_reg(R_INSERTS, 32'(n_learn_new), "INSERTS");
    read_counter(R_SLOT_STARVED, starved);
    check(starved == 0, $sformatf("SLOT_STARVED is %0d with the write-slot rule kept", starved));
    check(interval <= 16.0, $sformatf("insert interval %0.2f cycles at full load", interval));

    // Displacements make the places free, so only the sum is known here
    begin
      int     unknown[8] = '{default: -1};
      longint counts[8];
      way_census("workload", unknown, counts);
    end
  endtask

  // ==========================================================================
  // latency: hits in every way and slot, 13 cycles on both lanes
  // ==========================================================================

  task t_latency();
    logic [59:0] g[$];
    longint      starved0, starved1;
    cycle_limit = 40000;

    // Sixteen colliding keys fill the sixteen slots of their buckets, so that
    // every way and slot holds one of them wherever the engine put it
    use_collision_seeds();
    make_group(random_key(), 16, g);
    foreach (g[i]) learn(g[i], random_dest(), 2'($urandom));
    settle();
    expect_occupancy(0);

    say("latency: lookups of keys in every way and slot at seven-of-eight load, learns of other keys");
    pool = g;
    lane_rr = 1'b1;
    absent_pct = 15;
    lane_load = 1;
    learn_stream = 1'b1;
    wait_cycles(480);
    say("latency: random lane patterns");
    lane_rr = 1'b0;
    lane_load = 2;
    wait_cycles(320);
    say("latency: source lane only");
    lane_load = 3;
    wait_cycles(160);
    learn_stream = 1'b0;
    lane_load = 0;
    settle();
    foreach (g[i]) begin
      int hs = sa_hits.exists(g[i]) ? sa_hits[g[i]] : 0;
      int hd = da_hits.exists(g[i]) ? da_hits[g[i]] : 0;
      check(hs >= 10 && hd >= 10, $sformatf("latency: key %0d of the group hit %0d times on sa and %0d on da", i, hs, hd));
    end
    say($sformatf("latency: %0d and %0d hits on the group's sixteen slots", n_hits[0], n_hits[1]));

    // Runs without a write slot, of several lengths and on either lane
    read_counter(R_SLOT_STARVED, starved0);
    check(starved0 == 0, $sformatf("SLOT_STARVED is %0d with the write-slot rule kept", starved0));
    absent_pct = 30;
    wait_cycles(LATENCY);
    starve_runs('{7, 8, 9}, '{3, 3, 3}, starved1);
    check(starved1 == 3, $sformatf("SLOT_STARVED rose by %0d after busy runs of 7, 8 and 9 cycles, expected 0 + 1 + 2", starved1));
    starve_runs('{16, 7, 7, 23, 12}, '{1, 3, 2, 2, 3}, starved1);
    check(starved1 == 9 + 16 + 5, $sformatf("SLOT_STARVED rose by %0d after busy runs of 16, 7, 7, 23 and 12 cycles, expected 9 + 0 + 0 + 16 + 5",
                                            starved1));
    say("latency: SLOT_STARVED counted every cycle ending eight busy ones; lookups in the runs were on time");

    // Each key of a second group goes to the row that the key before it has
    // just filled, so every pair of neighbours meets on one row, at offsets
    // of 0 to 11 cycles and with filler learns shifting the engine jobs
    say("latency: a second group learned at offsets of 0 to 11 cycles, two jobs on one row in every way and slot");
    begin
      logic [59:0] g2[$];
      longint      t;
      do make_group(random_key(), 16, g2); while (bucket_of(g2[0], seed_model[0]) == bucket_of(g[0], seed_model[0]));
      t = cyc + 8;
      foreach (g2[i]) begin
        if (i % 3 == 1) learn(new_key(), random_dest(), 2'($urandom), t);
        learn(g2[i], random_dest(), 2'($urandom), t);
        t += i % 12;
      end
      settle();
      expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT after the second group");
      sweep(g2);
    end
    row_pairs(g);
  endtask

  // Pairs of learns for one row set, the second read after the first and
  // before the first one's write, so that only the write history tells the
  // second job to read again. A learn of a known key ahead of each pair
  // holds the first engine job while the first key starts and frees it for
  // the second. An insert elsewhere after each pair moves the history on by
  // five slots a round, so the first key's write takes each of the eight
  // history slots in turn. The rows have their low five bits set, which
  // under the collision seeds every way shares.
  task row_pairs(ref logic [59:0] g[$]);
    logic [59:0] pair[8][$], all[$];
    bit          taken[logic [9:0]];
    longint      t;
    say("latency: pairs of learns on one row set, the second read before the first one's write, in every history slot");
    foreach (km[key]) taken[bucket_of(key, seed_model[0])] = 1'b1;
    for (int r = 0; r < 8; r++) begin
      logic [59:0] base;
      logic [9:0]  row;
      do begin
        base = random_key();
        row = bucket_of(base, seed_model[0]);
      end while (taken.exists(row) || used.exists(base) || row[4:0] != 5'h1F);
      make_group(base, 2, pair[r]);
      taken[row] = 1'b1;
      foreach (pair[r][i]) all.push_back(pair[r][i]);
    end
    lane_load = 0;
    for (int r = 0; r < 8; r++) begin
      logic [59:0] other[3];
      logic [16:0] known = km[g[r]].last_value();
      foreach (other[i]) begin
        do other[i] = new_key(); while (taken.exists(bucket_of(other[i], seed_model[0])));
        taken[bucket_of(other[i], seed_model[0])] = 1'b1;
        all.push_back(other[i]);
      end
      t = cyc + 1;
      learn(g[r], known[13:0], known[15:14], t);
      learn(other[0], random_dest(), 2'($urandom), t);
      learn(pair[r][0], random_dest(), 2'($urandom), t);
      learn(pair[r][1], random_dest(), 2'($urandom), t + 21);
      learn(other[1], random_dest(), 2'($urandom), t + 21);
      learn(other[2], random_dest(), 2'($urandom), t + 40);
      wait_cycles(64);
    end
    settle();
    expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT after the row pairs");
    sweep(all);
  endtask

  // Busy runs on the lanes given (bit 0 sa, bit 1 da), each followed by one
  // write slot; returns the rise of SLOT_STARVED
  task starve_runs(input int lengths[], input int lanes[], output longint rise);
    longint first, last;
    read_counter(R_SLOT_STARVED, first);
    lane_load = 0;
    @(clk_tick);
    foreach (lengths[i]) begin
      starve_lanes = 2'(lanes[i]);
      starve_left = lengths[i];
      wait_cycles(lengths[i] + 1);
    end
    starve_lanes = 2'b11;
    wait_cycles(LATENCY);
    read_counter(R_SLOT_STARVED, last);
    rise = last - first;
  endtask

  // ==========================================================================
  // moves: displacement chains under full lookup load
  // ==========================================================================

  task t_moves();
    logic [59:0] g[$], x;
    logic [2:0]  status;
    longint      t0;
    cycle_limit = 60000;

    use_collision_seeds();
    make_group(random_key(), 22, g);
    do x = new_key(); while (bucket_of(x, seed_model[0]) == bucket_of(g[0], seed_model[0]));
    learn(x, 14'd77, 2'd1);
    foreach (g[i]) if (i < 16) learn(g[i], 14'(256 + i), 2'd0);
    settle();

    // MC2: with write slots in every other cycle a chain step is ready before
    // the victim entry that it emptied two steps back is free
    say("moves: MC2, one chain of eight moves at half load, sa looking up the group in turn");
    pool.delete();
    pool_add(g, 0, 16);
    lane_rr = 1'b1;
    absent_pct = 0;
    lane_load = 6;
    wait_cycles(8);
    cmd_setup(x, {1'b1, 2'd1, 14'd77}, '0);
    learn(g[16], 14'h220, 2'd1);
    accept_all(t0);
    // The host INSERT of another key, changing only its static flag, runs
    // beside the chain's job
    wait_cycles(24);
    host_change(OP_INSERT, x, 14'd77, 2'd1, 1'b1, status);
    wait_cycles(200);
    wait_engine_idle();
    check(rp_ack_cyc - t0 <= 2000, $sformatf("MC2: engine idle %0d cycles after the learn", rp_ack_cyc - t0));
    model_settle();
    expect_reg(R_MOVES, 32'd8, "MOVES after MC2");
    expect_reg(R_PARKS, 32'd1, "PARKS after MC2");
    say($sformatf("MC2: chain and park done, engine idle %0d cycles after the learn", rp_ack_cyc - t0));

    say("moves: three chains of eight moves at seven-of-eight load, every lookup on the group's keys");
    pool_add(g, 17, 21);
    pool.push_back(x);
    lane_load = 1;
    // Host INSERTs of another key that change only its attr, or nothing, then
    // only its dest, behind two and then three learns that hold engine jobs
    // for their chains, so that they run in the third and the fourth engine
    // job
    say("moves: host INSERTs changing only attr or dest of a key while the chains hold engine jobs");
    cmd_setup(x, {1'b1, 2'd2, 14'd77}, '0);
    learn(g[17], random_dest(), 2'($urandom));
    learn(g[18], random_dest(), 2'($urandom));
    wait_cycles(24);
    host_change(OP_INSERT, x, 14'd77, 2'd2, 1'b1, status);
    learn(g[19], random_dest(), 2'($urandom));
    wait_cycles(24);
    // no change, then dest only, static cleared, and a DELETE whose CMD_DATA
    // equals the entry's data
    host_change(OP_INSERT, x, 14'd77, 2'd2, 1'b1, status);
    host_change(OP_INSERT, x, 14'd78, 2'd2, 1'b1, status);
    host_change(OP_INSERT, x, 14'd78, 2'd2, 1'b0, status);
    host_change(OP_DELETE, x, 14'd78, 2'd2, 1'b0, status);
    settle();
    expect_counts(21, 4, 32, 4, 0, 1, 0);
    expect_occupancy(4);

    // The key of the last chain is in the table until a later chain, so
    // deleting it frees a slot and a parked entry returns
    say("moves: deletes and unparks, then two chains at random lane load");
    lane_load = 2;
    lane_rr = 1'b0;
    host_change(OP_DELETE, g[19], '0, '0, 1'b0, status);
    settle();
    expect_occupancy(3);
    learn(g[20], random_dest(), 2'd1);
    settle();
    host_change(OP_DELETE, g[20], '0, '0, 1'b0, status);
    learn(g[21], random_dest(), 2'd2);
    settle();
    expect_counts(23, 4, 48, 6, 2, 3, 0);
    expect_occupancy(4);
    group_count_census(g);
  endtask

  // Every present key of a full group is found by lookups on both lanes with
  // its data, every absent one misses, and ENTRY_COUNT agrees; with STASH_COUNT
  // checked, the sixteen slots and the stash then hold each key exactly once
  task group_count_census(ref logic [59:0] g[$]);
    int n = 0;
    foreach (g[i]) if (km.exists(g[i]) && km[g[i]].present()) n++;
    sweep(g);
    expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT at the census");
    say($sformatf("census: %0d present keys of the group found once each by lookups and counters", n));
  endtask

  // ==========================================================================
  // stash: parked entries, overflow, updates, unpark
  // ==========================================================================

  // Finds the parked key among keys by READ_STASH from index 0 on
  logic [59:0] parked_key;
  int          parked_at;

  task find_parked(input logic [59:0] keys[$]);
    slot_t s;
    slot_t hit;
    int    i = 0;
    bit    found = 1'b0;
    while (!found && i < 16) begin
      read_stash(i, s);
      found = s.valid && (s.key inside {keys});
      hit = s;
      i++;
    end
    parked_key = found ? hit.key : '0;
    parked_at = found ? i - 1 : -1;
    if (!found)
      fail("no parked key of the group found in the stash");
    else
      check(entry_matches(hit), $sformatf("stash %0d holds %015h dest %0d attr %0d, not expected", parked_at, hit.key,
                                          hit.dest, hit.attr));
  endtask

  // Way that each stash entry's parked key left, from its stash update
  // record, or -1
  int          stash_left[16] = '{default: -1};
  int          stash_index[logic [59:0]];

  // Reads word 2 (type, stash flag, way and stash index) of every record
  // written since heads, and notes the journal of each stash update
  task stash_update_ways(input longint heads[8]);
    logic [31:0] head, word;
    foreach (stash_left[i]) stash_left[i] = -1;
    for (int w = 0; w < 8; w++) begin
      rd(R_JRN_HEAD + 16'(4 * w), head);
      for (logic [15:0] i = 16'(heads[w]); i != head[15:0]; i++) begin
        rd(R_JRN_WINDOW + 16'(1024 * w + 4 * i[7:0] + 2), word);
        if (word[31:29] == RT_UPDATE && word[28]) begin
          check(word[27:25] == 3'(w), $sformatf("stash update record %0d in the journal of way %0d names way %0d",
                                                i, w, word[27:25]));
          check(stash_left[word[18:15]] < 0, $sformatf("two stash update records for stash %0d", word[18:15]));
          stash_left[word[18:15]] = w;
        end
      end
    end
  endtask

  // Reads the sixteen stash entries, key low word and data, and checks that
  // each holds a distinct present key of g with its data, and the way that
  // its stash update record names
  task stash_census(ref logic [59:0] g[$], ref logic [59:0] parked[$]);
    logic [2:0]  status;
    logic [31:0] lo, data;
    bit          seen[logic [59:0]];
    parked.delete();
    for (int i = 0; i < 16; i++) begin
      logic [59:0] k = '0;
      bit          found = 1'b0;
      cmd_reg(3, {28'd0, 4'(i)});
      wr(R_CMD_GO, {29'd0, OP_READ_STASH});
      rd(R_CMD_RESULT_DATA, data);
      if (!data[17]) continue;
      rd(R_CMD_RESULT_LO, lo);
      foreach (g[j]) if (g[j][31:0] == lo) begin k = g[j]; found = 1'b1; end
      if (!found || !km.exists(k) || !km[k].present() || seen.exists(k)
          || {1'b1, data[15:14], data[13:0]} != km[k].last_value() || data[16] != km[k].last_static()) begin
        fail($sformatf("census: stash %0d holds key low word %08h data %06h, not a distinct present key", i, lo, data));
        continue;
      end
      if (stash_left[i] >= 0)
        check(data[22:20] == 3'(stash_left[i]), $sformatf("READ_STASH %0d gives way %0d, its stash update record way %0d",
                                                          i, data[22:20], stash_left[i]));
      seen[k] = 1'b1;
      parked.push_back(k);
      stash_index[k] = i;
    end
    say($sformatf("census: %0d parked keys in the stash, each once with its data", parked.size()));
  endtask

  task t_stash();
    logic [59:0] g[$], g1[$], g2[$], parked[$], p, z;
    logic [2:0]  status;
    logic [31:0] word;
    int          overflow_records = 0, index, zb[int];
    logic [13:0] dropped_dest[2];
    longint      t0, t_chain, parks, head0, seq0, heads[8];
    cycle_limit = 80000;

    use_collision_seeds();

    // MC3: P of group G2 is parked; a delete in G2 unparks it while a chain in
    // G1 parks its last victim, which must not take P's entry at once
    say("stash: MC3, park into a stash entry just unparked");
    make_group(random_key(), 17, g2);
    do make_group(random_key(), 17, g1); while (bucket_of(g1[0], seed_model[0]) == bucket_of(g2[0], seed_model[0]));
    foreach (g1[i]) if (i < 16) learn(g1[i], random_dest(), 2'($urandom));
    foreach (g2[i]) if (i < 16) learn(g2[i], random_dest(), 2'($urandom));
    settle();
    pool = g1;
    lane_rr = 1'b1;
    absent_pct = 0;
    lane_load = 1;
    learn(g2[16], random_dest(), 2'd1);
    accept_all(t0);
    do read_counter(R_PARKS, parks); while (parks == 0 && cyc - t0 < 4000);
    t_chain = cyc - t0;
    settle();
    for (int it = 0; it < 2; it++) begin
      longint d = t_chain - 100 - 40 * it;
      find_parked(g2);
      p = parked_key;
      index = parked_at;
      say($sformatf("MC3: parked key %015h at stash %0d, delete %0d cycles after the learn that parks", p, index, d));
      cmd_setup(g2[16], '0, '0);
      km[p].way = -1;
      focus_key = p;
      focus_on = 1'b1;
      lane_rr = 1'b1;
      lane_load = 1;
      wait_cycles(8);
      learn(g1[16], 14'(16'h230 + it), 2'd1);
      accept_all(t0);
      while (cyc < t0 + d) @(clk_tick);
      host_change(OP_DELETE, g2[16], '0, '0, 1'b0, status);
      settle();
      focus_on = 1'b0;
      if (it == 1) expect_counts(36, 0, 32, 4, 3, 3, 0);
      expect_occupancy(1);
      // Back to the start: the chain's own key is resident, so deleting it
      // returns G1's parked member, and G2's key parks another member again
      lane_load = 0;
      host_change(OP_DELETE, g1[16], '0, '0, 1'b0, status);
      learn(g2[16], random_dest(), 2'd1);
      settle();
    end
    group_count_census(g1);
    group_count_census(g2);

    // The stash filled from another group, then overflow
    make_group(random_key(), 34, g);
    say("stash: sixteen more colliding keys park fifteen entries and fill the stash");
    foreach (g[i]) if (i < 16) learn(g[i], random_dest(), 2'($urandom));
    settle();
    pool.delete();
    pool_add(g, 0, 33);
    for (int i = 16; i < 30; i++) learn(g[i], random_dest(), 2'($urandom));
    settle();
    learn(g[30], random_dest(), 2'($urandom));
    settle();
    expect_occupancy(16);

    say("stash: two more keys overflow");
    read_counter(R_JRN_HEAD, head0);
    tail_copy[0] = 16'(head0);
    overflow_possible = 1'b1;
    lane_load = 2;
    lane_rr = 1'b0;
    for (int i = 31; i < 33; i++) begin
      dropped_dest[i - 31] = random_dest();
      learn(g[i], dropped_dest[i - 31], 2'(i));
    end
    settle();
    overflow_possible = 1'b0;
    for (int i = 31; i < 33; i++) km[g[i]].force_value('0, 1'b0);
    expect_counts(68, 0, 160, 20, 4, 4, 2);
    expect_occupancy(16);
    jrn.delete();
    drain_journal(0);
    foreach (jrn[i]) begin
      int k = -1;
      for (int j = 31; j < 33; j++) if (jrn[i].key == g[j]) k = j;
      if (jrn[i].kind == RT_OVERFLOW) overflow_records++;
      check(jrn[i].kind == RT_OVERFLOW && k >= 0 && jrn[i].dest == dropped_dest[k - 31] && jrn[i].attr == 2'(k)
            && jrn[i].way == 0 && jrn[i].bucket == 0 && jrn[i].slot == 0 && !jrn[i].stash,
            $sformatf("record after the overflows: %s", record_text(jrn[i])));
    end
    check(overflow_records == 2, $sformatf("%0d overflow records, expected 2", overflow_records));

    say("stash: updates of every key, parked or not, at seven-of-eight load");
    for (int w = 0; w < 8; w++) read_counter(R_JRN_HEAD + 16'(4 * w), heads[w]);
    lane_load = 1;
    lane_rr = 1'b1;
    absent_pct = 10;
    for (int i = 0; i < 31; i++) learn(g[i], random_dest(), 2'($urandom), cyc + 40 + 8 * i);
    settle();
    expect_reg(R_UPDATES, 32'd31, "UPDATES after the updates of parked and table keys");
    stash_update_ways(heads);
    begin
      int known = 0;
      foreach (stash_left[i]) if (stash_left[i] >= 0) known++;
      check(known == 15, $sformatf("%0d stash update records, expected 15", known));
    end
    begin
      logic [59:0] all[$], mine[$];
      all = g;
      foreach (g1[i]) all.push_back(g1[i]);
      foreach (g2[i]) all.push_back(g2[i]);
      stash_census(all, mine);
      check(mine.size() == 16, $sformatf("%0d entries in the stash, expected 16", mine.size()));
      parked.delete();
      foreach (mine[i]) foreach (g[j]) if (mine[i] == g[j]) parked.push_back(mine[i]);
      check(parked.size() == 15, $sformatf("%0d entries of the group in the stash, expected 15", parked.size()));

      // Learns of every parked key with its own data change nothing
      say("stash: learns of the sixteen parked keys with their own data");
      read_counter(R_SEQUENCE, seq0);
      foreach (mine[i]) begin
        logic [16:0] v = km[mine[i]].last_value();
        learn(mine[i], v[13:0], v[15:14]);
      end
      settle();
      expect_reg(R_UPDATES, 32'd31, "UPDATES after learns of parked keys with their own data");
      expect_reg(R_SEQUENCE, 32'(seq0), "SEQUENCE after learns of parked keys with their own data");
    end
    group_count_census(g);

    // MC4: a stash update and a table insert seen together by the lanes agree
    // with the order of their records
    say("stash: MC4, stash update against a table insert, second learn at offsets 1, 7 and 13");
    p = parked[1];
    read_counter(R_SEQUENCE, seq0);
    for (int it = 0; it < 3; it++) begin
      longint head_after, s_z = -1;
      int     zbucket;
      logic [16:0] p_new = result_of(14'(16'h241 + it), 2'd2);
      do begin
        z = new_key();
        zbucket = int'(bucket_of(z, seed_model[0]));
      end while (zbucket == int'(bucket_of(g[0], seed_model[0])) || zbucket == int'(bucket_of(g1[0], seed_model[0]))
                 || zbucket == int'(bucket_of(g2[0], seed_model[0])) || zb.exists(zbucket));
      zb[zbucket] = 1;
      read_counter(R_JRN_HEAD, head0);
      pair_p_key = p;
      pair_z_key = z;
      pair_p_old = km[p].last_value();
      pair_p_new = p_new;
      pair_new_miss = 0;
      pair_old_hit = 0;
      pair_seen = 0;
      pair_on = 1'b1;
      lane_load = 1;
      wait_cycles(8);
      learn(z, 14'h240, 2'd1);
      accept_all(t0);
      learn(p, p_new[13:0], p_new[15:14], t0 + 1 + 6 * it);
      settle();
      pair_on = 1'b0;
      // Way 0 holds Z's insert; P's update is in the journal of the way it left
      read_counter(R_JRN_HEAD, head_after);
      for (longint h = head0; h < head_after; h++) begin
        logic [31:0] w2, w3;
        rd(R_JRN_WINDOW + 16'(4 * (h % 256) + 2), w2);
        rd(R_JRN_WINDOW + 16'(4 * (h % 256) + 3), w3);
        if (w2[31:29] == RT_INSERT) s_z = w3;
      end
      check(s_z == seq0 || s_z == seq0 + 1, $sformatf("MC4: insert record of Z has sequence number %0d, expected %0d or %0d",
                                                      s_z, seq0, seq0 + 1));
      if (s_z == seq0)
        check(pair_new_miss == 0, $sformatf("MC4: insert of Z recorded first, but %0d result pairs show P's new data with Z missing",
                                            pair_new_miss));
      else
        check(pair_old_hit == 0, $sformatf("MC4: update of P recorded first, but %0d result pairs show Z hit with P's old data",
                                           pair_old_hit));
      say($sformatf("MC4: offset %0d: %s first; %0d pairs, %0d new-data-and-miss, %0d old-data-and-hit", 1 + 6 * it,
                    s_z == seq0 ? "insert" : "update", pair_seen, pair_new_miss, pair_old_hit));
      seq0 += 2;
    end
    expect_reg(R_SEQUENCE, 32'(seq0), "SEQUENCE after MC4");

    say("stash: host commands on parked keys behind table updates, delete of a resident with an unpark, then a chain");
    parked_commands(g, parked[2], parked[0]);
    expect_occupancy(15);
    lane_load = 2;
    lane_rr = 1'b0;
    host_change(OP_DELETE, g[30], '0, '0, 1'b0, status);
    settle();
    expect_occupancy(14);
    learn(g[31], random_dest(), 2'd3);
    settle();
    expect_counts(72, 36, 168, 21, 5, 6, 2);
    expect_occupancy(15);
    group_count_census(g);
    second_port_flips(g, g1, g2, zb);
  endtask

  // Host commands on parked keys run in later engine jobs while the first
  // ones hold updates of table keys, kept from their writes by a busy source
  // lane: an INSERT with the stash copy's own data in the second job, which
  // changes nothing, and a DELETE in the third. The delete record, in the
  // journal of the way that the key left, carries the stash copy's data and
  // index, not the command's data.
  task parked_commands(ref logic [59:0] g[$], input logic [59:0] same, input logic [59:0] key);
    logic [59:0] resident[$];
    logic [16:0] own = km[same].last_value();
    logic [16:0] value = km[key].last_value();
    bit          fixed = km[key].last_static();
    int          index = stash_index[key];
    int          way = stash_left[index];
    logic [2:0]  status;
    longint      head0, head1, seq0;
    int          found = 0;
    foreach (g[i])
      if (km.exists(g[i]) && km[g[i]].present() && !stash_index.exists(g[i])) resident.push_back(g[i]);
    read_counter(R_JRN_HEAD + 16'(4 * way), head0);
    read_counter(R_SEQUENCE, seq0);
    lane_load = 0;
    starve_lanes = 2'b01;
    starve_left = 100000;
    learn(resident[0], random_dest(), 2'($urandom));
    wait_cycles(40);
    host_change(OP_INSERT, same, own[13:0], own[15:14], km[same].last_static(), status);
    learn(resident[1], random_dest(), 2'($urandom));
    cmd_setup(key, {!fixed, ~value[15:14], ~value[13:0]}, '0);
    fork
      host_change(OP_DELETE, key, ~value[13:0], ~value[15:14], !fixed, status);
    join_none
    wait_cycles(120);
    starve_left = 0;
    starve_lanes = 2'b11;
    wait fork;
    settle();
    expect_reg(R_SEQUENCE, 32'(seq0 + 3), "SEQUENCE after two updates and a delete of a parked key");
    read_counter(R_JRN_HEAD + 16'(4 * way), head1);
    for (longint h = head0; h != head1; h = (h + 1) % 65536) begin
      logic [31:0] word[4];
      record_t     r;
      for (int j = 0; j < 4; j++) rd(R_JRN_WINDOW + 16'(1024 * way + 4 * (h % 256) + j), word[j]);
      r = {word[3], word[2], word[1], word[0]};
      if (r.kind != RT_DELETE || r.key != key) continue;
      found++;
      check(r.stash && r.bucket[3:0] == 4'(index) && {1'b1, r.attr, r.dest} == value && r.static_ == fixed,
            $sformatf("host delete of parked key %015h at stash %0d: %s", key, index, record_text(r)));
    end
    check(found == 1, $sformatf("%0d delete records for the parked key %015h in the journal of way %0d", found, key, way));
  endtask

  // A stash update writes only the journal, so an insert that is picked
  // with it, in another way, takes the second write port and the armed
  // flips. While the source lane starves the table of write slots, a host
  // delete of another parked key holds the first port, and the update and
  // the insert become ready behind it, so that both are picked together. The
  // second pass flips codeword bits 66 and 70.
  task second_port_flips(ref logic [59:0] g[$], ref logic [59:0] g1[$], ref logic [59:0] g2[$], ref int zb[int]);
    slot_t       s;
    logic [59:0] p = '0, held[$], z;
    logic [2:0]  status;
    int          zbucket;
    for (int i = 0; i < 16 && (p == '0 || held.size() < 2); i++) begin
      read_stash(i, s);
      if (s.valid && entry_matches(s)) begin
        if (p == '0 && s.way != 3'd0) p = s.key;
        else if (held.size() < 2) held.push_back(s.key);
      end
    end
    if (p == '0 || held.size() < 2) begin
      fail("bench: no three parked entries, one of them from a way other than way 0");
      return;
    end
    say("stash: flips carried by the second write of a slot, an insert picked with a stash update");
    lane_load = 0;
    for (int it = 0; it < 2; it++) begin
      int p0 = it ? 66 : data_position(20);
      do begin
        z = new_key();
        zbucket = int'(bucket_of(z, seed_model[0]));
      end while (zbucket == int'(bucket_of(g[0], seed_model[0])) || zbucket == int'(bucket_of(g1[0], seed_model[0]))
                 || zbucket == int'(bucket_of(g2[0], seed_model[0])) || zb.exists(zbucket));
      zb[zbucket] = 1;
      wr(R_ERR_INJECT, inject_word(1 + it, 0, p0, p0 ^ 4));
      cmd_setup(held[it], '0, '0);
      starve_lanes = 2'b01;
      starve_left = 100000;
      fork
        host_change(OP_DELETE, held[it], '0, '0, 1'b0, status);
      join_none
      wait_cycles(120);
      learn(p, km[p].last_value()[13:0] + 14'd1, 2'(it));
      learn(z, random_dest(), 2'(it));
      wait_cycles(48);
      starve_left = 0;
      starve_lanes = 2'b11;
      wait fork;
      settle();
      expect_reg(R_ERR_INJECT, 32'd0, "ERR_INJECT flips after the second-port write", 32'h3);
      read_slot(0, zbucket, 0, s);
      if (it == 0)
        check(s.valid && s.key == z && entry_matches(s) && s.corrected && !s.uncorrectable,
              $sformatf("second-port single flip at %0d: key %015h valid %0d cor %0d unc %0d", p0, s.key, s.valid,
                        s.corrected, s.uncorrectable));
      else begin
        check(s.uncorrectable && !s.corrected, $sformatf("second-port double flip at %0d and %0d: cor %0d unc %0d",
                                                         p0, p0 ^ 4, s.corrected, s.uncorrectable));
        km[z].bad_lane[0] = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // collide: requests that meet on one key
  // ==========================================================================

  task t_collide();
    logic [59:0] keys[$], g[$];
    logic [59:0] hopper, absent;
    logic [2:0]  status;
    longint      t0, t1, worst;
    longint      upd_iters;
    cycle_limit = 120000;

    use_collision_seeds();

    // Two learns for one key at every other offset
    say("collide: (K,5) then (K,9) at offsets 0 to 22 cycles, new and present keys, full load");
    pool.delete();
    lane_rr = 1'b1;
    absent_pct = 0;
    lane_load = 1;
    for (int d = 0; d < 12; d++) begin
      keys.push_back(new_key());
      keys.push_back(new_key());
    end
    pool = keys;
    for (int d = 0; d < 12; d++) learn(keys[2 * d + 1], 14'd3, 2'd0);
    settle();
    t0 = cyc + 20;
    for (int d = 0; d < 12; d++) begin
      learn(keys[2 * d],     14'd5, 2'd1, t0 + 64 * d);
      learn(keys[2 * d],     14'd9, 2'd2, t0 + 64 * d + 2 * d);
      learn(keys[2 * d + 1], 14'd5, 2'd1, t0 + 64 * d + 32);
      learn(keys[2 * d + 1], 14'd9, 2'd2, t0 + 64 * d + 32 + 2 * d);
    end
    settle();
    foreach (keys[i])
      check(km[keys[i]].last_value() == result_of(14'd9, 2'd2), "bench: collide model");

    // A key that changes port every 16 cycles
    say("collide: a key changing port every 16 cycles for 32 learns, full load, looked up in every cycle");
    hopper = new_key();
    focus_key = hopper;
    focus_on = 1'b1;
    t0 = cyc + 10;
    for (int j = 0; j < 32; j++) learn(hopper, 14'(100 + j), 2'(j), t0 + 16 * j);
    settle();
    focus_on = 1'b0;
    check(km[hopper].last_value() == result_of(14'd131, 2'(31)), "bench: hopper model");

    // MC1: learns for every resident member, presented from offset j after
    // the learn that needs a chain, so that the first victim has a learn open
    // when it leaves its slot. Each later round first deletes the key that the
    // last chain inserted, which is resident, so a parked entry returns and
    // the group again holds sixteen residents and one absent key.
    say("collide: MC1, learn held behind its key's displacement, offsets 0, 6, 12 and 18, update and no change");
    make_group(random_key(), 21, g);
    lane_load = 0;
    foreach (g[i]) if (i < 16) learn(g[i], 14'(256 + i), 2'd0);
    settle();
    pool.delete();
    pool_add(g, 0, 20);
    absent = g[16];
    upd_iters = 0;
    worst = 0;
    for (int it = 0; it < 4; it++) begin
      int j = 6 * it;
      bit change = (it % 2) == 0;
      logic [59:0] members[$];
      if (it > 0) begin
        lane_load = 0;
        host_change(OP_DELETE, absent, '0, '0, 1'b0, status);
        settle();
      end
      foreach (g[i]) if (g[i] != absent && km.exists(g[i]) && km[g[i]].present()) members.push_back(g[i]);
      lane_load = 1;
      wait_cycles(8);
      learn(absent, 14'(16'h210 + it), 2'd1);
      accept_all(t0);
      foreach (members[i]) begin
        logic [16:0] v = km[members[i]].last_value();
        if (change) learn(members[i], 14'(16'h300 + 16 * it + i), 2'd2, t0 + j + i);
        else learn(members[i], v[13:0], v[15:14], t0 + j + i);
      end
      accept_all(t1);
      wait_cycles(200);
      wait_engine_idle();
      model_settle();
      check(rp_ack_cyc - t1 <= 2000, $sformatf("MC1: engine idle %0d cycles after the last learn", rp_ack_cyc - t1));
      if (rp_ack_cyc - t1 > worst) worst = rp_ack_cyc - t1;
      if (change) upd_iters++;
      wait_cycles(LATENCY + 4);
    end
    expect_counts(12 * 2 + 1 + 16 + 4, 12 * 3 + 31 + 16 * upd_iters, 32, 4, 3, 3, 0);
    expect_occupancy(1);
    group_count_census(g);
    say($sformatf("MC1: four chains with learns open for their victims, no duplicate, engine idle within %0d cycles", worst));

    // Chains with learns for their victims and deletes of their keys
    say("collide: chains with learns for every key of the group and host deletes at rising offsets");
    for (int i = 0; i < 2; i++) begin
      logic [59:0] victim = present_member(g, 5 * i + 3);
      logic [59:0] fresh = g[17 + i];
      longint      start;
      lane_load = 1 + i;
      learn(fresh, random_dest(), 2'($urandom));
      start = cyc;
      foreach (g[j])
        if (g[j] != victim && g[j] != fresh && km.exists(g[j]) && km[g[j]].present())
          learn(g[j], random_dest(), 2'($urandom), start + 6 * j);
      wait_cycles(10 + 66 * i);
      host_change(OP_DELETE, victim, '0, '0, 1'b0, status);
      check(status == CS_DONE, $sformatf("delete during a chain: status %0d", status));
      settle();
      check(!km[victim].present(), "bench: deleted key");
    end

    // Parked keys with new data, then a retry after a delete
    say("collide: learns for every key, parked or not, around a delete that retries the parked ones");
    begin
      logic [59:0] victim = present_member(g, 1);
      longint      start = cyc + 8;
      foreach (g[j])
        if (g[j] != victim && km.exists(g[j]) && km[g[j]].present())
          learn(g[j], random_dest(), 2'($urandom), start + 3 * j);
      wait_cycles(4);
      host_change(OP_DELETE, victim, '0, '0, 1'b0, status);
      settle();
    end
    expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT after the chains");
    sweep(g);
    sweep(keys);

    parked_key_learns();
  endtask

  // One full group from reset: sixteen residents and a key outside the group
  task park_setup(ref logic [59:0] g[$], input logic [59:0] other);
    lane_load = 0;
    pulse_rst_n(8);
    wait_init();
    use_collision_seeds();
    learn(other, 14'd41, 2'd1);
    foreach (g[i]) if (i < 16) learn(g[i], 14'(512 + i), 2'd0);
    settle();
  endtask

  // The learn of the seventeenth key, whose chain parks an entry
  task park_chain(ref logic [59:0] g[$], input logic [59:0] other, output longint t0);
    t0 = cyc + 20;
    learn(other, 14'd41, 2'd1, t0);
    learn(g[16], 14'h2AA, 2'd3, t0 + 1);
  endtask

  // A learn for the entry that the eighth move displaces, presented so that
  // it starts in the cycle in which that entry enters the victim register.
  // The learn that runs first, for a key outside the group, changes nothing
  // and ends early, so that the parked key's learn takes the first free
  // engine job. Both chains start from reset, so that the second repeats
  // the first.
  task parked_key_learns();
    logic [59:0] g[$], other, target;
    slot_t       s;
    longint      t0;
    say("collide: a learn for the key that a chain parks, as it enters the victim register, from reset");
    make_group(random_key(), 17, g);
    do other = new_key(); while (bucket_of(other, seed_model[0]) == bucket_of(g[0], seed_model[0]));
    // The park takes stash entry 0, the lowest free one
    park_setup(g, other);
    park_chain(g, other, t0);
    settle();
    expect_occupancy(1);
    read_stash(0, s);
    if (!s.valid || !entry_matches(s)) begin
      fail($sformatf("stash 0 after one chain: valid %0d key %015h dest %0d", s.valid, s.key, s.dest));
      return;
    end
    target = s.key;

    // Offset 204 puts the learn's probe grant on the eighth move's write; a
    // sweep of offsets 100 to 300 found no other.
    park_setup(g, other);
    park_chain(g, other, t0);
    learn(target, 14'h1C4, 2'd2, t0 + 204);
    settle();
    expect_occupancy(1);
    expect_reg(R_OVERFLOWS, 32'd0, "OVERFLOWS after a learn of the parked key");
    check(km[target].last_value() == result_of(14'h1C4, 2'd2), "bench: parked key model");
    sweep(g);
  endtask

  // ==========================================================================
  // ecc: injected errors, correction, scrub
  // ==========================================================================

  function logic [31:0] inject_word(int flips, int replica, int p0, int p1);
    return {9'd0, 7'(p1), 1'b0, 7'(p0), 5'd0, 1'(replica), 2'(flips)};
  endfunction

  // Records the rows of a written slot: both replicas rewritten, one flipped
  function void row_written(int w, int b, int replica, int kind);
    corrupt.delete((0 * 8 + w) * 1024 + b);
    corrupt.delete((1 * 8 + w) * 1024 + b);
    if (kind != 0) corrupt[(replica * 8 + w) * 1024 + b] = kind;
  endfunction

  // Lookups with no engine activity, then the exact error counts
  task ecc_quiet_window(input string what, input int cycles);
    longint c0, u0, c1, u1;
    lane_load = 0;
    wait_cycles(LATENCY + 4);
    read_counter(R_ECC_CORRECTED, c0);
    read_counter(R_ECC_UNCORR, u0);
    exp_cor = 0;
    exp_unc = 0;
    ecc_track = 1'b1;
    lane_load = 1;
    wait_cycles(cycles);
    lane_load = 0;
    wait_cycles(1);
    ecc_track = 1'b0;
    wait_cycles(LATENCY + 8);
    read_counter(R_ECC_CORRECTED, c1);
    read_counter(R_ECC_UNCORR, u1);
    check(c1 - c0 == exp_cor, $sformatf("%s: ECC_CORRECTED rose by %0d, expected %0d", what, c1 - c0, exp_cor));
    check(u1 - u0 == exp_unc, $sformatf("%s: ECC_UNCORRECTABLE rose by %0d, expected %0d", what, u1 - u0, exp_unc));
    say($sformatf("ecc: %s: %0d corrected and %0d uncorrectable lookup events, as expected", what, exp_cor, exp_unc));
  endtask

  task t_ecc();
    logic [59:0] g[$];
    int          bucket[8];
    int          single_pos[8];
    slot_t       s;
    longint      ins0, upd0;
    int          w, b, slot;
    cycle_limit = 200000;

    use_collision_seeds();
    make_group(random_key(), 16, g);
    for (int i = 0; i < 8; i++) bucket[i] = int'(bucket_of(g[0], seed_model[i]));
    single_pos = '{0, 1, 2, data_position(40), data_position(62), data_position(76), 64, 95};
    pool.delete();
    absent_pct = 20;
    lane_rr = 1'b0;

    // Single flips
    say("ecc: single flips at the insert of one key per way, alternating replicas");
    for (int i = 0; i < 8; i++) begin
      wr(R_ERR_INJECT, inject_word(1, i % 2, single_pos[i], 0));
      check(pm_insert(g[i], w, b, slot) && w == i && slot == 0, "bench: ecc placement");
      learn(g[i], random_dest(), 2'(i));
      pool.push_back(g[i]);
      while (lq.size() > 0 || vif.learn_valid) @(clk_tick);
      wait_cycles(24);
      expect_reg(R_ERR_INJECT, 32'd0, "ERR_INJECT flips after the write", 32'h3);
      row_written(i, bucket[i], i % 2, 1);
    end
    settle();
    ecc_quiet_window("single flips", 160);
    for (int i = 0; i < 2; i++) begin
      read_slot(i, bucket[i], 0, s);
      check(entry_matches(s) && s.key == g[i] && !s.uncorrectable,
            $sformatf("READ_SLOT of a corrected slot in way %0d: key %015h dest %0d", i, s.key, s.dest));
      check(s.corrected == (i % 2 == 0), $sformatf("READ_SLOT corrected flag %0d in way %0d, flip in the %s replica",
                                                   s.corrected, i, i % 2 ? "destination" : "source"));
    end

    // Double flip in the source replica, then a write to the same row
    say("ecc: double flip in the source replica's copy, dest bits");
    wr(R_ERR_INJECT, inject_word(2, 0, data_position(60), data_position(65)));
    check(pm_insert(g[8], w, b, slot) && w == 0 && slot == 1, "bench: ecc placement");
    learn(g[8], random_dest(), 2'd1);
    pool.push_back(g[8]);
    settle();
    row_written(0, bucket[0], 0, 2);
    km[g[8]].bad_lane[0] = 1'b1;
    ecc_quiet_window("double flip, source replica", 160);
    read_slot(0, bucket[0], 1, s);
    check(s.uncorrectable && !s.corrected, $sformatf("READ_SLOT of a double error: unc %0d cor %0d valid %0d",
                                                     s.uncorrectable, s.corrected, s.valid));
    say("ecc: update of the other slot of the row with idle lanes");
    km[g[8]].bad_lane[0] = 1'b0;
    km[g[8]].ignore = 1'b1;
    filler_learns(g, 3);
    learn(g[0], random_dest(), 2'd2);
    settle();
    row_written(0, bucket[0], 0, 0);
    km[g[8]].ignore = 1'b0;
    expect_slot(0, bucket[0], 1, g[8], "entry beside an updated slot");
    expect_slot(0, bucket[0], 0, g[0], "updated entry beside a double error");
    sweep(g);

    // Double flip in the destination replica, write with the source lane busy
    say("ecc: double flip in the destination replica's copy, update of the other slot with the source lane busy");
    wr(R_ERR_INJECT, inject_word(2, 1, data_position(61), data_position(70)));
    check(pm_insert(g[9], w, b, slot) && w == 1 && slot == 1, "bench: ecc placement");
    learn(g[9], random_dest(), 2'd3);
    pool.push_back(g[9]);
    settle();
    row_written(1, bucket[1], 1, 2);
    km[g[9]].bad_lane[1] = 1'b1;
    ecc_quiet_window("double flip, destination replica", 160);
    read_slot(1, bucket[1], 1, s);
    check(s.valid && !s.uncorrectable && entry_matches(s) && s.key == g[9],
          "READ_SLOT reads the clean source copy beside a destination double error");
    km[g[9]].bad_lane[1] = 1'b0;
    km[g[9]].ignore = 1'b1;
    lane_load = 3;
    learn(g[1], random_dest(), 2'd0);
    settle();
    lane_load = 0;
    row_written(1, bucket[1], 0, 0);
    km[g[9]].ignore = 1'b0;
    expect_slot(1, bucket[1], 1, g[9], "entry beside an updated slot");
    expect_slot(1, bucket[1], 0, g[1], "updated entry beside a double error");
    sweep(g);

    // Learns of keys whose own copy is uncorrectable
    for (int r = 0; r < 2; r++) begin
      int k = 10 + r;
      int dup_w, dup_b, dup_s;
      say($sformatf("ecc: learn of a key whose %s copy has a double flip in its key bits",
                    r ? "destination" : "source"));
      wr(R_ERR_INJECT, inject_word(2, r, data_position(3 + 7 * r), data_position(20 + 5 * r)));
      check(pm_insert(g[k], w, b, slot) && w == k - 8 && slot == 1, "bench: ecc placement");
      learn(g[k], random_dest(), 2'd1);
      pool.push_back(g[k]);
      settle();
      row_written(w, bucket[w], r, 2);
      km[g[k]].bad_lane[r] = 1'b1;
      ecc_quiet_window($sformatf("double flip in a key, %s replica", r ? "destination" : "source"), 96);
      check(pm_place(g[k], dup_w, dup_b, dup_s), "bench: ecc duplicate place");
      read_counter(R_INSERTS, ins0);
      read_counter(R_UPDATES, upd0);
      km[g[k]].bad_lane[r] = 1'b0;
      km[g[k]].ignore = 1'b1;
      lane_load = r ? 3 : 0;
      filler_learns(g, 1 + r);
      learn(g[k], random_dest(), 2'd2);
      settle();
      lane_load = 0;
      km[g[k]].ignore = 1'b0;
      expect_reg(R_INSERTS, 32'(ins0 + 1 + r), "INSERTS after a learn of a key with an uncorrectable copy");
      expect_reg(R_UPDATES, 32'(upd0 + 1), "UPDATES after a learn of a key with an uncorrectable copy");
      expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT after a learn of a key with an uncorrectable copy");
      expect_slot(w, bucket[w], 1, g[k], "updated entry that had an uncorrectable copy");
      expect_empty_slot(dup_w, dup_b, dup_s, "place of a duplicate");
      row_written(w, bucket[w], 0, 0);
      sweep(g);
    end
    ecc_quiet_window("after scrubs and rewrites", 120);
    rewrite_sweep(g);
    way_counts_ecc();
  endtask

  // A way counts by the valid bit of the slot as the writing job holds it,
  // corrected. A single flip of that bit in the stored entry, or in the
  // cleared slot that a delete leaves, changes nothing: the delete and the
  // next insert there are both counted. Each step is checked against the
  // count read before it.
  task way_counts_ecc();
    logic [59:0] k;
    logic [2:0]  status;
    bit          taken[logic [9:0]];
    int          unknown[8] = '{default: -1};
    int          valid_pos = data_position(76);
    int          w, b, s;
    longint      counts[8], c0, c1, e0;
    slot_t       r;

    say("ecc: way count with the source copy's valid bit flipped (correctably) in an entry and in a cleared slot");
    lane_load = 0;
    way_census("ecc", unknown, counts);
    c0 = counts[0];
    read_counter(R_ENTRY_COUNT, e0);
    foreach (km[key]) taken[bucket_of(key, seed_model[0])] = 1'b1;
    do k = new_key(); while (taken.exists(bucket_of(k, seed_model[0])));
    check(pm_insert(k, w, b, s) && w == 0 && s == 0, "bench: way count key placement");

    wr(R_ERR_INJECT, inject_word(1, 0, valid_pos, 0));
    host_change(OP_INSERT, k, random_dest(), 2'd1, 1'b0, status);
    read_slot(0, b, 0, r);
    check(r.valid && r.corrected && r.key == k, $sformatf("entry with a flipped valid bit: valid %0d cor %0d", r.valid,
                                                          r.corrected));
    read_counter(R_WAY_COUNT, c1);
    check(c1 == c0 + 1, $sformatf("WAY_COUNT[0] went from %0d to %0d at an insert into an empty slot", c0, c1));

    wr(R_ERR_INJECT, inject_word(1, 0, valid_pos, 0));
    host_change(OP_DELETE, k, '0, '0, 1'b0, status);
    read_slot(0, b, 0, r);
    check(!r.valid && r.corrected, $sformatf("cleared slot with a flipped valid bit: valid %0d cor %0d", r.valid,
                                             r.corrected));
    c0 = c1;
    read_counter(R_WAY_COUNT, c1);
    check(c1 == c0 - 1, $sformatf("WAY_COUNT[0] went from %0d to %0d at the delete of an entry whose stored valid bit is flipped",
                                  c0, c1));
    expect_reg(R_ENTRY_COUNT, 32'(e0), "ENTRY_COUNT after the delete");

    host_change(OP_INSERT, k, random_dest(), 2'd2, 1'b0, status);
    c0 = c1;
    read_counter(R_WAY_COUNT, c1);
    check(c1 == c0 + 1, $sformatf("WAY_COUNT[0] went from %0d to %0d at an insert into a slot whose stored valid bit is flipped",
                                  c0, c1));

    host_change(OP_DELETE, k, '0, '0, 1'b0, status);
    c0 = c1;
    read_counter(R_WAY_COUNT, c1);
    check(c1 == c0 - 1, $sformatf("WAY_COUNT[0] went from %0d to %0d at the delete of a clean entry", c0, c1));
    pm_valid[0][b][0] = 1'b0;
    way_census("ecc: after the flipped valid bits", unknown, counts);
  endtask

  // New keys outside the group's buckets, learned just ahead of a learn that
  // scrubs, so that the scrub runs in a later engine job
  task filler_learns(ref logic [59:0] g[$], input int n);
    for (int i = 0; i < n; i++) begin
      logic [59:0] k;
      do k = new_key(); while (bucket_of(k, seed_model[0]) == bucket_of(g[0], seed_model[0]));
      learn(k, random_dest(), 2'($urandom));
    end
  endtask

  // One update of key, with a single flip at position pos of the chosen
  // replica when replica >= 0. With on_d the source lane is kept busy until
  // the job has read, so that the job reads the row on the destination lane.
  // Every step waits for its write, so that the next flip cannot ride on it.
  task rewrite_step(input logic [59:0] key, input int replica, input int pos, input bit on_d);
    if (replica >= 0) wr(R_ERR_INJECT, inject_word(1, replica, pos, 0));
    if (on_d) begin
      starve_lanes = 2'b01;
      starve_left = 24;
    end
    learn(key, random_dest(), 2'($urandom));
    while (lq.size() > 0 || vif.learn_valid) @(clk_tick);
    wait_cycles(on_d ? 32 : 24);
  endtask

  // Single flips in each slot of each replica of every way, each written back
  // through the decoder of its own lane by an update of the other slot of
  // the row. The parity bit, the check bits and the reserved bits reach the
  // table again only in such a rewrite. The update beside it flips its own
  // slot in the other replica, so a rewrite that failed to correct shows as
  // corrected lookups on a lane that should count none. Four groups hold one
  // row per way each, with their buckets in the four banks, so that every
  // pair of slot and lane has a row of its own in every way.
  task rewrite_sweep(ref logic [59:0] g[$]);
    logic [59:0] h[4][$], all[$];
    bit          taken[logic [9:0]];
    bit          listed[int];
    int          pos[32];
    int          other_pos[32];
    int          n = 0;
    int          w, b, s;
    int          data_bits[14] = '{0, 11, 23, 35, 47, 59, 60, 67, 73, 74, 75, 76, 77, 48};

    foreach (pos[i]) begin
      if (i < 8) pos[i] = (i == 0) ? 0 : 1 << (i - 1);
      else if (i < 18) pos[i] = 86 + (i - 8);
      else pos[i] = data_position(data_bits[i - 18]);
      listed[pos[i]] = 1'b1;
    end
    // The updates beside take the lowest positions left out above, and the
    // static bit in slot 1 of the destination replica last
    for (int p = 0; p < 96 && n < 31; p++)
      if (!listed.exists(p)) begin
        other_pos[n] = p;
        n++;
      end
    other_pos[31] = data_position(77);
    // With the collision seeds two keys share a row in one way exactly when
    // they share it in all, so a group must avoid the way-0 row of every key
    // learned so far, fillers included, or its keys land a way further on.
    foreach (km[key]) taken[bucket_of(key, seed_model[0])] = 1'b1;
    for (int j = 0; j < 4; j++) begin
      logic [59:0] base;
      logic [9:0]  b0;
      do begin
        base = random_key();
        b0 = bucket_of(base, seed_model[0]);
      end while (b0[9:8] != 2'(j) || taken.exists(b0) || used.exists(base));
      make_group(base, 16, h[j]);
      taken[b0] = 1'b1;
      foreach (h[j][i]) all.push_back(h[j][i]);
    end
    say("ecc: rewrite sweep, a single flip in each slot of each replica of every way, written back by an update beside it");
    lane_load = 0;
    pool = all;
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 4; j++) begin
        check(pm_insert(h[j][i], w, b, s) && w == i % 8 && s == i / 8, "bench: rewrite sweep placement");
        learn(h[j][i], random_dest(), 2'($urandom), cyc + 32 * i + 8 * j);
      end
    settle();
    sweep(all);

    // Group j flips slot j % 2 of replica j / 2, and the update beside it the
    // other slot of the other replica. Slot 0 holds key w and slot 1 key w + 8.
    for (int way = 7; way >= 0; way--)
      for (int j = 3; j >= 0; j--) begin
        int slot = j % 2, replica = j / 2, step = (7 - way) * 4 + 3 - j;
        rewrite_step(h[j][way + 8 * slot],       replica,     pos[step],       1'b0);
        rewrite_step(h[j][way + 8 * (1 - slot)], 1 - replica, other_pos[step], replica == 1);
        row_written(way, int'(bucket_of(h[j][0], seed_model[way])), 1 - replica, 1);
        starve_lanes = 2'b11;
      end
    expect_reg(R_ERR_INJECT, 32'd0, "ERR_INJECT flips after the rewrite sweep", 32'h3);
    settle();
    ecc_quiet_window("after the rewrite sweep", 96);
  endtask

  // ==========================================================================
  // seeds: commit rules and placement with new seeds
  // ==========================================================================

  // A key can go to way target only when each lower way's bucket of it is
  // partly filled. Testing the lower ways first, one hash at a time, keeps
  // the search for a way-2 key short.
  function bit below_full(logic [59:0] k, int target);
    for (int w = 0; w < target; w++) begin
      int b = int'(bucket_of(k, seed_model[w]));
      if (!pm_valid[w][b][0] && !pm_valid[w][b][1]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task t_seeds();
    logic [59:0] keys[$], dropped[$], k;
    logic [63:0] seeds[8];
    logic [31:0] unused;
    bit          err, aborted;
    longint      discarded0;
    logic [2:0]  status;
    int          w, b, s, deep, d2, n;
    cycle_limit = 250000;

    say("seeds: reset values of the staged and active seeds");
    for (int i = 0; i < 8; i++) begin
      logic [63:0] r = reset_seed(i);
      if (i == 0 || i == 7) begin
        expect_reg(R_SEED_STAGE + 16'(2 * i), r[31:0], $sformatf("SEED_STAGE_LO[%0d]", i));
        expect_reg(R_SEED_STAGE + 16'(2 * i + 1), r[63:32], $sformatf("SEED_STAGE_HI[%0d]", i));
      end
      expect_reg(R_SEED + 16'(2 * i), r[31:0], $sformatf("SEED_LO[%0d]", i));
      expect_reg(R_SEED + 16'(2 * i + 1), r[63:32], $sformatf("SEED_HI[%0d]", i));
    end
    for (int i = 0; i < 2; i++) keys.push_back(new_key());
    fill_free(keys, 0, 1);
    expect_placed(keys[1], "reset seed placement");
    pool = keys;
    lane_load = 2;

    for (int i = 0; i < 8; i++) begin
      seeds[i] = {$urandom, $urandom};
      wr(R_SEED_STAGE + 16'(2 * i), seeds[i][31:0]);
      wr(R_SEED_STAGE + 16'(2 * i + 1), seeds[i][63:32]);
    end
    for (int i = 0; i < 8; i += 3) begin
      expect_reg(R_SEED_STAGE + 16'(2 * i), seeds[i][31:0], "SEED_STAGE_LO readback");
      expect_reg(R_SEED_STAGE + 16'(2 * i + 1), seeds[i][63:32], "SEED_STAGE_HI readback");
    end

    say("seeds: commit refused with learning enabled and entries present");
    rp_access(1'b1, R_SEED_COMMIT, 32'd1, unused, err, aborted);
    check(err, "SEED_COMMIT accepted with learning enabled and a table that is not empty");
    wr(R_CONTROL, 32'd0);
    learn_enable = 1'b0;
    rp_access(1'b1, R_SEED_COMMIT, 32'd1, unused, err, aborted);
    check(err, "SEED_COMMIT accepted with a table that is not empty");
    for (int i = 0; i < 8; i += 7) begin
      logic [63:0] r = reset_seed(i);
      expect_reg(R_SEED + 16'(2 * i), r[31:0], "SEED_LO after a refused commit");
      expect_reg(R_SEED + 16'(2 * i + 1), r[63:32], "SEED_HI after a refused commit");
    end

    say("seeds: learn events discarded while learning is disabled");
    read_counter(R_LEARN_DISCARDED, discarded0);
    for (int i = 0; i < 4; i++) begin
      dropped.push_back(new_key());
      learn(dropped[i], random_dest());
      pool.push_back(dropped[i]);
    end
    while (lq.size() != 0) @(clk_tick);
    wait_cycles(20);
    expect_reg(R_LEARN_DISCARDED, 32'(discarded0 + 4), "LEARN_DISCARDED");
    wait_cycles(60);

    say("seeds: every entry deleted by the host");
    foreach (keys[i]) host_change(OP_DELETE, keys[i], '0, '0, 1'b0, status);
    expect_reg(R_ENTRY_COUNT, 32'd0, "ENTRY_COUNT after deleting every entry");
    expect_reg(R_STATUS, 32'h4, "STATUS.TABLE_EMPTY", 32'h4);
    wr(R_CONTROL, 32'd1);
    learn_enable = 1'b1;
    rp_access(1'b1, R_SEED_COMMIT, 32'd1, unused, err, aborted);
    check(err, "SEED_COMMIT accepted with learning enabled");
    lane_load = 0;
    commit_seeds(seeds, 1'b1);
    say("seeds: commit accepted; placement with the new seeds");

    jrn.delete();
    drain_all();
    keys.delete();
    for (int i = 0; i < 8; i++) begin
      keys.push_back(new_key());
      learn(keys[i], random_dest(), 2'($urandom));
    end
    settle();
    placement_replay(deep, n);
    check(n == 8, $sformatf("seeds: %0d insert records for 8 learns", n));
    // Keys that the rule sends past way 0, found against the placement model
    for (int target = 1; target <= 2; target++) begin
      int found = 0, tries = 0;
      while (found < 1 && tries < 4000000) begin
        k = random_key();
        tries++;
        if (!below_full(k, target)) continue;
        if (!used.exists(k) && pm_place(k, w, b, s) && w == target) begin
          used[k] = 1'b1;
          keys.push_back(k);
          found++;
          void'(pm_insert(k, w, b, s));
          learn(k, random_dest(), 2'($urandom));
          settle();
        end
      end
      check(found == 1, $sformatf("bench: found %0d keys for way %0d", found, target));
    end
    placement_replay(d2, n);
    deep += d2;
    check(n == 2, $sformatf("seeds: %0d insert records for 2 learns", n));
    for (int i = 0; i < keys.size(); i += 9) expect_placed(keys[i], "new seed placement");
    say($sformatf("seeds: %0d places checked against the rule and the hash, %0d of them beyond way 0", keys.size(), deep));
    pool = keys;
    foreach (dropped[i]) pool.push_back(dropped[i]);
    lane_load = 1;
    absent_pct = 20;
    learn_stream = 1'b1;
    wait_cycles(200);
    learn_stream = 1'b0;
    settle();
    sweep(keys);
    expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT with the new seeds");
  endtask

  // ==========================================================================
  // core_reset: rst_n alone in mid-traffic
  // ==========================================================================

  bit          bg_stop = 1'b0;
  logic [15:0] bg_addr = R_STATUS;

  // Callers join this task instead of polling a done flag. The simulator
  // drops a flag cleared before the loop as a dead store, because nothing in
  // this process reads it before it is set again, so the flag would read 1
  // while a read is still unacknowledged.
  task background_reads();
    logic [31:0] data;
    bit          err, aborted;
    while (!bg_stop) begin
      rp_end_edge = -1;
      rp_access(1'b0, bg_addr, '0, data, err, aborted);
    end
  endtask

  task t_core_reset();
    logic [59:0] keys[$];
    logic [31:0] status;
    longint      init_before;
    cycle_limit = 120000;

    for (int i = 0; i < 150; i++) keys.push_back(new_key());
    foreach (keys[i]) learn(keys[i], random_dest(), 2'($urandom));
    settle();
    say("core_reset: traffic with lookups, learns and register reads, then rst_n for 8 cycles");
    pool = keys;
    stream_pool = 1'b1;
    absent_pct = 20;
    lane_load = 1;
    learn_stream = 1'b1;
    bg_stop = 1'b0;
    bg_addr = R_ENTRY_COUNT;
    fork
      background_reads();
      begin
        wait_cycles(300);
        bg_stop = 1'b1;
      end
    join
    wait_cycles($urandom_range(7));

    // A register read that arrives during the reset waits for the end of initialization
    lane_load = 5;
    lanes_on_ready = 1'b1;
    init_before = inits;
    fork
      pulse_rst_n(8);
      begin
        while (vif.rst_n) @(clk_tick);
        wait_cycles(2);
        rp_end_edge = -1;
        rd(R_STATUS, status);
      end
    join
    check(inits == init_before + 1 && rp_ack_cyc >= init_done_cyc,
          "a register read issued during the reset was acknowledged before initialization ended");
    check(status[ST_INIT_DONE], $sformatf("STATUS reads %08h in a read requested at edge %0d during the reset, acknowledged at edge %0d; initialization ended at edge %0d",
                                          status, rp_req_cyc, rp_ack_cyc, init_done_cyc));
    check(first_learn_cyc == init_done_cyc,
          $sformatf("first learn accepted at edge %0d, initialization ended at edge %0d", first_learn_cyc, init_done_cyc));
    check(lanes_at_ready, "bench: no lookup on both lanes in the first cycle after initialization");
    say($sformatf("core_reset: initialization ended at edge %0d; lookup, learn and register read in its first cycle",
                  init_done_cyc));

    lane_load = 1;
    wait_cycles(300);
    learn_stream = 1'b0;
    settle();
    stream_pool = 1'b0;
    expect_reg(R_CONTROL, 32'd1, "CONTROL after rst_n");
    for (int i = 0; i < 8; i += 7) begin
      logic [63:0] r = reset_seed(i);
      expect_reg(R_SEED + 16'(2 * i), r[31:0], "SEED_LO after rst_n");
      expect_reg(R_SEED + 16'(2 * i + 1), r[63:32], "SEED_HI after rst_n");
    end
    expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT after rst_n");
    expect_reg(R_INSERTS, 32'(present_count()), "INSERTS after rst_n");
    expect_reg(R_SEQUENCE, 32'(present_count()), "SEQUENCE after rst_n");
    expect_counts(present_count(), 0, 0, 0, 0, 0, 0);
    expect_reg(R_LEARN_DISCARDED, 32'd0, "LEARN_DISCARDED after rst_n");
    sweep(keys);
    interrupted_window_read();
    way_fill();
    way_reads_in_traffic();
    way_counts_reset();
  endtask

  // Journal window read of way 0 cut by rst_n
  // The reset falls 7 cycles after the request edge, which in this run is
  // while way 0 holds the read and waits for its journal macro.
  task interrupted_window_read();
    logic [31:0] data;
    logic [63:0] r0 = reset_seed(0);
    bit          err, aborted;
    longint      init_before = inits;

    say("core_reset: journal window read of way 0 with rst_n falling during the transfer");
    fork
      begin
        rp_end_edge = -1;
        rp_access(1'b0, R_JRN_WINDOW, '0, data, err, aborted);
      end
      begin
        reg_edge();
        wait_cycles(7);
        pulse_rst_n(8);
      end
    join
    check(!err && !aborted && inits == init_before + 1 && rp_ack_cyc >= init_done_cyc,
          $sformatf("window read cut by rst_n acknowledged at edge %0d, initialization ended at edge %0d",
                    rp_ack_cyc, init_done_cyc));
    check(data == 32'd0, $sformatf("window read cut by rst_n reads %08h, expected 00000000", data));

    expect_reg(R_JRN_WINDOW, 32'd0, "JRN_WINDOW[0] after rst_n");
    expect_reg(R_JRN_WINDOW + 16'd3, 32'd0, "JRN_WINDOW[0] word 3 after rst_n");
    expect_reg(R_JRN_HEAD, 32'd0, "JRN_HEAD[0] after rst_n");
    expect_reg(R_SEED, r0[31:0], "SEED_LO[0] after rst_n");
    wr(R_JRN_TAIL, 32'h0000_1234);
    expect_reg(R_JRN_TAIL, 32'h0000_1234, "JRN_TAIL[0] after rst_n");
    wr(R_JRN_TAIL, 32'd0);
    expect_reg(R_STATUS, 32'h0000_0007, "STATUS after rst_n");
  endtask

  // --------------------------------------------------------------------------
  // Way counts: way 0 filled, reads during its writes, rst_n
  // --------------------------------------------------------------------------

  logic [59:0] fill_first[1024];
  logic [59:0] fill_second[1024];
  logic [59:0] fill_blocker[7];
  logic [59:0] fill_toggle;
  int          fill_spot;

  // Keys whose 60 bits repeat after 30, XORed with the seed of ways 1 to 7,
  // land in bucket seed[63:54] of each of those ways: the hash of a pattern
  // that repeats after 30 bits folds six groups that cancel in pairs. Way 0
  // has another seed and spreads them over its buckets.
  function logic [59:0] fill_key();
    logic [29:0] half = 30'($urandom);
    return {half, half} ^ seed_model[1][59:0];
  endfunction

  // The key must go to way/slot by the placement rule before it is learned
  task fill_learn(input logic [59:0] key, input int way, input int slot);
    int w, b, s;
    if (!pm_insert(key, w, b, s) || w != way || s != slot)
      fail($sformatf("bench: fill key %015h placed in way %0d slot %0d, wanted way %0d slot %0d", key, w, s, way, slot));
    learn(key, random_dest(), 2'($urandom));
  endtask

  // Slot 0 of every bucket of way 0, then one entry in the common bucket of
  // each of ways 1 to 7, then slot 1 of every bucket of way 0: 2,055 learns,
  // of which only the seven in ways 1 to 7 are not in way 0. A key goes to
  // slot 1 of way 0 only when each of its other seven buckets holds an entry.
  task way_fill();
    logic [63:0] seeds[8];
    bit          have[2][1024];
    int          found = 0, draws = 0;
    int          expected[8] = '{2048, 1, 1, 1, 1, 1, 1, 1};
    longint      counts[8];
    logic [2:0]  status;

    say("core_reset: way 0 filled to 2,048 slots, ways 1 to 7 on one seed, idle lanes");
    lane_load = 0;
    seeds[0] = reset_seed(0);
    for (int w = 1; w < 8; w++) seeds[w] = reset_seed(1);
    commit_seeds(seeds);
    while (found < 2055 && draws < 200000) begin
      logic [59:0] k = fill_key();
      int          b = int'(bucket_of(k, seed_model[0]));
      bit          common = 1'b1;
      draws++;
      if (used.exists(k)) continue;
      for (int w = 1; w < 8; w++) common &= bucket_of(k, seed_model[w]) == seed_model[w][63:54];
      check(common, $sformatf("bench: fill key %015h misses the common bucket", k));
      if (found >= 2048)
        fill_blocker[found - 2048] = k;
      else if (!have[0][b]) begin
        fill_first[b] = k;
        have[0][b] = 1'b1;
      end else if (!have[1][b]) begin
        fill_second[b] = k;
        have[1][b] = 1'b1;
      end else
        continue;
      used[k] = 1'b1;
      found++;
    end
    check(found == 2055, $sformatf("bench: %0d fill keys in %0d draws", found, draws));

    for (int b = 0; b < 1024; b++) fill_learn(fill_first[b], 0, 0);
    settle();
    expect_reg(R_WAY_COUNT, 32'd1024, "WAY_COUNT[0] with slot 0 of every bucket filled");
    for (int i = 0; i < 7; i++) fill_learn(fill_blocker[i], i + 1, 0);
    settle();
    for (int b = 0; b < 1024; b++) fill_learn(fill_second[b], 0, 1);
    settle();
    way_census("core_reset: way 0 full", expected, counts);

    fill_spot = $urandom_range(1023);
    fill_toggle = fill_second[fill_spot];
    host_change(OP_DELETE, fill_toggle, '0, '0, 1'b0, status);
    pm_valid[0][fill_spot][1] = 1'b0;
    expect_reg(R_WAY_COUNT, 32'd2047, "WAY_COUNT[0] after one DELETE in a full way");
  endtask

  // The key of the free slot is learned again at offsets of -110 to +40
  // cycles from the start of a WAY_COUNT[0] read, under lookups and learn
  // updates, and deleted after each round. The lookups of the key on lane sa
  // bracket the edge of its write; a read must return 2,047 or 2,048, and the
  // value after the write (2,048) when the write's count was in place before
  // the request, the value before (2,047) when the write came after the
  // acknowledge. A way's count follows its write by two cycles.
  task way_reads_in_traffic();
    int          offsets[12] = '{-110, -80, -68, -62, -56, -50, -44, -38, -32, -20, 0, 40};
    int          n_after = 0, n_before = 0, n_either = 0, got_after = 0;
    logic [2:0]  status;

    say("core_reset: WAY_COUNT[0] read while a learn fills and a DELETE empties its last slot, lookups and updates around");
    pool.delete();
    for (int i = 0; i < 64; i++) pool.push_back(fill_first[$urandom_range(1023)]);
    focus_key = fill_toggle;
    focus_on = 1'b1;
    absent_pct = 10;
    lane_load = 1;
    wait_cycles(16);
    foreach (offsets[i]) begin
      longint t0 = cyc + 4, value, other, req, ack;
      int     pw, pb, ps;
      watch_key = fill_toggle;
      watch_old = -1;
      watch_new = -1;
      watch_on = 1'b1;
      learn(fill_first[$urandom_range(1023)], random_dest(), 2'($urandom));
      learn(fill_blocker[i % 7], random_dest(), 2'($urandom));
      check(pm_insert(fill_toggle, pw, pb, ps) && pw == 0 && pb == fill_spot && ps == 1,
            "bench: the toggled key does not return to its slot of way 0");
      learn(fill_toggle, random_dest(), 2'($urandom), t0 + (offsets[i] > 0 ? offsets[i] : 0));
      while (cyc < t0 + (offsets[i] < 0 ? -offsets[i] : 0)) @(clk_tick);
      read_counter(R_WAY_COUNT, value);
      req = rp_req_cyc;
      ack = rp_ack_cyc;
      read_counter(R_WAY_COUNT + 16'(1 + i % 7), other);
      settle();
      watch_on = 1'b0;

      check(other == 1, $sformatf("WAY_COUNT[%0d] reads %0d during updates of its entry, expected 1", 1 + i % 7, other));
      if (watch_old < 0 || watch_new < 0 || watch_new <= watch_old) begin
        fail($sformatf("bench: the write of %015h is not bracketed by lookups (%0d, %0d)", fill_toggle, watch_old,
                       watch_new));
        continue;
      end
      say($sformatf("core_reset: WAY_COUNT[0] read from edge %0d to %0d reads %0d; the learn's write between edges %0d and %0d",
                    req, ack, value, watch_old + 1, watch_new));
      if (value == 2048) got_after++;
      if (watch_new + 2 < req) begin
        n_after++;
        check(value == 2048, $sformatf("WAY_COUNT[0] reads %0d, expected 2048: written by edge %0d, read requested at %0d",
                                       value, watch_new, req));
      end else if (watch_old >= ack) begin
        n_before++;
        check(value == 2047, $sformatf("WAY_COUNT[0] reads %0d, expected 2047: written after edge %0d, read acknowledged at %0d",
                                       value, watch_old, ack));
      end else begin
        n_either++;
        check(value == 2047 || value == 2048,
              $sformatf("WAY_COUNT[0] reads %0d, expected 2047 or 2048: written in edges %0d to %0d, read from %0d to %0d",
                        value, watch_old + 1, watch_new, req, ack));
      end
      host_change(OP_DELETE, fill_toggle, '0, '0, 1'b0, status);
      pm_valid[0][fill_spot][1] = 1'b0;
    end
    focus_on = 1'b0;
    expect_reg(R_WAY_COUNT, 32'd2047, "WAY_COUNT[0] after the reads in traffic");
    check(n_after > 0 && n_before > 0 && n_either > 0,
          $sformatf("bench: writes before, after and during the reads: %0d, %0d, %0d", n_after, n_before, n_either));
    say($sformatf("core_reset: %0d reads after the write, %0d before it, %0d during it; %0d read 2048", n_after, n_before,
                  n_either, got_after));
  endtask

  // rst_n while way 0 is full and learns stream into the other ways; a
  // WAY_COUNT[0] read requested during the reset is served in the first
  // cycle after initialization, before any learn, and reads 0
  task way_counts_reset();
    logic [31:0] data;
    logic [63:0] r7 = reset_seed(7);
    int          zero[8] = '{default: 0};
    longint      counts[8];
    longint      init_before = inits;

    say("core_reset: rst_n for 8 cycles in traffic with way 0 full, WAY_COUNT[0] read requested during the reset");
    pool.delete();
    for (int i = 0; i < 64; i++) pool.push_back(fill_second[$urandom_range(1023)]);
    stream_pool = 1'b1;
    learn_stream = 1'b1;
    lane_load = 1;
    wait_cycles(200);
    fork
      pulse_rst_n(8);
      begin
        while (vif.rst_n) @(clk_tick);
        learn_stream = 1'b0;
        stream_pool = 1'b0;
        lq.delete();
        wait_cycles(2);
        rp_end_edge = -1;
        rd(R_WAY_COUNT, data);
      end
    join
    check(inits == init_before + 1 && rp_ack_cyc >= init_done_cyc,
          "a WAY_COUNT read issued during the reset was acknowledged before initialization ended");
    check(data == 32'd0, $sformatf("WAY_COUNT[0] reads %08h in its first read after rst_n, expected 0", data));
    way_census("core_reset: after rst_n", zero, counts);
    expect_reg(R_SEED + 16'd14, r7[31:0], "SEED_LO[7] after rst_n");
  endtask

  // ==========================================================================
  // reg_reset: reg_rst_n in every cycle of a transfer
  // ==========================================================================

  // Starts a transfer and asserts reg_rst_n for two edges in the cycle after
  // edge number offset of the transfer; the host drops its request with it.
  task interrupted_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                                    input int offset);
    reg_edge();
    vif.rp_we    = we;
    vif.rp_addr  = addr;
    vif.rp_wdata = wdata;
    vif.rp_req   = 1'b1;
    for (int e = 0; e < offset; e++) begin
      reg_edge();
      if (rp_ack === 1'b1) vif.rp_req = 1'b0;
    end
    #(0.8);
    vif.reg_rst_n = 1'b0;
    vif.rp_req = 1'b0;
    #(0.2);
    check(rp_ack === 1'b0 && rp_err === 1'b0 && rp_rdata === '0,
          "register port outputs not cleared at the assertion of reg_rst_n");
    repeat (2) @(reg_tick);
    #(1.3);
    vif.reg_rst_n = 1'b1;
  endtask

  // Edges from the raise of rp_req to the fall of rp_ack
  task transfer_edges(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output int edges);
    logic [31:0] data;
    bit          err, aborted;
    int          n = 0;
    fork
      rp_access(we, addr, wdata, data, err, aborted);
      begin
        @(reg_tick);
        while (!(vif.rp_req === 1'b0 && rp_ack === 1'b0 && n > 1)) begin
          @(reg_tick);
          n++;
        end
      end
    join
    edges = n;
  endtask

  task t_reg_reset();
    logic [59:0] keys[$], fresh;
    logic [31:0] data, previous;
    logic [63:0] r1 = reset_seed(1);
    int          edges;
    longint      ins0, ins1;
    cycle_limit = 250000;

    for (int i = 0; i < 40; i++) keys.push_back(new_key());
    foreach (keys[i]) learn(keys[i], random_dest(), 2'($urandom));
    settle();
    pool = keys;
    absent_pct = 20;
    lane_load = 1;

    transfer_edges(1'b0, R_ID, '0, edges);
    say($sformatf("reg_reset: a read takes %0d reg_clk edges from request to acknowledge low; reset at every other", edges));
    for (int off = 0; off <= edges + 1; off += 2) begin
      interrupted_access(1'b0, R_ID, '0, off);
      expect_reg(R_ID, ID_VALUE, $sformatf("ID after reg_rst_n at edge %0d of a read", off));
    end

    transfer_edges(1'b1, R_SEED_STAGE + 16'd2, r1[31:0], edges);
    say($sformatf("reg_reset: a write takes %0d edges; reset at every other", edges));
    previous = r1[31:0];
    for (int off = 1; off <= edges + 1; off += 2) begin
      logic [31:0] value = $urandom;
      interrupted_access(1'b1, R_SEED_STAGE + 16'd2, value, off);
      rd(R_SEED_STAGE + 16'd2, data);
      check(data == previous || data == value,
            $sformatf("SEED_STAGE_LO[1] reads %08h after reg_rst_n at edge %0d of a write of %08h (was %08h)",
                      data, off, value, previous));
      previous = data;
    end

    fresh = new_key();
    keys.push_back(fresh);
    cmd_setup(fresh, {1'b0, 2'd1, 14'd77}, '0);
    key_model(fresh).ignore = 1'b1;
    transfer_edges(1'b1, R_CMD_GO, {29'd0, OP_INSERT}, edges);
    km[fresh].force_value(result_of(14'd77, 2'd1), 1'b0);
    km[fresh].ignore = 1'b0;
    say($sformatf("reg_reset: a host INSERT takes %0d edges; reset at each", edges));
    read_counter(R_INSERTS, ins1);
    for (int off = 0; off <= edges + 1; off++) begin
      logic [2:0] status;
      fresh = new_key();
      keys.push_back(fresh);
      pool.push_back(fresh);
      cmd_setup(fresh, {1'b0, 2'd2, 14'd500}, '0);
      ins0 = ins1;
      key_model(fresh).ignore = 1'b1;
      interrupted_access(1'b1, R_CMD_GO, {29'd0, OP_INSERT}, off);
      rd(R_CMD_STATUS, data);
      read_counter(R_INSERTS, ins1);
      check(ins1 - ins0 <= 1, "INSERTS rose by more than one");
      if (ins1 != ins0) begin
        check(data[2:0] == CS_DONE, $sformatf("CMD_STATUS %0d after an interrupted INSERT that was carried out", data[2:0]));
        km[fresh].force_value(result_of(14'd500, 2'd2), 1'b0);
      end else
        km[fresh].force_value('0, 1'b0);
      km[fresh].ignore = 1'b0;
      say($sformatf("reg_reset: reset at edge %0d of a host INSERT: %s", off,
                    ins1 != ins0 ? "carried out" : "dropped"));
    end

    transfer_edges(1'b0, R_JRN_WINDOW, '0, edges);
    say($sformatf("reg_reset: a journal read takes %0d edges; reset at every other", edges));
    for (int off = 0; off <= edges + 1; off += 2) begin
      interrupted_access(1'b0, R_JRN_WINDOW + 16'(off), '0, off);
      expect_reg(R_CONTROL, 32'd1, "CONTROL after reg_rst_n");
    end

    say("reg_reset: table, configuration and counters kept");
    expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT after reg_rst_n");
    for (int i = 0; i < 8; i += 7) begin
      logic [63:0] r = reset_seed(i);
      expect_reg(R_SEED + 16'(2 * i), r[31:0], "SEED_LO after reg_rst_n");
    end
    lane_load = 1;
    sweep(keys);
    way_counts_kept();
  endtask

  // reg_rst_n at every other edge of WAY_COUNT reads; the counts stay
  task way_counts_kept();
    longint held[8], after[8];
    int     expected[8] = '{default: -1};
    int     edges;
    wait_engine_idle();
    way_census("reg_reset: before reg_rst_n", expected, held);
    transfer_edges(1'b0, R_WAY_COUNT, '0, edges);
    say($sformatf("reg_reset: a WAY_COUNT read takes %0d edges; reset at every other", edges));
    for (int off = 0; off <= edges + 1; off += 2)
      interrupted_access(1'b0, R_WAY_COUNT + 16'(off % 8), '0, off);
    foreach (expected[w]) expected[w] = int'(held[w]);
    way_census("reg_reset: after reg_rst_n", expected, after);
  endtask

  // ==========================================================================
  // both_resets: both resets together at minimum length
  // ==========================================================================

  task t_both_resets();
    logic [59:0] keys[$], after[$];
    logic [31:0] status;
    logic [2:0]  cmd_status;
    int          w, b, s;
    cycle_limit = 120000;

    for (int i = 0; i < 40; i++) keys.push_back(new_key());
    foreach (keys[i]) learn(keys[i], random_dest(), 2'($urandom));
    settle();
    pool = keys;
    stream_pool = 1'b1;
    lane_load = 1;
    learn_stream = 1'b1;
    bg_stop = 1'b0;
    bg_addr = R_STATUS;
    fork
      background_reads();
      begin
        wait_cycles(200 + $urandom_range(7));

        say("both_resets: rst_n for 8 cycles and reg_rst_n for 2 reg_clk cycles, asserted together");
        lane_load = 5;
        #(period_ns * 0.4);
        bg_stop = 1'b1;
        vif.rst_n = 1'b0;
        vif.reg_rst_n = 1'b0;
        fork
          begin
            repeat (8) @(clk_tick);
            #(period_ns * 0.3);
            vif.rst_n = 1'b1;
          end
          begin
            repeat (2) @(reg_tick);
            #(1.3);
            vif.reg_rst_n = 1'b1;
          end
        join

        // The background read is dropped by reg_rst_n and ends at the first
        // reg_clk edge after the release, the earliest edge for this read
        rd(R_STATUS, status);
        check(!init_busy && rp_ack_cyc >= init_done_cyc && init_done_cyc > reset_fall_cyc,
              "first register read after both resets acknowledged before initialization ended");
        check(status[ST_INIT_DONE], "STATUS.INIT_DONE is 0 in the first read after both resets");
      end
    join
    say("both_resets: first register read acknowledged after initialization");

    lane_load = 1;
    wait_cycles(300);
    learn_stream = 1'b0;
    stream_pool = 1'b0;
    settle();
    for (int i = 0; i < 6; i++) begin
      logic [59:0] k = new_key();
      after.push_back(k);
      pool.push_back(k);
    end
    foreach (after[i]) host_change(OP_INSERT, after[i], random_dest(), 2'($urandom), 1'b0, cmd_status);
    expect_reg(R_CONTROL, 32'd1, "CONTROL after both resets");
    expect_reg(R_ENTRY_COUNT, 32'(present_count()), "ENTRY_COUNT after both resets");
    expect_reg(R_INSERTS, 32'(present_count()), "INSERTS after both resets");
    for (int i = 0; i < 8; i += 7) begin
      logic [63:0] r = reset_seed(i);
      expect_reg(R_SEED + 16'(2 * i + 1), r[63:32], "SEED_HI after both resets");
    end
    sweep(keys);
    sweep(after);
  endtask

  // ==========================================================================
  // replay: journal drained and replayed into a shadow
  // ==========================================================================

  typedef struct packed {
    logic [59:0] key;
    logic [13:0] dest;
    logic [1:0]  attr;
    logic        static_;
  } shadow_t;

  shadow_t     sh_slot[int];
  shadow_t     sh_stash[int];
  int          sh_where[logic [59:0]];

  function shadow_t shadow_of(record_t r);
    shadow_t e;
    e.key = r.key;
    e.dest = r.dest;
    e.attr = r.attr;
    e.static_ = r.static_;
    return e;
  endfunction

  function int stash_index_of(logic [59:0] key);
    foreach (sh_stash[i]) if (sh_stash[i].key == key) return i;
    return -1;
  endfunction

  // Associative arrays are read only after exists(): a read of a missing
  // entry may create it
  function bit slot_holds(int idx, logic [59:0] key);
    if (!sh_slot.exists(idx)) return 1'b0;
    return sh_slot[idx].key == key;
  endfunction

  function void forget_slot(int idx);
    logic [59:0] old;
    if (!sh_slot.exists(idx)) return;
    old = sh_slot[idx].key;
    if (sh_where.exists(old))
      if (sh_where[old] == idx) sh_where.delete(old);
    sh_slot.delete(idx);
  endfunction

  function void shadow_write(int idx, record_t r);
    forget_slot(idx);
    sh_slot[idx] = shadow_of(r);
    sh_where[r.key] = idx;
  endfunction

  function void replay(record_t r);
    int idx = int'(r.way) * 2048 + int'(r.bucket) * 2 + int'(r.slot);
    int si;
    case (r.kind)
      RT_INSERT, RT_MOVE: begin
        check(!sh_where.exists(r.key), $sformatf("replay: key already held: %s", record_text(r)));
        check(!r.stash, $sformatf("replay: stash flag on %s", record_text(r)));
        shadow_write(idx, r);
      end
      RT_UPDATE:
        if (r.stash) begin
          si = stash_index_of(r.key);
          check(si >= 0, $sformatf("replay: stash update of a key not parked: %s", record_text(r)));
          if (si >= 0) sh_stash[si] = shadow_of(r);
        end else begin
          check(slot_holds(idx, r.key), $sformatf("replay: update of a slot that does not hold the key: %s",
                                                  record_text(r)));
          shadow_write(idx, r);
        end
      RT_UNPARK: begin
        si = stash_index_of(r.key);
        check(si >= 0, $sformatf("replay: unpark of a key not parked: %s", record_text(r)));
        if (si >= 0) sh_stash.delete(si);
        sh_where.delete(r.key);
        shadow_write(idx, r);
      end
      RT_PARK: begin
        si = int'(r.bucket[3:0]);
        check(r.stash && r.slot == 1'b0, $sformatf("replay: park record fields: %s", record_text(r)));
        check(!sh_where.exists(r.key), $sformatf("replay: parked key already held: %s", record_text(r)));
        check(!sh_stash.exists(si), $sformatf("replay: park into a used stash entry: %s", record_text(r)));
        sh_stash[si] = shadow_of(r);
        sh_where[r.key] = -1 - si;
      end
      RT_DELETE:
        if (r.stash) begin
          si = stash_index_of(r.key);
          check(si >= 0, $sformatf("replay: stash delete of a key not parked: %s", record_text(r)));
          if (si >= 0) sh_stash.delete(si);
          sh_where.delete(r.key);
        end else begin
          check(slot_holds(idx, r.key) || (r.key == '0 && sh_slot.exists(idx)),
                $sformatf("replay: delete of a slot that does not hold the key: %s", record_text(r)));
          forget_slot(idx);
        end
      RT_OVERFLOW: ;
      default: fail($sformatf("replay: record of unknown type: %s", record_text(r)));
    endcase
  endfunction

  // Learn events for one key take effect in the order of their acceptance:
  // the records that they cause carry rising sequence numbers. Events for
  // different keys may pass each other, which is only counted.
  function void learn_order(record_t by_seq[int]);
    bit     taken[int];
    longint last = -1, last_of[logic [59:0]];
    int     late = 0;
    foreach (learn_log[i]) begin
      int found = -1;
      foreach (by_seq[q])
        if (!taken.exists(q) && (by_seq[q].kind == RT_INSERT || by_seq[q].kind == RT_UPDATE)
            && by_seq[q].key == learn_log[i].key && {1'b1, by_seq[q].attr, by_seq[q].dest} == learn_log[i].value) begin
          found = q;
          break;
        end
      if (found < 0) begin
        fail($sformatf("replay: no record for learn event %0d of %015h", i, learn_log[i].key));
        continue;
      end
      taken[found] = 1'b1;
      if (last_of.exists(learn_log[i].key) && found < last_of[learn_log[i].key])
        fail($sformatf("replay: learn events for %015h took effect out of order (record %0d)", learn_log[i].key, found));
      last_of[learn_log[i].key] = found;
      if (found < last) late++;
      if (found > last) last = found;
    end
    say($sformatf("replay: %0d learn events matched to records in order per key, %0d passed by later events of other keys",
                  learn_log.size(), late));
  endfunction

  task t_replay();
    logic [59:0] g[$], r[$], all[$];
    logic [2:0]  status;
    record_t     by_seq[int];
    longint      seq_total;
    slot_t       s;
    int          counts[8];
    int          nth = 0;
    cycle_limit = 400000;

    use_collision_seeds();
    make_group(random_key(), 18, g);
    for (int i = 0; i < 6; i++) r.push_back(new_key());
    pool.delete();
    pool_add(g, 0, 17);
    pool_add(r, 0, 5);
    all = pool;
    absent_pct = 10;

    // The group is learned one key at a time, so its places follow the rule
    // and its records are not read; the shadow starts from those places
    say("replay: the group learned into its sixteen slots, one key at a time");
    for (int i = 0; i < 16; i++) begin
      int w, b, slot;
      check(pm_insert(g[i], w, b, slot), "bench: replay placement");
      learn(g[i], random_dest(), 2'($urandom), cyc + 48 * i);
    end
    settle();
    for (int w = 0; w < 8; w++) skip_journal(w);
    sh_slot.delete();
    sh_stash.delete();
    sh_where.delete();
    for (int i = 0; i < 16; i++) begin
      record_t e;
      int      w = km[g[i]].way;
      int      b = int'(bucket_of(g[i], seed_model[w]));
      int      slot = (pm_valid[w][b][1] && pm_key[w][b][1] == g[i]) ? 1 : 0;
      e.key = g[i];
      e.dest = km[g[i]].last_value()[13:0];
      e.attr = km[g[i]].last_value()[15:14];
      e.static_ = 1'b0;
      shadow_write(w * 2048 + b * 2 + slot, e);
    end
    jrn.delete();
    log_learns = 1'b1;
    learn_log.delete();
    lane_load = 2;

    say("replay: learns, two chains and parks at random lane load");
    for (int i = 0; i < 4; i++) learn(r[i], random_dest(), 2'($urandom));
    learn(g[16], random_dest(), 2'($urandom));
    settle();
    learn(g[17], random_dest(), 2'($urandom));
    settle();
    drain_all();

    // The park records name the parked keys, so one of them can be deleted
    say("replay: host updates, static inserts and deletes, learn updates of parked and table keys, delete of a parked key");
    lane_load = 1;
    host_change(OP_UPDATE, r[0], random_dest(), 2'($urandom), 1'b0, status);
    host_change(OP_INSERT, r[1], random_dest(), 2'd3, 1'b1, status);
    learn(r[2], random_dest(), 2'($urandom));
    for (int i = 14; i < 18; i++) learn(g[i], random_dest(), 2'($urandom), cyc + 10 * i);
    host_change(OP_DELETE, r[3], '0, '0, 1'b0, status);
    settle();
    begin
      logic [59:0] first_parked = '0;
      foreach (jrn[i]) if (jrn[i].kind == RT_PARK && first_parked == '0) first_parked = jrn[i].key;
      check(first_parked != '0, "replay: no park record after two chains");
      host_change(OP_DELETE, first_parked, '0, '0, 1'b0, status);
    end
    // The key of the last chain is resident, so its delete unparks the other
    host_change(OP_DELETE, g[17], '0, '0, 1'b0, status);
    learn(r[1], random_dest(), 2'd0);
    settle();
    drain_all();

    // Sequence numbers without a gap
    read_counter(R_SEQUENCE, seq_total);
    foreach (jrn[i]) begin
      if (by_seq.exists(int'(jrn[i].seq)))
        fail($sformatf("replay: sequence number %0d read twice", jrn[i].seq));
      by_seq[int'(jrn[i].seq)] = jrn[i];
    end
    check(by_seq.size() == seq_total - 16, $sformatf("replay: %0d records read after the group's 16, SEQUENCE is %0d",
                                                     by_seq.size(), seq_total));
    for (int q = 16; q < seq_total; q++)
      if (!by_seq.exists(q)) fail($sformatf("replay: record %0d missing", q));
    learn_order(by_seq);
    for (int k = 0; k < 8; k++) counts[k] = 0;
    foreach (jrn[i]) counts[jrn[i].kind]++;
    say($sformatf("replay: %0d records: %0d insert, %0d update, %0d move, %0d park, %0d unpark, %0d delete, %0d overflow",
                  seq_total, counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]));
    expect_counts(counts[1] + 16, counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]);

    // Replay onto the group's sixteen places
    for (int q = 16; q < seq_total; q++)
      if (by_seq.exists(q)) replay(by_seq[q]);

    say("replay: shadow against the key model, the table and the stash");
    foreach (km[k]) begin
      if (km[k].present()) begin
        shadow_t e;
        if (!sh_where.exists(k)) begin
          fail($sformatf("replay: key %015h missing from the shadow", k));
          continue;
        end
        if (sh_where[k] >= 0)
          e = sh_slot[sh_where[k]];
        else
          e = sh_stash[-1 - sh_where[k]];
        check({1'b1, e.attr, e.dest} == km[k].last_value() && e.static_ == km[k].last_static(),
              $sformatf("replay: shadow data of %015h: dest %0d attr %0d static %0d, expected %s",
                        k, e.dest, e.attr, e.static_, result_text(km[k].last_value())));
      end else
        check(!sh_where.exists(k), $sformatf("replay: absent key %015h in the shadow", k));
    end
    foreach (sh_where[k]) check(km.exists(k), $sformatf("replay: unknown key %015h in the shadow", k));
    // Every fourth slot of the shadow is read back; the key model has checked
    // the data of all of them
    foreach (sh_slot[idx]) begin
      nth++;
      if (nth % 4 != 1) continue;
      read_slot(idx / 2048, (idx / 2) % 1024, idx % 2, s);
      check(s.valid && !s.uncorrectable && s.key == sh_slot[idx].key && s.dest == sh_slot[idx].dest
            && s.attr == sh_slot[idx].attr && s.static_ == sh_slot[idx].static_,
            $sformatf("replay: way %0d bucket %0d slot %0d reads %015h dest %0d, shadow %015h dest %0d",
                      idx / 2048, (idx / 2) % 1024, idx % 2, s.key, s.dest, sh_slot[idx].key, sh_slot[idx].dest));
    end
    // The stash entries that the shadow holds, and the one after them
    for (int i = 0; i < 16; i++) begin
      if (!sh_stash.exists(i) && (i == 0 || !sh_stash.exists(i - 1))) continue;
      read_stash(i, s);
      if (sh_stash.exists(i))
        check(s.valid && s.key == sh_stash[i].key && s.dest == sh_stash[i].dest && s.attr == sh_stash[i].attr,
              $sformatf("replay: stash %0d reads valid %0d %015h, shadow %015h", i, s.valid, s.key, sh_stash[i].key));
      else
        check(!s.valid, $sformatf("replay: stash %0d holds %015h, shadow empty", i, s.key));
    end
    expect_reg(R_ENTRY_COUNT, 32'(sh_slot.size() + sh_stash.size()), "ENTRY_COUNT against the shadow");
    expect_reg(R_STASH_COUNT, 32'(sh_stash.size()), "STASH_COUNT against the shadow");
    say($sformatf("replay: shadow of %0d slots and %0d stash entries matches", sh_slot.size(), sh_stash.size()));
    begin
      int     per_way[8] = '{default: 0};
      longint counts[8];
      foreach (sh_slot[idx]) per_way[idx / 2048]++;
      way_census("replay", per_way, counts);
    end
    sweep(all);
  endtask

  // ==========================================================================
  // host: registers and host commands
  // ==========================================================================

  // Reads only the sequence numbers of a journal's records
  task drain_seqs(input int w, ref bit seen[int], ref int read);
    logic [31:0] head, word;
    rd(R_JRN_HEAD + 16'(4 * w), head);
    for (logic [15:0] i = tail_copy[w]; i != head[15:0]; i++) begin
      rd(R_JRN_WINDOW + 16'(1024 * w + 4 * i[7:0] + 3), word);
      check(!seen.exists(int'(word)), $sformatf("sequence number %0d read twice", word));
      seen[int'(word)] = 1'b1;
      read++;
    end
    wr(R_JRN_TAIL + 16'(4 * w), head);
    tail_copy[w] = head[15:0];
  endtask

  task t_host();
    logic [59:0] k1, k2, keys[$];
    logic [13:0] d;
    logic [2:0]  status;
    logic [31:0] data;
    bit          err, aborted;
    slot_t       s;
    int          w, b, slot, per_way[8];
    longint      seq0, updates0, head[8], total, dropped;
    logic [63:0] seed0 = reset_seed(0);
    logic [15:0] unused_addr[4] = '{16'h0013, 16'h0042, 16'h00A8, 16'h7FFF};
    logic [2:0]  bad_ops[3] = '{3'd0, 3'd6, 3'd7};
    cycle_limit = 300000;
    read_status = 1'b1;

    say("host: register reset values");
    expect_reg(R_ID, ID_VALUE, "ID");
    expect_reg(R_CONTROL, 32'd1, "CONTROL");
    expect_reg(R_STATUS, 32'h7, "STATUS");
    for (logic [15:0] a = R_ENTRY_COUNT; a <= R_SLOT_STARVED; a++) expect_reg(a, 32'd0, $sformatf("register %04h", a));
    expect_reg(R_ERR_INJECT, 32'd0, "ERR_INJECT");
    for (int j = 0; j < 4; j += 3)
      expect_reg(R_JRN_WINDOW + 16'(1024 * 3 + 4 * 200 + j), 32'd0, "journal record slot after initialization");
    for (int i = 0; i < 8; i++) begin
      expect_reg(R_JRN_HEAD + 16'(4 * i), 32'd0, "JRN_HEAD");
      if (i == 0 || i == 7) begin
        expect_reg(R_JRN_TAIL + 16'(4 * i), 32'd0, "JRN_TAIL");
        expect_reg(R_JRN_DROPS + 16'(4 * i), 32'd0, "JRN_DROPS");
        expect_reg(R_JRN_FLAG + 16'(4 * i), 32'd0, "JRN_FLAG");
      end
    end
    foreach (unused_addr[i]) begin
      rp_access(1'b0, unused_addr[i], '0, data, err, aborted);
      check(data == 0 && !err, $sformatf("unused address %04h reads %08h err %0d", unused_addr[i], data, err));
    end

    say("host: writable fields, read-only and unused addresses");
    wr(R_ID, 32'h0);
    wr(R_ENTRY_COUNT, 32'h55);
    wr(R_SEED, 32'h1234);
    wr(16'h1234, 32'hFFFF_FFFF);
    expect_reg(R_ID, ID_VALUE, "ID after a write");
    expect_reg(R_ENTRY_COUNT, 32'd0, "ENTRY_COUNT after a write");
    expect_reg(R_SEED, seed0[31:0], "SEED_LO[0] after a write");
    expect_reg(16'h1234, 32'd0, "unused address after a write");
    wr(R_CMD_KEY_LO, 32'hDEAD_BEEF);
    wr(R_CMD_KEY_HI, 32'hFFFF_FFFF);
    wr(R_CMD_DATA, 32'hFFFF_FFFF);
    wr(R_CMD_WHERE, 32'hFFFF_FFFF);
    wr(R_ERR_INJECT, inject_word(0, 1, 9, 5));
    expect_reg(R_CMD_KEY_LO, 32'hDEAD_BEEF, "CMD_KEY_LO");
    expect_reg(R_CMD_KEY_HI, 32'h0FFF_FFFF, "CMD_KEY_HI");
    expect_reg(R_CMD_DATA, 32'h0001_FFFF, "CMD_DATA");
    expect_reg(R_CMD_WHERE, 32'h0000_3FFF, "CMD_WHERE");
    expect_reg(R_ERR_INJECT, inject_word(0, 1, 9, 5), "ERR_INJECT");
    wr(R_ERR_INJECT, 32'd0);
    foreach (cmd_cached[i]) cmd_cached[i] = 1'b0;
    wr(R_CONTROL, 32'hFFFF_FFFF);
    expect_reg(R_CONTROL, 32'd1, "CONTROL after writing all ones");
    // Each JRN_TAIL read back once with other data on rp_wdata, which a read
    // must not write
    for (int i = 0; i < 8; i++) begin
      logic [15:0] value = 16'h2345 + 16'(i);
      wr(R_JRN_TAIL + 16'(4 * i), {16'h0001, value});
      rp_access(1'b0, R_JRN_TAIL + 16'(4 * i), 32'h0000_5A5A, data, err, aborted);
      check(data == {16'd0, value} && !err, $sformatf("JRN_TAIL[%0d] reads %08h after writing %04h", i, data, value));
      expect_reg(R_JRN_TAIL + 16'(4 * i), {16'd0, value}, $sformatf("JRN_TAIL[%0d] read again", i));
      wr(R_JRN_TAIL + 16'(4 * i), 32'd0);
      expect_reg(R_JRN_TAIL + 16'(4 * i), 32'd0, $sformatf("JRN_TAIL[%0d] after writing 0", i));
    end

    say("host: INSERT, UPDATE, DELETE, READ_SLOT and READ_STASH outcomes");
    pool.delete();
    lane_load = 2;
    absent_pct = 20;
    k1 = new_key();
    k2 = new_key();
    pool.push_back(k1);
    pool.push_back(k2);
    check(pm_insert(k1, w, b, slot), "bench: host placement");
    host_change(OP_INSERT, k1, 14'd100, 2'd1, 1'b0, status);
    expect_slot(w, b, slot, k1, "host INSERT");
    host_change(OP_INSERT, k1, 14'd100, 2'd1, 1'b0, status);
    host_change(OP_INSERT, k1, 14'd101, 2'd1, 1'b0, status);
    host_change(OP_UPDATE, k2, 14'd7, 2'd0, 1'b0, status);
    host_change(OP_UPDATE, k1, 14'd102, 2'd2, 1'b0, status);
    host_change(OP_UPDATE, k1, 14'd102, 2'd2, 1'b0, status);
    host_change(OP_INSERT, k1, 14'd102, 2'd2, 1'b1, status);
    expect_slot(w, b, slot, k1, "host INSERT of the static flag");
    read_counter(R_UPDATES, updates0);
    learn(k1, 14'd555, 2'd0);
    settle();
    expect_reg(R_UPDATES, 32'(updates0), "UPDATES after a learn for a static entry");
    expect_slot(w, b, slot, k1, "static entry after a learn");
    host_change(OP_INSERT, k1, 14'd103, 2'd3, 1'b1, status);
    host_change(OP_UPDATE, k1, 14'd103, 2'd3, 1'b0, status);
    learn(k1, 14'd556, 2'd1);
    settle();
    expect_slot(w, b, slot, k1, "entry after the static flag was cleared and a learn");
    host_change(OP_DELETE, k1, '0, '0, 1'b0, status);
    host_change(OP_DELETE, k1, '0, '0, 1'b0, status);
    pm_valid[w][b][slot] = 1'b0;
    expect_empty_slot(w, b, slot, "slot after DELETE");
    read_stash(0, s);
    check(!s.valid, "READ_STASH of an empty stash entry reads valid");
    read_counter(R_SEQUENCE, seq0);
    foreach (bad_ops[i]) begin
      cmd_go(bad_ops[i], status);
      check(status == CS_BAD_OP, $sformatf("operation %0d: status %0d, expected BAD_OPERATION", bad_ops[i], status));
    end

    // CMD_STATUS holds the last outcome through reads and other writes
    expect_reg(R_CMD_STATUS, 32'(CS_BAD_OP), "CMD_STATUS read twice after a bad operation");
    cmd_go(OP_READ_STASH, status);
    check(status == CS_DONE, $sformatf("READ_STASH after a bad operation: status %0d", status));
    expect_reg(R_CMD_STATUS, 32'(CS_DONE), "CMD_STATUS read twice after READ_STASH");
    wr(R_CMD_DATA, 32'h0000_1234);
    cmd_cached[2] = 1'b0;
    expect_reg(R_CMD_STATUS, 32'(CS_DONE), "CMD_STATUS after a write of CMD_DATA");
    cmd_go(3'd6, status);
    wr(R_CMD_WHERE, 32'd1);
    cmd_cached[3] = 1'b0;
    expect_reg(R_CMD_STATUS, 32'(CS_BAD_OP), "CMD_STATUS after a bad operation and a write of CMD_WHERE");
    expect_reg(R_SEQUENCE, 32'(seq0), "SEQUENCE after bad operations");
    expect_counts(1, 6, 0, 0, 0, 1, 0);
    expect_reg(R_SEQUENCE, 32'd8, "SEQUENCE");

    // Journal of the commands above, in order
    jrn.delete();
    drain_journal(w);
    begin
      logic [2:0]  kinds[8]  = '{RT_INSERT, RT_UPDATE, RT_UPDATE, RT_UPDATE, RT_UPDATE, RT_UPDATE, RT_UPDATE, RT_DELETE};
      logic [13:0] dests[8]  = '{14'd100, 14'd101, 14'd102, 14'd102, 14'd103, 14'd103, 14'd556, 14'd556};
      bit          statics[8] = '{0, 0, 0, 1, 1, 0, 0, 0};
      check(jrn.size() == 8, $sformatf("%0d journal records for the host commands, expected 8", jrn.size()));
      foreach (jrn[i])
        if (i < 8)
          check(jrn[i].seq == i && jrn[i].kind == kinds[i] && jrn[i].key == k1 && jrn[i].way == 3'(w)
                && jrn[i].bucket == 10'(b) && jrn[i].slot == 1'(slot) && !jrn[i].stash
                && (kinds[i] == RT_DELETE || (jrn[i].dest == dests[i] && jrn[i].static_ == statics[i])),
                $sformatf("journal record %0d: %s", i, record_text(jrn[i])));
    end

    say("host: journal full, drops, flag and gap");
    lane_load = 0;
    drain_all();
    for (int i = 0; i < 8; i++) begin
      read_counter(R_JRN_HEAD + 16'(4 * i), head[i]);
      per_way[i] = 0;
    end
    read_counter(R_SEQUENCE, seq0);
    while (per_way[0] < 262) begin
      logic [59:0] k = new_key();
      check(pm_insert(k, w, b, slot), "bench: host placement");
      per_way[w]++;
      keys.push_back(k);
      learn(k, random_dest(), 2'($urandom));
    end
    settle();
    // Jobs may complete out of order, so only way 0 is known to overflow
    total = 0;
    for (int i = 0; i < 8; i++) begin
      longint now, drops;
      read_counter(R_JRN_HEAD + 16'(4 * i), now);
      read_counter(R_JRN_DROPS + 16'(4 * i), drops);
      total += 16'(now - head[i]) + drops;
      if (i == 0) begin
        check(16'(now - head[i]) == 256, $sformatf("JRN_HEAD[0] rose by %0d, the journal is not full", 16'(now - head[i])));
        check(drops > 0, "JRN_DROPS[0] is 0 after overfilling the journal");
        dropped = drops;
        expect_reg(R_JRN_FLAG, 32'd1, "JRN_FLAG[0]");
      end else
        check(drops == 0, $sformatf("JRN_DROPS[%0d] is %0d", i, drops));
    end
    check(total == keys.size(), $sformatf("%0d records written or dropped for %0d inserts", total, keys.size()));
    expect_reg(R_STATUS, 32'h0000_0100, "STATUS journal overflow flags", 32'h0000_FF00);
    wr(R_JRN_FLAG, 32'd0);
    expect_reg(R_JRN_FLAG, 32'd1, "JRN_FLAG[0] after writing 0");
    wr(R_JRN_FLAG, 32'd1);
    expect_reg(R_JRN_FLAG, 32'd0, "JRN_FLAG[0] after writing 1");
    expect_reg(R_STATUS, 32'h0, "STATUS journal overflow flags after clearing", 32'h0000_FF00);
    // The dropped records are way 0's newest: every number above the newest
    // record that way 0 kept and missing from the other ways is a drop
    begin
      bit          seen[int];
      int          missing = 0, read = 0;
      logic [31:0] head0, newest;
      for (int i = 1; i < 8; i++) drain_seqs(i, seen, read);
      rd(R_JRN_HEAD, head0);
      rd(R_JRN_WINDOW + 16'(4 * ((head0 - 1) % 256) + 3), newest);
      skip_journal(0);
      for (int q = int'(newest) + 1; q < int'(seq0) + keys.size(); q++)
        if (!seen.exists(q)) missing++;
      check(missing == dropped, $sformatf("%0d sequence numbers missing after record %0d, %0d records dropped",
                                          missing, newest, dropped));
      say($sformatf("host: %0d inserts, about %0d in way 0, %0d records dropped and seen as a gap",
                    keys.size(), per_way[0], missing));
    end
    expect_reg(R_INSERTS, 32'(1 + keys.size()), "INSERTS");
    pool = keys;
    lane_load = 1;
    sweep(keys);
    way_count_writes();
  endtask

  // WAY_COUNT is read-only: a write of the complement of each count is
  // acknowledged without error and changes nothing
  task way_count_writes();
    longint      counts[8], after[8];
    int          expected[8] = '{default: -1};
    logic [31:0] data;
    bit          err, aborted;
    say("host: writes to WAY_COUNT, and reads of 00A8 to 00BF");
    way_census("host", expected, counts);
    for (int w = 0; w < 8; w++) begin
      rp_access(1'b1, R_WAY_COUNT + 16'(w), ~32'(counts[w]), data, err, aborted);
      check(!err && !aborted, $sformatf("write to WAY_COUNT[%0d]: rp_err %0d, aborted %0d", w, err, aborted));
      expected[w] = int'(counts[w]);
    end
    way_census("host: after writes to WAY_COUNT", expected, after);
    for (logic [15:0] a = 16'h00A8; a <= 16'h00BF; a++) begin
      rp_access(1'b0, a, '0, data, err, aborted);
      check(data == 0 && !err, $sformatf("unused address %04h reads %08h err %0d", a, data, err));
    end
  endtask

endclass
