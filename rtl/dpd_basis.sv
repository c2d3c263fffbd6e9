// ----------------------------------------------------------------------
// dpd_basis.sv
// Basis term generator and regressor row writer
// ----------------------------------------------------------------------

module dpd_basis (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic [7:0]   pass_enable,
  input  logic [10:0]  pass_shifts,

  output logic [3:0]   cap_rd_en,
  output logic [7:0]   cap_rd_addr,
  input  logic         cap_gnt,
  input  logic [255:0] cap_y,

  output logic         reg_wr_en,
  output logic [5:0]   reg_wr_addr,
  output logic [255:0] reg_wr_data,
  input  logic         reg_gnt,

  output logic [5:0]   rows_ready,
  input  logic         row_taken
`ifdef DPD_ENGINE_GATE
  ,
  output logic         busy
`endif
);

  // --------------------------------------------------------------------
  // Row sequence
  // --------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    READ,
    CAPTURE,
    COMPUTE,
    WRITE_LOW,
    WRITE_HIGH
  } state_t;

  localparam logic [3:0] LAST_STEP = 4'd14;

  state_t     state;
  logic [2:0] chain;
  logic [7:0] sample;
  logic [4:0] ring_row;
  logic [3:0] step;
  logic       room;
  logic       read_issue;
  logic       row_done;
  logic       history_clear;

  assign room          = ~rows_ready[5];
  assign read_issue    = (state == READ) & room & cap_gnt;
  assign row_done      = (state == WRITE_HIGH) & reg_gnt;
  assign history_clear = (state == SELECT) & pass_enable[chain];

`ifdef DPD_ENGINE_GATE
  // The scan for enabled chains can outlast a pass with none, so the
  // engine clock runs until the generator is idle
  assign busy = state != IDLE;

`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= IDLE;
      chain    <= '0;
      sample   <= '0;
      ring_row <= '0;
      step     <= '0;
    end else if (pass_start) begin
      state    <= SELECT;
      chain    <= '0;
      sample   <= '0;
      ring_row <= '0;
    end else begin
      case (state)
        SELECT: begin
          if (pass_enable[chain])
            state <= READ;
          else if (chain == 3'd7)
            state <= IDLE;
          else
            chain <= chain + 3'd1;
        end

        READ: begin
          if (read_issue)
            state <= CAPTURE;
        end

        CAPTURE: begin
          state <= COMPUTE;
          step  <= '0;
        end

        COMPUTE: begin
          if (step == LAST_STEP)
            state <= WRITE_LOW;
          step <= step + 4'd1;
        end

        WRITE_LOW: begin
          if (reg_gnt)
            state <= WRITE_HIGH;
        end

        WRITE_HIGH: begin
          if (reg_gnt) begin
            ring_row <= ring_row + 5'd1;
            sample   <= sample + 8'd1;
            if (sample != 8'd255)
              state <= READ;
            else if (chain == 3'd7)
              state <= IDLE;
            else begin
              state <= SELECT;
              chain <= chain + 3'd1;
            end
          end
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start)
      rows_ready <= '0;
    else
      rows_ready <= rows_ready + {5'd0, row_done} - {5'd0, row_taken};
  end

  // --------------------------------------------------------------------
  // Capture read
  // --------------------------------------------------------------------

  // Chain 2p+h sits in bank p. Its neighbours are in bank p and in bank
  // p-1 (h = 0) or p+1 (h = 1), and past chain 0 or 7 there is none.
  logic [2:0] left_chain;
  logic [2:0] right_chain;
  logic [1:0] own_bank;
  logic [3:0] own_bank_bit;
  logic [3:0] neighbour_bank_bit;

  assign left_chain         = chain - 3'd1;
  assign right_chain        = chain + 3'd1;
  assign own_bank           = chain[2:1];
  assign own_bank_bit       = 4'b0001 << own_bank;
  assign neighbour_bank_bit = chain[0] ? {own_bank_bit[2:0], 1'b0} : {1'b0, own_bank_bit[3:1]};

  assign cap_rd_en   = ((state == READ) & room) ? (own_bank_bit | neighbour_bank_bit) : 4'd0;
  assign cap_rd_addr = sample;

  // --------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------

  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    ((state == CAPTURE) | (state == COMPUTE)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // --------------------------------------------------------------------
  // Feedback and crosstalk
  // --------------------------------------------------------------------

  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic        [31:0] y_left;
  logic        [31:0] y_right;
  logic signed [16:0] c_i;
  logic signed [16:0] c_q;

  always_ff @(posedge datapath_clk) begin
    if (state == CAPTURE) begin
      {y_q, y_i} <= cap_y[32 * chain +: 32];
      y_left     <= (chain == 3'd0) ? 32'd0 : cap_y[32 * left_chain +: 32];
      y_right    <= (chain == 3'd7) ? 32'd0 : cap_y[32 * right_chain +: 32];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (step == 4'd0) begin
      c_i <= $signed({y_left[15], y_left[15:0]}) + $signed({y_right[15], y_right[15:0]});
      c_q <= $signed({y_left[31], y_left[31:16]}) + $signed({y_right[31], y_right[31:16]});
    end
  end

  // --------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------

  // One product a cycle, three cycles from operand select to result. The
  // first stage forms four partial products of the operand halves, the
  // second adds them. The squares of Y.I and Y.Q are summed in the
  // product register.
  logic        [16:0] mag2;
  logic        [17:0] mag4;
  logic signed [17:0] operand_a;
  logic signed [18:0] operand_b;
  logic        [18:0] partial_low_low;
  logic signed [18:0] partial_low_high;
  logic signed [19:0] partial_high_low;
  logic signed [17:0] partial_high_high;
  logic signed [33:0] product;
  logic signed [33:0] addend;
  logic               accumulate;

  always_ff @(posedge datapath_clk) begin
    case (step)
      4'd0, 4'd6, 4'd10: operand_a <= 18'(y_i);
      4'd1, 4'd7, 4'd11: operand_a <= 18'(y_q);
      4'd8:              operand_a <= 18'(c_i);
      4'd9:              operand_a <= 18'(c_q);
      default:           operand_a <= $signed({1'b0, mag2});
    endcase

    case (step)
      4'd0:              operand_b <= 19'(y_i);
      4'd1:              operand_b <= 19'(y_q);
      4'd10, 4'd11:      operand_b <= $signed({1'b0, mag4});
      default:           operand_b <= $signed({2'b0, mag2});
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    partial_low_low   <= operand_a[8:0] * operand_b[9:0];
    partial_low_high  <= $signed({1'b0, operand_a[8:0]}) * $signed(operand_b[18:10]);
    partial_high_low  <= $signed(operand_a[17:9]) * $signed({1'b0, operand_b[9:0]});
    partial_high_high <= $signed(operand_a[17:9]) * $signed(operand_b[18:10]);
  end

  always_ff @(posedge datapath_clk)
    accumulate <= step == 4'd2;

  assign addend = accumulate ? product : 34'sd0;

  always_ff @(posedge datapath_clk)
    product <= 34'(partial_low_low)
             + (34'(partial_low_high) <<< 10)
             + (34'(partial_high_low) <<< 9)
             + (34'(partial_high_high) <<< 19)
             + addend;

  // --------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------

  // rhu(product, 8 + extra) is the shifted value plus the last bit
  // shifted out. MAG2 and MAG4 take extra = 7, the terms 7 - S3 or 7 - S5.
  // extra is registered a step ahead to keep the shift inputs local.
  logic        [2:0]  shift_s1;
  logic        [2:0]  shift_s3;
  logic        [2:0]  shift_s5;
  logic        [2:0]  extra;
  logic        [5:0]  round_index;
  logic signed [25:0] shifted;
  logic               round_bit;
  logic signed [26:0] rounded;
  logic signed [15:0] rounded_sat;

  assign shift_s1 = pass_shifts[2:0];
  assign shift_s3 = pass_shifts[6:4];
  assign shift_s5 = pass_shifts[10:8];

  always_ff @(posedge datapath_clk) begin
    case (step)
      4'd3, 4'd7:        extra <= 3'd7;
      4'd12, 4'd13:      extra <= ~shift_s5;
      default:           extra <= ~shift_s3;
    endcase
  end

  assign round_index  = 6'd7 + {3'd0, extra};
  assign shifted      = 26'(product >>> (round_index + 6'd1));
  assign round_bit    = product[round_index];
  assign rounded      = 27'(shifted) + 27'(round_bit);
  assign rounded_sat  = saturate_16(rounded);

  always_ff @(posedge datapath_clk) begin
    if (step == 4'd4)
      mag2 <= rounded[16:0];
    if (step == 4'd8)
      mag4 <= rounded[17:0];
  end

  function automatic logic signed [15:0] saturate_16(input logic signed [26:0] value);
    if (value > 27'sd32767)
      return 16'sh7FFF;
    else if (value < -27'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // --------------------------------------------------------------------
  // Terms of the sample
  // --------------------------------------------------------------------

  // Each complex term is kept as {Q, I}, the order of the regressor word.
  logic [31:0] b1;
  logic [31:0] b3;
  logic [31:0] b5;
  logic [31:0] bc1;
  logic [31:0] bc3;

  always_ff @(posedge datapath_clk) begin
    case (step)
      4'd0:  b1         <= {shift_left_16(17'(y_q), shift_s1), shift_left_16(17'(y_i), shift_s1)};
      4'd1:  bc1        <= {shift_left_16(c_q, shift_s1), shift_left_16(c_i, shift_s1)};
      4'd9:  b3[15:0]   <= rounded_sat;
      4'd10: b3[31:16]  <= rounded_sat;
      4'd11: bc3[15:0]  <= rounded_sat;
      4'd12: bc3[31:16] <= rounded_sat;
      4'd13: b5[15:0]   <= rounded_sat;
      4'd14: b5[31:16]  <= rounded_sat;
      default: ;
    endcase
  end

  function automatic logic signed [15:0] shift_left_16(input logic signed [16:0] value,
                                                       input logic [2:0]         amount);
    logic signed [23:0] wide;
    wide = 24'(value) <<< amount;
    if (wide > 24'sd32767)
      return 16'sh7FFF;
    else if (wide < -24'sd32768)
      return 16'sh8000;
    else
      return wide[15:0];
  endfunction

  // --------------------------------------------------------------------
  // Term history
  // --------------------------------------------------------------------

  // The delayed terms shift once a row is written, and clear at the start
  // of each chain, since samples before n = 0 are zero.
  logic             history_clk;
  logic [3:1][31:0] b1_history;
  logic [3:1][31:0] b3_history;
  logic [3:1][31:0] b5_history;
  logic      [31:0] bc1_history;
  logic      [31:0] bc3_history;

  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (row_done | history_clear),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (history_clear) begin
      b1_history  <= '0;
      b3_history  <= '0;
      b5_history  <= '0;
      bc1_history <= '0;
      bc3_history <= '0;
    end else begin
      b1_history  <= {b1_history[2:1], b1};
      b3_history  <= {b3_history[2:1], b3};
      b5_history  <= {b5_history[2:1], b5};
      bc1_history <= bc1;
      bc3_history <= bc3;
    end
  end

  // --------------------------------------------------------------------
  // Regressor write
  // --------------------------------------------------------------------

  logic [255:0] word_low;
  logic [255:0] word_high;

  assign word_low  = {b3_history[3], b3_history[2], b3_history[1], b3,
                      b1_history[3], b1_history[2], b1_history[1], b1};
  assign word_high = {bc3_history, bc3, bc1_history, bc1,
                      b5_history[3], b5_history[2], b5_history[1], b5};

  assign reg_wr_en   = (state == WRITE_LOW) | (state == WRITE_HIGH);
  assign reg_wr_addr = {ring_row, state == WRITE_HIGH};
  assign reg_wr_data = (state == WRITE_HIGH) ? word_high : word_low;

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

  a_shift_gaps : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen) (state == IDLE) | ~(pass_shifts[7] | pass_shifts[3]));
  a_ring_limit : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen) rows_ready <= 6'd32);
  a_taken_held : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen) ~row_taken | (rows_ready != '0));
`endif

endmodule
