// ----------------------------------------------------------------------
// xprop_tb.sv
// Four-state reset bench for a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam realtime PERIOD = 1.25ns;

  int reset_cycles = 8;
  int run_cycles   = 64;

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
  // Samples
  // ----------------------------------------------------------------------

  task automatic sample(input int index);
    $display("SAMPLE %0d s_axis_tready %b", index, s_axis_tready);
    $display("SAMPLE %0d m_axis_tvalid %b", index, m_axis_tvalid);
    $display("SAMPLE %0d m_axis_tlast %b",  index, m_axis_tlast);
    $display("SAMPLE %0d m_axis_tuser %b",  index, m_axis_tuser);
    $display("SAMPLE %0d m_axis_tdest %b",  index, m_axis_tdest);
    $display("SAMPLE %0d scan_out %b",      index, scan_out);
  endtask

  // ----------------------------------------------------------------------
  // Reset from an unknown state, then idle
  // ----------------------------------------------------------------------

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    rst_n         = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    s_axis_tdata  = '0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;

    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Twice a cycle: after the falling edge and just before the rising one
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      #1ps;
      sample(2 * cycle);
      #(PERIOD / 2 - 2ps);
      sample(2 * cycle + 1);
      @(negedge clk);
    end

    $display("XPROP_DONE reset_cycles %0d run_cycles %0d", reset_cycles, run_cycles);
    $finish;
  end

endmodule
