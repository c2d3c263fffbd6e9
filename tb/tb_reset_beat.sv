// ----------------------------------------------------------------------
// tb_reset_beat.sv
// Beats accepted as a reset falls leave no trace
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_reset_beat;

  // --------------------------------------------------------------------
  // Interface figures
  // --------------------------------------------------------------------

  localparam int RESET_CYCLES    = 8;
  localparam int RESET_DEPTH     = 3;
  localparam int SET_BEATS       = 1024;
  localparam int CHAIN_BEATS     = 16;
  localparam int UPDATE_INTERVAL = 448;

  // --------------------------------------------------------------------
  // Bench limits
  // --------------------------------------------------------------------

  localparam longint PASS_TIMEOUT  = 150_000;
  localparam longint RESPONSE_WAIT = 2_000;
  localparam int     ERROR_LIMIT   = 40;

  localparam logic [7:0] OP_WRITE    = 8'd1;
  localparam logic [7:0] OP_READ     = 8'd2;
  localparam logic [7:0] OP_COEF     = 8'd3;
  localparam logic [7:0] OP_RESTART  = 8'd4;

  localparam logic [7:0] LAMBDA            = 8'h00;
  localparam logic [7:0] INV_LAMBDA        = 8'h01;
  localparam logic [7:0] P0_MANT           = 8'h02;
  localparam logic [7:0] P0_EXP            = 8'h03;
  localparam logic [7:0] SHIFTS            = 8'h04;
  localparam logic [7:0] ENABLE            = 8'h05;
  localparam logic [7:0] STATUS            = 8'h08;
  localparam logic [7:0] UPDATE_CYCLES     = 8'h09;
  localparam logic [7:0] PASS_COUNT        = 8'h0A;
  localparam logic [7:0] INDEFINITE_CHAINS = 8'h0B;
  localparam logic [7:0] EXPONENT          = 8'h10;
  localparam logic [7:0] REVISION          = 8'h1F;

  // SHORT_PACKET, LONG_PACKET, MIXED_PACKET and BAD_COMMAND
  localparam logic [63:0] PACKET_BITS = 64'h0F;

`ifdef DPD_ENGINE_GATE
  localparam logic [63:0] RELEASE = 64'h010C;
`elsif DPD_WIDE_BANKS
  localparam logic [63:0] RELEASE = 64'h010B;
`else
  localparam logic [63:0] RELEASE = 64'h010A;
`endif

  typedef struct packed {
    logic [127:0] data;
    logic         user;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  dest;
    logic        user;
    logic        last;
  } east_t;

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
  // Designs under test
  // --------------------------------------------------------------------

  // The golden design gets the same ports, but never the beats offered at
  // edges t to t+2 of a reset. Both must then agree at every port.
  logic          rst_n         = 1'b0;
  logic [127:0]  s_axis_tdata  = '0;
  logic          s_axis_tuser  = 1'b0;
  logic          s_axis_tlast  = 1'b0;
  logic          s_axis_tvalid = 1'b0;
  logic          golden_mute   = 1'b0;
  logic          m_axis_tready = 1'b0;

  logic          dut_tready,  gold_tready;
  logic [63:0]   dut_tdata,   gold_tdata;
  logic [2:0]    dut_tdest,   gold_tdest;
  logic          dut_tuser,   gold_tuser;
  logic          dut_tlast,   gold_tlast;
  logic          dut_tvalid,  gold_tvalid;
  logic [15:0]   dut_scan,    gold_scan;

  dpd_estimator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (dut_scan),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (dut_tready),
    .m_axis_tdata  (dut_tdata),
    .m_axis_tdest  (dut_tdest),
    .m_axis_tuser  (dut_tuser),
    .m_axis_tlast  (dut_tlast),
    .m_axis_tvalid (dut_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  dpd_estimator golden (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (gold_scan),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid & ~golden_mute),
    .s_axis_tready (gold_tready),
    .m_axis_tdata  (gold_tdata),
    .m_axis_tdest  (gold_tdest),
    .m_axis_tuser  (gold_tuser),
    .m_axis_tlast  (gold_tlast),
    .m_axis_tvalid (gold_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // --------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------

  int errors         = 0;
  int printed        = 0;
  int scenario       = -1;
  int scenario_start = 0;

  function automatic void error(string message);
    errors++;
    if (printed < ERROR_LIMIT) begin
      $display("tb_reset_beat: ERROR edge %0d, scenario %0d: %s", edge_number, scenario, message);
      printed++;
    end
  endfunction

  // --------------------------------------------------------------------
  // East port
  // --------------------------------------------------------------------

  // 0 random stalls, 1 always ready, 2 held low
  int east_mode = 1;

  always @(negedge clk)
    case (east_mode)
      0:       m_axis_tready <= ($urandom_range(3) != 0);
      1:       m_axis_tready <= 1'b1;
      default: m_axis_tready <= 1'b0;
    endcase

  // --------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------

  // Edge at which the last reset was first sampled low
  longint reset_edge  = 0;
  bit     comparing   = 1'b0;
  bit     clean_phase = 1'b0;

  east_t  dut_beats[$];
  east_t  gold_beats[$];
  east_t  dut_responses[$];
  longint read_edges[$];
  longint answered_edges[$];

  function automatic east_t dut_east();
    return '{data: dut_tdata, dest: dut_tdest, user: dut_tuser, last: dut_tlast};
  endfunction

  function automatic east_t gold_east();
    return '{data: gold_tdata, dest: gold_tdest, user: gold_tuser, last: gold_tlast};
  endfunction

  function automatic bit in_reset(longint at);
    return at >= reset_edge + RESET_DEPTH && at <= reset_edge + RESET_CYCLES + RESET_DEPTH - 1;
  endfunction

  always @(posedge clk) begin
    automatic longint now = edge_number;

    // ports closed while the logic is in reset
    if (in_reset(now)) begin
      if (dut_tready !== 1'b0 || gold_tready !== 1'b0)
        error($sformatf("s_axis_tready %b (golden %b) at edge t+%0d of a reset", dut_tready, gold_tready,
                        now - reset_edge));
      if (dut_tvalid !== 1'b0 || gold_tvalid !== 1'b0)
        error($sformatf("m_axis_tvalid %b (golden %b) at edge t+%0d of a reset", dut_tvalid, gold_tvalid,
                        now - reset_edge));
    end

    // no read accepted at edge t-3 or later is answered
    if (now == reset_edge + RESET_DEPTH) begin
      foreach (answered_edges[index])
        if (answered_edges[index] >= reset_edge - RESET_DEPTH)
          error($sformatf("a read accepted %0d edges after edge t-3 was answered",
                          answered_edges[index] - reset_edge + RESET_DEPTH));
      answered_edges.delete();
      read_edges.delete();
    end

    if (comparing) begin
      if ($isunknown({dut_tready, dut_tvalid}))
        error($sformatf("unknown handshake, s_axis_tready %b m_axis_tvalid %b", dut_tready, dut_tvalid));
      else if (dut_tvalid && $isunknown(dut_east()))
        error($sformatf("unknown east beat %h", dut_east()));

      // golden against design at every port
      if (dut_tready !== gold_tready && !(now > reset_edge && now <= reset_edge + 2))
        error($sformatf("s_axis_tready %b, golden %b", dut_tready, gold_tready));
      if (dut_tvalid !== gold_tvalid)
        error($sformatf("m_axis_tvalid %b, golden %b", dut_tvalid, gold_tvalid));
      else if (dut_tvalid && dut_east() !== gold_east())
        error($sformatf("east beat data %h tdest %0d tuser %b tlast %b, golden data %h tdest %0d tuser %b tlast %b",
                        dut_tdata, dut_tdest, dut_tuser, dut_tlast, gold_tdata, gold_tdest, gold_tuser, gold_tlast));
    end

    // west transfers of reads
    if (s_axis_tvalid && dut_tready && s_axis_tuser &&
        (s_axis_tdata[127:120] == OP_READ || s_axis_tdata[127:120] == OP_COEF))
      read_edges.push_back(now);

    // east transfers
    if (dut_tvalid && m_axis_tready) begin
      if (clean_phase)
        dut_beats.push_back(dut_east());
      if (dut_tuser) begin
        if (read_edges.size() == 0)
          error($sformatf("response %h with no read waiting", dut_tdata));
        else
          answered_edges.push_back(read_edges.pop_front());
        if (clean_phase)
          dut_responses.push_back(dut_east());
      end
    end
    if (gold_tvalid && m_axis_tready && clean_phase)
      gold_beats.push_back(gold_east());
  end

  // --------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------

  function automatic beat_t command(logic [7:0] opcode, logic [7:0] address, logic [31:0] value = '0);
    return '{data: {opcode, address, 80'h0, value}, user: 1'b1, last: 1'b1};
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    return value ^ (value >> 16);
  endfunction

  // Random x, and y as a scaled copy of it with a little cross term
  function automatic logic [63:0] sample(int set, int beat, int half);
    logic [31:0] random = mix(32'(set * 8192 + beat * 2 + half + 1));
    logic signed [15:0] xi = 16'($signed(random[13:0]));
    logic signed [15:0] xq = 16'($signed(random[29:16]));
    logic signed [15:0] yi = xi - (xi >>> 3) + 16'($signed(random[31:30]));
    logic signed [15:0] yq = xq - (xq >>> 3) - (xi >>> 6);
    return {yq, yi, xq, xi};
  endfunction

  function automatic beat_t data_beat(int set, int beat);
    return '{data: {sample(set, beat, 1), sample(set, beat, 0)}, user: 1'b0, last: (beat == SET_BEATS - 1)};
  endfunction

  // --------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------

  // Every task starts and ends between a falling and a rising edge, and
  // a beat transfers at a rising edge.
  function automatic void offer(beat_t beat);
    s_axis_tdata  = beat.data;
    s_axis_tuser  = beat.user;
    s_axis_tlast  = beat.last;
    s_axis_tvalid = 1'b1;
  endfunction

  task automatic send(beat_t beat, output longint accepted);
    offer(beat);
    forever begin
      @(posedge clk);
      accepted = edge_number;
      if (dut_tready === 1'b1) break;
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic put(beat_t beat);
    longint accepted;
    send(beat, accepted);
  endtask

  task automatic idle(int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // Reads of a clean run, each with the value that the bits of its mask
  // must read
  typedef struct {
    string       name;
    logic [63:0] value;
    logic [63:0] mask;
  } expected_t;

  expected_t clean_reads[$];

  task automatic read(logic [7:0] address, string name = "", logic [63:0] value = '0, logic [63:0] mask = '0);
    put(command(OP_READ, address));
    if (clean_phase)
      clean_reads.push_back('{name, value, mask});
  endtask

  task automatic coefficient(int chain, int index);
    put(command(OP_COEF, 8'(16 * chain + index)));
    if (clean_phase)
      clean_reads.push_back('{"", '0, '0});
  endtask

  task automatic capture(int set, int first, int last, bit gaps = 1'b0);
    for (int beat = first; beat <= last; beat++) begin
      put(data_beat(set, beat));
      if (gaps && $urandom_range(15) == 0)
        idle($urandom_range(3, 1));
    end
  endtask

  // Kinds of beat that transferred at edge t+2 of some reset: data beats
  // by beat number modulo 4, then write, read and restart
  bit last_edge_kinds[7];

  function automatic int kind_of(beat_t beat, string name);
    int number;
    if (!beat.user)
      return $sscanf(name, "data beat %d", number) == 1 ? number % 4 : 0;
    case (beat.data[127:120])
      OP_WRITE:   return 4;
      OP_RESTART: return 6;
      default:    return 5;
    endcase
  endfunction

  // rst_n falls to be first sampled low at edge t, the edge after the
  // last beat sent before this task. The window beats are offered in turn
  // to the design alone at the edges t to t+2 that the mask holds (bit k
  // for edge t+k), and a beat still waiting after edge t+2 is withdrawn.
  // rst_n is low from edge t through t+7, the minimum length, and the
  // task returns before edge t+11, the first at which a beat can transfer
  // again.
  task automatic reset_with(beat_t window[$], string names[$], bit [2:0] offered = 3'b111);
    int    next = 0;
    string taken[3] = '{"none", "none", "none"};

    rst_n       = 1'b0;
    golden_mute = 1'b1;
    for (int slot = 0; slot < 3; slot++) begin
      if (offered[slot] && next < window.size())
        offer(window[next]);
      else
        s_axis_tvalid = 1'b0;
      @(posedge clk);
      if (slot == 0)
        reset_edge = edge_number;
      if (s_axis_tvalid && dut_tready === 1'b1) begin
        if (slot == 2)
          last_edge_kinds[kind_of(window[next], names[next])] = 1'b1;
        taken[slot] = names[next++];
      end
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    golden_mute   = 1'b0;

    $display("tb_reset_beat: scenario %0d, transfers at edges t, t+1 and t+2: %s; %s; %s", scenario, taken[0],
             taken[1], taken[2]);

    repeat (RESET_CYCLES - 3) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_DEPTH) @(negedge clk);
  endtask

  // --------------------------------------------------------------------
  // Clean run after a reset
  // --------------------------------------------------------------------

  function automatic int coefficient_beats();
    return dut_beats.size() - dut_responses.size();
  endfunction

  // Every register must read its reset value after the reset, one pass
  // of one chain must run on the set sent after it, and every beat on the
  // east port must be the golden design's. The first beat is offered at
  // edge f+3, the first at which it can transfer.
  task automatic clean_run(int chain, int set);
    longint first;
    longint waited;
    int     coefficients = 0;

    clean_phase = 1'b1;
    east_mode   = 0;
    send(command(OP_READ, STATUS), first);
    clean_reads.push_back('{"STATUS", '0, '1});
    if (first != reset_edge + RESET_CYCLES + RESET_DEPTH)
      error($sformatf("the first beat after the reset transferred at edge t+%0d, expected t+%0d", first - reset_edge,
                      RESET_CYCLES + RESET_DEPTH));

    // reset values
    read(LAMBDA,            "LAMBDA",            64'h7D70A4, '1);
    read(INV_LAMBDA,        "INV_LAMBDA",        64'h829CBC, '1);
    read(P0_MANT,           "P0_MANT",           64'h200000, '1);
    read(P0_EXP,            "P0_EXP",            64'h08,     '1);
    read(SHIFTS,            "SHIFTS",            64'h000,    '1);
    read(ENABLE,            "ENABLE",            64'hFF,     '1);
    read(UPDATE_CYCLES,     "UPDATE_CYCLES",     64'h0,      '1);
    read(PASS_COUNT,        "PASS_COUNT",        64'h0,      '1);
    read(INDEFINITE_CHAINS, "INDEFINITE_CHAINS", 64'h0,      '1);
    read(REVISION,          "REVISION",          RELEASE,    '1);

    // one set and its pass
    put(command(OP_WRITE, ENABLE, 32'(1 << chain)));
    capture(set, 0, SET_BEATS - 1, 1'b1);
    waited = edge_number;
    while (coefficient_beats() < CHAIN_BEATS && edge_number - waited < PASS_TIMEOUT)
      @(negedge clk);

    // results
    read(STATUS,            "STATUS",            '0,              PACKET_BITS);
    read(PASS_COUNT,        "PASS_COUNT",        64'd1,           '1);
    read(UPDATE_CYCLES,     "UPDATE_CYCLES",     UPDATE_INTERVAL, '1);
    read(INDEFINITE_CHAINS);
    read(REVISION,          "REVISION",          RELEASE,         '1);
    read(ENABLE,            "ENABLE",            64'(1 << chain), '1);
    read(EXPONENT + 8'(chain));
    coefficient(chain, 0);
    coefficient(chain, CHAIN_BEATS - 1);
    coefficient((chain + 3) % 8, 5);
    read(STATUS);
    waited = edge_number;
    while (dut_responses.size() < clean_reads.size() && edge_number - waited < RESPONSE_WAIT)
      @(negedge clk);
    idle(8);

    if (dut_responses.size() != clean_reads.size())
      error($sformatf("%0d responses to %0d reads after the reset", dut_responses.size(), clean_reads.size()));
    if (read_edges.size() != 0)
      error($sformatf("%0d reads not answered", read_edges.size()));
    foreach (dut_responses[index])
      if (index < clean_reads.size() && (dut_responses[index].data & clean_reads[index].mask) !==
                                        (clean_reads[index].value & clean_reads[index].mask))
        error($sformatf("%s read %h after the reset, expected %h in the bits of %h", clean_reads[index].name,
                        dut_responses[index].data, clean_reads[index].value, clean_reads[index].mask));

    foreach (dut_beats[index])
      if (!dut_beats[index].user) begin
        if (dut_beats[index].dest != 3'(chain) || dut_beats[index].last != (coefficients == CHAIN_BEATS - 1))
          error($sformatf("coefficient beat %0d tdest %0d tlast %b", coefficients, dut_beats[index].dest,
                          dut_beats[index].last));
        coefficients++;
      end
    if (coefficients != CHAIN_BEATS)
      error($sformatf("%0d coefficient beats, expected %0d", coefficients, CHAIN_BEATS));

    // The edge-by-edge comparison has held these already; the totals
    // make a lost or extra beat plain.
    if (dut_beats.size() != gold_beats.size())
      error($sformatf("%0d east beats, golden %0d", dut_beats.size(), gold_beats.size()));
    foreach (dut_beats[index])
      if (index < gold_beats.size() && dut_beats[index] !== gold_beats[index])
        error($sformatf("east beat %0d %h, golden %h", index, dut_beats[index], gold_beats[index]));

    clean_phase = 1'b0;
    east_mode   = 1;
    dut_beats.delete();
    gold_beats.delete();
    dut_responses.delete();
    clean_reads.delete();
  endtask

  // --------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------

  task automatic start(string name);
    scenario++;
    scenario_start = errors;
    $display("tb_reset_beat: scenario %0d, %s", scenario, name);
  endtask

  task automatic finish();
    $display("tb_reset_beat: scenario %0d, %0d errors", scenario, errors - scenario_start);
  endtask

  function automatic string data_name(int beat);
    return $sformatf("data beat %0d", beat);
  endfunction

  // Beats 0 to first-1 of a set, then first to first+2 in the window
  task automatic data_window(int set, int first);
    beat_t window[$];
    string names[$];
    capture(set, 0, first - 1);
    for (int beat = first; beat < first + 3; beat++) begin
      window.push_back(data_beat(set, beat));
      names.push_back(data_name(beat));
    end
    reset_with(window, names);
  endtask

  // A set whose pass runs one chain
  task automatic pass_of(int chain, int set);
    put(command(OP_WRITE, ENABLE, 32'(1 << chain)));
    capture(set, 0, SET_BEATS - 1);
  endtask

  initial begin
    automatic int set = 100;

    // power-on reset, with the same timing as every later one
    rst_n = 1'b0;
    @(negedge clk);
    reset_edge = 0;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_DEPTH) @(negedge clk);
    comparing = 1'b1;

    start("power-on reset, then a clean run");
    clean_run(2, set++);
    finish();

    start("data beats 4n to 4n+2 in the window");
    put(command(OP_WRITE, P0_EXP, 32'h0A));
    data_window(set++, 4 * 37);
    clean_run(4, set++);
    finish();

    start("data beats 4n+2 to 4n+4 in the window");
    put(command(OP_WRITE, SHIFTS, 32'h123));
    data_window(set++, 4 * 150 + 2);
    clean_run(1, set++);
    finish();

    start("data beats 4n+1 to 4n+3 in the window");
    data_window(set++, 4 * 77 + 1);
    clean_run(7, set++);
    finish();

    start("data beats 4n+3 to 4n+5 in the window");
    put(command(OP_WRITE, ENABLE, 32'h01));
    data_window(set++, 4 * 200 + 3);
    clean_run(2, set++);
    finish();

    start("data beats 1,021 to 1,023 in the window, completing the set");
    put(command(OP_WRITE, ENABLE, 32'h40));
    data_window(set++, SET_BEATS - 3);
    clean_run(6, set++);
    finish();

    start("data beat 1,023, a write and a read in the window");
    put(command(OP_WRITE, ENABLE, 32'h08));
    capture(set, 0, SET_BEATS - 2);
    reset_with('{data_beat(set, SET_BEATS - 1), command(OP_WRITE, LAMBDA, 32'h700000), command(OP_READ, REVISION)},
               '{data_name(SET_BEATS - 1), "LAMBDA write", "REVISION read"});
    set++;
    clean_run(3, set++);
    finish();

    start("three reads ahead of the window, a write and a read in it");
    capture(set++, 0, 99);
    put(command(OP_READ, STATUS));
    put(command(OP_READ, LAMBDA));
    put(command(OP_COEF, 8'h25));
    reset_with('{command(OP_WRITE, SHIFTS, 32'h321), command(OP_READ, P0_MANT)}, '{"SHIFTS write", "P0_MANT read"});
    clean_run(0, set++);
    finish();

    start("two writes and a read in the window, inside a set");
    capture(set++, 0, 511);
    reset_with('{command(OP_WRITE, ENABLE, 32'h01), command(OP_WRITE, P0_EXP, 32'h3F), command(OP_READ, STATUS)},
               '{"ENABLE write", "P0_EXP write", "STATUS read"});
    clean_run(5, set++);
    finish();

    start("two writes and data beat 0 of a set in the window, after a short packet");
    capture(set++, 0, 200);
    put('{data: data_beat(set, 201).data, user: 1'b0, last: 1'b1});
    reset_with('{command(OP_WRITE, INV_LAMBDA, 32'h800000), command(OP_WRITE, ENABLE, 32'h02), data_beat(set, 0)},
               '{"INV_LAMBDA write", "ENABLE write", data_name(0)});
    set++;
    clean_run(7, set++);
    finish();

    start("data beats 4n and 4n+1 at edges t and t+2, none at t+1");
    capture(set, 0, 4 * 90 - 1);
    reset_with('{data_beat(set, 4 * 90), data_beat(set, 4 * 90 + 1)}, '{data_name(4 * 90), data_name(4 * 90 + 1)},
               3'b101);
    set++;
    clean_run(0, set++);
    finish();

    start("two data beats and a restart in the window");
    capture(set, 0, 4 * 60 - 1);
    reset_with('{data_beat(set, 4 * 60), data_beat(set, 4 * 60 + 1), command(OP_RESTART, 8'h00)},
               '{data_name(4 * 60), data_name(4 * 60 + 1), "restart"});
    set++;
    clean_run(6, set++);
    finish();

    start("write, restart and read in the window during a pass");
    pass_of(1, set++);
    idle(3000);
    reset_with('{command(OP_WRITE, INV_LAMBDA, 32'h810000), command(OP_RESTART, 8'h00),
                 command(OP_READ, PASS_COUNT)}, '{"INV_LAMBDA write", "restart", "PASS_COUNT read"});
    clean_run(3, set++);
    finish();

    start("a restart at edges t+1 and t+2 during a pass");
    pass_of(2, set++);
    idle(2000);
    reset_with('{command(OP_RESTART, 8'h00)}, '{"restart"}, 3'b110);
    clean_run(4, set++);
    finish();

    start("data beats 4n+2 to 4n+4 in the window during a held readout");
    pass_of(4, set++);
    wait (dut_tvalid === 1'b1);
    @(negedge clk);
    repeat (5) @(negedge clk);
    east_mode = 2;
    put(command(OP_READ, STATUS));
    data_window(set++, 10);
    clean_run(5, set++);
    finish();

    // every kind of beat at the last edge before the reset acts
    foreach (last_edge_kinds[kind])
      if (!last_edge_kinds[kind])
        error($sformatf("no %s transferred at edge t+2 of any reset",
                        kind < 4 ? $sformatf("data beat 4n+%0d", kind) : kind == 4 ? "write" : kind == 5 ? "read" : "restart"));

    $display("tb_reset_beat: %0d edges", edge_number);
    if (errors == 0)
      $display("tb_reset_beat: PASS");
    else
      $display("tb_reset_beat: FAIL, %0d errors", errors);
    $finish;
  end

  // --------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------

  initial begin
    automatic longint limit = 3_000_000;
    void'($value$plusargs("cycle_limit=%d", limit));
    wait (edge_number >= limit);
    $display("tb_reset_beat: ERROR edge %0d: cycle limit reached", edge_number);
    $display("tb_reset_beat: FAIL, %0d errors", errors + 1);
    $finish;
  end

endmodule
