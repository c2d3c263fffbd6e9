// ----------------------------------------------------------------------
// clock_gate.sv
// Integrated clock gate with reset forcing
// ----------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate, since the synchronous reset behind it needs edges
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
