// ----------------------------------------------------------------------------
// fdb_return.sv    Return register of one column
// ----------------------------------------------------------------------------

module fdb_return
  import fdb_top_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  way_rsp_t   south_rsp,
  input  way_rsp_t   north_rsp,
  output way_sum_t   south_rt,
  output way_sum_t   north_rt,
  output entry_bus_t bus_rt
);

  // each function reads only its own fields of the response
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic lane_sum_t summary(input lane_rsp_t rsp);
    summary.valid  = rsp.valid;
    summary.hit    = rsp.hit;
    summary.slot   = rsp.slot;
    summary.free   = rsp.free;
    summary.unc    = rsp.unc;
    summary.cor    = rsp.cor;
    summary.bucket = rsp.bucket;
  endfunction

  function automatic lane_bus_t lane_bus(input lane_rsp_t south, input lane_rsp_t north);
    lane_bus.hit_entry   = (south.hit ? south.entry : 78'd0) | (north.hit ? north.entry : 78'd0);
    lane_bus.other_entry = (south.hit ? 78'd0 : south.entry) | (north.hit ? 78'd0 : north.entry);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    south_rt <= '{s: summary(south_rsp.s), d: summary(south_rsp.d)};
    north_rt <= '{s: summary(north_rsp.s), d: summary(north_rsp.d)};
    bus_rt   <= '{s: lane_bus(south_rsp.s, north_rsp.s), d: lane_bus(south_rsp.d, north_rsp.d)};
    if (!rst_n) begin
      south_rt.s.valid <= 1'b0;
      south_rt.s.hit   <= 1'b0;
      south_rt.s.unc   <= 2'd0;
      south_rt.s.cor   <= 2'b00;
      south_rt.d.valid <= 1'b0;
      south_rt.d.hit   <= 1'b0;
      south_rt.d.unc   <= 2'd0;
      south_rt.d.cor   <= 2'b00;
      north_rt.s.valid <= 1'b0;
      north_rt.s.hit   <= 1'b0;
      north_rt.s.unc   <= 2'd0;
      north_rt.s.cor   <= 2'b00;
      north_rt.d.valid <= 1'b0;
      north_rt.d.hit   <= 1'b0;
      north_rt.d.unc   <= 2'd0;
      north_rt.d.cor   <= 2'b00;
    end
  end

endmodule
