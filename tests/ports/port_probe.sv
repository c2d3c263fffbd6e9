// ----------------------------------------------------------------------
// port_probe.sv
// Functional port record of dpd_estimator, edge by edge
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module port_probe (
  input logic         clk,
  input logic         rst_n,
  input logic [127:0] s_axis_tdata,
  input logic         s_axis_tuser,
  input logic         s_axis_tlast,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic [63:0]  m_axis_tdata,
  input logic [2:0]   m_axis_tdest,
  input logic         m_axis_tuser,
  input logic         m_axis_tlast,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready
);

  localparam int PORTS = 13;

  string        path      = "";
  int           handle    = 0;
  longint       edges     = 0;
  real          period_ns = 1.25;
  realtime      delay     = 0.3125;
  realtime      edge_time = 0.0;
  logic [127:0] last [PORTS];

  // ----------------------------------------------------------------------
  // Record file
  // ----------------------------------------------------------------------

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      delay = period_ns / 4.0;
    if (!$value$plusargs("port_record=%s", path))
      $fatal(1, "port_probe: no +port_record= given");
    handle = $fopen(path, "w");
    if (handle == 0)
      $fatal(1, "port_probe: cannot write %s", path);
    $fwrite(handle, "ports clk rst_n s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready");
    $fwrite(handle, " m_axis_tdata m_axis_tdest m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready\n");
  end

  final begin
    if (handle != 0) begin
      $fwrite(handle, "end %0d\n", edges);
      $fclose(handle);
    end
  end

  // ----------------------------------------------------------------------
  // Sampling
  // ----------------------------------------------------------------------

  // Ports are read a quarter period after each rising edge: the inputs
  // that the edge sampled are still held, since the bench drives them at
  // the falling edge, and the outputs that the edge made have settled.
  task automatic note(input int index, input string name, input logic [127:0] value);
    if (edges == 1 || value !== last[index])
      $fwrite(handle, "%0d %s %0h\n", edges, name, value);
    last[index] = value;
  endtask

  always @(posedge clk) begin
    edge_time = $realtime;
    #(delay);
    edges++;
    if (edges == 1)
      $fwrite(handle, "first %0.4f\n", edge_time);
    note(0,  "clk",           clk);
    note(1,  "rst_n",         rst_n);
    note(2,  "s_axis_tdata",  s_axis_tdata);
    note(3,  "s_axis_tuser",  s_axis_tuser);
    note(4,  "s_axis_tlast",  s_axis_tlast);
    note(5,  "s_axis_tvalid", s_axis_tvalid);
    note(6,  "s_axis_tready", s_axis_tready);
    note(7,  "m_axis_tdata",  m_axis_tdata);
    note(8,  "m_axis_tdest",  m_axis_tdest);
    note(9,  "m_axis_tuser",  m_axis_tuser);
    note(10, "m_axis_tlast",  m_axis_tlast);
    note(11, "m_axis_tvalid", m_axis_tvalid);
    note(12, "m_axis_tready", m_axis_tready);
  end

endmodule

bind dpd_estimator port_probe u_port_probe (
  .clk           (clk),
  .rst_n         (rst_n),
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
