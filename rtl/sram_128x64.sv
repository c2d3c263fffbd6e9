// ----------------------------------------------------------------------
// sram_128x64.sv
// Single-port 128 x 64 SRAM wrapper
// ----------------------------------------------------------------------

module sram_128x64 (
  input  logic          clk,
  input  logic          ce,
  input  logic          scan_en,
  input  logic          we,
  input  logic [6:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic ram_clk;

  // The macro is clocked only in the cycles that access it
  sram_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
