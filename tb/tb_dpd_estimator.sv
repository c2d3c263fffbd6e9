// ----------------------------------------------------------------------
// tb_dpd_estimator.sv
// Self-checking testbench of the DPD estimator
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_dpd_estimator;

  // ----------------------------------------------------------------------
  // Limits and stimulus codes
  // ----------------------------------------------------------------------

  localparam int STIMULUS_DEPTH    = 16384;
  localparam int COEFFICIENT_DEPTH = 2048;
  localparam int RESPONSE_DEPTH    = 512;
  localparam int ERROR_LIMIT       = 10;

  // Handshake rules of the interface specification
  localparam longint QUIET_FROM      = 3;
  localparam longint QUIET_UNTIL     = 3;
  localparam longint PROMPT_CYCLES   = 4;
  localparam longint OVERHEAD_CYCLES = 320;
  localparam longint INIT_CYCLES     = 256;
  localparam longint UPDATES         = 256;

  localparam logic [7:0] OP_LIMIT     = 8'h01;
  localparam logic [7:0] OP_BEAT      = 8'h02;
  localparam logic [7:0] OP_IDLE      = 8'h03;
  localparam logic [7:0] OP_WAIT_COEF = 8'h04;
  localparam logic [7:0] OP_WAIT_RESP = 8'h05;
  localparam logic [7:0] OP_RESET     = 8'h06;
  localparam logic [7:0] OP_WEST      = 8'h07;
  localparam logic [7:0] OP_EAST      = 8'h08;
  localparam logic [7:0] OP_PASS      = 8'h09;
  localparam logic [7:0] OP_HOLD      = 8'h0A;
  localparam logic [7:0] OP_END       = 8'h0B;
  localparam logic [7:0] OP_PROBE     = 8'h0C;
  localparam logic [7:0] OP_REFINE    = 8'h0D;
  localparam logic [7:0] OP_AT        = 8'h0E;

  // Flags of a beat
  localparam int BEAT_PROMPT      = 0;
  localparam int BEAT_NO_GAP      = 1;
  localparam int BEAT_AFTER_RESET = 2;

  // Flags of an expected entry
  localparam int EXPECT_UNCHECKED = 68;
  localparam int EXPECT_FIGURE    = 69;
  localparam int EXPECT_MISSING   = 71;

  // ----------------------------------------------------------------------
  // Clock and cycle count
  // ----------------------------------------------------------------------

  real     period_ns   = 1.25;
  realtime half_period = 0.625;
  logic    clk         = 1'b0;
  longint  cycle       = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      half_period = period_ns / 2.0;
    /* verilator lint_off ZERODLY */
    forever #(half_period) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic          rst_n         = 1'b0;
  logic          scan_en       = 1'b0;
  logic [15:0]   scan_in       = '0;
  logic [15:0]   scan_out;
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
  logic          m_axis_tready = 1'b0;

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

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  // Stimulus entry: op 175:168, argument 167:136, tlast 129, tuser 128,
  // tdata 127:0. Expected entry: flags 71:68, tlast 67, tdest 66:64, data.
  logic [175:0] stimulus     [STIMULUS_DEPTH];
  logic [71:0]  coefficients [COEFFICIENT_DEPTH];
  logic [71:0]  responses    [RESPONSE_DEPTH];

  string test_name = "";
  string cases     = "tests/cases";

  // ----------------------------------------------------------------------
  // State shared by the driver and the monitor
  // ----------------------------------------------------------------------

  int     errors          = 0;
  int     coef_total      = -1;
  int     response_total  = -1;
  int     coef_count      = 0;
  int     response_count  = 0;
  bit     in_chain        = 1'b0;
  bit     judging         = 1'b0;
  bit     finished        = 1'b0;
  longint cycle_limit     = 64'd1_000_000;

  longint reset_fall      = 64'd0;
  longint reset_rise      = 64'h0FFF_FFFF_FFFF_FFFF;
  bit     skip_pending    = 1'b0;
  int     skip_coef       = 0;
  int     skip_response   = 0;

  int     west_gap        = 0;
  int     east_stall      = 0;
  longint east_hold_until = 64'd0;

  longint last_capture     = 64'd0;
  longint last_coefficient = 64'd0;
  longint hold_until       = 64'd0;
  bit     pass_pending     = 1'b0;
  bit     pass_check       = 1'b0;
  bit     pass_init        = 1'b0;
  int     pass_chains      = 0;
  int     pass_update      = 0;
  longint pass_start       = 64'd0;
  longint pass_cycles      = -64'd1;

  bit           offer_valid = 1'b0;
  logic [68:0]  offer_beat  = '0;

  // Probe reads find the edge at which a status bit is set, and their
  // responses bypass the expected stream. The set edge of the reference
  // update lies in [event_low, event_high).
  longint       probe_edges [$];
  logic [7:0]   probe_mask  = '0;
  bit           probe_hit   = 1'b0;
  longint       probe_low   = 64'd0;
  longint       probe_high  = 64'd0;
  longint       event_low   = -64'd1;
  longint       event_high  = -64'd1;
  longint       beat_lead   = 64'd0;
  int           confirmed   = 0;
  longint       at_edge     = 64'd0;

  // ----------------------------------------------------------------------
  // Error reporting
  // ----------------------------------------------------------------------

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  always @(posedge clk)
    if (cycle > cycle_limit && !finished) begin
      $display("ERROR cycle %0d: watchdog, %0d of %0d coefficient beats and %0d of %0d responses received",
               cycle, coef_count, coef_total, response_count, response_total);
      errors++;
      finish_run();
    end

  // ----------------------------------------------------------------------
  // East port monitor
  // ----------------------------------------------------------------------

  // Outputs are sampled and inputs driven at the falling edge, so each
  // decision here belongs to the rising edge that follows.
  always @(negedge clk)
    if (!finished)
      monitor_cycle();

  task automatic monitor_cycle();
    longint edge_number;
    bit     quiet;

    edge_number = cycle + 1;
    quiet = edge_number >= reset_fall + QUIET_FROM && edge_number < reset_rise + QUIET_UNTIL;

    // random start: nothing is judged before the first reset has acted
    if (!judging && edge_number >= reset_fall + QUIET_FROM && reset_fall > 0)
      judging = 1'b1;

    // expected streams restart at the model's count once reset acts
    if (skip_pending && edge_number >= reset_fall + QUIET_FROM) begin
      skip_pending = 1'b0;
      if (coef_count > skip_coef)
        fail($sformatf("%0d coefficient beats before reset, the model gives %0d", coef_count, skip_coef));
      if (response_count > skip_response)
        fail($sformatf("%0d responses before reset, the model gives %0d", response_count, skip_response));
      coef_count     = skip_coef;
      response_count = skip_response;
      in_chain       = 1'b0;
      offer_valid    = 1'b0;
    end

    // tready policy
    m_axis_tready = edge_number > east_hold_until && ($urandom % 256) >= east_stall;

    if (judging) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail("s_axis_tready or m_axis_tvalid unknown after reset");
      else if (m_axis_tvalid && $isunknown({m_axis_tdest, m_axis_tuser, m_axis_tlast}))
        fail("m_axis_tdest, tuser or tlast unknown while tvalid is 1");

      if (quiet && (s_axis_tready === 1'b1 || m_axis_tvalid === 1'b1))
        fail($sformatf("port active %0d cycles after rst_n fell", edge_number - reset_fall));

      // a beat offered must hold until it is taken
      if (offer_valid && !quiet) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before the beat was taken");
        else if ({m_axis_tuser, m_axis_tlast, m_axis_tdest, m_axis_tdata} !== offer_beat)
          fail("m_axis payload changed before the beat was taken");
      end
      offer_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
      offer_beat  = {m_axis_tuser, m_axis_tlast, m_axis_tdest, m_axis_tdata};

      // pass time, to the first coefficient beat offered
      if (pass_pending && m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b0 && edge_number > pass_start)
        finish_pass_time(edge_number);

      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (m_axis_tuser && probe_edges.size() > 0)
          take_probe();
        else if (m_axis_tuser)
          check_response();
        else
          check_coefficient();
      end
    end
  endtask

  task automatic finish_pass_time(input longint edge_number);
    longint least;
    longint most;

    // the pass waits for the readout of the one before
    pass_pending = 1'b0;
    if (last_coefficient > pass_start)
      pass_start = last_coefficient;
    pass_cycles  = edge_number - pass_start;
    least        = longint'(pass_chains) * UPDATES * pass_update;
    most         = least + OVERHEAD_CYCLES + (pass_init ? INIT_CYCLES : 0);
    $display("NOTE pass of %0d chains: %0d cycles from the last capture beat to the first coefficient beat",
             pass_chains, pass_cycles);
    if (pass_check && (pass_cycles < least || pass_cycles > most))
      fail($sformatf("pass time %0d cycles outside %0d to %0d", pass_cycles, least, most));
  endtask

  task automatic check_coefficient();
    logic [71:0] expected;

    if (coef_total < 0 || coef_count >= coef_total) begin
      fail($sformatf("coefficient beat %0d not expected (tdest %0d, data %h)", coef_count, m_axis_tdest, m_axis_tdata));
      coef_count++;
      return;
    end
    expected = coefficients[coef_count];
    if (expected[EXPECT_MISSING] !== 1'b0)
      fail($sformatf("expected coefficient beat %0d missing from the vectors", coef_count));
    else if ({m_axis_tlast, m_axis_tdest, m_axis_tdata} !== expected[67:0])
      fail($sformatf("coefficient beat %0d: tlast %0b tdest %0d data %h, expected tlast %0b tdest %0d data %h",
                     coef_count, m_axis_tlast, m_axis_tdest, m_axis_tdata,
                     expected[67], expected[66:64], expected[63:0]));
    in_chain         = !m_axis_tlast;
    last_coefficient = cycle + 1;
    coef_count++;
  endtask

  task automatic check_response();
    logic [71:0] expected;

    if (in_chain)
      fail("a read response split the 16 beats of a chain");
    if (response_total < 0 || response_count >= response_total) begin
      fail($sformatf("response %0d not expected (tdest %0d, data %h)", response_count, m_axis_tdest, m_axis_tdata));
      response_count++;
      return;
    end
    expected = responses[response_count];
    if (expected[EXPECT_MISSING] !== 1'b0)
      fail($sformatf("expected response %0d missing from the vectors", response_count));
    else if ({m_axis_tlast, m_axis_tdest} !== expected[67:64])
      fail($sformatf("response %0d: tlast %0b tdest %0d, expected tlast %0b tdest %0d",
                     response_count, m_axis_tlast, m_axis_tdest, expected[67], expected[66:64]));
    else if (expected[EXPECT_UNCHECKED])
      $display("NOTE response %0d data %h not checked: the register is undefined or the read order-free",
               response_count, m_axis_tdata);
    else if (m_axis_tdata !== expected[63:0])
      fail($sformatf("response %0d: data %h, expected %h", response_count, m_axis_tdata, expected[63:0]));
    if (expected[EXPECT_FIGURE] === 1'b1)
      report_figures(m_axis_tdata);
    response_count++;
  endtask

  task automatic take_probe();
    longint edge_number;

    edge_number = probe_edges.pop_front();
    if (in_chain)
      fail("a probe response split the 16 beats of a chain");
    if ({m_axis_tlast, m_axis_tdest} !== 4'b1000)
      fail($sformatf("probe response: tlast %0b tdest %0d, expected tlast 1 tdest 0", m_axis_tlast, m_axis_tdest));
    else if ($isunknown(m_axis_tdata[7:0] & probe_mask))
      fail($sformatf("probe response of edge %0d unknown", edge_number));
    else if ((m_axis_tdata[7:0] & probe_mask) != 8'd0) begin
      probe_hit = 1'b1;
      if (edge_number < probe_high)
        probe_high = edge_number;
    end else if (edge_number > probe_low)
      probe_low = edge_number;
  endtask

  // ----------------------------------------------------------------------
  // Throughput figures
  // ----------------------------------------------------------------------

  task automatic report_figures(input logic [63:0] update_cycles);
    longint least;
    longint most;
    int     lanes;

    // LANES is not visible at the ports. The update interval tells it, and
    // any interval other than the one of LANES = 1 is counted as two lanes.
    lanes = update_cycles == 64'd704 ? 1 : 2;
    $display("FIGURE update_cycles %0d", update_cycles);
    $display("FIGURE lanes %0d", lanes);
    if (pass_cycles < 0) begin
      fail("no pass time was measured before the UPDATE_CYCLES read");
      return;
    end
    $display("FIGURE pass_cycles %0d", pass_cycles);
    least = longint'(pass_chains) * UPDATES * longint'(update_cycles);
    most  = least + OVERHEAD_CYCLES + (pass_init ? INIT_CYCLES : 0);
    if (pass_cycles < least || pass_cycles > most)
      fail($sformatf("pass time %0d cycles outside %0d to %0d for UPDATE_CYCLES %0d",
                     pass_cycles, least, most, update_cycles));
  endtask

  // ----------------------------------------------------------------------
  // West port driver
  // ----------------------------------------------------------------------

  task automatic present(input logic [175:0] entry);
    s_axis_tdata  = entry[127:0];
    s_axis_tuser  = entry[128];
    s_axis_tlast  = entry[129];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic idle_west();
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
  endtask

  // tready is read a quarter period after the inputs change, so that a
  // ready that follows tvalid within the cycle is seen as well
  task automatic settle();
    /* verilator lint_off ZERODLY */
    #(half_period / 2.0);
    /* verilator lint_on ZERODLY */
  endtask

  task automatic send_beat(input logic [175:0] entry);
    logic [31:0] flags;
    longint      offered;
    longint      edge_number;

    flags = entry[167:136];
    if (at_edge > 0)
      offer_at(at_edge);
    else if (!flags[BEAT_NO_GAP] && s_axis_tvalid !== 1'b1)
      while (($urandom % 256) < west_gap) begin
        idle_west();
        @(negedge clk);
      end
    present(entry);
    offered = cycle + 1;
    if (offered < reset_rise + QUIET_UNTIL)
      offered = reset_rise + QUIET_UNTIL;
    forever begin
      settle();
      if (s_axis_tready === 1'b1)
        break;
      @(negedge clk);
      if (flags[BEAT_PROMPT] && cycle + 1 - offered >= PROMPT_CYCLES) begin
        fail($sformatf("configuration beat %h not taken within %0d cycles", entry[127:96], PROMPT_CYCLES));
        flags[BEAT_PROMPT] = 1'b0;
      end
    end
    edge_number = cycle + 1;

    if (at_edge > 0 && edge_number != at_edge)
      fail($sformatf("beat %h taken at edge %0d, not at the set edge %0d", entry[127:96], edge_number, at_edge));
    at_edge = 0;
    if (flags[BEAT_AFTER_RESET] && edge_number != reset_rise + QUIET_UNTIL)
      fail($sformatf("first beat after reset taken at edge %0d after rst_n rose, not %0d",
                     edge_number - reset_rise, QUIET_UNTIL));
    if (!entry[128] && edge_number < hold_until)
      fail($sformatf("data beat taken %0d cycles before the pass can have ended", hold_until - edge_number));
    if (!entry[128] && entry[129])
      last_capture = edge_number;

    @(negedge clk);
    idle_west();
  endtask

  task automatic apply_reset(input logic [175:0] entry, input logic [175:0] next_entry);
    int length;

    length        = int'(entry[167:136]);
    skip_coef     = int'(entry[31:0]);
    skip_response = int'(entry[63:32]);
    skip_pending  = 1'b1;
    idle_west();
    rst_n        = 1'b0;
    reset_fall   = cycle + 1;
    reset_rise   = 64'h0FFF_FFFF_FFFF_FFFF;
    hold_until   = 0;
    pass_pending = 1'b0;

    // A command meant for the first cycle after reset is offered once the
    // reset has reached the port, so that it cannot be taken before reset.
    // A data beat may be offered from the start, since reset drops it.
    for (int count = 0; count < length; count++) begin
      if ((count == 0 && entry[65]) || (longint'(count) == QUIET_FROM && entry[64]))
        present(next_entry);
      @(negedge clk);
    end
    rst_n      = 1'b1;
    reset_rise = cycle + 1;
  endtask

  // ----------------------------------------------------------------------
  // Set edges
  // ----------------------------------------------------------------------

  function automatic logic [175:0] probe_read(input logic [175:0] entry);
    return {46'd0, 2'b11, 8'h02, entry[7:0], 112'd0};
  endfunction

  task automatic drain_probes();
    idle_west();
    while (probe_edges.size() > 0)
      @(negedge clk);
  endtask

  // tready is registered, so a beat offered while the port is idle may be
  // taken some cycles later. A beat due at a given edge is offered the
  // number of cycles early that the first probe read took.
  task automatic offer_at(input longint target);
    if (cycle + 1 > target - beat_lead)
      fail($sformatf("a beat due at edge %0d comes too late", target));
    while (cycle + 1 < target - beat_lead) begin
      idle_west();
      @(negedge clk);
    end
  endtask

  // Reads as fast as they are taken, from a number of cycles after the
  // last capture beat until one sees the bit set
  task automatic probe(input logic [175:0] entry);
    longint first_edge;
    longint last_edge;
    longint offered;

    first_edge = last_capture + longint'(entry[95:64]);
    last_edge  = first_edge + longint'(entry[167:136]);
    probe_mask = entry[15:8];
    probe_hit  = 1'b0;
    probe_low  = -64'd1;
    probe_high = 64'h0FFF_FFFF_FFFF_FFFF;
    idle_west();
    while (cycle + 1 < first_edge)
      @(negedge clk);

    present(probe_read(entry));
    offered   = cycle + 1;
    beat_lead = -64'd1;
    forever begin
      settle();
      if (s_axis_tready === 1'b1) begin
        probe_edges.push_back(cycle + 1);
        if (beat_lead < 0)
          beat_lead = cycle + 1 - offered;
      end
      @(negedge clk);
      if (probe_hit || cycle + 1 > last_edge)
        break;
    end
    drain_probes();

    if (!probe_hit)
      fail($sformatf("no probe read from edge %0d to %0d saw the bit set", first_edge, last_edge));
    else if (probe_low < 0)
      fail("the bit was set at the first probe read");
    else if (probe_low >= probe_high)
      fail("a probe read saw the bit clear after one saw it set");
    else if (beat_lead > PROMPT_CYCLES)
      fail($sformatf("the first probe read waited %0d cycles", beat_lead));
    event_low  = probe_low;
    event_high = probe_high;
    confirmed  = 0;
    $display("NOTE set edge between %0d and %0d, reads taken %0d cycles after the offer",
             event_low, event_high - 1, beat_lead);
  endtask

  // One read at a later branch, whose set edge lies exactly the given
  // number of cycles after the reference one. It halves the edges left,
  // and once one is left, reads at the edge and after it in turn.
  task automatic refine(input logic [175:0] entry);
    longint offset;
    longint target;
    bit     seen;

    offset = longint'(entry[167:136]);
    if (event_high < 0) begin
      fail("a refinement without a probe");
      return;
    end
    if (event_high - event_low > 1)
      target = (event_low + event_high) / 2;
    else
      target = event_low + longint'(confirmed[0]);
    target += offset;

    probe_mask = entry[15:8];
    probe_hit  = 1'b0;
    probe_low  = -64'd1;
    probe_high = 64'h0FFF_FFFF_FFFF_FFFF;
    offer_at(target);
    present(probe_read(entry));
    forever begin
      settle();
      if (s_axis_tready === 1'b1)
        break;
      @(negedge clk);
    end
    if (cycle + 1 != target)
      fail($sformatf("probe read taken at edge %0d, not %0d", cycle + 1, target));
    probe_edges.push_back(cycle + 1);
    @(negedge clk);
    drain_probes();

    // A read returns the register as it was before its own edge, so it
    // sees a set at an earlier edge only.
    seen = probe_hit;
    if (event_high - event_low > 1) begin
      if (seen)
        event_high = target - offset;
      else
        event_low = target - offset;
    end else begin
      if (seen != (target - offset == event_high))
        fail($sformatf("the probe read at edge %0d saw the bit %s, %0d cycles after the reference",
                       target, seen ? "set" : "clear", offset));
      confirmed++;
    end
    $display("NOTE set edge between %0d and %0d", event_low, event_high - 1);

    // later beats follow this set edge
    while (cycle < event_high + offset)
      @(negedge clk);
  endtask

  // ----------------------------------------------------------------------
  // Stimulus sequence
  // ----------------------------------------------------------------------

  initial begin
    int          position;
    logic [175:0] entry;
    logic [7:0]  op;
    logic [31:0] argument;

    for (int index = 0; index < STIMULUS_DEPTH; index++)
      stimulus[index] = '0;
    for (int index = 0; index < COEFFICIENT_DEPTH; index++)
      coefficients[index] = {4'hF, 68'd0};
    for (int index = 0; index < RESPONSE_DEPTH; index++)
      responses[index] = {4'hF, 68'd0};

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test= given");
      errors++;
      finish_run();
    end
    void'($value$plusargs("cases=%s", cases));
    $readmemh($sformatf("%s/%s/stimulus.hex", cases, test_name), stimulus);
    $readmemh($sformatf("%s/%s/coefficients.hex", cases, test_name), coefficients);
    $readmemh($sformatf("%s/%s/responses.hex", cases, test_name), responses);
    if (stimulus[0][175:168] !== OP_LIMIT) begin
      $display("ERROR: %s/%s/stimulus.hex missing or unreadable", cases, test_name);
      errors++;
      finish_run();
    end
    $display("NOTE test %s, clock period %0.3f ns", test_name, period_ns);

    // reset from the start state, at its minimum length
    rst_n      = 1'b0;
    reset_fall = 1;
    position   = 0;

    @(negedge clk);
    while (!finished) begin
      if (position >= STIMULUS_DEPTH) begin
        fail("stimulus ran past its end");
        finish_run();
      end
      entry    = stimulus[position];
      op       = entry[175:168];
      argument = entry[167:136];
      position++;

      case (op)
        // the first reset ends here, after its stated number of cycles
        OP_LIMIT: begin
          cycle_limit    = longint'(argument);
          coef_total     = int'(entry[63:32]);
          response_total = int'(entry[95:64]);
          repeat (int'(entry[31:0]) - 1) @(negedge clk);
          rst_n      = 1'b1;
          reset_rise = cycle + 1;
        end

        OP_BEAT:
          send_beat(entry);

        OP_IDLE: begin
          idle_west();
          repeat (int'(argument)) @(negedge clk);
        end

        OP_WAIT_COEF: begin
          idle_west();
          while (coef_count < int'(argument))
            @(negedge clk);
        end

        OP_WAIT_RESP: begin
          idle_west();
          while (response_count < int'(argument))
            @(negedge clk);
        end

        OP_RESET:
          apply_reset(entry, stimulus[position]);

        OP_WEST:
          west_gap = int'(argument);

        OP_EAST: begin
          east_stall      = int'(argument);
          east_hold_until = cycle + 1 + longint'(entry[31:0]);
        end

        OP_PASS: begin
          pass_chains  = int'(argument[3:0]);
          pass_init    = argument[4];
          pass_check   = argument[5];
          pass_update  = int'(entry[31:0]);
          pass_start   = last_capture;
          pass_pending = pass_check;
          if (pass_chains > 0)
            hold_until = last_capture + (longint'(pass_chains) * UPDATES - 1) * pass_update;
        end

        // the next beat must wait at least this many cycles
        OP_HOLD: begin
          entry = stimulus[position];
          present(entry);
          for (int count = 0; count < int'(argument); count++) begin
            settle();
            if (s_axis_tready === 1'b1) begin
              fail($sformatf("beat %h taken %0d cycles after it was offered, while it must wait",
                             entry[127:96], count));
              break;
            end
            @(negedge clk);
          end
        end

        OP_PROBE:
          probe(entry);

        OP_REFINE:
          refine(entry);

        // the next beat is taken exactly this many cycles after the set
        // edge of the reference update
        OP_AT: begin
          if (event_high != event_low + 1)
            fail("a beat is timed to a set edge that probes have not found");
          else
            at_edge = event_low + longint'(argument);
        end

        OP_END: begin
          idle_west();
          while (coef_count < coef_total || response_count < response_total)
            @(negedge clk);
          repeat (int'(argument)) @(negedge clk);
          if (pass_pending)
            fail("no coefficient beat was offered for the measured pass");
          finish_run();
        end

        default: begin
          fail($sformatf("unknown stimulus op %h at entry %0d", op, position - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
