// ----------------------------------------------------------------------------
// power_gate_count.sv    Clock edge counts of every clock gate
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
  longint unsigned opened  = 0;
  longint unsigned edges   = 0;

  // enable as the gate's latch holds it at the rising edge
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1)
      enabled <= enabled + 1;
    if (test_enable === 1'b1)
      tested <= tested + 1;
    if (enable === 1'b1 || test_enable === 1'b1)
      opened <= opened + 1;
  end

  always @(posedge gated_clk)
    edges <= edges + 1;

  // The open count goes on a line of its own, so the gate line keeps the
  // format that the power projection parses.
  final begin
    $display("POWER gate %m cycles %0d enabled %0d test %0d gated_edges %0d",
             cycles, enabled, tested, edges);
    $display("POWER open %m opened %0d", opened);
  end

endmodule

bind fdb_clock_gate power_gate_count u_power_count (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
