// ----------------------------------------------------------------------------
// fdb_clock_gate.sv    Integrated clock gate of the kit
// ----------------------------------------------------------------------------

module fdb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The cell latches enable and test_enable while clk is low, so either may
  // change anywhere in the cycle before the rising edge that it opens.
  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
