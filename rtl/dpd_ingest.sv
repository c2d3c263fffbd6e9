// ----------------------------------------------------------------------
// dpd_ingest.sv
// West port, capture writes and configuration registers
// ----------------------------------------------------------------------

module dpd_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

`ifdef DPD_WIDE_BANKS
  output logic [1:0]   cap_wr_en,
  output logic [7:0]   cap_wr_addr,
  output logic [255:0] cap_wr_data,
`else
  output logic [3:0]   cap_wr_en,
  output logic [7:0]   cap_wr_addr,
  output logic [127:0] cap_wr_data,
`endif
  output logic         capture_full,
  input  logic         capture_release,

  output logic [23:0]  cfg_lambda,
  output logic [23:0]  cfg_inv_lambda,
  output logic [22:0]  cfg_p0_mant,
  output logic [5:0]   cfg_p0_exp,
  output logic [10:0]  cfg_shifts,
  output logic [7:0]   cfg_enable,
  output logic         restart_pending,
  input  logic         restart_taken,

  input  logic [15:0]  update_cycles,
  input  logic [15:0]  pass_count,
  input  logic [47:0]  exponent_flat,
  input  logic         exp_sat_event,
  input  logic         indefinite_event,
  input  logic [7:0]   indefinite_chain_set,

  output logic         resp_push,
  output logic         resp_is_coef,
  output logic [2:0]   resp_dest,
  output logic [6:0]   resp_addr,
  output logic [63:0]  resp_data,
  input  logic         resp_full
);

  // --------------------------------------------------------------------
  // Commands and register map
  // --------------------------------------------------------------------

  localparam logic [7:0] OPCODE_WRITE     = 8'd1;
  localparam logic [7:0] OPCODE_READ      = 8'd2;
  localparam logic [7:0] OPCODE_READ_COEF = 8'd3;
  localparam logic [7:0] OPCODE_RESTART   = 8'd4;

  localparam logic [7:0] ADDR_LAMBDA        = 8'h00;
  localparam logic [7:0] ADDR_INV_LAMBDA    = 8'h01;
  localparam logic [7:0] ADDR_P0_MANT       = 8'h02;
  localparam logic [7:0] ADDR_P0_EXP        = 8'h03;
  localparam logic [7:0] ADDR_SHIFTS        = 8'h04;
  localparam logic [7:0] ADDR_ENABLE        = 8'h05;
  localparam logic [7:0] ADDR_STATUS        = 8'h08;
  localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h09;
  localparam logic [7:0] ADDR_PASS_COUNT    = 8'h0A;
  localparam logic [7:0] ADDR_INDEFINITE    = 8'h0B;
  localparam logic [7:0] ADDR_REVISION      = 8'h1F;

  // Major in bits 15:8, minor in bits 7:0: release 1.10, 1.11 for the
  // wide-bank derivative and 1.12 for its 1 GHz grade with the engine
  // clock gate; 1.8, the grade without that gate, is kept for the
  // comparison with its release
`ifdef DPD_ENGINE_GATE
  localparam logic [15:0] REVISION = 16'h010C;
`elsif DPD_GRADE_1000
  localparam logic [15:0] REVISION = 16'h0108;
`elsif DPD_WIDE_BANKS
  localparam logic [15:0] REVISION = 16'h010B;
`else
  localparam logic [15:0] REVISION = 16'h010A;
`endif

  localparam logic [9:0] LAST_BEAT = 10'd1023;

  // --------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------

  logic         tready_q;
  logic         accept;
  logic         beat_clk;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_user;
  logic         beat_last;

  assign s_axis_tready = tready_q & ~rst;
  assign accept        = s_axis_tvalid & s_axis_tready;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  // --------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------

  logic [7:0]  opcode;
  logic [7:0]  address;
  logic [23:0] write_data;
  logic        is_data;
  logic        is_command;
  logic        op_write;
  logic        op_read;
  logic        op_read_coef;
  logic        op_restart;
  logic        op_unknown;
  logic        is_exponent;
  logic        write_config;
  logic        write_status;
  logic        read_known;
  logic        coef_address_ok;

  assign opcode     = beat_data[127:120];
  assign address    = beat_data[119:112];
  assign write_data = beat_data[23:0];

  assign is_data      = beat_valid & ~beat_user;
  assign is_command   = beat_valid & beat_user;
  assign op_write     = is_command & (opcode == OPCODE_WRITE);
  assign op_read      = is_command & (opcode == OPCODE_READ);
  assign op_read_coef = is_command & (opcode == OPCODE_READ_COEF);
  assign op_restart   = is_command & (opcode == OPCODE_RESTART);
  assign op_unknown   = is_command & ~(opcode inside {OPCODE_WRITE, OPCODE_READ, OPCODE_READ_COEF, OPCODE_RESTART});

  assign is_exponent     = address[7:3] == 5'b00010;
  assign write_config    = address inside {ADDR_LAMBDA, ADDR_INV_LAMBDA, ADDR_P0_MANT, ADDR_P0_EXP, ADDR_SHIFTS, ADDR_ENABLE};
  assign write_status    = address == ADDR_STATUS;
  assign read_known      = write_config | write_status | is_exponent | (address inside {ADDR_UPDATE_CYCLES, ADDR_PASS_COUNT});
  assign coef_address_ok = ~address[7];

  // --------------------------------------------------------------------
  // Capture set
  // --------------------------------------------------------------------

  logic [9:0] beat_count;
  logic       held;
  logic       dropping;
  logic       capture_write;
  logic       set_complete;
  logic       short_event;
  logic       long_event;

  assign capture_write = is_data & ~dropping;
  assign set_complete  = capture_write & (beat_count == LAST_BEAT);
  assign short_event   = capture_write & beat_last & ~set_complete;
  assign long_event    = set_complete & ~beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      held       <= 1'b0;
      dropping   <= 1'b0;
    end else begin
      if (capture_write) begin
        if (set_complete | beat_last)
          beat_count <= '0;
        else
          beat_count <= beat_count + 10'd1;
      end

      if (set_complete)
        held <= 1'b1;
      else if (capture_release)
        held <= 1'b0;

      if (long_event)
        dropping <= 1'b1;
      else if (is_data & beat_last)
        dropping <= 1'b0;
    end
  end

  // The set counts as free in the cycle of its release, so a pass cannot
  // start again on it before held falls.
  assign capture_full = held & ~capture_release;
  assign cap_wr_addr  = beat_count[9:2];

`ifdef DPD_WIDE_BANKS
  // A wide capture word holds beats 4n and 4n+1, or 4n+2 and 4n+3. The
  // first is held until the second is accepted, and only data beats of
  // the set load it, so a command or a dropped beat between the two
  // leaves it as it was.
  logic [127:0] first_beat;

  always_ff @(posedge clk) begin
    if (capture_write & ~beat_count[0])
      first_beat <= beat_data;
  end

  assign cap_wr_data = {beat_data, first_beat};

  always_comb begin
    cap_wr_en = '0;
    cap_wr_en[beat_count[1]] = capture_write & beat_count[0];
  end
`else
  assign cap_wr_data  = beat_data;

  always_comb begin
    cap_wr_en = '0;
    cap_wr_en[beat_count[1:0]] = capture_write;
  end
`endif

  // --------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------

  logic [2:0] shift_s1;
  logic [2:0] shift_s3;
  logic [2:0] shift_s5;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_lambda     <= 24'h7D70A4;
      cfg_inv_lambda <= 24'h829CBC;
      cfg_p0_mant    <= 23'h200000;
      cfg_p0_exp     <= 6'h08;
      shift_s1       <= '0;
      shift_s3       <= '0;
      shift_s5       <= '0;
      cfg_enable     <= 8'hFF;
    end else if (op_write) begin
      case (address)
        ADDR_LAMBDA:     cfg_lambda     <= write_data[23:0];
        ADDR_INV_LAMBDA: cfg_inv_lambda <= write_data[23:0];
        ADDR_P0_MANT:    cfg_p0_mant    <= write_data[22:0];
        ADDR_P0_EXP:     cfg_p0_exp     <= write_data[5:0];
        ADDR_SHIFTS: begin
          shift_s1 <= write_data[2:0];
          shift_s3 <= write_data[6:4];
          shift_s5 <= write_data[10:8];
        end
        ADDR_ENABLE:     cfg_enable     <= write_data[7:0];
        default: ;
      endcase
    end
  end

  assign cfg_shifts = {shift_s5, 1'b0, shift_s3, 1'b0, shift_s1};

  always_ff @(posedge clk) begin
    if (rst)
      restart_pending <= 1'b1;
    else if (op_restart)
      restart_pending <= 1'b1;
    else if (restart_taken)
      restart_pending <= 1'b0;
  end

  // --------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------

  logic [5:0] status;
  logic [5:0] status_set;
  logic [5:0] status_clear;
  logic       mixed_event;
  logic       bad_event;

  assign mixed_event = is_command & ((beat_count != '0) | dropping);
  assign bad_event   = op_unknown
                     | (op_write & ~write_config & ~write_status)
                     | (op_read & ~read_known)
                     | (op_read_coef & ~coef_address_ok);

  assign status_set   = {indefinite_event, exp_sat_event, bad_event, mixed_event, long_event, short_event};
  assign status_clear = (op_write & write_status) ? write_data[5:0] : 6'd0;

  // Reads and writes of INDEFINITE_CHAINS and reads of REVISION are not
  // bad commands, so BAD_COMMAND holds its value on such a command.
  logic [5:0] status_next;
  logic       indefinite_command;
  logic       revision_read;

  assign status_next        = rst ? 6'd0 : (status & ~status_clear) | status_set;
  assign indefinite_command = (op_write | op_read) & (address == ADDR_INDEFINITE);
  assign revision_read      = op_read & (address == ADDR_REVISION);

  always_ff @(posedge clk)
    status <= status_next & ~{2'b0, (indefinite_command | revision_read) & ~status[3], 3'b0};

  // --------------------------------------------------------------------
  // Indefinite chains
  // --------------------------------------------------------------------

  logic [7:0] indefinite_chains;
  logic [7:0] chains_clear;

  assign chains_clear = (op_write & (address == ADDR_INDEFINITE)) ? write_data[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (rst)
      indefinite_chains <= '0;
    else
      indefinite_chains <= (indefinite_chains & ~chains_clear) | indefinite_chain_set;
  end

  // --------------------------------------------------------------------
  // Read responses
  // --------------------------------------------------------------------

  // Read data is carried as 25 bits and sign-extended to 64 on the way
  // out: bit 24 is zero for every register but EXPONENT. A STATUS read
  // inside a data packet already shows its own MIXED_PACKET.
  logic [24:0] read_value;
  logic [5:0]  exponent;
  logic [24:0] response_value;
  logic [7:0]  chains_response;

  // INDEFINITE_CHAINS and REVISION fall in the default arm and are ORed
  // in after it
  logic [24:0] register_response;
  logic [15:0] revision_response;

  // Each bit of REVISION comes from a tie cell of its own, which the
  // layout keeps with a tie of the other kind beside it, so that a
  // metal-only change can set another value bit by bit.
  (* keep *) logic [15:0] revision_value;

  dpd_revision #(.VALUE(REVISION)) u_revision (
    .value (revision_value)
  );

  assign register_response = op_read ? read_value : 25'd0;
  assign chains_response = (op_read & (address == ADDR_INDEFINITE)) ? indefinite_chains : 8'd0;
  assign revision_response = revision_read ? revision_value : 16'd0;

  assign exponent = exponent_flat[6 * address[2:0] +: 6];

  always_comb begin
    read_value = '0;
    if (is_exponent)
      read_value = {{19{exponent[5]}}, exponent};
    else begin
      case (address)
        ADDR_LAMBDA:        read_value = {1'b0, cfg_lambda};
        ADDR_INV_LAMBDA:    read_value = {1'b0, cfg_inv_lambda};
        ADDR_P0_MANT:       read_value = {2'b0, cfg_p0_mant};
        ADDR_P0_EXP:        read_value = {19'b0, cfg_p0_exp};
        ADDR_SHIFTS:        read_value = {14'b0, cfg_shifts};
        ADDR_ENABLE:        read_value = {17'b0, cfg_enable};
        ADDR_STATUS:        read_value = {19'b0, status | {3'b0, mixed_event, 2'b0}};
        ADDR_UPDATE_CYCLES: read_value = {9'b0, update_cycles};
        ADDR_PASS_COUNT:    read_value = {9'b0, pass_count};
        default:            read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      resp_push <= 1'b0;
    else
      resp_push <= op_read | op_read_coef;
  end

  always_ff @(posedge clk) begin
    resp_is_coef   <= op_read_coef & coef_address_ok;
    resp_dest      <= (op_read_coef & coef_address_ok) ? address[6:4] : 3'd0;
    resp_addr      <= address[6:0];
    response_value <= register_response | {17'b0, chains_response} | {9'b0, revision_response};
  end

  assign resp_data = {{39{response_value[24]}}, response_value};

  // --------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------

  // tready is registered, so it is raised for a beat that is not yet seen
  // only when any beat could then be taken. Otherwise the beat waits at
  // the port, where it is stable, and is taken once its own kind fits.
  logic port_is_read;
  logic stage_is_read;
  logic any_fits;
  logic port_fits;

  assign port_is_read  = s_axis_tuser & (s_axis_tdata[127:120] inside {OPCODE_READ, OPCODE_READ_COEF});
  assign stage_is_read = op_read | op_read_coef;

  assign any_fits = ~held
                  & (beat_count <= LAST_BEAT - 10'd2)
                  & ~resp_full
                  & ~resp_push
                  & ~stage_is_read
                  & ~(accept & port_is_read);

  always_comb begin
    if (~s_axis_tuser)
      port_fits = ~beat_valid & (~held | dropping);
    else if (port_is_read)
      port_fits = ~resp_full & ~resp_push & ~stage_is_read;
    else
      port_fits = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      tready_q <= 1'b1;
    else
      tready_q <= any_fits | (s_axis_tvalid & ~tready_q & port_fits);
  end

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

  a_write_free : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen) ~capture_write | ~held);
`endif

endmodule
