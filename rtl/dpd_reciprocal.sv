// ----------------------------------------------------------------------
// dpd_reciprocal.sv
// Reciprocal of the denominator and the gain
// ----------------------------------------------------------------------

module dpd_reciprocal (
  input  logic        clk,
  input  logic        rst,

  input  logic        d_valid,
  input  logic [48:0] denominator,
  input  logic        qa_negative,
  input  logic [4:0]  d_shift,

  output logic [3:0]  k_index,
  input  logic [47:0] k_term,

  output logic        g_wr_en,
  output logic [3:0]  g_wr_index,
  output logic [47:0] g_wr_data,

  output logic        indefinite_valid,
  output logic        indefinite,
  output logic [6:0]  gain_shift,
  output logic [6:0]  coef_shift
);

  // ----------------------------------------------------------------------
  // Step control
  // ----------------------------------------------------------------------

  // Steps 1 to 10 run once an update, steps 11 and 12 once for each of
  // the 16 gain terms. Step 11 of G_0 follows step 10 at once.
  localparam int STEPS = 9;

  // K_i is read from the file one cycle before its product starts.
  logic [STEPS:1] step;
  logic           fetch_run;
  logic [3:0]     fetch_count;
  logic           gain_run;
  logic [3:0]     gain_count;
  logic           gain_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step        <= '0;
      fetch_run   <= 1'b0;
      fetch_count <= '0;
      gain_run    <= 1'b0;
      gain_count  <= '0;
      gain_step   <= 1'b0;
      g_wr_en     <= 1'b0;
    end else begin
      step <= {step[STEPS-1:1], d_valid};

      if (step[STEPS-1])
        fetch_run <= 1'b1;
      else if (fetch_count == 4'd15)
        fetch_run <= 1'b0;

      if (fetch_run)
        fetch_count <= fetch_count + 4'd1;

      gain_run   <= fetch_run;
      gain_count <= fetch_count;
      gain_step  <= gain_run;
      g_wr_en    <= gain_step;
    end
  end

  logic [47:0] k_held;

  assign k_index = fetch_count;

  always_ff @(posedge clk) begin
    if (fetch_run)
      k_held <= k_term;
  end

  // ----------------------------------------------------------------------
  // Step 1, leading one
  // ----------------------------------------------------------------------

  function automatic logic [5:0] lead(logic [48:0] value);
    lead = '0;
    for (int bit_index = 0; bit_index < 49; bit_index++)
      if (value[bit_index])
        lead = 6'(bit_index);
  endfunction

  logic [48:0] d1;
  logic [5:0]  position1;
  logic [4:0]  de1;

  always_ff @(posedge clk) begin
    if (d_valid) begin
      d1        <= denominator;
      position1 <= lead(denominator);
      de1       <= d_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      indefinite_valid <= 1'b0;
    else
      indefinite_valid <= d_valid;
  end

  always_ff @(posedge clk) begin
    if (d_valid)
      indefinite <= qa_negative | (denominator == '0);
  end

  // ----------------------------------------------------------------------
  // Step 2, normalization and seed
  // ----------------------------------------------------------------------

  // TABLE[i] = floor((2^18 + 129 + 2i) / (2 (129 + 2i))), the reciprocal
  // of the middle of each interval in Q1.10
  function automatic logic [63:0][9:0] seed_table();
    for (int i = 0; i < 64; i++)
      seed_table[i] = 10'((262144 + 129 + 2 * i) / (2 * (129 + 2 * i)));
  endfunction

  localparam logic [63:0][9:0] SEED = seed_table();

  logic [48:0] normalized;
  logic [23:0] xm2;
  logic [9:0]  y0_2;

  assign normalized = d1 << (6'd48 - position1);

  always_ff @(posedge clk) begin
    if (step[1]) begin
      xm2        <= 24'(normalized >> 25);
      y0_2       <= SEED[6'(normalized >> 42)];
      gain_shift <= 7'(position1) + 7'(de1);
      coef_shift <= 7'(position1) + 7'(de1) + 7'd4;
    end
  end

  // ----------------------------------------------------------------------
  // Steps 3 and 4, first Newton step error term
  // ----------------------------------------------------------------------

  logic [33:0] t1_3;
  logic [33:0] e1_4;

  always_ff @(posedge clk) begin
    if (step[2])
      t1_3 <= 34'(xm2) * 34'(y0_2);
    if (step[3])
      e1_4 <= 34'(35'h4_0000_0000 - 35'(t1_3));
  end

  // ----------------------------------------------------------------------
  // Steps 5 and 6, Y1 = rhu(Y0 (2^34 - T1), 20)
  // ----------------------------------------------------------------------

  logic [26:0] y1_upper5;
  logic [26:0] y1_lower5;
  logic [22:0] y1_6;
  logic [43:0] y1_sum;

  always_ff @(posedge clk) begin
    if (step[4]) begin
      y1_upper5 <= 27'(y0_2) * 27'(e1_4[33:17]);
      y1_lower5 <= 27'(y0_2) * 27'(e1_4[16:0]);
    end
  end

  assign y1_sum = (44'(y1_upper5) << 17) + 44'(y1_lower5) + 44'd524288;

  always_ff @(posedge clk) begin
    if (step[5])
      y1_6 <= 23'(y1_sum >> 20);
  end

  // ----------------------------------------------------------------------
  // Shared multiplier, steps 7 to 12
  // ----------------------------------------------------------------------

  // One 25 x 24 multiplier forms XM Y1 in step 7, A2 Y1 in step 9 and
  // K_i.I R in step 11; a second one forms K_i.Q R. Each product is split
  // on its unsigned factor into 12-bit halves, summed one step later.
  function automatic logic signed [36:0] partial(logic signed [24:0] a, logic signed [12:0] b);
    return 37'(a) * 37'(b);
  endfunction

  function automatic logic signed [48:0] joined(logic signed [36:0] upper, logic signed [36:0] lower);
    return (49'(upper) <<< 12) + 49'(lower);
  endfunction

  function automatic logic signed [23:0] gain(logic signed [48:0] product);
    logic signed [25:0] rounded;
    rounded = 26'((product + 49'sd4194304) >>> 23);
    if (rounded > 26'sd8388607)
      return 24'sd8388607;
    else if (rounded < -26'sd8388608)
      return -24'sd8388608;
    else
      return rounded[23:0];
  endfunction

  logic signed [24:0] factor_a;
  logic [23:0]        factor_b;
  logic signed [36:0] upper_i;
  logic signed [36:0] lower_i;
  logic signed [36:0] upper_q;
  logic signed [36:0] lower_q;
  logic signed [48:0] product_i;
  logic signed [48:0] product_q;
  logic [23:0]        a2_8;
  logic [23:0]        r10;
  logic [3:0]         g_index11;

  always_comb begin
    if (step[6]) begin
      factor_a = 25'(xm2);
      factor_b = 24'(y1_6);
    end else if (step[8]) begin
      factor_a = 25'(a2_8);
      factor_b = 24'(y1_6);
    end else begin
      factor_a = 25'($signed(k_held[23:0]));
      factor_b = r10;
    end
  end

  always_ff @(posedge clk) begin
    if (step[6] | step[8] | gain_run) begin
      upper_i <= partial(factor_a, {1'b0, factor_b[23:12]});
      lower_i <= partial(factor_a, {1'b0, factor_b[11:0]});
    end
    if (gain_run) begin
      upper_q   <= partial(25'($signed(k_held[47:24])), {1'b0, r10[23:12]});
      lower_q   <= partial(25'($signed(k_held[47:24])), {1'b0, r10[11:0]});
      g_index11 <= gain_count;
    end
  end

  assign product_i = joined(upper_i, lower_i);
  assign product_q = joined(upper_q, lower_q);

  // A2 = rhu(2^47 - T2, 23) and R = rhu(Y1 A2, 23). Y1 A2 stays below
  // 2^47 - 2^22 for every D, so R never exceeds 2^23 and usat_24 clamps
  // nothing.
  always_ff @(posedge clk) begin
    if (step[7])
      a2_8 <= 24'((49'sh8000_0040_0000 - product_i) >>> 23);
    if (step[9])
      r10 <= 24'((product_i + 49'sd4194304) >>> 23);
  end

  always_ff @(posedge clk) begin
    if (gain_step) begin
      g_wr_data[23:0]  <= gain(product_i);
      g_wr_data[47:24] <= gain(product_q);
      g_wr_index       <= g_index11;
    end
  end

endmodule
