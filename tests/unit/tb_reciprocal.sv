// ----------------------------------------------------------------------
// tb_reciprocal.sv
// Unit test of the reciprocal and gain against model vectors
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_reciprocal;

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  localparam int MAX_CASES = 256;

  logic [79:0] cases [MAX_CASES];
  logic [95:0] terms [MAX_CASES * 16];
  string       folder;
  int          count;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "tb_reciprocal: no +vectors=FOLDER");
    for (int i = 0; i < MAX_CASES; i++)
      cases[i] = '1;
    $readmemh({folder, "/reciprocal_cases.hex"}, cases);
    $readmemh({folder, "/reciprocal_terms.hex"}, terms);
    count = 0;
    while (count < MAX_CASES && cases[count] !== '1)
      count++;
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        d_valid = 1'b0;
  logic [48:0] denominator = '0;
  logic        qa_negative = 1'b0;
  logic [4:0]  d_shift = '0;
  int          current = 0;

  always #5 clk = ~clk;

  logic [3:0]  k_index;
  logic        g_wr_en;
  logic [3:0]  g_wr_index;
  logic [47:0] g_wr_data;
  logic        indefinite_valid;
  logic        indefinite;
  logic [6:0]  gain_shift;
  logic [6:0]  coef_shift;

  dpd_reciprocal dut (
    .clk              (clk),
    .rst              (rst),
    .d_valid          (d_valid),
    .denominator      (denominator),
    .qa_negative      (qa_negative),
    .d_shift          (d_shift),
    .k_index          (k_index),
    .k_term           (terms[16 * current + int'(k_index)][95:48]),
    .g_wr_en          (g_wr_en),
    .g_wr_index       (g_wr_index),
    .g_wr_data        (g_wr_data),
    .indefinite_valid (indefinite_valid),
    .indefinite       (indefinite),
    .gain_shift       (gain_shift),
    .coef_shift       (coef_shift)
  );

  // ----------------------------------------------------------------------
  // Run and compare
  // ----------------------------------------------------------------------

  // The gain of G_0 must be written within 18 cycles of D, counted from
  // the cycle in which D is offered.
  localparam int GAIN_LIMIT = 17;

  int errors = 0;
  int checked = 0;

  task automatic check(bit ok, string what);
    checked++;
    if (!ok) begin
      errors++;
      $display("tb_reciprocal: case %0d: %s", current, what);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (current = 0; current < count; current++) begin
      logic       want_indefinite;
      logic [7:0] want_pd;
      int         offered;
      int         written;
      @(negedge clk);
      denominator = 49'(cases[current][79:28]);
      d_shift     = 5'(cases[current][27:20]);
      qa_negative = cases[current][16];
      want_indefinite = cases[current][12];
      want_pd         = cases[current][11:4];
      d_valid     = 1'b1;
      @(negedge clk);
      d_valid = 1'b0;
      offered = 0;
      written = 0;
      check(indefinite_valid && indefinite == want_indefinite, "indefinite flag");
      while (written < 16 && offered < 40) begin
        @(negedge clk);
        offered++;
        if (g_wr_en) begin
          if (written == 0)
            check(offered <= GAIN_LIMIT, $sformatf("G_0 after %0d cycles", offered));
          if (!want_indefinite)
            check(g_wr_data == terms[16 * current + int'(g_wr_index)][47:0] && int'(g_wr_index) == written,
                  $sformatf("G_%0d %h, want %h", g_wr_index, g_wr_data, terms[16 * current + int'(g_wr_index)][47:0]));
          written++;
        end
      end
      check(written == 16, "sixteen gain terms");
      if (!want_indefinite)
        check(gain_shift == 7'(want_pd) && coef_shift == 7'(want_pd + 8'd4), "PD");
      repeat (4) @(negedge clk);
    end
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors == 0 && count > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
