// ----------------------------------------------------------------------
// sram_clock_gate.sv
// Clock gate of one SRAM macro
// ----------------------------------------------------------------------

module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The macro's clock pin is 25 fF, which the smallest gate drives at
  // about 220 ps of transition. ICGx5 is the strongest gate that the
  // placer can put between the supply via stacks, since the stronger ones
  // have M2 shapes. The macro has no reset, so the enable has no reset
  // term.
  ICGx5_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
