// ----------------------------------------------------------------------
// fakeram7_128x64.v
// Behavioural model of the 128 x 64 SRAM
// ----------------------------------------------------------------------

module fakeram7_128x64 (
  output reg  [63:0]   rd_out,
  input       [6:0]    addr_in,
  input                we_in,
  input       [63:0]   wd_in,
  input                clk,
  input                ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // A write cycle also reads and returns the old word. The output is
  // unknown after a cycle without access, as in the macro.
  always @(posedge clk) begin
    if (ce_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
