// ----------------------------------------------------------------------
// tb_engine_start.sv
// Reset reaches the engine from a closed engine gate
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_engine_start;

  // --------------------------------------------------------------------
  // Interface figures
  // --------------------------------------------------------------------

  localparam int RESET_CYCLES = 8;
  localparam int RESET_DEPTH  = 3;

  // --------------------------------------------------------------------
  // Bench limits and stimulus codes
  // --------------------------------------------------------------------

  localparam int STIMULUS_DEPTH    = 16384;
  localparam int COEFFICIENT_DEPTH = 2048;
  localparam int RESPONSE_DEPTH    = 512;
  localparam int ERROR_LIMIT       = 20;

  localparam logic [7:0] OP_LIMIT     = 8'h01;
  localparam logic [7:0] OP_BEAT      = 8'h02;
  localparam logic [7:0] OP_IDLE      = 8'h03;
  localparam logic [7:0] OP_WAIT_COEF = 8'h04;
  localparam logic [7:0] OP_WAIT_RESP = 8'h05;
  localparam logic [7:0] OP_PASS      = 8'h09;
  localparam logic [7:0] OP_END       = 8'h0B;

  localparam int EXPECT_UNCHECKED = 68;
  localparam int EXPECT_MISSING   = 71;

  // Power-on value of the reciprocal's K index
  localparam logic [3:0] START_FETCH_COUNT = 4'd5;

  // --------------------------------------------------------------------
  // Clock and edge count
  // --------------------------------------------------------------------

  real     period_ns   = 1.0;
  realtime half_period = 0.5;
  logic    clk         = 1'b0;
  longint  edge_number = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      half_period = period_ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // Read at a rising edge, before its own update, this numbers that edge
  always @(posedge clk)
    edge_number <= edge_number + 1;

  // --------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------

  logic          rst_n         = 1'b0;
  logic [127:0]  s_axis_tdata  = '0;
  logic          s_axis_tuser  = 1'b0;
  logic          s_axis_tlast  = 1'b0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic [63:0]   m_axis_tdata;
  logic [2:0]    m_axis_tdest;
  logic          m_axis_tuser;
  logic          m_axis_tlast;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b1;
  logic [15:0]   scan_out;

  dpd_estimator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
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

  // --------------------------------------------------------------------
  // Power-on state
  // --------------------------------------------------------------------

  // Deposited before the first edge, since each register's always_ff
  // must stay its one writer. The reset stages read 0, so that the gate's
  // reset term stays low until the reset has passed them, and the
  // sequencer, the ingest and the basis generator are idle with no set
  // held, so that the engine enable stays low until the reset reaches it.
  initial begin
    $deposit(dut.reset_stage, 3'b000);
`ifdef DPD_ENGINE_GATE
    $deposit(dut.engine_reset, 1'b0);
    $deposit(dut.u_sequencer.engine_enable, 1'b0);
`endif
    $deposit(dut.u_sequencer.state, 2'd0);  // PASS_IDLE
    $deposit(dut.u_ingest.held, 1'b0);
    $deposit(dut.u_basis.state, 3'd0);      // IDLE
    $deposit(dut.u_reciprocal.fetch_count, START_FETCH_COUNT);
  end

  // --------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------

  // Entries as the locked bench reads them. Stimulus: op 175:168,
  // argument 167:136, tlast 129, tuser 128, tdata 127:0. Expected: flags
  // 71:68, tlast 67, tdest 66:64, data 63:0.
  logic [175:0] stimulus     [STIMULUS_DEPTH];
  logic [71:0]  coefficients [COEFFICIENT_DEPTH];
  logic [71:0]  responses    [RESPONSE_DEPTH];

  string test_name = "saturation";
  string cases     = "tests/cases";

  // --------------------------------------------------------------------
  // Errors and counts
  // --------------------------------------------------------------------

  int errors            = 0;
  int printed           = 0;
  int coefficient_total = -1;
  int response_total    = -1;
  int coefficient_count = 0;
  int response_count    = 0;
  bit judging           = 1'b0;

  function automatic void error(string message);
    errors++;
    if (printed < ERROR_LIMIT) begin
      $display("tb_engine_start: ERROR edge %0d: %s", edge_number, message);
      printed++;
    end
  endfunction

  task automatic finish_run();
    $display("tb_engine_start: %0d edges, %0d coefficient beats, %0d responses", edge_number, coefficient_count,
             response_count);
    if (errors == 0)
      $display("tb_engine_start: PASS");
    else
      $display("tb_engine_start: FAIL, %0d errors", errors);
    $finish;
  endtask

  // --------------------------------------------------------------------
  // Start state seen
  // --------------------------------------------------------------------

  // The start state must be in place before the first edge, and on the
  // grade the engine gate closed
  initial begin
    #(half_period / 2.0);
    if (dut.u_reciprocal.fetch_count !== START_FETCH_COUNT)
      error($sformatf("u_reciprocal.fetch_count %h at the start, not %h", dut.u_reciprocal.fetch_count,
                      START_FETCH_COUNT));
`ifdef DPD_ENGINE_GATE
    if (dut.u_engine_gate.u_icg.enable_latch !== 1'b0)
      error($sformatf("engine gate enable %b before the first edge, not closed", dut.u_engine_gate.u_icg.enable_latch));
`endif
  end

  // --------------------------------------------------------------------
  // East port monitor
  // --------------------------------------------------------------------

  // Both ports stay closed from the edge at which the reset reaches the
  // units until it has left them
  function automatic bit in_reset(longint at);
    return at >= RESET_DEPTH && at < RESET_CYCLES + RESET_DEPTH;
  endfunction

  always @(posedge clk) begin
    if (in_reset(edge_number) && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      error($sformatf("s_axis_tready %b m_axis_tvalid %b while the logic is in reset", s_axis_tready, m_axis_tvalid));

    if (judging) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        error($sformatf("unknown handshake, s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      else if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tuser)
          check_response();
        else
          check_coefficient();
      end
    end
  end

  function automatic void check_coefficient();
    logic [71:0] expected;

    if (coefficient_count >= coefficient_total) begin
      error($sformatf("coefficient beat %0d not expected (tdest %0d, data %h)", coefficient_count, m_axis_tdest,
                      m_axis_tdata));
    end else begin
      expected = coefficients[coefficient_count];
      if (expected[EXPECT_MISSING] !== 1'b0)
        error($sformatf("expected coefficient beat %0d missing from the vectors", coefficient_count));
      else if ({m_axis_tlast, m_axis_tdest, m_axis_tdata} !== expected[67:0])
        error($sformatf("coefficient beat %0d: tlast %b tdest %0d data %h, expected tlast %b tdest %0d data %h",
                        coefficient_count, m_axis_tlast, m_axis_tdest, m_axis_tdata, expected[67],
                        expected[66:64], expected[63:0]));
    end
    coefficient_count++;
  endfunction

  function automatic void check_response();
    logic [71:0] expected;

    if (response_count >= response_total) begin
      error($sformatf("response %0d not expected (tdest %0d, data %h)", response_count, m_axis_tdest, m_axis_tdata));
    end else begin
      expected = responses[response_count];
      if (expected[EXPECT_MISSING] !== 1'b0)
        error($sformatf("expected response %0d missing from the vectors", response_count));
      else if ({m_axis_tlast, m_axis_tdest} !== expected[67:64])
        error($sformatf("response %0d: tlast %b tdest %0d, expected tlast %b tdest %0d", response_count,
                        m_axis_tlast, m_axis_tdest, expected[67], expected[66:64]));
      else if (!expected[EXPECT_UNCHECKED] && m_axis_tdata !== expected[63:0])
        error($sformatf("response %0d: data %h, expected %h", response_count, m_axis_tdata, expected[63:0]));
    end
    response_count++;
  endfunction

  // --------------------------------------------------------------------
  // West port driver
  // --------------------------------------------------------------------

  // Beats are offered after a falling edge and transfer at a rising edge
  task automatic send(logic [175:0] entry);
    s_axis_tdata  = entry[127:0];
    s_axis_tuser  = entry[128];
    s_axis_tlast  = entry[129];
    s_axis_tvalid = 1'b1;
    forever begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) break;
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // --------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------

  longint cycle_limit = 1_000_000;

  initial begin
    logic [175:0] entry;
    logic [31:0]  argument;
    automatic bit ended = 1'b0;

    for (int index = 0; index < COEFFICIENT_DEPTH; index++)
      coefficients[index] = {4'hF, 68'd0};
    for (int index = 0; index < RESPONSE_DEPTH; index++)
      responses[index] = {4'hF, 68'd0};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    $readmemh($sformatf("%s/%s/stimulus.hex", cases, test_name), stimulus);
    $readmemh($sformatf("%s/%s/coefficients.hex", cases, test_name), coefficients);
    $readmemh($sformatf("%s/%s/responses.hex", cases, test_name), responses);
    if (stimulus[0][175:168] !== OP_LIMIT) begin
      error($sformatf("%s/%s/stimulus.hex missing or unreadable", cases, test_name));
      finish_run();
    end
    cycle_limit       = longint'(stimulus[0][167:136]);
    coefficient_total = int'(stimulus[0][63:32]);
    response_total    = int'(stimulus[0][95:64]);
    $display("tb_engine_start: test %s from u_reciprocal.fetch_count %0d, clock period %0.3f ns", test_name,
             START_FETCH_COUNT, period_ns);

    // reset of the minimum length, low at edges 0 to 7
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n   = 1'b1;
    judging = 1'b1;

    for (int position = 1; position < STIMULUS_DEPTH && !ended; position++) begin
      entry    = stimulus[position];
      argument = entry[167:136];
      case (entry[175:168])
        OP_BEAT:
          send(entry);

        OP_IDLE:
          repeat (int'(argument)) @(negedge clk);

        OP_WAIT_COEF:
          while (coefficient_count < int'(argument))
            @(negedge clk);

        OP_WAIT_RESP:
          while (response_count < int'(argument))
            @(negedge clk);

        // pass times are the locked bench's to judge
        OP_PASS: ;

        OP_END: begin
          while (coefficient_count < coefficient_total || response_count < response_total)
            @(negedge clk);
          repeat (int'(argument)) @(negedge clk);
          ended = 1'b1;
        end

        default: begin
          error($sformatf("stimulus op %h at entry %0d is not played by this bench", entry[175:168], position));
          ended = 1'b1;
        end
      endcase
    end
    if (!ended)
      error("stimulus ran past its end");
    finish_run();
  end

  // --------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------

  always @(posedge clk)
    if (edge_number > cycle_limit) begin
      error($sformatf("cycle limit, %0d of %0d coefficient beats and %0d of %0d responses", coefficient_count,
                      coefficient_total, response_count, response_total));
      finish_run();
    end

endmodule
