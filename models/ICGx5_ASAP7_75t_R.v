// ----------------------------------------------------------------------
// ICGx5_ASAP7_75t_R.v
// Behavioural model of the strong integrated clock gate
// ----------------------------------------------------------------------

module ICGx5_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
