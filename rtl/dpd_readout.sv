// ----------------------------------------------------------------------
// dpd_readout.sv
// Coefficient beats and read responses on the east port
// ----------------------------------------------------------------------

module dpd_readout (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_done,
  input  logic [7:0]   pass_enable,
  output logic         readout_busy,

  output logic         coef_rd_en,
  output logic [6:0]   coef_rd_addr,
  input  logic         coef_gnt,
  input  logic [47:0]  coef_rdata,

  input  logic         resp_push,
  input  logic         resp_is_coef,
  input  logic [2:0]   resp_dest,
  input  logic [6:0]   resp_addr,
  input  logic [63:0]  resp_data,
  output logic         resp_full,

  output logic [63:0]  m_axis_tdata,
  output logic [2:0]   m_axis_tdest,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // --------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 4;

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [24:0] push_payload;

  logic [28:0] entry_word [QUEUE_DEPTH];

  // A coefficient read keeps its address in the payload, a register read
  // its data.
  assign push_payload = resp_is_coef ? {18'd0, resp_addr} : resp_data[24:0];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [28:0] stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (resp_push & (write_pointer == entry)),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= {resp_is_coef, resp_dest, push_payload};

    assign entry_word[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (resp_push)
        write_pointer <= write_pointer + 2'd1;
      if (queue_pop)
        read_pointer <= read_pointer + 2'd1;
      queue_count <= queue_count + {2'd0, resp_push} - {2'd0, queue_pop};
    end
  end

  // --------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------

  logic        issuing;
  logic [2:0]  chain;
  logic [3:0]  index;
  logic        head_valid;
  logic        head_is_coef;
  logic [2:0]  head_dest;
  logic [24:0] head_payload;
  logic        at_boundary;
  logic        drained;
  logic        want_response;
  logic        want_beat;
  logic        skip_chain;
  logic        last_beat;
  logic        final_beat;
  logic        need_memory;
  logic        room;
  logic        issue;
  logic        s1_valid;
  logic        s2_valid;
  logic        out_valid;

  assign head_valid   = queue_count != '0;
  assign {head_is_coef, head_dest, head_payload} = entry_word[read_pointer];

  // Responses go out between chains only. A chain's first beat is
  // fetched only once every earlier item has left the port, so that a
  // response queued while the port stalls at a boundary, before the first
  // chain included, goes ahead of the next chain.
  assign at_boundary   = index == '0;
  assign drained       = ~s1_valid & ~s2_valid & ~out_valid;
  assign want_response = head_valid & (~issuing | at_boundary);
  assign want_beat     = issuing & ~want_response & (~at_boundary | (pass_enable[chain] & drained));
  assign skip_chain    = issuing & ~want_response & at_boundary & ~pass_enable[chain];
  assign last_beat     = index == 4'd15;
  assign final_beat    = last_beat & ((pass_enable & (8'hFE << chain)) == '0);

  // At most two items are in flight, so the stage behind the memory read
  // always finds room. The output register is loaded only while empty,
  // which keeps m_axis_tready (625 ps input delay) off the data path.
  assign room         = ({1'b0, s1_valid} + {1'b0, s2_valid} + {1'b0, out_valid}) <= 2'd1;
  assign need_memory  = want_response ? head_is_coef : 1'b1;
  assign coef_rd_en   = room & (want_response ? head_is_coef : want_beat);
  assign coef_rd_addr = want_response ? head_payload[6:0] : {chain, index};
  assign issue        = room & (want_response | want_beat) & (~need_memory | coef_gnt);
  assign queue_pop    = issue & want_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      chain   <= '0;
      index   <= '0;
    end else if (pass_done) begin
      issuing <= pass_enable != '0;
      chain   <= '0;
      index   <= '0;
    end else if (skip_chain) begin
      chain <= chain + 3'd1;
    end else if (issue & want_beat) begin
      index <= index + 4'd1;
      if (last_beat)
        chain <= chain + 3'd1;
      if (final_beat)
        issuing <= 1'b0;
    end
  end

  // --------------------------------------------------------------------
  // Memory read stage
  // --------------------------------------------------------------------

  logic        s1_memory;
  logic [2:0]  s1_dest;
  logic        s1_user;
  logic        s1_last;
  logic        s1_final;
  logic [24:0] s1_value;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= issue;
  end

  always_ff @(posedge clk) begin
    s1_memory <= need_memory;
    s1_dest   <= want_response ? head_dest : chain;
    s1_user   <= want_response;
    s1_last   <= want_response | last_beat;
    s1_final  <= ~want_response & final_beat;
    s1_value  <= head_payload;
  end

  // --------------------------------------------------------------------
  // Memory data register
  // --------------------------------------------------------------------

  logic        s2_memory;
  logic [2:0]  s2_dest;
  logic        s2_user;
  logic        s2_last;
  logic        s2_final;
  logic [47:0] s2_word;
  logic        s2_move;
  logic        s2_open;
  logic        transfer;

  assign transfer = m_axis_tvalid & m_axis_tready;
  assign s2_move  = s2_valid & ~out_valid;
  assign s2_open  = ~s2_valid | ~out_valid;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else if (s2_open)
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_open) begin
      s2_memory <= s1_memory;
      s2_dest   <= s1_dest;
      s2_user   <= s1_user;
      s2_last   <= s1_last;
      s2_final  <= s1_final;
      s2_word   <= s1_memory ? coef_rdata : {23'd0, s1_value};
    end
  end

  // --------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------

  // A coefficient goes out as conj(w), whose Q part saturates only for
  // W.Q = -2^23. A register value is sign-extended from bit 24.
  logic [23:0] word_real;
  logic [23:0] word_imaginary;
  logic [23:0] negated_imaginary;
  logic [24:0] format_low;
  logic [23:0] format_high;
  logic [24:0] out_low;
  logic [23:0] out_high;
  logic        out_final;

  assign word_real         = s2_word[23:0];
  assign word_imaginary    = s2_word[47:24];
  assign negated_imaginary = (word_imaginary == 24'h800000) ? 24'h7FFFFF : -word_imaginary;
  assign format_low        = s2_memory ? {word_real[23], word_real} : s2_word[24:0];
  assign format_high       = s2_memory ? negated_imaginary : {24{s2_word[24]}};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      m_axis_tdest <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      out_final    <= 1'b0;
    end else if (s2_move) begin
      out_valid    <= 1'b1;
      m_axis_tdest <= s2_dest;
      m_axis_tuser <= s2_user;
      m_axis_tlast <= s2_last;
      out_final    <= s2_final;
    end else if (transfer) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_move) begin
      out_low  <= format_low;
      out_high <= format_high;
    end
  end

  assign m_axis_tdata  = {{8{out_high[23]}}, out_high, {7{out_low[24]}}, out_low};
  assign m_axis_tvalid = out_valid & ~rst;

  // --------------------------------------------------------------------
  // Queue space
  // --------------------------------------------------------------------

  // A response holds its entry until it has transferred, so no more than
  // four reads are ever unanswered.
  logic [2:0] responses_out;

  assign responses_out = {2'd0, s1_valid & s1_user} + {2'd0, s2_valid & s2_user} + {2'd0, out_valid & m_axis_tuser};
  assign resp_full     = (queue_count + responses_out) >= 3'(QUEUE_DEPTH);

  // --------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------

  logic busy;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (pass_done)
      busy <= pass_enable != '0;
    else if (transfer & out_final)
      busy <= 1'b0;
  end

  assign readout_busy = busy | (pass_done & (pass_enable != '0));

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks wait until a reset has acted on the unit, because from a
  // random start rst can be 0 at the first edges while the state is random.
  // reset_seen rises one edge after the first reset edge, because disable
  // iff reads it after that edge, while the checks sample the state before.
  logic reset_acted = 1'b0;
  logic reset_seen  = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_acted <= 1'b1;
    reset_seen <= reset_acted;
  end

  a_no_overflow : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen) ~resp_push | ~resp_full | queue_pop);
  a_stage_room  : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen) ~s1_valid | s2_open);
  a_extension   : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen) ~resp_push | $isunknown(resp_data) | (resp_data[63:25] == {39{resp_data[24]}}));
`endif

endmodule
