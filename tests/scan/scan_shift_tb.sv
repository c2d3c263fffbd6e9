// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift bench for a stitched netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CYCLES and PATTERN, written by the check for this netlist
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          rst_n;
  logic          scan_en;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;
  logic [127:0]  s_axis_tdata;
  logic          s_axis_tuser;
  logic          s_axis_tlast;
  logic          s_axis_tvalid;
  wire           s_axis_tready;
  wire  [63:0]   m_axis_tdata;
  wire  [2:0]    m_axis_tdest;
  wire           m_axis_tuser;
  wire           m_axis_tlast;
  wire           m_axis_tvalid;
  logic          m_axis_tready;

  dpd_estimator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // Inputs change and outputs are read at the falling edge, so a bit
  // sent in sample k of a chain of N flops appears in sample k + N.
  logic [CYCLES-1:0] observed [CHAINS];

  initial begin
    rst_n         = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    s_axis_tdata  = '0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain]         = PATTERN[chain][cycle];
      end
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("SCAN_OUT %0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++)
        $write("%b", observed[chain][cycle]);
      $write("\n");
    end
    $display("SCAN_DONE");
    $finish;
  end

endmodule
