// ----------------------------------------------------------------------
// dpd_lane.sv
// Complex multiply-accumulate and P rewrite lane
// ----------------------------------------------------------------------

module dpd_lane
  import dpd_pkg::*;
#(
  parameter bit COEF_UPDATE = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        op_valid,
  input  lane_mode_t  op_mode,
  input  logic        op_first,
  input  logic        op_last,
  input  logic        op_lower,
  input  logic        op_diag,
  input  logic [47:0] op_x,
  input  logic [47:0] op_y,

  input  logic        p_load,
  input  logic        p_lower,
  input  logic [5:0]  p_shift,
  input  logic [47:0] p_entry,

  input  logic [31:0] error_init,
  input  logic [23:0] inv_lambda,
  input  logic [6:0]  gain_shift,
  input  logic [6:0]  coef_shift,
  input  logic [47:0] coef_in,

  output logic        acc_valid,
  output logic        acc_error,
  output logic [47:0] acc_re,
  output logic [47:0] acc_im,

  output logic [47:0] entry_out,
  output logic [22:0] entry_mag,

  output logic [47:0] coef_out
);

  // Complex values are packed {Q, I}. A token enters at stage 0; the
  // accumulator is written in stage 4, the coefficient in stage 6 and the
  // P entry in stage 8, each read by the next unit one cycle later.

  // ----------------------------------------------------------------------
  // Token control
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    lane_mode_t mode;
    logic       first;
    logic       last;
    logic       lower;
    logic       diag;
  } token_t;

  localparam int STAGES = 8;

  token_t stage [STAGES];
  logic   busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++)
        stage[s] <= '0;
    end else begin
      stage[0] <= '{valid: op_valid, mode: op_mode, first: op_first, last: op_last,
                    lower: op_lower, diag: op_diag};
      for (int s = 1; s < STAGES; s++)
        stage[s] <= stage[s - 1];
    end
  end

  always_comb begin
    busy = op_valid | p_load;
    for (int s = 0; s < STAGES; s++)
      busy = busy | stage[s].valid;
  end

  assign acc_valid = stage[4].valid & stage[4].last & (stage[4].mode inside {LANE_ROW, LANE_ERROR});
  assign acc_error = stage[4].mode == LANE_ERROR;

  logic lane_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (busy),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ----------------------------------------------------------------------
  // P entry with the pending shift, and stage 0 operands
  // ----------------------------------------------------------------------

  // A right shift by one rounds half up. The imaginary part of a lower
  // entry is shifted as its mirror's bits, which is a plain truncation.
  // MR is the X operand of a pass A token, which arrives with its entry.
  logic signed [23:0] entry_i;
  logic signed [23:0] entry_q;
  logic signed [23:0] shifted_i;
  logic signed [23:0] shifted_q;
  logic signed [23:0] mr_i;
  logic signed [23:0] mr_q;
  logic signed [23:0] x0_i;
  logic signed [23:0] x0_q;
  logic signed [23:0] y0_i;
  logic signed [23:0] y0_q;

  assign entry_i = p_entry[23:0];
  assign entry_q = p_entry[47:24];

  always_comb begin
    if (p_shift[5]) begin
      shifted_i = 24'((25'(entry_i) + 25'sd1) >>> 1);
      shifted_q = 24'((25'(entry_q) + 25'(!p_lower)) >>> 1);
    end else begin
      shifted_i = entry_i <<< p_shift[4:0];
      shifted_q = entry_q <<< p_shift[4:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (p_load) begin
      mr_i <= shifted_i;
      mr_q <= shifted_q;
    end
    if (op_valid) begin
      x0_i <= (op_mode == LANE_ROW) ? shifted_i : op_x[23:0];
      x0_q <= (op_mode == LANE_ROW) ? shifted_q : op_x[47:24];
      y0_i <= op_y[23:0];
      y0_q <= op_y[47:24];
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1, pre-additions of the three-multiplier product
  // ----------------------------------------------------------------------

  // Every mode forms X * conj(Y) as
  //   k1 = c (a + b),  k2 = a (c + d),  k3 = b (c - d),
  //   re = k1 - k3,    im = k1 - k2.
  // Pass A needs MR * U = MR * conj(conj(U)), so its sums swap.
  logic               row_mode;
  logic signed [24:0] y_sum;
  logic signed [24:0] y_difference;

  logic signed [23:0] a1;
  logic signed [23:0] b1;
  logic signed [23:0] c1;
  logic signed [24:0] x_sum1;
  logic signed [24:0] y_plus1;
  logic signed [24:0] y_minus1;

  assign row_mode     = stage[0].mode == LANE_ROW;
  assign y_sum        = 25'(y0_i) + 25'(y0_q);
  assign y_difference = 25'(y0_i) - 25'(y0_q);

  always_ff @(posedge lane_clk) begin
    a1       <= x0_i;
    b1       <= x0_q;
    c1       <= y0_i;
    x_sum1   <= 25'(x0_i) + 25'(x0_q);
    y_plus1  <= row_mode ? y_difference : y_sum;
    y_minus1 <= row_mode ? y_sum : y_difference;
  end

  // ----------------------------------------------------------------------
  // Stage 2, partial products
  // ----------------------------------------------------------------------

  // Each 24 x 25 product is split on its 25-bit factor into a signed upper
  // part of 13 bits and an unsigned lower part of 12 bits.
  function automatic logic signed [36:0] partial(logic signed [23:0] x, logic signed [12:0] y);
    return 37'(x) * 37'(y);
  endfunction

  logic signed [36:0] k1_upper;
  logic signed [36:0] k1_lower;
  logic signed [36:0] k2_upper;
  logic signed [36:0] k2_lower;
  logic signed [36:0] k3_upper;
  logic signed [36:0] k3_lower;

  always_ff @(posedge lane_clk) begin
    k1_upper <= partial(c1, x_sum1[24:12]);
    k1_lower <= partial(c1, {1'b0, x_sum1[11:0]});
    k2_upper <= partial(a1, y_plus1[24:12]);
    k2_lower <= partial(a1, {1'b0, y_plus1[11:0]});
    k3_upper <= partial(b1, y_minus1[24:12]);
    k3_lower <= partial(b1, {1'b0, y_minus1[11:0]});
  end

  // ----------------------------------------------------------------------
  // Stage 3, real and imaginary parts
  // ----------------------------------------------------------------------

  logic signed [49:0] product_re;
  logic signed [49:0] product_im;

  always_ff @(posedge lane_clk) begin
    product_re <= ((50'(k1_upper) - 50'(k3_upper)) <<< 12) + 50'(k1_lower) - 50'(k3_lower);
    product_im <= ((50'(k1_upper) - 50'(k2_upper)) <<< 12) + 50'(k1_lower) - 50'(k2_lower);
  end

  // ----------------------------------------------------------------------
  // Stage 4, accumulator or scale shift
  // ----------------------------------------------------------------------

  // The error starts from X * 2^20 and subtracts conj(W) U. The lane forms
  // W conj(U), whose real part is negated and imaginary part added.
  logic               accumulate;
  logic               error_mode;
  logic signed [47:0] base_re;
  logic signed [47:0] base_im;
  logic signed [47:0] init_re;
  logic signed [47:0] init_im;
  logic signed [47:0] term_re;

  assign accumulate = stage[3].valid & (stage[3].mode inside {LANE_ROW, LANE_ERROR});
  assign error_mode = stage[3].mode == LANE_ERROR;
  assign init_re    = error_mode ? (48'($signed(error_init[15:0])) <<< 20) : '0;
  assign init_im    = error_mode ? (48'($signed(error_init[31:16])) <<< 20) : '0;
  assign base_re    = stage[3].first ? init_re : acc_re;
  assign base_im    = stage[3].first ? init_im : acc_im;
  assign term_re    = error_mode ? -48'(product_re) : 48'(product_re);

  always_ff @(posedge lane_clk) begin
    if (accumulate) begin
      acc_re <= base_re + term_re;
      acc_im <= base_im + 48'(product_im);
    end
  end

  // scale(v, s) then sat_26 is taken as floor(v * 2^(20 - shift)) clamped
  // to 27 bits, then (t + 1) >> 1 clamped to 26 bits, with shift = PD for
  // T (s = PD - 19) and PD + 4 for DW (s = PD - 15).
  function automatic logic signed [26:0] scale_clamp(logic signed [49:0] value, logic [6:0] shift);
    logic signed [69:0] shifted;
    logic               fits;
    shifted = $signed({value, 20'b0}) >>> shift;
    fits    = (shifted[69:26] == '0) | (shifted[69:26] == '1);
    if (fits)
      return shifted[26:0];
    else if (shifted[69])
      return {1'b1, 26'b0};
    else
      return {1'b0, {26{1'b1}}};
  endfunction

  logic [6:0]         scale_shift;
  logic signed [26:0] shifted_re;
  logic signed [26:0] shifted_im;

  assign scale_shift = (stage[3].mode == LANE_COEF) ? coef_shift : gain_shift;

  always_ff @(posedge lane_clk) begin
    shifted_re <= scale_clamp(product_re, scale_shift);
    shifted_im <= scale_clamp(product_im, scale_shift);
  end

  // ----------------------------------------------------------------------
  // Stage 5, rounding and MR - T
  // ----------------------------------------------------------------------

  function automatic logic signed [25:0] round_clamp(logic signed [26:0] shifted);
    logic signed [27:0] rounded;
    rounded = (28'(shifted) + 28'sd1) >>> 1;
    if (rounded == 28'sd33554432)
      return 26'sd33554431;
    else
      return rounded[25:0];
  endfunction

  logic               rewrite5;
  logic signed [25:0] step_re;
  logic signed [25:0] step_im;
  logic signed [24:0] minuend_q;
  logic signed [26:0] difference_re;
  logic signed [26:0] difference_im;

  assign rewrite5  = stage[4].mode == LANE_REWRITE;
  assign step_re   = round_clamp(shifted_re);
  assign step_im   = round_clamp(shifted_im);
  assign minuend_q = stage[4].lower ? -25'(mr_q) : 25'(mr_q);

  always_ff @(posedge lane_clk) begin
    if (rewrite5) begin
      difference_re <= 27'(mr_i) - 27'(step_re);
      difference_im <= 27'(minuend_q) - 27'(step_im);
    end else begin
      difference_re <= 27'(step_re);
      difference_im <= 27'(step_im);
    end
  end

  // ----------------------------------------------------------------------
  // Stage 6, 1/lambda partial products, or the coefficient sum
  // ----------------------------------------------------------------------

  function automatic logic signed [23:0] sat_24(logic signed [26:0] value);
    if (value > 27'sd8388607)
      return 24'sd8388607;
    else if (value < -27'sd8388608)
      return -24'sd8388608;
    else
      return value[23:0];
  endfunction

  logic signed [38:0] lambda_upper_re;
  logic signed [38:0] lambda_lower_re;
  logic signed [38:0] lambda_upper_im;
  logic signed [38:0] lambda_lower_im;
  logic signed [38:0] inverse_upper;
  logic signed [38:0] inverse_lower;

  assign inverse_upper = {27'd0, inv_lambda[23:12]};
  assign inverse_lower = {27'd0, inv_lambda[11:0]};

  always_ff @(posedge lane_clk) begin
    lambda_upper_re <= 39'(difference_re) * inverse_upper;
    lambda_lower_re <= 39'(difference_re) * inverse_lower;
    lambda_upper_im <= 39'(difference_im) * inverse_upper;
    lambda_lower_im <= 39'(difference_im) * inverse_lower;
  end

  // Only the lane that takes the coefficient tokens has the sum.
  if (COEF_UPDATE) begin : g_coef
    always_ff @(posedge lane_clk) begin
      if (stage[5].valid & (stage[5].mode == LANE_COEF)) begin
        coef_out[23:0]  <= sat_24(27'($signed(coef_in[23:0])) + difference_re);
        coef_out[47:24] <= sat_24(27'($signed(coef_in[47:24])) + difference_im);
      end
    end
  end else begin : g_no_coef
    logic [47:0] unused_coef_in;
    assign unused_coef_in = coef_in;
    assign coef_out       = '0;
  end

  // ----------------------------------------------------------------------
  // Stage 7, rhu((MR - T) * INVLAM, 23)
  // ----------------------------------------------------------------------

  localparam logic signed [50:0] HALF_23 = 51'sd4194304;

  logic signed [50:0] lambda_sum_re;
  logic signed [50:0] lambda_sum_im;
  logic signed [27:0] rounded_re;
  logic signed [27:0] rounded_im;

  assign lambda_sum_re = (51'(lambda_upper_re) <<< 12) + 51'(lambda_lower_re) + HALF_23;
  assign lambda_sum_im = (51'(lambda_upper_im) <<< 12) + 51'(lambda_lower_im) + HALF_23;

  always_ff @(posedge lane_clk) begin
    rounded_re <= 28'(lambda_sum_re >>> 23);
    rounded_im <= 28'(lambda_sum_im >>> 23);
  end

  // ----------------------------------------------------------------------
  // Stage 8, symmetric saturation and the written entry
  // ----------------------------------------------------------------------

  function automatic logic signed [23:0] ssat_24(logic signed [27:0] value);
    if (value > 28'sd8388607)
      return 24'sd8388607;
    else if (value < -28'sd8388607)
      return -24'sd8388607;
    else
      return value[23:0];
  endfunction

  function automatic logic [22:0] magnitude(logic signed [23:0] value);
    return 23'(value[23] ? -value : value);
  endfunction

  logic signed [23:0] value_i;
  logic signed [23:0] value_q;
  logic signed [23:0] written_q;

  assign value_i = ssat_24(rounded_re);
  assign value_q = ssat_24(rounded_im);

  always_comb begin
    if (stage[7].diag)
      written_q = '0;
    else if (stage[7].lower)
      written_q = -value_q;
    else
      written_q = value_q;
  end

  always_ff @(posedge lane_clk) begin
    entry_out <= {written_q, value_i};
    entry_mag <= magnitude(value_i) | (stage[7].diag ? '0 : magnitude(value_q));
  end

endmodule
