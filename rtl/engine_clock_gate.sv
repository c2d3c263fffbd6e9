// ----------------------------------------------------------------------
// engine_clock_gate.sv
// Clock gate of the update engine
// ----------------------------------------------------------------------

module engine_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate drives a level of the clock trunk, so it is the strongest
  // that fits between the supply via stacks. Reset opens it, since the
  // synchronous resets of the engine need edges.
  ICGx5_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
