// ----------------------------------------------------------------------------
// icg_cell.sv    Behavioural model of the kit's clock gate cell
// ----------------------------------------------------------------------------

// This models ICGx2_ASAP7_75t_L for the project's own RTL benches only. The kit ships a
// Verilog model of the RVT variant alone, and the latch in it is a UDP table,
// which the simulator cannot read. The function follows the cell's library
// entry (latch_posedge_precontrol): ENA | SE is latched while CLK is low.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
