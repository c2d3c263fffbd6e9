// ----------------------------------------------------------------------
// dpd_qform.sv
// Row sums, quadratic form and denominator
// ----------------------------------------------------------------------

module dpd_qform #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        update_start,
  input  logic                        acc_valid,
  input  logic                        acc_error,
  input  logic [LANES-1:0][47:0]      acc_re,
  input  logic [LANES-1:0][47:0]      acc_im,

  output logic [3:0]                  u_index,
  input  logic [31:0]                 u_term,

  input  logic [5:0]                  exponent,
  input  logic [23:0]                 lambda_q23,

  output logic                        k_wr_en,
  output logic [3:0]                  k_wr_index,
  output logic [47:0]                 k_wr_data,

  output logic [47:0]                 error_value,

  output logic                        d_valid,
  output logic [48:0]                 denominator,
  output logic                        qa_negative,
  output logic [4:0]                  d_shift
);

  // ----------------------------------------------------------------------
  // Lane sums, K_i and EV
  // ----------------------------------------------------------------------

  function automatic logic signed [23:0] sat_24(logic signed [33:0] value);
    if (value > 34'sd8388607)
      return 24'sd8388607;
    else if (value < -34'sd8388608)
      return -24'sd8388608;
    else
      return value[23:0];
  endfunction

  // K_i = sat_24(rhu(AK_i, 19)) and EV = sat_24(rhu(AE, 15))
  function automatic logic signed [23:0] round_sum(logic [LANES-1:0][47:0] parts, logic error);
    logic signed [48:0] total;
    total = error ? 49'sd16384 : 49'sd262144;
    for (int lane = 0; lane < LANES; lane++)
      total = total + 49'($signed(parts[lane]));
    return sat_24(error ? 34'(total >>> 15) : 34'(total >>> 19));
  endfunction

  logic [23:0] sum_i;
  logic [23:0] sum_q;
  logic        row_valid;
  logic [3:0]  row;
  logic [2:0]  part;
  logic [2:0]  next_part;
  logic        last_part;

  assign sum_i     = round_sum(acc_re, acc_error);
  assign sum_q     = round_sum(acc_im, acc_error);
  assign part      = row_valid ? 3'd1 : next_part;
  assign last_part = part == 3'd4;

  // The row index moves on once the quadratic form has used U_i, at least
  // four cycles before the next row sum arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row       <= '0;
      next_part <= '0;
    end else begin
      row_valid <= acc_valid & ~acc_error;
      if (update_start)
        row <= '0;
      else if (last_part)
        row <= row + 4'd1;
      if (last_part)
        next_part <= 3'd0;
      else if (part != 3'd0)
        next_part <= part + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid & ~acc_error)
      k_wr_data <= {sum_q, sum_i};
    if (acc_valid & acc_error)
      error_value <= {sum_q, sum_i};
  end

  assign k_wr_en    = row_valid;
  assign k_wr_index = row;
  assign u_index    = row;

  // ----------------------------------------------------------------------
  // Quadratic form
  // ----------------------------------------------------------------------

  // U_i.I K_i.I + U_i.Q K_i.Q from one 24 x 9 multiplier in four parts:
  // the lower and upper byte of U_i.I, then of U_i.Q.
  logic signed [23:0] k_part;
  logic signed [8:0]  u_part;
  logic signed [32:0] partial;
  logic               partial_valid;
  logic               partial_upper;
  logic               partial_first;
  logic               partial_last;

  always_comb begin
    case (part)
      3'd1:    begin k_part = k_wr_data[23:0];  u_part = {1'b0, u_term[7:0]}; end
      3'd2:    begin k_part = k_wr_data[23:0];  u_part = 9'($signed(u_term[15:8])); end
      3'd3:    begin k_part = k_wr_data[47:24]; u_part = {1'b0, u_term[23:16]}; end
      default: begin k_part = k_wr_data[47:24]; u_part = 9'($signed(u_term[31:24])); end
    endcase
  end

  always_ff @(posedge clk) begin
    partial <= 33'(k_part) * 33'(u_part);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_upper <= 1'b0;
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_valid <= part != 3'd0;
      partial_upper <= ~part[0];
      partial_first <= (part == 3'd1) & (row == 4'd0);
      partial_last  <= last_part & (row == 4'd15);
    end
  end

  logic signed [47:0] quadratic;
  logic signed [47:0] quadratic_base;
  logic signed [47:0] quadratic_term;
  logic               quadratic_done;

  assign quadratic_base = partial_first ? '0 : quadratic;
  assign quadratic_term = partial_upper ? (48'(partial) <<< 8) : 48'(partial);

  always_ff @(posedge clk) begin
    if (partial_valid)
      quadratic <= quadratic_base + quadratic_term;
  end

  always_ff @(posedge clk) begin
    if (rst)
      quadratic_done <= 1'b0;
    else
      quadratic_done <= partial_valid & partial_last;
  end

  // ----------------------------------------------------------------------
  // Lambda term of the denominator
  // ----------------------------------------------------------------------

  // SH = 9 - E. Above 23 the quadratic form is shifted right by DE = SH - 23
  // instead of lambda being shifted further left.
  logic signed [6:0]  sh;
  logic [47:0]        lambda_term;
  logic [4:0]         lambda_de;
  logic [47:0]        term_next;
  logic [4:0]         de_next;

  assign sh = 7'sd9 - 7'($signed(exponent));

  always_comb begin
    if (sh > 7'sd23) begin
      de_next   = 5'(sh - 7'sd23);
      term_next = 48'(lambda_q23) << 23;
    end else if (sh >= 7'sd0) begin
      de_next   = '0;
      term_next = 48'(lambda_q23) << sh[4:0];
    end else begin
      de_next   = '0;
      term_next = ((48'(lambda_q23) >> 5'(-sh - 7'sd1)) + 48'd1) >> 1;
    end
  end

  always_ff @(posedge clk) begin
    lambda_term <= term_next;
    lambda_de   <= de_next;
  end

  // ----------------------------------------------------------------------
  // Denominator
  // ----------------------------------------------------------------------

  // D = rhu(QA, DE) + term is formed as ((2 QA >> DE) + 2 term + 1) >> 1,
  // which holds for DE = 0 as well.
  logic signed [48:0] halved;
  logic [49:0]        doubled_sum;

  assign halved      = (49'(quadratic) <<< 1) >>> lambda_de;
  assign doubled_sum = 50'(halved) + {1'b0, lambda_term, 1'b1};

  always_ff @(posedge clk) begin
    if (quadratic_done) begin
      denominator <= 49'(doubled_sum >> 1);
      qa_negative <= quadratic[47];
      d_shift     <= lambda_de;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= quadratic_done;
  end

endmodule
