// ----------------------------------------------------------------------------
// fdb_frontend.sv    Lookup inputs, slot multiplexer and learn queue
// ----------------------------------------------------------------------------

module fdb_frontend
  import fdb_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,

  input  logic         sa_valid,
  input  logic [59:0]  sa_key,
  input  logic         da_valid,
  input  logic [59:0]  da_key,

  input  logic         learn_valid,
  input  logic [59:0]  learn_key,
  input  logic [13:0]  learn_dest,
  input  logic [1:0]   learn_attr,
  output logic         learn_ready,

  input  logic [7:0]   way_init_done,
  output logic         init_done,
  input  logic         learn_enable,

  input  read_offer_t  offer_rd0,
  input  logic         rd1_valid,
  input  lane_cmd_t    rd1_cmd,
  input  logic         wr_valid,
  input  write_offer_t offer_w0,
  input  write_offer_t offer_w1,
  output logic         take_wr,
  output logic         take_rd0,
  output logic         take_rd0_lane,
  output logic         take_rd1,

  input  logic [7:0]   stamp,
  output slot_cmd_t    in_cmd,
  output logic [7:0]   in_stamp,
  output logic [1:0]   in_look,
  output logic [119:0] in_key,

  output logic         lq_valid,
  output logic [59:0]  lq_key,
  output logic [13:0]  lq_dest,
  output logic [1:0]   lq_attr,
  input  logic         lq_pop,

  output logic         ev_learn_discard,
  output logic         ev_slot_starved
);

  // ==========================================================================
  // Initialization
  // ==========================================================================

  // Two stages because the ways' flags come from across the die.
  logic init_meet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_meet <= 1'b0;
      init_done <= 1'b0;
    end else begin
      init_meet <= &way_init_done;
      init_done <= init_meet;
    end
  end

  // ==========================================================================
  // Take logic
  // ==========================================================================

  // Takes and IN source flags for one pair of lane states
  typedef struct packed {
    logic look_s;
    logic look_d;
    logic wr;
    logic rd0;
    logic rd0_on_d;
    logic rd1;
    logic s_key_rd0;
    logic s_op_rd0;
    logic d_key_rd1;
    logic d_rec_rd1;
  } take_t;

  function automatic take_t take_for(logic look_s, logic look_d, logic wr_offer,
                                     logic rd0_offer, logic rd0_dual, logic rd0_source,
                                     logic rd1_offer);
    take_t t;
    logic  both_idle;
    logic  rd0_ok;
    both_idle = !look_s && !look_d;
    t.look_s  = look_s;
    t.look_d  = look_d;
    t.wr      = wr_offer && both_idle;

    // A scrub needs both lanes and yields to writes. A slot read must read
    // the source replica, so it waits for lane s.
    rd0_ok     = rd0_dual   ? (both_idle && !wr_offer)
               : rd0_source ? (!look_s && !t.wr)
               :              ((!look_s || !look_d) && !t.wr);
    t.rd0      = rd0_offer && rd0_ok;
    t.rd0_on_d = t.rd0 && (rd0_dual || look_s);
    t.rd1      = rd1_offer && !look_d && !t.wr && !t.rd0_on_d;

    t.s_key_rd0 = !look_s && !t.wr;
    t.s_op_rd0  = !look_s && t.rd0;
    t.d_key_rd1 = !look_d && !t.wr && !t.rd0_on_d;
    t.d_rec_rd1 = !t.wr && !t.rd0_on_d;
    return t;
  endfunction

  // The four cases are worked out from registers alone, and the port valids
  // only pick one of them.
  take_t [3:0] take_case;
  take_t       take;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      take_case[c] = take_for(c[0] && init_done, c[1] && init_done,
                              rst_n && wr_valid, rst_n && offer_rd0.valid,
                              offer_rd0.dual, offer_rd0.cmd.op == OP_DIRECT,
                              rst_n && rd1_valid);
    end
  end

  always_comb begin
    take = '0;
    for (int c = 0; c < 4; c++) begin
      if ((sa_valid == c[0]) && (da_valid == c[1]))
        take = take | take_case[c];
    end
  end

  assign take_wr       = take.wr;
  assign take_rd0      = take.rd0;
  assign take_rd0_lane = take.look_s;
  assign take_rd1      = take.rd1;

  // ==========================================================================
  // IN register
  // ==========================================================================

  // The port valids reach only the take logic above. IN holds the raw port
  // keys, a copy of every offer and one-hot source flags per field, and the
  // slot multiplexer works from them in the cycle before BC. The key flags
  // are kept twice, one copy per half key, to bound their fan-out.
  logic [1:0]   s_key_sa;
  logic [1:0]   s_key_w0;
  logic [1:0]   s_key_rd0;
  logic         s_rec_w0;
  logic         s_rec_rd0;
  logic         s_op_look;
  logic         s_op_rd0;
  logic [1:0]   d_key_da;
  logic [1:0]   d_key_w1;
  logic [1:0]   d_key_rd0;
  logic [1:0]   d_key_rd1;
  logic         d_rec_w1;
  logic         d_rec_rd0;
  logic         d_rec_rd1;
  logic         d_job_rd0;
  logic         d_job_rd1;
  logic         d_op_look;
  logic         d_op_rd0;
  logic         d_op_rd1;
  logic         sel_wr;
  logic         sel_look_s;
  logic         sel_look_d;
  logic [59:0]  sa_key_q;
  logic [59:0]  da_key_q;
  lane_cmd_t    rd0_q;
  lane_cmd_t    rd1_q;
  write_offer_t w0_q;
  write_offer_t w1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_key_sa   <= '0;
      s_key_w0   <= '0;
      s_key_rd0  <= '0;
      s_rec_w0   <= 1'b0;
      s_rec_rd0  <= 1'b0;
      s_op_look  <= 1'b0;
      s_op_rd0   <= 1'b0;
      d_key_da   <= '0;
      d_key_w1   <= '0;
      d_key_rd0  <= '0;
      d_key_rd1  <= '0;
      d_rec_w1   <= 1'b0;
      d_rec_rd0  <= 1'b0;
      d_rec_rd1  <= 1'b0;
      d_job_rd0  <= 1'b0;
      d_job_rd1  <= 1'b0;
      d_op_look  <= 1'b0;
      d_op_rd0   <= 1'b0;
      d_op_rd1   <= 1'b0;
      sel_wr     <= 1'b0;
      sel_look_s <= 1'b0;
      sel_look_d <= 1'b0;
    end else begin
      // Each flag follows from the invariants of the takes: a write take
      // leaves both lanes idle, and rd0 on lane d excludes a lookup there.
      s_key_sa   <= {2{take.look_s}};
      s_key_w0   <= {2{take.wr}};
      s_key_rd0  <= {2{take.s_key_rd0}};
      s_rec_w0   <= take.wr;
      s_rec_rd0  <= !take.wr;
      s_op_look  <= take.look_s;
      s_op_rd0   <= take.s_op_rd0;

      d_key_da   <= {2{take.look_d}};
      d_key_w1   <= {2{take.wr}};
      d_key_rd0  <= {2{take.rd0_on_d}};
      d_key_rd1  <= {2{take.d_key_rd1}};
      d_rec_w1   <= take.wr;
      d_rec_rd0  <= take.rd0_on_d;
      d_rec_rd1  <= take.d_rec_rd1;
      d_job_rd0  <= take.rd0_on_d;
      d_job_rd1  <= !take.rd0_on_d;
      d_op_look  <= take.look_d;
      d_op_rd0   <= take.rd0_on_d;
      d_op_rd1   <= take.rd1;

      sel_wr     <= take.wr;
      sel_look_s <= take.look_s;
      sel_look_d <= take.look_d;
    end
  end

  always_ff @(posedge clk) begin
    sa_key_q <= sa_key;
    da_key_q <= da_key;
    rd0_q    <= offer_rd0.cmd;
    rd1_q    <= rd1_cmd;
    w0_q     <= offer_w0;
    w1_q     <= offer_w1;
    in_stamp <= stamp + 8'd4;
  end

  // ==========================================================================
  // Slot multiplexer
  // ==========================================================================

  always_comb begin
    // lane s
    in_cmd.s.op    = ({2{s_op_look}} & OP_LOOKUP) | ({2{s_op_rd0}} & rd0_q.op);
    for (int h = 0; h < 2; h++) begin
      in_cmd.s.key[30*h +: 30] = ({30{s_key_sa[h]}}  & sa_key_q[30*h +: 30])
                               | ({30{s_key_w0[h]}}  & w0_q.key[30*h +: 30])
                               | ({30{s_key_rd0[h]}} & rd0_q.key[30*h +: 30]);
    end
    in_cmd.s.jid   = rd0_q.jid;
    in_cmd.s.data  = ({17{s_rec_w0}} & w0_q.data)  | ({17{s_rec_rd0}} & rd0_q.data);
    in_cmd.s.cand  = rd0_q.cand;
    in_cmd.s.where = ({13{s_rec_w0}} & w0_q.where) | ({13{s_rec_rd0}} & rd0_q.where);

    // lane d
    in_cmd.d.op    = ({2{d_op_look}} & OP_LOOKUP) | ({2{d_op_rd0}} & rd0_q.op) | ({2{d_op_rd1}} & rd1_q.op);
    for (int h = 0; h < 2; h++) begin
      in_cmd.d.key[30*h +: 30] = ({30{d_key_da[h]}}  & da_key_q[30*h +: 30])
                               | ({30{d_key_w1[h]}}  & w1_q.key[30*h +: 30])
                               | ({30{d_key_rd0[h]}} & rd0_q.key[30*h +: 30])
                               | ({30{d_key_rd1[h]}} & rd1_q.key[30*h +: 30]);
    end
    in_cmd.d.jid   = ({2{d_job_rd0}} & rd0_q.jid)   | ({2{d_job_rd1}} & rd1_q.jid);
    in_cmd.d.data  = ({17{d_rec_w1}} & w1_q.data)   | ({17{d_rec_rd0}} & rd0_q.data)
                   | ({17{d_rec_rd1}} & rd1_q.data);
    in_cmd.d.cand  = ({4{d_job_rd0}} & rd0_q.cand)  | ({4{d_job_rd1}} & rd1_q.cand);
    in_cmd.d.where = ({13{d_rec_w1}} & w1_q.where)  | ({13{d_rec_rd0}} & rd0_q.where)
                   | ({13{d_rec_rd1}} & rd1_q.where);

    // writes
    in_cmd.w0       = w0_q.cmd;
    in_cmd.w0.valid = sel_wr && w0_q.cmd.valid;
    in_cmd.w1       = w1_q.cmd;
    in_cmd.w1.valid = sel_wr && w1_q.cmd.valid;
  end

  // lookups for the merge, straight from IN
  assign in_look = {sel_look_d, sel_look_s};
  assign in_key  = {da_key_q, sa_key_q};

  // ==========================================================================
  // Write slot starvation
  // ==========================================================================

  logic [2:0] busy_run;
  logic       port_busy;

  assign port_busy = sa_valid || da_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_run        <= 3'd0;
      ev_slot_starved <= 1'b0;
    end else begin
      ev_slot_starved <= port_busy && (busy_run == 3'd7);
      if (!port_busy)
        busy_run <= 3'd0;
      else if (busy_run != 3'd7)
        busy_run <= busy_run + 3'd1;
    end
  end

  // ==========================================================================
  // Learn queue
  // ==========================================================================

  logic [75:0] queue [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [2:0]  count_push;
  logic [2:0]  count_hold;
  logic [2:0]  count_next;
  logic        ready_push;
  logic        ready_hold;
  logic        ready_q;
  logic        accept;
  logic        push;
  logic        pop;

  // Accepted events are dropped, not queued, while learning is disabled.
  assign accept = learn_valid && learn_ready;
  assign push   = accept && learn_enable;
  assign pop    = lq_pop && lq_valid;

  // Both outcomes of a push are worked out from registers, and the port's
  // valid only picks one, because it arrives late in the cycle.
  assign count_push = pop ? count : count + 3'd1;
  assign count_hold = pop ? count - 3'd1 : count;
  assign ready_push = (count_push != 3'd4) && init_done;
  assign ready_hold = (count_hold != 3'd4) && init_done;
  assign count_next = push ? count_push : count_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head             <= 2'd0;
      tail             <= 2'd0;
      count            <= 3'd0;
      ready_q          <= 1'b0;
      ev_learn_discard <= 1'b0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count            <= count_next;
      ready_q          <= push ? ready_push : ready_hold;
      ev_learn_discard <= accept && !learn_enable;
    end
  end

  // The free slot at the tail is written in every cycle with room, so that
  // learn_valid reaches only the pointers and not the 304 write enables.
  always_ff @(posedge clk) begin
    if (ready_q)
      queue[tail] <= {learn_key, learn_dest, learn_attr};
  end

  // The registered ready is masked at once when the core reset asserts, by a
  // reset copy of its own beside the port.
  assign learn_ready = ready_q && ready_rst_n;

  assign lq_valid = count != 3'd0;
  assign {lq_key, lq_dest, lq_attr} = queue[head];

endmodule
