// ----------------------------------------------------------------------
// tb_engine_lockstep.sv
// Gated engine against the ungated reference, edge by edge
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_engine_lockstep;

  // ----------------------------------------------------------------------
  // Locked bench and reference
  // ----------------------------------------------------------------------

  // The reference is the same RTL built without the engine clock gate,
  // with its module names prefixed, and takes the inputs of the bench's
  // design under test.
  tb_dpd_estimator bench ();

  logic [15:0] reference_scan_out;
  logic        reference_s_axis_tready;
  logic [63:0] reference_m_axis_tdata;
  logic [2:0]  reference_m_axis_tdest;
  logic        reference_m_axis_tuser;
  logic        reference_m_axis_tlast;
  logic        reference_m_axis_tvalid;

  ref_dpd_estimator reference (
    .clk           (bench.dut.clk),
    .rst_n         (bench.dut.rst_n),
    .scan_en       (bench.dut.scan_en),
    .scan_in       (bench.dut.scan_in),
    .scan_out      (reference_scan_out),
    .s_axis_tdata  (bench.dut.s_axis_tdata),
    .s_axis_tuser  (bench.dut.s_axis_tuser),
    .s_axis_tlast  (bench.dut.s_axis_tlast),
    .s_axis_tvalid (bench.dut.s_axis_tvalid),
    .s_axis_tready (reference_s_axis_tready),
    .m_axis_tdata  (reference_m_axis_tdata),
    .m_axis_tdest  (reference_m_axis_tdest),
    .m_axis_tuser  (reference_m_axis_tuser),
    .m_axis_tlast  (reference_m_axis_tlast),
    .m_axis_tvalid (reference_m_axis_tvalid),
    .m_axis_tready (bench.dut.m_axis_tready)
  );

  // ----------------------------------------------------------------------
  // Groups and counts
  // ----------------------------------------------------------------------

  localparam int UNITS = 12;
  localparam int KINDS = 3;

  localparam int SEQUENCER  = 0;
  localparam int P_UNIT     = 1;
  localparam int REGRESSOR  = 2;
  localparam int BASIS      = 3;
  localparam int LANE       = 4;
  localparam int QFORM      = 6;
  localparam int RECIPROCAL = 7;
  localparam int U_FILE     = 8;
  localparam int K_FILE     = 9;
  localparam int G_FILE     = 10;
  localparam int TOP        = 11;

  localparam int HELD  = 0;
  localparam int FLAG  = 1;
  localparam int DATA  = 2;

  localparam string UNIT_NAME [UNITS] = '{"u_sequencer", "u_p", "u_regressor", "u_basis", "g_lane[0].u_lane",
                                           "g_lane[1].u_lane", "u_qform", "u_reciprocal", "u_u_file", "u_k_file",
                                           "u_g_file", "ports and memories"};
  localparam string KIND_NAME [KINDS] = '{"held", "flags", "data"};

  // Kinds of register that each group holds
  localparam bit [KINDS-1:0] KINDS_OF [UNITS] = '{3'b111, 3'b011, 3'b001, 3'b011, 3'b111, 3'b111, 3'b111, 3'b011,
                                                 3'b001, 3'b001, 3'b001, 3'b101};

  longint compared [UNITS][KINDS];
  longint gate_closed = 0;
  longint edge_count  = 0;
  bit     mismatched  = 1'b0;

  initial begin
    for (int unit = 0; unit < UNITS; unit++)
      for (int kind = 0; kind < KINDS; kind++)
        compared[unit][kind] = 0;
  end

  function automatic void check(int unit, int kind, string name, logic [255:0] dut_value,
                                logic [255:0] reference_value, int bits);
    compared[unit][kind] += 1;
    if (dut_value !== reference_value && !mismatched) begin
      mismatched = 1'b1;
      $display("LOCKSTEP MISMATCH at rising edge %0d (%0t): %s, design %0d'h%0h, reference %0d'h%0h",
               edge_count, $time, name, bits, dut_value, bits, reference_value);
      $error("lockstep: %s differs at rising edge %0d", name, edge_count);
    end
  endfunction

  // Every check compares the value that the rising edge samples, that is
  // the state loaded at the edge before.
  `define SAME(unit, kind, path) \
    check(unit, kind, `"path`", 256'(bench.dut.path), 256'(reference.path), $bits(reference.path))

  // ----------------------------------------------------------------------
  // Reset seen
  // ----------------------------------------------------------------------

  // Nothing is compared before a reset has acted on the units.
  logic reset_acted = 1'b0;
  logic reset_seen  = 1'b0;

  always @(posedge bench.dut.clk) begin
    if (bench.dut.rst === 1'b1)
      reset_acted <= 1'b1;
    reset_seen <= reset_acted;
  end

  // ----------------------------------------------------------------------
  // Engine macros behind a closed gate
  // ----------------------------------------------------------------------

  logic engine_open;
  logic macro_enabled;

  assign engine_open   = bench.dut.u_engine_gate.u_icg.enable_latch;
  assign macro_enabled = bench.dut.u_p.u_p0.ce | bench.dut.u_p.u_p1.ce | bench.dut.u_regressor.ce;

  a_macros_gated : assert property (@(posedge bench.dut.clk) disable iff (!reset_seen)
    (engine_open !== 1'b0) || (macro_enabled === 1'b0))
    else $error("lockstep: an engine macro is enabled at rising edge %0d, while the engine gate is closed", edge_count);

  // ----------------------------------------------------------------------
  // Lane lists
  // ----------------------------------------------------------------------

  `define LANE_CHECKS(l) \
    /* held: loaded on a token, a P load or an accumulation */ \
    `SAME(LANE + l, HELD, g_lane[l].u_lane.mr_i); \
    `SAME(LANE + l, HELD, g_lane[l].u_lane.mr_q); \
    `SAME(LANE + l, HELD, g_lane[l].u_lane.x0_i); \
    `SAME(LANE + l, HELD, g_lane[l].u_lane.x0_q); \
    `SAME(LANE + l, HELD, g_lane[l].u_lane.y0_i); \
    `SAME(LANE + l, HELD, g_lane[l].u_lane.y0_q); \
    `SAME(LANE + l, HELD, g_lane[l].u_lane.acc_re); \
    `SAME(LANE + l, HELD, g_lane[l].u_lane.acc_im); \
    /* token stages */ \
    for (int s = 0; s < 8; s++) \
      check(LANE + l, FLAG, $sformatf("g_lane[%0d].u_lane.stage[%0d]", l, s), \
            256'(bench.dut.g_lane[l].u_lane.stage[s]), 256'(reference.g_lane[l].u_lane.stage[s]), \
            $bits(reference.g_lane[l].u_lane.stage[s])); \
    /* stage 1 */ \
    if (reference.g_lane[l].u_lane.stage[1].valid) begin \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.a1); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.b1); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.c1); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.x_sum1); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.y_plus1); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.y_minus1); \
    end \
    /* stage 2 */ \
    if (reference.g_lane[l].u_lane.stage[2].valid) begin \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.k1_upper); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.k1_lower); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.k2_upper); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.k2_lower); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.k3_upper); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.k3_lower); \
    end \
    /* stage 3 */ \
    if (reference.g_lane[l].u_lane.stage[3].valid) begin \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.product_re); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.product_im); \
    end \
    /* stage 4 */ \
    if (reference.g_lane[l].u_lane.stage[4].valid) begin \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.shifted_re); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.shifted_im); \
    end \
    /* stage 5 */ \
    if (reference.g_lane[l].u_lane.stage[5].valid) begin \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.difference_re); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.difference_im); \
    end \
    /* stage 6 */ \
    if (reference.g_lane[l].u_lane.stage[6].valid) begin \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.lambda_upper_re); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.lambda_lower_re); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.lambda_upper_im); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.lambda_lower_im); \
    end \
    /* stage 7 */ \
    if (reference.g_lane[l].u_lane.stage[7].valid) begin \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.rounded_re); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.rounded_im); \
    end \
    /* written entry, one edge behind stage 7 */ \
    if (entry_valid[l]) begin \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.entry_out); \
      `SAME(LANE + l, DATA, g_lane[l].u_lane.entry_mag); \
    end

  // The written entry has no stage of its own, so its valid flag is
  // stage 7 of the reference one edge later.
  logic [1:0] entry_valid = '0;

  always @(posedge bench.dut.clk)
    entry_valid <= {reference.g_lane[1].u_lane.stage[7].valid, reference.g_lane[0].u_lane.stage[7].valid};

  // ----------------------------------------------------------------------
  // Comparison
  // ----------------------------------------------------------------------

  always @(posedge bench.dut.clk) begin
    edge_count += 1;

    if (reset_seen && !mismatched) begin

      // ------------------------------------------------------------------
      // Sequencer
      // ------------------------------------------------------------------

      // pass and update state
      `SAME(SEQUENCER, FLAG, u_sequencer.state);
      `SAME(SEQUENCER, FLAG, u_sequencer.init_count);
      `SAME(SEQUENCER, FLAG, u_sequencer.pass_start);
      `SAME(SEQUENCER, FLAG, u_sequencer.update_start);
      `SAME(SEQUENCER, FLAG, u_sequencer.running);
      `SAME(SEQUENCER, FLAG, u_sequencer.update_cycle);
      `SAME(SEQUENCER, FLAG, u_sequencer.fetch_phase);
      `SAME(SEQUENCER, FLAG, u_sequencer.fetched);
      `SAME(SEQUENCER, FLAG, u_sequencer.has_next);
      `SAME(SEQUENCER, FLAG, u_sequencer.next_sample);
      `SAME(SEQUENCER, FLAG, u_sequencer.ring_row);
      `SAME(SEQUENCER, FLAG, u_sequencer.forced);
      `SAME(SEQUENCER, FLAG, u_sequencer.coef_en);
      `SAME(SEQUENCER, FLAG, u_sequencer.coef_we);

      // lane tokens and port controls on the engine clock
      `SAME(SEQUENCER, FLAG, u_sequencer.op_valid);
      `SAME(SEQUENCER, FLAG, u_sequencer.op_mode);
      `SAME(SEQUENCER, FLAG, u_sequencer.op_first);
      `SAME(SEQUENCER, FLAG, u_sequencer.op_last);
      `SAME(SEQUENCER, FLAG, u_sequencer.op_lower);
      `SAME(SEQUENCER, FLAG, u_sequencer.op_diag);
      `SAME(SEQUENCER, FLAG, u_sequencer.p_load);
      `SAME(SEQUENCER, FLAG, u_sequencer.p_returning);
      `SAME(SEQUENCER, FLAG, u_sequencer.coef_returning);
      `SAME(SEQUENCER, FLAG, u_sequencer.p_ce);
      `SAME(SEQUENCER, FLAG, u_sequencer.p_we);

      // held operands and chain state
      `SAME(SEQUENCER, HELD, u_sequencer.x_sample);
      `SAME(SEQUENCER, HELD, u_sequencer.p_rdata_q);
      `SAME(SEQUENCER, HELD, u_sequencer.coef_rdata_q);
      `SAME(SEQUENCER, HELD, u_sequencer.p_addr);
      `SAME(SEQUENCER, HELD, u_sequencer.p_wdata);
      `SAME(SEQUENCER, HELD, u_sequencer.magnitude_bits);
      for (int c = 0; c < 8; c++) begin
        check(SEQUENCER, HELD, $sformatf("u_sequencer.exponents[%0d]", c), 256'(bench.dut.u_sequencer.exponents[c]),
              256'(reference.u_sequencer.exponents[c]), 6);
        check(SEQUENCER, HELD, $sformatf("u_sequencer.pending[%0d]", c), 256'(bench.dut.u_sequencer.pending[c]),
              256'(reference.u_sequencer.pending[c]), 6);
      end

      // read indexes, with their token
      if (reference.u_sequencer.op_valid != '0) begin
        `SAME(SEQUENCER, DATA, u_sequencer.u_rd_index);
        `SAME(SEQUENCER, DATA, u_sequencer.k_rd_index);
        `SAME(SEQUENCER, DATA, u_sequencer.g_rd_index);
      end
      if (reference.u_sequencer.p_load != '0) begin
        `SAME(SEQUENCER, DATA, u_sequencer.p_lower);
        `SAME(SEQUENCER, DATA, u_sequencer.p_half);
      end

      // ------------------------------------------------------------------
      // P unit
      // ------------------------------------------------------------------

      `SAME(P_UNIT, FLAG, u_p.even_returning);
      `SAME(P_UNIT, FLAG, u_p.odd_returning);
      `SAME(P_UNIT, HELD, u_p.write_held);
      `SAME(P_UNIT, HELD, u_p.macro_returning);
      `SAME(P_UNIT, HELD, u_p.read_held);
      `SAME(P_UNIT, HELD, u_p.u_p0.u_ram.rd_out);
      `SAME(P_UNIT, HELD, u_p.u_p1.u_ram.rd_out);

      // ------------------------------------------------------------------
      // Regressor macro
      // ------------------------------------------------------------------

      `SAME(REGRESSOR, HELD, u_regressor.u_ram.rd_out);

      // ------------------------------------------------------------------
      // Basis generator
      // ------------------------------------------------------------------

      // row sequence
      `SAME(BASIS, FLAG, u_basis.state);
      `SAME(BASIS, FLAG, u_basis.chain);
      `SAME(BASIS, FLAG, u_basis.sample);
      `SAME(BASIS, FLAG, u_basis.ring_row);
      `SAME(BASIS, FLAG, u_basis.step);
      `SAME(BASIS, FLAG, u_basis.rows_ready);
      `SAME(BASIS, FLAG, u_basis.accumulate);

      // datapath, loaded only behind its own gate
      `SAME(BASIS, HELD, u_basis.y_i);
      `SAME(BASIS, HELD, u_basis.y_q);
      `SAME(BASIS, HELD, u_basis.y_left);
      `SAME(BASIS, HELD, u_basis.y_right);
      `SAME(BASIS, HELD, u_basis.c_i);
      `SAME(BASIS, HELD, u_basis.c_q);
      `SAME(BASIS, HELD, u_basis.operand_a);
      `SAME(BASIS, HELD, u_basis.operand_b);
      `SAME(BASIS, HELD, u_basis.partial_low_low);
      `SAME(BASIS, HELD, u_basis.partial_low_high);
      `SAME(BASIS, HELD, u_basis.partial_high_low);
      `SAME(BASIS, HELD, u_basis.partial_high_high);
      `SAME(BASIS, HELD, u_basis.product);
      `SAME(BASIS, HELD, u_basis.extra);
      `SAME(BASIS, HELD, u_basis.mag2);
      `SAME(BASIS, HELD, u_basis.mag4);

      // terms and history
      `SAME(BASIS, HELD, u_basis.b1);
      `SAME(BASIS, HELD, u_basis.b3);
      `SAME(BASIS, HELD, u_basis.b5);
      `SAME(BASIS, HELD, u_basis.bc1);
      `SAME(BASIS, HELD, u_basis.bc3);
      `SAME(BASIS, HELD, u_basis.b1_history);
      `SAME(BASIS, HELD, u_basis.b3_history);
      `SAME(BASIS, HELD, u_basis.b5_history);
      `SAME(BASIS, HELD, u_basis.bc1_history);
      `SAME(BASIS, HELD, u_basis.bc3_history);

      // ------------------------------------------------------------------
      // Lanes
      // ------------------------------------------------------------------

      `LANE_CHECKS(0)
      `SAME(LANE, HELD, g_lane[0].u_lane.coef_out);
      `LANE_CHECKS(1)

      // ------------------------------------------------------------------
      // Quadratic form
      // ------------------------------------------------------------------

      // row and part sequence
      `SAME(QFORM, FLAG, u_qform.row_valid);
      `SAME(QFORM, FLAG, u_qform.row);
      `SAME(QFORM, FLAG, u_qform.next_part);
      `SAME(QFORM, FLAG, u_qform.partial_valid);
      `SAME(QFORM, FLAG, u_qform.quadratic_done);
      `SAME(QFORM, FLAG, u_qform.d_valid);

      // sums, form and denominator
      `SAME(QFORM, HELD, u_qform.k_wr_data);
      `SAME(QFORM, HELD, u_qform.error_value);
      `SAME(QFORM, HELD, u_qform.quadratic);
      `SAME(QFORM, HELD, u_qform.denominator);
      `SAME(QFORM, HELD, u_qform.qa_negative);
      `SAME(QFORM, HELD, u_qform.d_shift);

      // Free-running stages are compared with the flag of their reader.
      // The partial's side flags take their idle values at the first edge
      // after reset, which the gate holds back until the next pass.
      if (reference.u_qform.partial_valid) begin
        `SAME(QFORM, DATA, u_qform.partial);
        `SAME(QFORM, DATA, u_qform.partial_upper);
        `SAME(QFORM, DATA, u_qform.partial_first);
        `SAME(QFORM, DATA, u_qform.partial_last);
      end
      if (reference.u_qform.quadratic_done) begin
        `SAME(QFORM, DATA, u_qform.lambda_term);
        `SAME(QFORM, DATA, u_qform.lambda_de);
      end

      // ------------------------------------------------------------------
      // Reciprocal and gain
      // ------------------------------------------------------------------

      // steps and gain counters
      `SAME(RECIPROCAL, FLAG, u_reciprocal.step);
      `SAME(RECIPROCAL, FLAG, u_reciprocal.fetch_run);
      `SAME(RECIPROCAL, FLAG, u_reciprocal.fetch_count);
      `SAME(RECIPROCAL, FLAG, u_reciprocal.gain_run);
      `SAME(RECIPROCAL, FLAG, u_reciprocal.gain_count);
      `SAME(RECIPROCAL, FLAG, u_reciprocal.gain_step);
      `SAME(RECIPROCAL, FLAG, u_reciprocal.g_wr_en);
      `SAME(RECIPROCAL, FLAG, u_reciprocal.indefinite_valid);

      // step registers
      `SAME(RECIPROCAL, HELD, u_reciprocal.k_held);
      `SAME(RECIPROCAL, HELD, u_reciprocal.d1);
      `SAME(RECIPROCAL, HELD, u_reciprocal.position1);
      `SAME(RECIPROCAL, HELD, u_reciprocal.de1);
      `SAME(RECIPROCAL, HELD, u_reciprocal.indefinite);
      `SAME(RECIPROCAL, HELD, u_reciprocal.xm2);
      `SAME(RECIPROCAL, HELD, u_reciprocal.y0_2);
      `SAME(RECIPROCAL, HELD, u_reciprocal.gain_shift);
      `SAME(RECIPROCAL, HELD, u_reciprocal.coef_shift);
      `SAME(RECIPROCAL, HELD, u_reciprocal.t1_3);
      `SAME(RECIPROCAL, HELD, u_reciprocal.e1_4);
      `SAME(RECIPROCAL, HELD, u_reciprocal.y1_upper5);
      `SAME(RECIPROCAL, HELD, u_reciprocal.y1_lower5);
      `SAME(RECIPROCAL, HELD, u_reciprocal.y1_6);
      `SAME(RECIPROCAL, HELD, u_reciprocal.upper_i);
      `SAME(RECIPROCAL, HELD, u_reciprocal.lower_i);
      `SAME(RECIPROCAL, HELD, u_reciprocal.upper_q);
      `SAME(RECIPROCAL, HELD, u_reciprocal.lower_q);
      `SAME(RECIPROCAL, HELD, u_reciprocal.g_index11);
      `SAME(RECIPROCAL, HELD, u_reciprocal.a2_8);
      `SAME(RECIPROCAL, HELD, u_reciprocal.r10);
      `SAME(RECIPROCAL, HELD, u_reciprocal.g_wr_data);
      `SAME(RECIPROCAL, HELD, u_reciprocal.g_wr_index);

      // ------------------------------------------------------------------
      // Register files
      // ------------------------------------------------------------------

      for (int w = 0; w < 16; w++) begin
        check(U_FILE, HELD, $sformatf("u_u_file.words[%0d]", w), 256'(bench.dut.u_u_file.words[w]),
              256'(reference.u_u_file.words[w]), 32);
        check(K_FILE, HELD, $sformatf("u_k_file.words[%0d]", w), 256'(bench.dut.u_k_file.words[w]),
              256'(reference.u_k_file.words[w]), 48);
        check(G_FILE, HELD, $sformatf("u_g_file.words[%0d]", w), 256'(bench.dut.u_g_file.words[w]),
              256'(reference.u_g_file.words[w]), 48);
      end

      // ------------------------------------------------------------------
      // Ports
      // ------------------------------------------------------------------

      `SAME(TOP, HELD, s_axis_tready);
      `SAME(TOP, HELD, m_axis_tdata);
      `SAME(TOP, HELD, m_axis_tdest);
      `SAME(TOP, HELD, m_axis_tuser);
      `SAME(TOP, HELD, m_axis_tlast);
      `SAME(TOP, HELD, m_axis_tvalid);

      // ------------------------------------------------------------------
      // Engine memories at the end of each pass
      // ------------------------------------------------------------------

      if (reference.u_sequencer.pass_done) begin
        for (int word = 0; word < 256; word++) begin
          check(TOP, DATA, $sformatf("u_p.u_p0.u_ram.mem[%0d]", word), bench.dut.u_p.u_p0.u_ram.mem[word],
                reference.u_p.u_p0.u_ram.mem[word], 256);
          check(TOP, DATA, $sformatf("u_p.u_p1.u_ram.mem[%0d]", word), bench.dut.u_p.u_p1.u_ram.mem[word],
                reference.u_p.u_p1.u_ram.mem[word], 256);
        end
        for (int word = 0; word < 64; word++)
          check(TOP, DATA, $sformatf("u_regressor.u_ram.mem[%0d]", word), bench.dut.u_regressor.u_ram.mem[word],
                reference.u_regressor.u_ram.mem[word], 256);
      end

      // ------------------------------------------------------------------
      // Closed gate
      // ------------------------------------------------------------------

      if (engine_open === 1'b0)
        gate_closed += 1;
    end

    if (mismatched)
      $finish;
  end

  // ----------------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------------

  final begin
    int empty;
    empty = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      string line;
      line = $sformatf("LOCKSTEP GROUP %s", UNIT_NAME[unit]);
      for (int kind = 0; kind < KINDS; kind++) begin
        if (KINDS_OF[unit][kind]) begin
          line = {line, $sformatf(" %s %0d", KIND_NAME[kind], compared[unit][kind])};
          if (compared[unit][kind] == 0)
            empty += 1;
        end
      end
      $display("%s", line);
    end
    $display("LOCKSTEP GROUP closed engine gate edges %0d", gate_closed);
    $display("LOCKSTEP EDGES %0d compared", compared[TOP][HELD] / 6);
    if (gate_closed == 0)
      empty += 1;

    if (mismatched)
      $display("LOCKSTEP FAIL: a register differs, after %0d rising edges", edge_count);
    else if (empty != 0) begin
      $display("LOCKSTEP FAIL: %0d groups without a comparison, in %0d rising edges", empty, edge_count);
      $error("lockstep: %0d groups without a comparison", empty);
    end else
      $display("LOCKSTEP PASS: %0d rising edges", edge_count);
  end

  `undef LANE_CHECKS
  `undef SAME

endmodule
