// ----------------------------------------------------------------------
// tb_qform.sv
// Unit test of the row sums and denominator against model vectors
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_qform #(
  parameter int LANES = 2
);

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  localparam int MAX_UPDATES = 128;

  logic [271:0] rows    [MAX_UPDATES * 16];
  logic [343:0] updates [MAX_UPDATES];
  string        folder;
  int           count;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "tb_qform: no +vectors=FOLDER");
    for (int i = 0; i < MAX_UPDATES; i++)
      updates[i] = '1;
    $readmemh({folder, "/qform_rows.hex"}, rows);
    $readmemh({folder, "/qform_updates.hex"}, updates);
    count = 0;
    while (count < MAX_UPDATES && updates[count] !== '1)
      count++;
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   update_start = 1'b0;
  logic                   acc_valid = 1'b0;
  logic                   acc_error = 1'b0;
  logic [LANES-1:0][47:0] acc_re = '0;
  logic [LANES-1:0][47:0] acc_im = '0;
  logic [5:0]             exponent = '0;
  logic [23:0]            lambda_q23 = '0;
  int                     current = 0;

  always #5 clk = ~clk;

  logic [3:0]  u_index;
  logic        k_wr_en;
  logic [3:0]  k_wr_index;
  logic [47:0] k_wr_data;
  logic [47:0] error_value;
  logic        d_valid;
  logic [48:0] denominator;
  logic        qa_negative;
  logic [4:0]  d_shift;

  dpd_qform #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst          (rst),
    .update_start (update_start),
    .acc_valid    (acc_valid),
    .acc_error    (acc_error),
    .acc_re       (acc_re),
    .acc_im       (acc_im),
    .u_index      (u_index),
    .u_term       (rows[16 * current + int'(u_index)][79:48]),
    .exponent     (exponent),
    .lambda_q23   (lambda_q23),
    .k_wr_en      (k_wr_en),
    .k_wr_index   (k_wr_index),
    .k_wr_data    (k_wr_data),
    .error_value  (error_value),
    .d_valid      (d_valid),
    .denominator  (denominator),
    .qa_negative  (qa_negative),
    .d_shift      (d_shift)
  );

  // ----------------------------------------------------------------------
  // Run and compare
  // ----------------------------------------------------------------------

  int errors = 0;
  int checked = 0;

  task automatic check(bit ok, string what);
    checked++;
    if (!ok) begin
      errors++;
      $display("tb_qform: update %0d: %s", current, what);
    end
  endtask

  // Lane sums of a line: lane l's real part at bits 96l + 47 to 96l
  task automatic offer(logic [191:0] sums, logic error);
    for (int lane = 0; lane < LANES; lane++) begin
      acc_re[lane] = sums[96 * lane +: 48];
      acc_im[lane] = sums[96 * lane + 48 +: 48];
    end
    acc_error = error;
    acc_valid = 1'b1;
    @(negedge clk);
    acc_valid = 1'b0;
  endtask

  logic        seen_d = 1'b0;
  logic [48:0] seen_denominator;
  logic        seen_negative;
  logic [4:0]  seen_shift;

  always @(negedge clk) begin
    if (!rst && d_valid) begin
      seen_d           = 1'b1;
      seen_denominator = denominator;
      seen_negative    = qa_negative;
      seen_shift       = d_shift;
    end
  end

  always @(negedge clk) begin
    if (!rst && k_wr_en)
      check(k_wr_data == rows[16 * current + int'(k_wr_index)][47:0],
            $sformatf("K_%0d %h, want %h", k_wr_index, k_wr_data, rows[16 * current + int'(k_wr_index)][47:0]));
  end

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (current = 0; current < count; current++) begin
      logic [343:0] line;
      line       = updates[current];
      seen_d     = 1'b0;
      exponent   = 6'(line[151:144]);
      lambda_q23 = line[143:120];
      repeat (2) @(negedge clk);
      update_start = 1'b1;
      @(negedge clk);
      update_start = 1'b0;
      for (int row = 0; row < 16; row++) begin
        offer(rows[16 * current + row][271:80], 1'b0);
        repeat (7) @(negedge clk);
      end
      offer(line[343:152], 1'b1);
      check(seen_d, "no denominator");
      check(error_value == line[119:72], $sformatf("EV %h, want %h", error_value, line[119:72]));
      check(seen_negative == line[8] && seen_shift == 5'(line[19:12]), "QA sign or DE");
      if (line[4])
        check(seen_denominator == 49'(line[71:20]),
              $sformatf("D %h, want %h", seen_denominator, line[71:20]));
    end
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors == 0 && count > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
