// ----------------------------------------------------------------------------
// fdb_engine_side.sv    Victim and stash side entries
// ----------------------------------------------------------------------------

module fdb_engine_side (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // changes made by the writes of one take
  input  logic [1:0]        place,
  input  logic              place_index,
  input  logic [1:0][59:0]  place_key,
  input  logic [1:0][16:0]  place_data,
  input  logic [1:0]        unvictim,
  input  logic [1:0]        park,
  input  logic [2:0]        park_victim,
  input  logic [1:0]        victim_index,
  input  logic [1:0]        unstash,
  input  logic [1:0]        update,
  input  logic [1:0][3:0]   index,
  input  logic [1:0][2:0]   way,
  input  logic [1:0][16:0]  new_data,

  input  logic              retry_set,
  input  logic              retry_clear,
  input  logic [3:0]        retry_clear_index,

  // key probe
  input  logic              probe_go,
  input  logic [59:0]       probe_key,
  input  logic [1:0]        probe_jid,
  output logic [1:0][3:0]   probe_done,
  output logic [3:0]        probe_victim,
  output logic [3:0]        probe_stash,
  output logic [3:0]        probe_index,
  output logic [16:0]       probe_data,
  output logic [2:0]        probe_way,

  // state
  output logic              victim_ok,
  output logic              stash_free_any,
  output logic [3:0]        stash_free_index,
  output logic              update_free,
  output logic [4:0]        stash_count,
  output logic              stash_full,

  output logic              retry_valid,
  output logic [5:0]        retry_copy,
  output logic [3:0]        retry_index,
  output logic              retry_wait,

  input  logic              read_host_next,
  input  logic [15:0]       read_host_hot,
  output logic              read_valid,
  output logic [59:0]       read_key,
  output logic [16:0]       read_data,
  output logic [2:0]        read_way,

  output logic [17:0]       side_valid,
  output logic [17:0][59:0] side_key,
  output logic [17:0][16:0] side_data,
  output logic [17:0][7:0]  side_from,
  output logic [17:0]       side_settled,
  output logic [17:0][7:0]  side_until,
  output logic [17:0]       side_until_valid
);

  // ==========================================================================
  // Stamp copies
  // ==========================================================================

  // The side entries keep their own copies of the engine's stamp, offset by
  // the constants that they compare with, so that no adder and no single
  // register sits in front of the 18 entries. All count from reset together
  // with the engine's stamp.
  logic [7:0]      stamp_now;
  logic [1:0][7:0] take_stamp;
  logic [7:0]      due_stamp;
  logic [1:0][7:0] settle_stamp;
  logic [1:0][7:0] release_stamp;
  logic [1:0][7:0] settle_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_now     <= 8'd0;
      take_stamp    <= {2{8'd2}};
      due_stamp     <= 8'd5;
      settle_stamp  <= {2{8'd223}};
      release_stamp <= {2{8'd240}};
      settle_early  <= {2{8'd224}};
    end else begin
      stamp_now <= stamp_now + 8'd1;
      due_stamp <= due_stamp + 8'd1;
      for (int r = 0; r < 2; r++) begin
        take_stamp[r]    <= take_stamp[r] + 8'd1;
        settle_stamp[r]  <= settle_stamp[r] + 8'd1;
        release_stamp[r] <= release_stamp[r] + 8'd1;
        settle_early[r]  <= settle_early[r] + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Changes of one take
  // ==========================================================================

  // The controls arrive in the cycle after the take and are decoded into a
  // register; the data are read a cycle later from the offers, which hold
  // them until then.
  logic [1:0]  do_place;
  logic        do_place_port;
  logic [1:0]  do_unvictim;
  logic [1:0]  do_leave;
  logic [15:0] do_park;
  logic [15:0][2:0] do_park_copy;
  logic [59:0] park_key;
  logic [16:0] park_data;
  logic [7:0]  park_from;
  logic        do_park_port;
  logic        do_park_victim;
  logic [15:0] do_unstash;
  logic [1:0][15:0] do_update_hot;
  logic        do_retry_set;
  logic [15:0] park_hot;

  for (genvar i = 0; i < 16; i++) begin : g_park_hot
    assign park_hot[i] = (park[0] && (index[0] == 4'(i))) || (park[1] && (index[1] == 4'(i)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      do_place     <= 2'b00;
      do_unvictim  <= 2'b00;
      do_leave     <= 2'b00;
      do_park      <= 16'd0;
      do_park_copy <= '0;
      do_unstash   <= 16'd0;
      do_retry_set <= 1'b0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        do_place[v]    <= (place != 2'b00) && (place_index == 1'(v));
        do_unvictim[v] <= (unvictim[0] && (victim_index[0] == 1'(v)))
                       || (unvictim[1] && (victim_index[1] == 1'(v)));
        do_leave[v]    <= (park[0] && (victim_index[0] == 1'(v)))
                       || (park[1] && (victim_index[1] == 1'(v)));
      end
      for (int i = 0; i < 16; i++) begin
        do_park[i]    <= park_hot[i];
        do_park_copy[i] <= {3{park_hot[i]}};
        do_unstash[i] <= (unstash[0] && (index[0] == 4'(i))) || (unstash[1] && (index[1] == 4'(i)));
      end
      do_retry_set <= retry_set;
    end
  end

  always_ff @(posedge clk) begin
    do_place_port  <= !place[0];
    do_park_port   <= !park[0];
    do_park_victim <= park_victim[2];
    // The parked victim's fields are copied with the controls: its entry
    // was placed by an earlier take and holds until the park. They are
    // selected by the parking offer's victim index, registered in copies as
    // the offers load, rather than by the take.
    for (int r = 0; r < 2; r++)
      park_key[r*30 +: 30] <= side_key[park_victim[r]][r*30 +: 30];
    park_data      <= side_data[park_victim[2]];
    park_from      <= side_from[park_victim[2]];
    for (int n = 0; n < 2; n++)
      for (int i = 0; i < 16; i++)
        do_update_hot[n][i] <= index[n] == 4'(i);
  end

  // ==========================================================================
  // Stash data updates
  // ==========================================================================

  // A stash copy changes when the lookups with SRAM edges before the update's
  // edge have passed their side compare and the later ones have not reached
  // it: in the cycle whose stamp is four after that edge.
  logic [1:0]        upd_valid;
  logic [1:0][15:0]  upd_hot;
  logic [1:0][16:0]  upd_data;
  logic [1:0][7:0]   upd_due;
  logic [1:0]        upd_apply;
  logic [1:0]        upd_due_now;

  for (genvar n = 0; n < 2; n++) begin : g_due
    assign upd_due_now[n] = upd_valid[n] && !upd_apply[n] && (stamp_now == upd_due[n]);
  end

  // the arriving updates again, in copies for the loads below
  logic [1:0][3:0] do_update_load;
  logic [1:0]      update_clk;
  logic [1:0]      below_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      do_update_load <= '0;
    else
      for (int n = 0; n < 2; n++)
        do_update_load[n] <= {4{update[n]}};
  end

  for (genvar n = 0; n < 2; n++) begin : g_upd
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upd_valid[n] <= 1'b0;
        upd_apply[n] <= 1'b0;
      end else begin
        if (do_update_load[n][3])
          upd_valid[n] <= 1'b1;
        else if (upd_apply[n])
          upd_valid[n] <= 1'b0;
        upd_apply[n] <= upd_due_now[n];
      end
    end

    fdb_clock_gate u_gate_update (
      .clk         (clk),
      .enable      (do_update_load[n][0]),
      .test_enable (scan_en),
      .gated_clk   (update_clk[n])
    );

    fdb_clock_gate u_gate_below (
      .clk         (clk),
      .enable      (do_update_load[n][2]),
      .test_enable (scan_en),
      .gated_clk   (below_clk[n])
    );

    logic [15:0] hot_q;
    logic [7:0]  due_q;
    logic [16:0] data_q;

    // registered one cycle ahead, so the due stamp is kept one less
    always_ff @(posedge update_clk[n]) begin
      if (do_update_load[n][0]) begin
        hot_q <= do_update_hot[n];
        due_q <= due_stamp;
      end
      if (do_update_load[n][1])
        data_q <= new_data[n];
    end

    assign upd_hot[n]  = hot_q;
    assign upd_due[n]  = due_q;
    assign upd_data[n] = data_q;
  end

  // No update pending or arriving, registered from the next values and a
  // copy of the arriving flags.
  logic [1:0] do_update_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      do_update_copy <= 2'b00;
      update_free    <= 1'b1;
    end else begin
      do_update_copy <= update;
      update_free    <= (update == 2'b00)
                     && ((do_update_copy | (upd_valid & ~upd_apply)) == 2'b00);
    end
  end

  // Each stash entry's data is loaded from registered selects, a park ahead
  // of an update, in one copy per half of the field.
  logic [15:0][1:0] put_park;
  logic [15:0][1:0] put_upd0;
  logic [15:0][1:0] put_upd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_park <= '0;
      put_upd0 <= '0;
      put_upd1 <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        put_park[i] <= {2{park_hot[i]}};
        put_upd0[i] <= {2{!park_hot[i] && upd_due_now[0] && upd_hot[0][i]}};
        put_upd1[i] <= {2{!park_hot[i] && !(upd_due_now[0] && upd_hot[0][i])
                          && upd_due_now[1] && upd_hot[1][i]}};
      end
    end
  end

  // pending update of each entry, as upd_valid and upd_hot together
  logic [1:0][15:0] upd_pend;
  logic [1:0][15:0] upd_below;

  always_ff @(posedge clk) begin
    if (!rst_n)
      upd_pend <= '0;
    else
      for (int n = 0; n < 2; n++)
        if (do_update_load[n][2])
          upd_pend[n] <= do_update_hot[n];
        else if (upd_apply[n])
          upd_pend[n] <= 16'd0;
  end

  // the entries below each pending update, for the probe's lowest match
  for (genvar n = 0; n < 2; n++) begin : g_below
    logic [15:0] below_q;

    always_ff @(posedge below_clk[n]) begin
      if (do_update_load[n][2])
        for (int i = 0; i < 16; i++)
          below_q[i] <= (do_update_hot[n] >> (i + 1)) != 16'd0;
    end

    assign upd_below[n] = below_q;
  end

  // Stash data with a pending update already applied, read through a
  // one-hot select: the pending flags pick the update's data once, after
  // the entries' data have been selected.
  function automatic logic [16:0] stash_pick(input logic [15:0] hot,
                                             input logic [1:0][15:0] pend,
                                             input logic [1:0][16:0] new_value,
                                             input logic [15:0][16:0] value);
    logic [16:0] result;
    logic [1:0]  from_update;
    result      = '0;
    from_update = 2'b00;
    for (int i = 0; i < 16; i++) begin
      from_update[0] = from_update[0] | (hot[i] && pend[0][i]);
      from_update[1] = from_update[1] | (hot[i] && !pend[0][i] && pend[1][i]);
      result = result | ({17{hot[i] && !pend[0][i] && !pend[1][i]}} & value[i]);
    end
    return result | ({17{from_update[0]}} & new_value[0]) | ({17{from_update[1]}} & new_value[1]);
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [17:0]      parked;
  logic [17:0]      release_now;
  logic [17:0]      settle_now;
  logic [15:0]      retry_flag;
  logic [15:0][2:0] stash_way;

  // An entry settles when its placing write turns 33 cycles old and is freed
  // when its removing write turns 16. Each entry is placed and removed with
  // the stamp two cycles ahead and holds until then, so the first cycle of
  // each age is enough: settled is kept, and a freed entry is invalid.
  // The victims' settle compare is registered against a stamp one cycle
  // younger, since a park copies it into a stash entry; a placed victim is
  // two cycles from its own stamp, so the compare of the old one is dropped.
  logic [1:0] settle_due;

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_due <= 2'b00;
    else
      for (int v = 0; v < 2; v++)
        settle_due[v] <= !do_place[v] && (side_from[v] == settle_early[v]);
  end

  for (genvar e = 0; e < 18; e++) begin : g_entry
    localparam int R = e / 9;

    assign parked[e]      = side_valid[e] && !side_until_valid[e];
    if (e < 2) begin : g_victim_settle
      assign settle_now[e] = side_valid[e] && settle_due[e];
    end else begin : g_stash_settle
      assign settle_now[e] = side_valid[e] && (side_from[e] == settle_stamp[R]);
    end
    assign release_now[e] = side_valid[e] && side_until_valid[e]
                         && (side_until[e] == release_stamp[R]);
  end

  // victim entries 0 and 1
  for (genvar v = 0; v < 2; v++) begin : g_victim
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_valid[v]       <= 1'b0;
        side_until_valid[v] <= 1'b0;
        side_settled[v]     <= 1'b0;
      end else if (do_place[v]) begin
        side_valid[v]       <= 1'b1;
        side_until_valid[v] <= 1'b0;
        side_settled[v]     <= 1'b0;
      end else if (do_leave[v] || release_now[v]) begin
        side_valid[v]       <= 1'b0;
        side_until_valid[v] <= 1'b0;
      end else begin
        if (do_unvictim[v])
          side_until_valid[v] <= 1'b1;
        if (settle_now[v])
          side_settled[v] <= 1'b1;
      end
    end

    logic place_clk;
    logic until_clk;

    fdb_clock_gate u_gate_place (
      .clk         (clk),
      .enable      (do_place[v]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    fdb_clock_gate u_gate_until (
      .clk         (clk),
      .enable      (do_unvictim[v]),
      .test_enable (scan_en),
      .gated_clk   (until_clk)
    );

    logic [59:0] key_q;
    logic [16:0] data_q;
    logic [7:0]  from_q;
    logic [7:0]  until_q;

    always_ff @(posedge place_clk) begin
      if (do_place[v]) begin
        key_q  <= place_key[do_place_port];
        data_q <= place_data[do_place_port];
        from_q <= take_stamp[0];
      end
    end

    always_ff @(posedge until_clk) begin
      if (do_unvictim[v])
        until_q <= take_stamp[0];
    end

    assign side_key[v]   = key_q;
    assign side_data[v]  = data_q;
    assign side_from[v]  = from_q;
    assign side_until[v] = until_q;
  end

  // stash entries 2 to 17
  for (genvar i = 0; i < 16; i++) begin : g_stash
    localparam int E = i + 2;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_valid[E]       <= 1'b0;
        side_until_valid[E] <= 1'b0;
        side_settled[E]     <= 1'b0;
        retry_flag[i]       <= 1'b0;
      end else if (do_park[i]) begin
        side_valid[E]       <= 1'b1;
        side_until_valid[E] <= 1'b0;
        side_settled[E]     <= side_settled[5'(do_park_victim)] || settle_now[5'(do_park_victim)];
        retry_flag[i]       <= 1'b0;
      end else if (release_now[E]) begin
        side_valid[E]       <= 1'b0;
        side_until_valid[E] <= 1'b0;
        retry_flag[i]       <= 1'b0;
      end else begin
        if (do_unstash[i])
          side_until_valid[E] <= 1'b1;
        if (settle_now[E])
          side_settled[E] <= 1'b1;
        if (do_retry_set && parked[E])
          retry_flag[i] <= 1'b1;
        else if (retry_clear && (retry_clear_index == 4'(i)))
          retry_flag[i] <= 1'b0;
      end
    end

    logic park_clk;
    logic data_clk;
    logic until_clk;

    // The copies of each load flag are equal, so copy 0 opens the gate for
    // every field that the copies load.
    fdb_clock_gate u_gate_park (
      .clk         (clk),
      .enable      (do_park_copy[i][0]),
      .test_enable (scan_en),
      .gated_clk   (park_clk)
    );

    fdb_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (put_park[i][0] || put_upd0[i][0] || put_upd1[i][0]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    fdb_clock_gate u_gate_until (
      .clk         (clk),
      .enable      (do_unstash[i]),
      .test_enable (scan_en),
      .gated_clk   (until_clk)
    );

    logic [59:0] key_q;
    logic [7:0]  from_q;
    logic [2:0]  way_q;
    logic [16:0] data_q;
    logic [7:0]  until_q;

    always_ff @(posedge park_clk) begin
      for (int r = 0; r < 2; r++)
        if (do_park_copy[i][r])
          key_q[r*30 +: 30] <= park_key[r*30 +: 30];
      if (do_park_copy[i][2]) begin
        from_q <= park_from;
        way_q  <= way[do_park_port];
      end
    end

    always_ff @(posedge data_clk) begin
      if (put_park[i][0])
        data_q[8:0] <= park_data[8:0];
      else if (put_upd0[i][0])
        data_q[8:0] <= upd_data[0][8:0];
      else if (put_upd1[i][0])
        data_q[8:0] <= upd_data[1][8:0];
      if (put_park[i][1])
        data_q[16:9] <= park_data[16:9];
      else if (put_upd0[i][1])
        data_q[16:9] <= upd_data[0][16:9];
      else if (put_upd1[i][1])
        data_q[16:9] <= upd_data[1][16:9];
    end

    always_ff @(posedge until_clk) begin
      if (do_unstash[i])
        until_q <= take_stamp[E / 9];
    end

    assign side_key[E]   = key_q;
    assign side_from[E]  = from_q;
    assign stash_way[i]  = way_q;
    assign side_data[E]  = data_q;
    assign side_until[E] = until_q;
  end

  // ==========================================================================
  // Free places and counts
  // ==========================================================================

  // The free places are registered from the entries' next valids, so that
  // the write requests that wait for them read registers.
  logic [17:0] valid_next;

  for (genvar e = 0; e < 18; e++) begin : g_valid_next
    if (e < 2) begin : g_victim_next
      assign valid_next[e] = do_place[e] || (side_valid[e] && !do_leave[e] && !release_now[e]);
    end else begin : g_stash_next
      assign valid_next[e] = do_park[e - 2] || (side_valid[e] && !release_now[e]);
    end
  end

  // the victim entry that the next placement takes is free
  logic place_index_next;

  assign place_index_next = (place != 2'b00) ? !place_index : place_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_ok      <= 1'b1;
      stash_free_any <= 1'b1;
    end else begin
      victim_ok      <= place_index_next ? !valid_next[1] : !valid_next[0];
      stash_free_any <= valid_next[17:2] != 16'hFFFF;
    end
  end

  always_comb begin
    stash_free_index = 4'd0;
    for (int i = 15; i >= 0; i--)
      if (!side_valid[i + 2])
        stash_free_index = 4'(i);
  end

  logic [1:0] count_up;
  logic [1:0] count_down;

  // the count runs a cycle ahead of the entries, as the stash-full check needs
  assign count_up   = {1'b0, park[0]} + {1'b0, park[1]};
  assign count_down = {1'b0, unstash[0]} + {1'b0, unstash[1]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      stash_count <= 5'd0;
    else
      stash_count <= stash_count + 5'(count_up) - 5'(count_down);
  end

  assign stash_full = stash_count[4];

  // ==========================================================================
  // Retry pick
  // ==========================================================================

  logic [15:0] retry_ready;
  logic [3:0]  retry_next;

  assign retry_ready = retry_flag & parked[17:2];
  assign retry_wait  = (retry_ready != 16'd0) || do_retry_set;

  always_comb begin
    retry_next = 4'd0;
    for (int i = 15; i >= 0; i--)
      if (retry_ready[i])
        retry_next = 4'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_copy  <= 6'd0;
      retry_index <= 4'd0;
    end else begin
      retry_valid <= (retry_ready != 16'd0) && !retry_clear && !do_retry_set;
      retry_copy  <= {6{(retry_ready != 16'd0) && !retry_clear && !do_retry_set}};
      retry_index <= retry_next;
    end
  end

  // The read select, the host's index while a stash read is pending and
  // else the retry's, is registered one-hot from the next values, in copies
  // for the key halves and the rest.
  logic [2:0][15:0] read_sel;
  logic [15:0]      retry_hot;

  always_comb begin
    retry_hot = '0;
    retry_hot[retry_next] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_sel <= {3{16'd1}};
    else
      read_sel <= {3{read_host_next ? read_host_hot : retry_hot}};
  end


  // ==========================================================================
  // Stash read, for the host and for a retry
  // ==========================================================================

  logic [2:0][15:0] read_hot;
  logic [15:0][16:0] stash_value;

  for (genvar i = 0; i < 16; i++) begin : g_stash_value
    assign stash_value[i] = side_data[i + 2];
  end

  always_comb begin
    for (int r = 0; r < 3; r++)
      read_hot[r] = read_sel[r] & parked[17:2];
    read_valid = read_hot[2] != 16'd0;
    read_key   = '0;
    read_way   = '0;
    for (int i = 0; i < 16; i++) begin
      read_key[29:0]  = read_key[29:0]  | ({30{read_hot[0][i]}} & side_key[i + 2][29:0]);
      read_key[59:30] = read_key[59:30] | ({30{read_hot[1][i]}} & side_key[i + 2][59:30]);
      read_way        = read_way        | ({3{read_sel[2][i]}} & stash_way[i]);
    end
  end

  assign read_data = stash_pick(read_hot[2], upd_pend, upd_data, stash_value);

  // ==========================================================================
  // Key probe
  // ==========================================================================

  logic        probe_go_q;
  logic [1:0]  probe_jid_q;
  logic [2:0][59:0] probe_key_q;
  logic        match_go;
  logic [1:0]  match_jid;
  logic [17:0] match;
  logic [15:0] match_first;
  logic [3:0]  match_index;

  // The probe's end is given one-hot by job, in two copies, and its
  // outcome once per job.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_go_q <= 1'b0;
      match_go   <= 1'b0;
      probe_done <= '0;
    end else begin
      probe_go_q <= probe_go;
      match_go   <= probe_go_q;
      for (int c = 0; c < 4; c++) begin
        probe_done[0][c] <= match_go && (match_jid == 2'(c));
        probe_done[1][c] <= match_go && (match_jid == 2'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    probe_jid_q <= probe_jid;
    probe_key_q <= {3{probe_key}};
    match_jid   <= probe_jid_q;
    for (int e = 0; e < 18; e++)
      match[e] <= parked[e] && (side_key[e] == probe_key_q[e / 6]);
  end

  // lowest matching stash entry, one-hot
  for (genvar i = 0; i < 16; i++) begin : g_first
    if (i == 0) begin : g_low
      assign match_first[i] = match[2];
    end else begin : g_above
      assign match_first[i] = match[i + 2] && (match[i + 1:2] == '0);
    end
  end

  always_comb begin
    match_index = '0;
    for (int i = 0; i < 16; i++)
      match_index = match_index | ({4{match_first[i]}} & 4'(i));
  end

  // The probe's data, as stash_pick gives it for the lowest match, with the
  // pending updates found from the matches directly: an update applies when
  // its entry matches and no entry below it does.
  logic [16:0] probe_value;
  logic [1:0]  probe_upd;
  logic [16:0] probe_plain;

  always_comb begin
    probe_plain = '0;
    for (int n = 0; n < 2; n++)
      probe_upd[n] = ((match[17:2] & upd_pend[n]) != 16'd0) && ((match[17:2] & upd_below[n]) == 16'd0);
    for (int i = 0; i < 16; i++)
      probe_plain = probe_plain
                  | ({17{match_first[i] && !upd_pend[0][i] && !upd_pend[1][i]}} & stash_value[i]);
    probe_value = probe_plain | ({17{probe_upd[0]}} & upd_data[0])
                | ({17{probe_upd[1] && !probe_upd[0]}} & upd_data[1]);
  end

  logic [2:0] match_way;

  always_comb begin
    match_way = '0;
    for (int i = 0; i < 16; i++)
      match_way = match_way | ({3{match_first[i]}} & stash_way[i]);
  end

  always_ff @(posedge clk) begin
    probe_victim   <= {4{match[1:0] != 2'b00}};
    probe_stash    <= {4{match[17:2] != 16'd0}};
    probe_index    <= match_index;
    probe_data     <= probe_value;
    probe_way      <= match_way;
  end

endmodule
