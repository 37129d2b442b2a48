// ----------------------------------------------------------------------------
// power_gate_count.sv    Enabled cycles of every SRAM clock gate
// ----------------------------------------------------------------------------

module power_gate_count (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint unsigned cycles  = 0;
  longint unsigned enabled = 0;
  longint unsigned tested  = 0;
  longint unsigned edges   = 0;

  // enable as the gate's latch holds it at the rising edge
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1)
      enabled <= enabled + 1;
    if (test_enable === 1'b1)
      tested <= tested + 1;
  end

  always @(posedge gated_clk)
    edges <= edges + 1;

  final
    $display("POWER gate %m cycles %0d enabled %0d test %0d gated_edges %0d",
             cycles, enabled, tested, edges);

endmodule

bind fdb_clock_gate power_gate_count u_power_count (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
