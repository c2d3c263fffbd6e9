// ----------------------------------------------------------------------
// fakeram7_256x256.v
// Behavioural model of the 256 x 256 SRAM
// ----------------------------------------------------------------------

module fakeram7_256x256 (
  output reg  [255:0]  rd_out,
  input       [7:0]    addr_in,
  input                we_in,
  input       [255:0]  wd_in,
  input                clk,
  input                ce_in
);

  reg [255:0] mem [0:255];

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
      rd_out <= {256{1'bx}};
  end

endmodule
