// ----------------------------------------------------------------------
// tb_ingest_readout.sv
// Unit test of the west port, registers and east port
// ----------------------------------------------------------------------

module tb_ingest_readout;

  // --------------------------------------------------------------------
  // Clock and design
  // --------------------------------------------------------------------

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [127:0] s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [2:0]   m_axis_tdest;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

`ifdef DPD_WIDE_BANKS
  logic [1:0]   cap_wr_en;
  logic [7:0]   cap_wr_addr;
  logic [255:0] cap_wr_data;
`else
  logic [3:0]   cap_wr_en;
  logic [7:0]   cap_wr_addr;
  logic [127:0] cap_wr_data;
`endif
  logic         capture_full;
  logic         capture_release;
  logic [23:0]  cfg_lambda;
  logic [23:0]  cfg_inv_lambda;
  logic [22:0]  cfg_p0_mant;
  logic [5:0]   cfg_p0_exp;
  logic [10:0]  cfg_shifts;
  logic [7:0]   cfg_enable;
  logic         restart_pending;
  logic         restart_taken;
  logic [15:0]  update_cycles;
  logic [15:0]  pass_count;
  logic [47:0]  exponent_flat;
  logic         exp_sat_event;
  logic         indefinite_event;
  logic [7:0]   indefinite_chain_set;

  logic         resp_push;
  logic         resp_is_coef;
  logic [2:0]   resp_dest;
  logic [6:0]   resp_addr;
  logic [63:0]  resp_data;
  logic         resp_full;

  logic         pass_done;
  logic [7:0]   pass_enable;
  logic         readout_busy;
  logic         coef_rd_en;
  logic [6:0]   coef_rd_addr;
  logic         coef_gnt;
  logic [63:0]  coef_rdata;

  dpd_ingest u_ingest (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .cap_wr_en            (cap_wr_en),
    .cap_wr_addr          (cap_wr_addr),
    .cap_wr_data          (cap_wr_data),
    .capture_full         (capture_full),
    .capture_release      (capture_release),
    .cfg_lambda           (cfg_lambda),
    .cfg_inv_lambda       (cfg_inv_lambda),
    .cfg_p0_mant          (cfg_p0_mant),
    .cfg_p0_exp           (cfg_p0_exp),
    .cfg_shifts           (cfg_shifts),
    .cfg_enable           (cfg_enable),
    .restart_pending      (restart_pending),
    .restart_taken        (restart_taken),
    .update_cycles        (update_cycles),
    .pass_count           (pass_count),
    .exponent_flat        (exponent_flat),
    .exp_sat_event        (exp_sat_event),
    .indefinite_event     (indefinite_event),
    .indefinite_chain_set (indefinite_chain_set),
    .resp_push            (resp_push),
    .resp_is_coef         (resp_is_coef),
    .resp_dest            (resp_dest),
    .resp_addr            (resp_addr),
    .resp_data            (resp_data),
    .resp_full            (resp_full)
  );

  dpd_readout u_readout (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .pass_done     (pass_done),
    .pass_enable   (pass_enable),
    .readout_busy  (readout_busy),
    .coef_rd_en    (coef_rd_en),
    .coef_rd_addr  (coef_rd_addr),
    .coef_gnt      (coef_gnt),
    .coef_rdata    (coef_rdata[47:0]),
    .resp_push     (resp_push),
    .resp_is_coef  (resp_is_coef),
    .resp_dest     (resp_dest),
    .resp_addr     (resp_addr),
    .resp_data     (resp_data),
    .resp_full     (resp_full),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // --------------------------------------------------------------------
  // Coefficient memory, shared with a stand-in sequencer
  // --------------------------------------------------------------------

  logic        sequencer_en;
  logic        sequencer_we;
  logic [6:0]  sequencer_addr;
  logic [63:0] sequencer_wdata;
  int          sequencer_busy_percent;
  logic [63:0] coef_mirror [128];

  assign coef_gnt = ~sequencer_en;

  sram_128x64 u_coef (
    .clk   (clk),
    .ce    (sequencer_en | coef_rd_en),
    .we    (sequencer_en & sequencer_we),
    .addr  (sequencer_en ? sequencer_addr : coef_rd_addr),
    .wdata (sequencer_wdata),
    .rdata (coef_rdata)
  );

  // Random reads by the sequencer take the port from the readout
  logic loading;

  always @(negedge clk) begin
    if (!loading) begin
      sequencer_en   <= ($urandom % 100) < sequencer_busy_percent;
      sequencer_addr <= 7'($urandom);
    end
  end

  // --------------------------------------------------------------------
  // Reference model of the registers and capture
  // --------------------------------------------------------------------

  localparam logic [5:0] SHORT_PACKET = 6'h01;
  localparam logic [5:0] LONG_PACKET  = 6'h02;
  localparam logic [5:0] MIXED_PACKET = 6'h04;
  localparam logic [5:0] BAD_COMMAND  = 6'h08;
  localparam logic [5:0] EXP_SAT      = 6'h10;
  localparam logic [5:0] INDEFINITE   = 6'h20;

`ifdef DPD_WIDE_BANKS
`ifdef DPD_ENGINE_GATE
  localparam logic [15:0] REVISION = 16'h010C;
`else
  localparam logic [15:0] REVISION = 16'h010B;
`endif

  // Capture macro m word n holds beat 4n+2m in bits 127:0 and beat
  // 4n+2m+1 in bits 255:128
  localparam int CAPTURE_MACROS = 2;
  localparam int CAPTURE_BITS   = 256;
`else
  localparam logic [15:0] REVISION = 16'h010A;

  localparam int CAPTURE_MACROS = 4;
  localparam int CAPTURE_BITS   = 128;
`endif

  logic [23:0]  model_lambda;
  logic [23:0]  model_inv_lambda;
  logic [22:0]  model_p0_mant;
  logic [5:0]   model_p0_exp;
  logic [10:0]  model_shifts;
  logic [7:0]   model_enable;
  logic [5:0]   model_status;
  logic [7:0]   model_chains;
  logic         model_restart;
  int           model_index;
  logic         model_dropping;
  logic         model_held;
  logic [127:0] model_set [1024];
  logic [127:0] pending_set [1024];
  logic [CAPTURE_BITS-1:0] capture_mirror [CAPTURE_MACROS][256];
  int           sets_completed;
  int           errors;

`ifdef DPD_WIDE_BANKS
  // Capture writes due, {macro, address, word}, in order. Each load of the
  // held first beat is due at the second falling edge after its beat is
  // accepted.
  logic [264:0] expected_writes [$];
  logic [127:0] held_loads [$];
  int           held_load_edges [$];
  logic [127:0] held_model;
  bit           held_known;
  int           falling_edges;
  int           wide_writes;
`endif

  // Responses: {tdata, tdest}, and coefficient beats
  logic [66:0]  expected_responses [$];
  logic [66:0]  expected_coefficients [$];

  function automatic logic [63:0] coefficient_beat(logic [63:0] word);
    logic signed [23:0] real_part;
    logic signed [23:0] imaginary_part;
    logic signed [24:0] negated;
    real_part      = word[23:0];
    imaginary_part = word[47:24];
    negated        = -25'(imaginary_part);
    if (negated > 25'sd8388607)
      negated = 25'sd8388607;
    return {{8{negated[23]}}, negated[23:0], {8{real_part[23]}}, real_part};
  endfunction

  function automatic logic [63:0] register_value(logic [7:0] address, output logic known);
    known = 1'b1;
    case (address)
      8'h00:   return 64'(model_lambda);
      8'h01:   return 64'(model_inv_lambda);
      8'h02:   return 64'(model_p0_mant);
      8'h03:   return 64'(model_p0_exp);
      8'h04:   return 64'(model_shifts);
      8'h05:   return 64'(model_enable);
      8'h08:   return 64'(model_status);
      8'h09:   return 64'(update_cycles);
      8'h0A:   return 64'(pass_count);
      8'h0B:   return 64'(model_chains);
      8'h1F:   return 64'(REVISION);
      default: begin
        if (address >= 8'h10 && address < 8'h18)
          return 64'($signed(exponent_flat[6 * (address - 8'h10) +: 6]));
        known = 1'b0;
        return 64'd0;
      end
    endcase
  endfunction

  task automatic model_command(logic [127:0] data);
    logic [7:0]  opcode;
    logic [7:0]  address;
    logic [31:0] value;
    logic        known;
    logic [63:0] read_data;
    opcode  = data[127:120];
    address = data[119:112];
    value   = data[31:0];
    case (opcode)
      8'd1: begin
        case (address)
          8'h00:   model_lambda     = value[23:0];
          8'h01:   model_inv_lambda = value[23:0];
          8'h02:   model_p0_mant    = value[22:0];
          8'h03:   model_p0_exp     = value[5:0];
          8'h04:   model_shifts     = value[10:0] & 11'h777;
          8'h05:   model_enable     = value[7:0];
          8'h08:   model_status     = model_status & ~value[5:0];
          8'h0B:   model_chains     = model_chains & ~value[7:0];
          default: model_status     = model_status | BAD_COMMAND;
        endcase
      end
      8'd2: begin
        read_data = register_value(address, known);
        if (!known)
          model_status = model_status | BAD_COMMAND;
        expected_responses.push_back({read_data, 3'd0});
      end
      8'd3: begin
        if (address[7]) begin
          model_status = model_status | BAD_COMMAND;
          expected_responses.push_back({64'd0, 3'd0});
        end else begin
          expected_responses.push_back({coefficient_beat(coef_mirror[address[6:0]]), address[6:4]});
        end
      end
      8'd4: model_restart = 1'b1;
      default: model_status = model_status | BAD_COMMAND;
    endcase
  endtask

  // Runs at each accepted beat, in order, as the design executes them
  task automatic model_beat(logic [127:0] data, logic user, logic last);
    if (user) begin
      if (model_index != 0 || model_dropping)
        model_status = model_status | MIXED_PACKET;
      model_command(data);
    end else if (model_dropping) begin
      if (last)
        model_dropping = 1'b0;
    end else begin
      if (model_held) begin
        $error("data beat %0d accepted while the set is held", model_index);
        errors++;
      end
      model_set[model_index] = data;
`ifdef DPD_WIDE_BANKS
      if (model_index % 2 == 0) begin
        held_loads.push_back(data);
        held_load_edges.push_back(falling_edges + 2);
      end else begin
        expected_writes.push_back({1'((model_index % 4) / 2), 8'(model_index / 4), data, model_set[model_index - 1]});
      end
`endif
      if (model_index == 1023) begin
        model_index = 0;
        model_held  = 1'b1;
        pending_set = model_set;
        sets_completed++;
        if (!last) begin
          model_status   = model_status | LONG_PACKET;
          model_dropping = 1'b1;
        end
      end else if (last) begin
        model_status = model_status | SHORT_PACKET;
        model_index  = 0;
      end else begin
        model_index++;
      end
    end
  endtask

  task automatic model_reset();
    model_lambda     = 24'h7D70A4;
    model_inv_lambda = 24'h829CBC;
    model_p0_mant    = 23'h200000;
    model_p0_exp     = 6'h08;
    model_shifts     = 11'h000;
    model_enable     = 8'hFF;
    model_status     = 6'h00;
    model_chains     = 8'h00;
    model_restart    = 1'b1;
    model_index      = 0;
    model_dropping   = 1'b0;
    model_held       = 1'b0;
    expected_responses.delete();
    expected_coefficients.delete();
  endtask

  // --------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------

  int   responses_before_wait;
  int   accepted_beats;
  int   coefficient_in_chain;
  int   received_responses;
  int   received_coefficients;
  logic last_valid_waiting;
  logic [69:0] last_offer;

  // East transfers in order while recording, each a response or the
  // chain of a coefficient beat
  localparam logic [3:0] RESPONSE_ITEM = 4'b1000;

  bit          recording;
  logic [3:0]  port_items [$];

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (rst) begin
        $error("west beat accepted in reset");
        errors++;
      end
      model_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      accepted_beats++;
    end
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < CAPTURE_MACROS; bank++) begin
      if (cap_wr_en[bank])
        capture_mirror[bank][cap_wr_addr] <= cap_wr_data;
    end
`ifdef DPD_WIDE_BANKS
    if (cap_wr_en != 0)
      check_wide_write();
`endif
    if (cap_wr_en != 0 && capture_full) begin
      $error("capture write while the set is held");
      errors++;
    end
    if ($countones(cap_wr_en) > 1) begin
      $error("capture write to several banks");
      errors++;
    end
  end

`ifdef DPD_WIDE_BANKS
  // Whole words only: the second beat of the word in bits 255:128 and the
  // held first beat in bits 127:0, to the macro and word of the pair
  task automatic check_wide_write();
    logic [264:0] expected;
    wide_writes++;
    if (expected_writes.size() == 0) begin
      $error("capture write of macro mask %b word %0d with no second beat accepted", cap_wr_en, cap_wr_addr);
      errors++;
      return;
    end
    expected = expected_writes.pop_front();
    if (cap_wr_en !== 2'(1 << expected[264]) || cap_wr_addr !== expected[263:256]) begin
      $error("capture write to macro mask %b word %0d, expected macro %0d word %0d",
             cap_wr_en, cap_wr_addr, expected[264], expected[263:256]);
      errors++;
    end
    if (cap_wr_data[255:128] !== expected[255:128]) begin
      $error("capture word %0d: second beat %h, expected %h", expected[263:256], cap_wr_data[255:128], expected[255:128]);
      errors++;
    end
    if (cap_wr_data[127:0] !== expected[127:0]) begin
      $error("capture word %0d: held first beat %h, expected %h", expected[263:256], cap_wr_data[127:0], expected[127:0]);
      errors++;
    end
  endtask

  // The held register itself, since a dropped beat never falls between
  // the two beats of a word at the ports
  always @(negedge clk) begin
    falling_edges++;
    while (held_load_edges.size() > 0 && held_load_edges[0] <= falling_edges) begin
      void'(held_load_edges.pop_front());
      held_model = held_loads.pop_front();
      held_known = 1'b1;
    end
    if (held_known && u_ingest.first_beat !== held_model) begin
      if (errors < 10)
        $error("held first beat %h, expected %h", u_ingest.first_beat, held_model);
      errors++;
    end
  end
`endif

  function automatic logic [127:0] mirror_beat(int beat);
`ifdef DPD_WIDE_BANKS
    return capture_mirror[(beat % 4) / 2][beat / 4][128 * (beat % 2) +: 128];
`else
    return capture_mirror[beat % 4][beat / 4];
`endif
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (m_axis_tvalid) begin
        $error("east beat offered in reset");
        errors++;
      end
      last_valid_waiting <= 1'b0;
    end else begin
      if (last_valid_waiting && (!m_axis_tvalid || last_offer != {m_axis_tdata, m_axis_tdest, m_axis_tuser, m_axis_tlast})) begin
        $error("east beat changed or withdrawn before it transferred");
        errors++;
      end
      last_valid_waiting <= m_axis_tvalid && !m_axis_tready;
      last_offer         <= {m_axis_tdata, m_axis_tdest, m_axis_tuser, m_axis_tlast};

      if (m_axis_tvalid && m_axis_tready && recording)
        port_items.push_back(m_axis_tuser ? RESPONSE_ITEM : {1'b0, m_axis_tdest});

      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tuser) begin
          logic [66:0] expected;
          if (coefficient_in_chain != 0) begin
            $error("response inside the beats of a chain");
            errors++;
          end
          if (!m_axis_tlast) begin
            $error("response without tlast");
            errors++;
          end
          if (expected_responses.size() == 0) begin
            $error("unexpected response %h", m_axis_tdata);
            errors++;
          end else begin
            expected = expected_responses.pop_front();
            if (expected !== {m_axis_tdata, m_axis_tdest}) begin
              $error("response %h dest %0d, expected %h dest %0d", m_axis_tdata, m_axis_tdest, expected[66:3], expected[2:0]);
              errors++;
            end
          end
          received_responses++;
        end else begin
          logic [66:0] expected;
          if (m_axis_tlast != (coefficient_in_chain == 15)) begin
            $error("tlast %b on coefficient beat %0d", m_axis_tlast, coefficient_in_chain);
            errors++;
          end
          coefficient_in_chain = (coefficient_in_chain + 1) % 16;
          if (expected_coefficients.size() == 0) begin
            $error("unexpected coefficient beat %h", m_axis_tdata);
            errors++;
          end else begin
            expected = expected_coefficients.pop_front();
            if (expected !== {m_axis_tdata, m_axis_tdest}) begin
              $error("coefficient %h dest %0d, expected %h dest %0d", m_axis_tdata, m_axis_tdest, expected[66:3], expected[2:0]);
              errors++;
            end
          end
          received_coefficients++;
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------

  int east_ready_percent;
  int west_gap_percent;

  always @(negedge clk)
    m_axis_tready <= ($urandom % 100) < east_ready_percent;

  task automatic send(logic [127:0] data, logic user, logic last);
    while (($urandom % 100) < west_gap_percent) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    @(posedge clk);
    while (!s_axis_tready) @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic logic [127:0] command(logic [7:0] opcode, logic [7:0] address, logic [31:0] value);
    return {opcode, address, 80'($urandom), value};
  endfunction

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    send(command(8'd1, address, value), 1'b1, 1'($urandom));
  endtask

  task automatic read_register(logic [7:0] address);
    send(command(8'd2, address, 32'($urandom)), 1'b1, 1'b1);
  endtask

  task automatic read_coefficient(logic [7:0] address);
    send(command(8'd3, address, 32'($urandom)), 1'b1, 1'b1);
  endtask

  task automatic send_beats(int count, bit last_on_final);
    for (int beat = 0; beat < count; beat++)
      send({$urandom, $urandom, $urandom, $urandom}, 1'b0, last_on_final && beat == count - 1);
  endtask

  task automatic send_packet(int count);
    send_beats(count, 1'b1);
  endtask

`ifdef DPD_WIDE_BANKS
  // A register read or write, a restart, a coefficient read or an
  // unknown opcode
  task automatic random_command();
    case ($urandom % 5)
      0:       read_register(8'($urandom % 12));
      1:       write_register(8'($urandom % 6), $urandom);
      2:       send(command(8'd4, 8'h00, 32'd0), 1'b1, 1'b1);
      3:       read_coefficient(8'($urandom % 128));
      default: send(command(8'd9, 8'h00, 32'd0), 1'b1, 1'b1);
    endcase
  endtask

  // Data beats from beat 0 of a set, with one to three commands after
  // some first beats of a word
  task automatic send_split_beats(int count, bit last_on_final, int percent);
    for (int beat = 0; beat < count; beat++) begin
      send({$urandom, $urandom, $urandom, $urandom}, 1'b0, last_on_final && beat == count - 1);
      if (beat % 2 == 0 && beat != count - 1 && ($urandom % 100) < percent)
        repeat (1 + $urandom % 3) random_command();
    end
  endtask
`endif

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while ((expected_responses.size() != 0 || expected_coefficients.size() != 0 || readout_busy) && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (10) @(negedge clk);
    if (expected_responses.size() != 0 || expected_coefficients.size() != 0) begin
      $error("%0d responses and %0d coefficient beats missing", expected_responses.size(), expected_coefficients.size());
      errors++;
    end
  endtask

  // Check the held set against the banks, then free it as at pass end
  task automatic release_set();
    @(negedge clk);
    for (int beat = 0; beat < 1024; beat++) begin
      if (mirror_beat(beat) !== pending_set[beat]) begin
        if (errors < 10)
          $error("capture beat %0d: bank holds %h, expected %h", beat, mirror_beat(beat), pending_set[beat]);
        errors++;
      end
    end
`ifdef DPD_WIDE_BANKS
    check(expected_writes.size() == 0, "a capture write of the set is missing");
`endif
    if (!capture_full) begin
      $error("capture_full low with a complete set");
      errors++;
    end
    capture_release = 1'b1;
    model_held      = 1'b0;
    #1;
    check(!capture_full, "capture_full high in the cycle of the release");
    @(negedge clk);
    capture_release = 1'b0;
  endtask

  task automatic load_coefficients();
    @(negedge clk);
    loading = 1'b1;
    @(negedge clk);
    sequencer_we = 1'b1;
    for (int address = 0; address < 128; address++) begin
      logic [63:0] word;
      word = {16'd0, 24'($urandom), 24'($urandom)};
      if (address % 5 == 0)
        word[47:24] = 24'h800000;
      if (address % 7 == 0)
        word[23:0] = 24'h800000;
      coef_mirror[address] = word;
      sequencer_en    = 1'b1;
      sequencer_addr  = 7'(address);
      sequencer_wdata = word;
      @(negedge clk);
    end
    sequencer_en = 1'b0;
    sequencer_we = 1'b0;
    @(negedge clk);
    loading = 1'b0;
  endtask

  task automatic run_readout(logic [7:0] enable);
    @(negedge clk);
    for (int ch = 0; ch < 8; ch++) begin
      if (enable[ch]) begin
        for (int index = 0; index < 16; index++)
          expected_coefficients.push_back({coefficient_beat(coef_mirror[16 * ch + index]), 3'(ch)});
      end
    end
    pass_done   = 1'b1;
    pass_enable = enable;
    #1;
    check(readout_busy == (enable != 0), "readout_busy low in the cycle of pass_done");
    @(negedge clk);
    pass_done = 1'b0;
    if (readout_busy != (enable != 0)) begin
      $error("readout_busy %b after pass_done with mask %h", readout_busy, enable);
      errors++;
    end
  endtask

  task automatic check(logic condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst = 1'b1;
    s_axis_tvalid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      check(!s_axis_tready && !m_axis_tvalid, "a port is open in reset");
    end
`ifdef DPD_WIDE_BANKS
    check(expected_writes.size() == 0, "a capture write before the reset is missing");
`endif
    model_reset();
    coefficient_in_chain = 0;
    rst = 1'b0;
  endtask

  // --------------------------------------------------------------------
  // Beats ahead of a reset
  // --------------------------------------------------------------------

  // At the top the unit's rst follows rst_n by three edges, so the port
  // still accepts beats at edges t to t+2 after rst_n is first sampled low
  // at edge t. Each beat is {tuser, tlast, tdata}.
  function automatic logic [129:0] data_beat(logic last);
    return {1'b0, last, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [129:0] command_beat(logic [7:0] opcode, logic [7:0] address, logic [31:0] value);
    return {1'b1, 1'b1, command(opcode, address, value)};
  endfunction

  // Offers the beats in order at edges t, t+1 and t+2, each until it is
  // accepted, and raises rst for edges t+3 onwards. Bit k of accepted_edges
  // is the acceptance expected at edge t+k.
  task automatic reset_behind_beats(logic [129:0] beats [$], logic [2:0] accepted_edges, string name);
    logic [2:0] accepted;
    int         next;
    accepted = '0;
    next     = 0;
    for (int offset = 0; offset < 3; offset++) begin
      s_axis_tvalid = next < beats.size();
      if (s_axis_tvalid)
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} = beats[next];
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready) begin
        accepted[offset] = 1'b1;
        next++;
      end
      @(negedge clk);
    end
    rst           = 1'b1;
    s_axis_tvalid = 1'b0;
    check(accepted === accepted_edges, $sformatf("%s: beats accepted at edges t+k for k in %b, expected %b",
                                                 name, accepted, accepted_edges));

    // A beat accepted at t+2 finishes at edge t+3. From the next edge on
    // nothing of it may be written, queued or answered.
    repeat (8) begin
      @(negedge clk);
      check((!s_axis_tready && !m_axis_tvalid) === 1'b1, $sformatf("%s: a port is open in reset", name));
      check((cap_wr_en == '0 && !resp_push) === 1'b1, $sformatf("%s: a beat is carried out in reset after edge t+3", name));
    end
`ifdef DPD_WIDE_BANKS
    check(expected_writes.size() == 0, $sformatf("%s: a capture write before the reset is missing", name));
`endif
    model_reset();
    coefficient_in_chain = 0;
    rst = 1'b0;

    // Reset values, no answer to a read of the window, and a whole set
    @(negedge clk);
    check((restart_pending && !capture_full && cfg_lambda == 24'h7D70A4 && cfg_inv_lambda == 24'h829CBC
           && cfg_p0_mant == 23'h200000 && cfg_p0_exp == 6'h08 && cfg_shifts == 11'h000 && cfg_enable == 8'hFF) === 1'b1,
          $sformatf("%s: state after the reset", name));
    for (int address = 0; address < 8'h0C; address++)
      read_register(8'(address));
    read_register(8'h1F);
    wait_idle();
`ifdef DPD_WIDE_BANKS
    send_split_beats(1024, 1'b1, 10);
`else
    send_packet(1024);
`endif
    release_set();
    wait_idle();
  endtask

  // --------------------------------------------------------------------
  // Reads at chain boundaries
  // --------------------------------------------------------------------

  // Beats of one chain in a row are counted, as in "chain 0 (16),
  // response, chain 4 (16)"
  function automatic string order_text(logic [3:0] items [$]);
    string text;
    int    run;
    text = "";
    for (int item = 0; item < items.size(); item += run) begin
      run = 1;
      if (items[item] == RESPONSE_ITEM) begin
        text = {text, ", response"};
      end else begin
        while (item + run < items.size() && items[item + run] == items[item])
          run++;
        text = {text, $sformatf(", chain %0d (%0d)", items[item][2:0], run)};
      end
    end
    return (text == "") ? "nothing" : text.substr(2, text.len() - 1);
  endfunction

  function automatic void expect_chain(ref logic [3:0] items [$], input int chain);
    repeat (16) items.push_back(4'(chain));
  endfunction

  task automatic check_order(logic [3:0] expected [$], string name);
    check(order_text(port_items) == order_text(expected),
          $sformatf("%s: order at the east port %s, expected %s", name, order_text(port_items), order_text(expected)));
  endtask

  // Set 1 ns after the falling edge, behind the random driver, so that
  // the level holds from this cycle on
  task automatic hold_east_ready(logic ready);
    #1;
    east_ready_percent = ready ? 100 : 0;
    m_axis_tready      = ready;
  endtask

  task automatic wait_offer(logic user, logic last, logic [2:0] dest, string name);
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!(m_axis_tvalid && m_axis_tuser == user && m_axis_tlast == last && (user || m_axis_tdest == dest))
               && cycles < 1000);
    check(cycles < 1000, $sformatf("%s: awaited item never offered", name));
  endtask

  // Readout of chains 0 and 4, with the port stalled for 40 cycles from
  // the first offer of the item that ends chain 0 (its beat 15, or a
  // response read during the chain), and a read taken two cycles in
  task automatic stall_at_boundary(logic [7:0] opcode, bit on_response, string name);
    logic [3:0] expected [$];
    port_items.delete();
    recording = 1'b1;
    run_readout(8'h11);
    expect_chain(expected, 0);
    if (on_response) begin
      wait_offer(1'b0, 1'b0, 3'd0, name);
      read_register(8'h05);
      wait_offer(1'b1, 1'b1, 3'd0, name);
      expected.push_back(RESPONSE_ITEM);
    end else begin
      wait_offer(1'b0, 1'b1, 3'd0, name);
    end
    hold_east_ready(1'b0);

    fork
      begin
        repeat (2) @(negedge clk);
        if (opcode == 8'd3)
          read_coefficient(8'($urandom % 128));
        else
          read_register(8'h0A);
      end
      repeat (40) @(negedge clk);
    join
    check(m_axis_tvalid && m_axis_tlast && m_axis_tuser == on_response && (on_response || m_axis_tdest == 0),
          $sformatf("%s: the stalled item left the port", name));
    hold_east_ready(1'b1);
    wait_idle();
    recording = 1'b0;

    expected.push_back(RESPONSE_ITEM);
    expect_chain(expected, 4);
    check_order(expected, name);
  endtask

  // One chain enabled while a response waits at the stalled port, and a
  // second read taken once the pass has ended
  task automatic reads_before_first_chain();
    logic [3:0] expected [$];
    string      name;
    name = "two reads ahead of the first chain";
    port_items.delete();
    recording = 1'b1;
    hold_east_ready(1'b0);
    read_register(8'h0B);
    wait_offer(1'b1, 1'b1, 3'd0, name);
    run_readout(8'h04);
    repeat (10) @(negedge clk);
    read_coefficient(8'($urandom % 128));
    repeat (30) @(negedge clk);
    check(m_axis_tvalid && m_axis_tuser, $sformatf("%s: the first response left the port", name));
    hold_east_ready(1'b1);
    wait_idle();
    recording = 1'b0;

    expected.push_back(RESPONSE_ITEM);
    expected.push_back(RESPONSE_ITEM);
    expect_chain(expected, 2);
    check_order(expected, name);
  endtask

  // --------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------

  initial begin
    rst                    = 1'b1;
    s_axis_tvalid          = 1'b0;
    s_axis_tdata           = '0;
    s_axis_tuser           = 1'b0;
    s_axis_tlast           = 1'b0;
    capture_release        = 1'b0;
    restart_taken          = 1'b0;
    update_cycles          = 16'd448;
    pass_count             = 16'd3;
    exponent_flat          = {6'd31, 6'd32, 6'd1, 6'd63, 6'd0, 6'd40, 6'd8, 6'd20};
    exp_sat_event          = 1'b0;
    indefinite_event       = 1'b0;
    indefinite_chain_set   = 8'h00;
    pass_done              = 1'b0;
    pass_enable            = 8'h00;
    sequencer_en           = 1'b0;
    sequencer_we           = 1'b0;
    loading                = 1'b0;
    sequencer_busy_percent = 0;
    east_ready_percent     = 100;
    west_gap_percent       = 0;
    errors                 = 0;
    sets_completed         = 0;
    accepted_beats         = 0;
    received_responses     = 0;
    received_coefficients  = 0;
    coefficient_in_chain   = 0;
    recording              = 1'b0;
    model_reset();
    repeat (8) @(negedge clk);
    check(!$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tdest, m_axis_tuser, m_axis_tlast, readout_busy,
                       cap_wr_en, cap_wr_addr, capture_full, resp_push, resp_is_coef, resp_dest, resp_full,
                       coef_rd_en, coef_rd_addr, restart_pending, cfg_lambda, cfg_inv_lambda, cfg_p0_mant,
                       cfg_p0_exp, cfg_shifts, cfg_enable}),
          "control output unknown in reset");

    // First access in the first cycle after reset
    rst = 1'b0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = command(8'd2, 8'h00, 32'd0);
    s_axis_tuser  = 1'b1;
    s_axis_tlast  = 1'b1;
    @(posedge clk);
    check(s_axis_tready, "tready low in the first cycle after reset");
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    check(restart_pending, "restart not pending after reset");

    // Reset values
    for (int address = 0; address < 8'h20; address++)
      read_register(8'(address));
    wait_idle();
    check(cfg_lambda == 24'h7D70A4 && cfg_enable == 8'hFF && cfg_shifts == 11'h000, "shadow outputs after reset");

    // Writes, bad commands and status
    write_register(8'h00, 32'hFF123456);
    write_register(8'h01, 32'h00FEDCBA);
    write_register(8'h02, 32'hFFFFFFFF);
    write_register(8'h03, 32'h000000F7);
    write_register(8'h04, 32'h00000FFF);
    write_register(8'h05, 32'h0000005A);
    for (int address = 0; address < 6; address++)
      read_register(8'(address));
    write_register(8'h09, 32'd1);
    read_register(8'h08);
    write_register(8'h08, 32'h3F);
    read_register(8'h08);
    send(command(8'd0, 8'h00, 32'd0), 1'b1, 1'b1);
    send(command(8'd5, 8'h00, 32'd0), 1'b1, 1'b1);
    send(command(8'hFF, 8'h00, 32'd0), 1'b1, 1'b1);
    read_register(8'h08);
    write_register(8'h08, 32'h08);
    write_register(8'h06, 32'd1);
    write_register(8'h0A, 32'd1);
    write_register(8'h17, 32'd1);
    read_register(8'h08);
    write_register(8'h08, 32'hFFFFFFFF);
    read_coefficient(8'h80);
    read_coefficient(8'hFF);
    read_register(8'h08);
    wait_idle();
    check(cfg_lambda == 24'h123456 && cfg_p0_mant == 23'h7FFFFF && cfg_p0_exp == 6'h37 && cfg_shifts == 11'h777 && cfg_enable == 8'h5A,
          "shadow outputs after writes");

    // Sticky events from the sequencer, set winning over a clear
    write_register(8'h08, 32'h3F);
    @(negedge clk);
    exp_sat_event = 1'b1;
    @(negedge clk);
    exp_sat_event    = 1'b0;
    indefinite_event = 1'b1;
    @(negedge clk);
    indefinite_event = 1'b0;
    model_status = model_status | EXP_SAT | INDEFINITE;
    read_register(8'h08);
    wait_idle();

    // Restart pending
    @(negedge clk);
    restart_taken = 1'b1;
    @(negedge clk);
    restart_taken = 1'b0;
    check(!restart_pending, "restart_pending not cleared by restart_taken");
    send(command(8'd4, 8'h00, 32'd0), 1'b1, 1'b1);
    restart_taken = 1'b1;
    @(negedge clk);
    restart_taken = 1'b0;
    check(restart_pending, "restart command lost against restart_taken");

    // Capture set at full rate, then one with gaps
    send_packet(1024);
    repeat (4) @(negedge clk);
    check(capture_full, "capture_full low after 1,024 beats");
    release_set();
    west_gap_percent = 30;
    send_packet(1024);
    release_set();
    west_gap_percent = 0;

    // Data beat waits behind a held set, configuration beats do not
    send_packet(1024);
    write_register(8'h00, 32'h000001);
    read_register(8'h00);
    fork
      send_packet(8);
      begin
        int accepted_before;
        accepted_before = accepted_beats;
        repeat (200) @(negedge clk);
        check(accepted_beats == accepted_before, "data beat accepted while the set is held");
        check(!s_axis_tready, "tready high with a data beat waiting");
        release_set();
      end
    join
    wait_idle();

    // A read queued behind a waiting data beat is answered after it
    send_packet(1024);
    responses_before_wait = received_responses;
    fork
      begin
        send_packet(4);
        read_register(8'h05);
      end
      begin
        repeat (300) @(negedge clk);
        check(received_responses == responses_before_wait, "read answered ahead of a waiting data beat");
        release_set();
      end
    join
    wait_idle();

    // Short, mixed and long packets
    write_register(8'h08, 32'h3F);
    send_beats(100, 1'b1);
    read_register(8'h08);
    send_beats(500, 1'b0);
    write_register(8'h03, 32'h15);
    send_beats(524, 1'b1);
    read_register(8'h08);
    wait_idle();
    check(capture_full, "set not complete after a mixed packet");
    release_set();
    write_register(8'h08, 32'h3F);
    send_beats(1030, 1'b1);
    read_register(8'h08);
    write_register(8'h02, 32'h1234);
    wait_idle();
    check(capture_full, "long packet did not complete the set");
    release_set();

    // A configuration beat among the dropped beats of a long packet
    send_beats(1025, 1'b0);
    read_register(8'h08);
    send_beats(3, 1'b1);
    wait_idle();
    release_set();
    send_packet(1024);
    release_set();

    // Response queue full: four reads wait in the queue, the fifth at the port
    east_ready_percent = 0;
    repeat (4) read_register(8'h01);
    fork
      read_register(8'h02);
      begin
        repeat (50) @(negedge clk);
        check(!s_axis_tready, "fifth read accepted with the queue full");
        check(resp_full, "queue not full after four reads");
        east_ready_percent = 100;
      end
    join
    wait_idle();

    // Readout with back-pressure, reads and a busy coefficient port
    load_coefficients();
    sequencer_busy_percent = 30;
    east_ready_percent     = 60;
    for (int address = 0; address < 128; address += 9)
      read_coefficient(8'(address));
    run_readout(8'hFF);
    for (int round = 0; round < 12; round++) begin
      read_register(8'h09);
      read_coefficient(8'($urandom % 128));
    end
    wait_idle();
    run_readout(8'h81);
    read_register(8'h10);
    wait_idle();
    run_readout(8'h00);
    wait_idle();
    check(!readout_busy, "readout busy with no chain enabled");
    east_ready_percent = 10;
    run_readout(8'h5A);
    repeat (6) read_coefficient(8'($urandom % 128));
    wait_idle();
    east_ready_percent = 100;

`ifdef DPD_WIDE_BANKS
    // Commands between the two beats of a wide word, a short packet that
    // ends on a first beat right before a full set, a long packet, and a
    // reset with a first beat held
    send_split_beats(1024, 1'b1, 40);
    release_set();
    west_gap_percent = 30;
    send_split_beats(4 * 37 + 3, 1'b1, 40);
    send_split_beats(1024, 1'b1, 20);
    release_set();
    west_gap_percent = 0;
    send_split_beats(4 * 90 + 3, 1'b1, 10);
    send_split_beats(1026, 1'b0, 10);
    read_register(8'h08);
    send_beats(3, 1'b1);
    wait_idle();
    release_set();
    send_split_beats(4 * 20 + 3, 1'b0, 30);
    apply_reset(8);
    send_split_beats(1024, 1'b1, 20);
    release_set();
    wait_idle();
    check(wide_writes >= 5 * 512, "too few wide capture writes");

`endif
    $display("tb_ingest_readout: %0d errors before the beats ahead of a reset", errors);

    // Beats at edges t to t+2 ahead of a reset. Data beats put beat 4n+3,
    // 4n, 4n+1 and 4n+2 at t+2, so the derivative completes a word or loads
    // the held half at edge t+3, and beat 1,023 at t+2 and t+1.
    for (int lead = 5; lead < 9; lead++) begin
      send_beats(lead, 1'b0);
      reset_behind_beats('{data_beat(1'b0), data_beat(1'b0), data_beat(1'b0)}, 3'b111,
                         $sformatf("data beats %0d to %0d", lead, lead + 2));
    end
    send_beats(1021, 1'b0);
    reset_behind_beats('{data_beat(1'b0), data_beat(1'b0), data_beat(1'b1)}, 3'b111, "data beats 1,021 to 1,023");
    send_beats(1022, 1'b0);
    reset_behind_beats('{data_beat(1'b0), data_beat(1'b1), data_beat(1'b0)}, 3'b011, "data beats 1,022 and 1,023");

    // Configuration beats, alone and inside a set, and a short packet
    reset_behind_beats('{command_beat(8'd1, 8'h00, 32'h123456), command_beat(8'd1, 8'h04, 32'h777),
                         command_beat(8'd2, 8'h00, 32'd0)}, 3'b111, "two writes and a read");
    send_beats(4, 1'b0);
    reset_behind_beats('{data_beat(1'b0), command_beat(8'd9, 8'h00, 32'd0), data_beat(1'b0)}, 3'b111,
                       "data beat 4, a bad command and data beat 5");
    reset_behind_beats('{command_beat(8'd2, 8'h08, 32'd0), command_beat(8'd1, 8'h05, 32'h0F)}, 3'b101,
                       "a read of STATUS and a write");
    reset_behind_beats('{command_beat(8'd1, 8'h05, 32'h0F), command_beat(8'd3, 8'h15, 32'd0),
                         command_beat(8'd4, 8'h00, 32'd0)}, 3'b011, "a write and a coefficient read");
    send_beats(3, 1'b0);
    reset_behind_beats('{data_beat(1'b1), data_beat(1'b0), data_beat(1'b0)}, 3'b111,
                       "a short packet and beats 0 and 1 of the next");

    // Reset in mid-capture with tvalid low, then a full set
    send_packet(600);
    apply_reset(8);
    send_packet(1024);
    release_set();

    // Reset in mid-readout, then a read in the first cycle after it
    east_ready_percent = 30;
    run_readout(8'hFF);
    read_register(8'h00);
    repeat (100) @(negedge clk);
    apply_reset(8);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = command(8'd2, 8'h08, 32'd0);
    s_axis_tuser  = 1'b1;
    s_axis_tlast  = 1'b1;
    @(posedge clk);
    check(s_axis_tready, "tready low in the first cycle after reset");
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    wait_idle();
    check(!readout_busy && !capture_full, "state left after reset");
    $display("tb_ingest_readout: %0d errors before the reads at chain boundaries", errors);

    // Reads at chain boundaries, with the coefficient port free so that
    // every chain's first beat is fetched as early as the readout allows
    sequencer_busy_percent = 0;
    hold_east_ready(1'b1);
    stall_at_boundary(8'd2, 1'b0, "register read in a stall on beat 15 of chain 0");
    stall_at_boundary(8'd3, 1'b0, "coefficient read in a stall on beat 15 of chain 0");
    stall_at_boundary(8'd2, 1'b1, "register read in a stall on a response after chain 0");
    reads_before_first_chain();

    check(sets_completed >= 9, "too few capture sets");
    check(received_coefficients >= 224, "too few coefficient beats");
    $display("tb_ingest_readout: %0d beats in, %0d responses and %0d coefficient beats out",
             accepted_beats, received_responses, received_coefficients);
`ifdef DPD_WIDE_BANKS
    $display("tb_ingest_readout: %0d wide capture writes checked", wide_writes);
`endif
    if (errors == 0)
      $display("tb_ingest_readout: PASS");
    else
      $display("tb_ingest_readout: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #50000000;
    $error("watchdog");
    $finish;
  end

endmodule
