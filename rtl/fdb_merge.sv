// ----------------------------------------------------------------------------
// fdb_merge.sv    Eight-way hit merge with victim and stash
// ----------------------------------------------------------------------------

module fdb_merge
  import fdb_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0][3:0]           result_rst_n,

  input  logic [1:0]                in_look,
  input  logic [1:0][59:0]          in_key,
  input  logic [7:0]                in_stamp,

  input  way_sum_t [WAYS-1:0]       rt_sum,
  input  entry_bus_t                rt_bus,
  output way_sum_t [WAYS-1:0]       mg0_sum,
  output entry_bus_t                mg0_bus,

  input  logic [SIDES-1:0]          side_valid,
  input  logic [SIDES-1:0][59:0]    side_key,
  input  logic [SIDES-1:0][16:0]    side_data,
  input  logic [SIDES-1:0][7:0]     side_from,
  input  logic [SIDES-1:0]          side_settled,
  input  logic [SIDES-1:0][7:0]     side_until,
  input  logic [SIDES-1:0]          side_until_valid,

  output logic [16:0]               sa_result,
  output logic [16:0]               da_result,

  output logic [4:0]                ecc_cor_inc,
  output logic [4:0]                ecc_unc_inc
);

  localparam int LANE_DELAY = 8;

  // ==========================================================================
  // Lane pipeline, IN to MG0
  // ==========================================================================

  // The last key and stamp stages are kept once per group of side entries
  // to bound the fan-out into the MG1 compares.
  localparam int KEY_GROUPS   = 3;
  localparam int KEY_SIDES    = SIDES / KEY_GROUPS;
  localparam int STAMP_GROUPS = 6;
  localparam int STAMP_SIDES  = SIDES / STAMP_GROUPS;

  logic [LANE_DELAY-1:0][1:0]       look_pipe;
  logic [LANE_DELAY-2:0][1:0][59:0] key_pipe;
  logic [LANE_DELAY-2:0][7:0]       stamp_pipe;
  logic [KEY_GROUPS-1:0][1:0][59:0] key_last;
  logic [STAMP_GROUPS-1:0][7:0]     stamp_last;

  always_ff @(posedge clk) begin
    look_pipe[0]  <= in_look;
    key_pipe[0]   <= in_key;
    stamp_pipe[0] <= in_stamp;
    for (int i = 1; i < LANE_DELAY - 1; i++) begin
      key_pipe[i]   <= key_pipe[i-1];
      stamp_pipe[i] <= stamp_pipe[i-1];
    end
    for (int i = 1; i < LANE_DELAY; i++)
      look_pipe[i] <= look_pipe[i-1];
    for (int g = 0; g < KEY_GROUPS; g++)
      key_last[g] <= key_pipe[LANE_DELAY-2];
    for (int g = 0; g < STAMP_GROUPS; g++)
      stamp_last[g] <= stamp_pipe[LANE_DELAY-2];
    if (!rst_n)
      look_pipe <= '0;
  end

  // ==========================================================================
  // MG0
  // ==========================================================================

  always_ff @(posedge clk) begin
    mg0_sum <= rt_sum;
    mg0_bus <= rt_bus;
    if (!rst_n) begin
      for (int w = 0; w < WAYS; w++) begin
        mg0_sum[w].s.valid <= 1'b0;
        mg0_sum[w].s.hit   <= 1'b0;
        mg0_sum[w].s.unc   <= 2'd0;
        mg0_sum[w].s.cor   <= 2'b00;
        mg0_sum[w].d.valid <= 1'b0;
        mg0_sum[w].d.hit   <= 1'b0;
        mg0_sum[w].d.unc   <= 2'd0;
        mg0_sum[w].d.cor   <= 2'b00;
      end
    end
  end

  // ==========================================================================
  // Side entry windows, shared by both lanes
  // ==========================================================================

  logic [SIDES-1:0] side_visible;

  // Placed before the lookup's SRAM edge, and not removed at or before it.
  always_comb begin
    for (int e = 0; e < SIDES; e++) begin
      logic [7:0] since_from;
      logic [7:0] since_until;
      logic       placed;
      logic       removed;
      since_from      = stamp_last[e / STAMP_SIDES] - side_from[e];
      since_until     = stamp_last[e / STAMP_SIDES] - side_until[e];
      placed          = side_settled[e] || ((since_from != 8'd0) && (since_from < 8'd128));
      removed         = side_until_valid[e] && (since_until < 8'd128);
      side_visible[e] = side_valid[e] && placed && !removed;
    end
  end

  // ==========================================================================
  // MG1, MG2, MG3, OUT per lane
  // ==========================================================================

  logic [1:0]             mg1_look;
  logic [1:0]             mg1_way_hit;
  logic [1:0][15:0]       mg1_way_res;
  logic [1:0][SIDES-1:0]  mg1_side_match;
  logic [SIDES-1:0][15:0] mg1_side_data;
  logic [1:0]             mg2_hit;
  logic [1:0][15:0]       mg2_res;
  logic [1:0][16:0]       mg3_result;
  logic [1:0][16:0]       out_result;

  // The side entries' data are copied at MG1 with the matches, so that the
  // 18-way select runs in the MG2 cycle on the values of the compare cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < SIDES; e++)
      mg1_side_data[e] <= side_data[e][15:0];
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [WAYS-1:0]  way_hits;
    logic [15:0]      way_res;
    logic [SIDES-1:0] side_match;
    logic [15:0]      side_res;

    // eight-way hit select
    always_comb begin
      for (int w = 0; w < WAYS; w++)
        way_hits[w] = (l == 0) ? mg0_sum[w].s.hit : mg0_sum[w].d.hit;
      way_res = (l == 0) ? mg0_bus.s.hit_entry[75:60] : mg0_bus.d.hit_entry[75:60];
    end

    // victim and stash compare
    always_comb begin
      for (int e = 0; e < SIDES; e++)
        side_match[e] = side_visible[e] && (side_key[e] == key_last[e / KEY_SIDES][l]);
    end

    // victim and stash select
    always_comb begin
      side_res = '0;
      for (int e = 0; e < SIDES; e++)
        side_res = side_res | ({16{mg1_side_match[l][e]}} & mg1_side_data[e]);
    end

    always_ff @(posedge clk) begin
      mg1_way_res[l]    <= way_res;
      mg1_side_match[l] <= side_match;
      mg2_res[l]        <= mg1_way_hit[l] ? mg1_way_res[l] : side_res;
      if (!rst_n) begin
        mg1_look[l]    <= 1'b0;
        mg1_way_hit[l] <= 1'b0;
        mg2_hit[l]     <= 1'b0;
        mg3_result[l]  <= '0;
        out_result[l]  <= '0;
      end else begin
        mg1_look[l]    <= look_pipe[LANE_DELAY-1][l];
        mg1_way_hit[l] <= |way_hits;
        mg2_hit[l]     <= mg1_look[l] && (mg1_way_hit[l] || (|mg1_side_match[l]));
        mg3_result[l]  <= mg2_hit[l] ? {1'b1, mg2_res[l]} : 17'd0;
        out_result[l]  <= mg3_result[l];
      end
    end
  end

  // Results read 0 from the moment the core reset asserts.
  // Every five result bits have their own reset copy by the port pins, so
  // that a synchronizer drives its gates without a buffer.
  for (genvar b = 0; b < 17; b++) begin : g_result_gate
    assign sa_result[b] = out_result[0][b] && result_rst_n[0][b / 5];
    assign da_result[b] = out_result[1][b] && result_rst_n[1][b / 5];
  end

  // ==========================================================================
  // ECC events
  // ==========================================================================

  logic [4:0] cor_sum;
  logic [4:0] unc_sum;

  always_comb begin
    cor_sum = '0;
    unc_sum = '0;
    for (int w = 0; w < WAYS; w++) begin
      cor_sum = cor_sum + 5'(|mg0_sum[w].s.cor) + 5'(|mg0_sum[w].d.cor);
      unc_sum = unc_sum + 5'(|mg0_sum[w].s.unc) + 5'(|mg0_sum[w].d.unc);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_cor_inc <= '0;
      ecc_unc_inc <= '0;
    end else begin
      ecc_cor_inc <= cor_sum;
      ecc_unc_inc <= unc_sum;
    end
  end

endmodule
