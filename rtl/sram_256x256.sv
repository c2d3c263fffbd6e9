// ----------------------------------------------------------------------
// sram_256x256.sv
// Single-port 256 x 256 SRAM wrapper
// ----------------------------------------------------------------------

module sram_256x256 (
  input  logic          clk,
  input  logic          ce,
  input  logic          scan_en,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  logic ram_clk;

  // The macro is clocked only in the cycles that access it
  sram_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
