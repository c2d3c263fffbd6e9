// ----------------------------------------------------------------------
// tb_lane.sv
// Unit test of the lane against model vectors
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_lane;

  import dpd_pkg::*;

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  localparam int MAX_CYCLES  = 8192;
  localparam int MAX_RESULTS = 2048;

  logic [279:0] stimulus [MAX_CYCLES];
  logic [135:0] expected [MAX_RESULTS];
  string        folder;
  int           cycles;
  int           results;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "tb_lane: no +vectors=FOLDER");
    for (int i = 0; i < MAX_CYCLES; i++)
      stimulus[i] = '1;
    for (int i = 0; i < MAX_RESULTS; i++)
      expected[i] = '1;
    $readmemh({folder, "/lane_stimulus.hex"}, stimulus);
    $readmemh({folder, "/lane_expect.hex"}, expected);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles] !== '1)
      cycles++;
    results = 0;
    while (results < MAX_RESULTS && expected[results] !== '1)
      results++;
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [279:0] now;

  always #5 clk = ~clk;

  logic [47:0] acc_re;
  logic [47:0] acc_im;
  logic        acc_valid;
  logic        acc_error;
  logic [47:0] entry_out;
  logic [22:0] entry_mag;
  logic [47:0] coef_out;

  dpd_lane dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .op_valid   (now[279]),
    .op_mode    (lane_mode_t'(now[278:277])),
    .op_first   (now[276]),
    .op_last    (now[275]),
    .op_lower   (now[274]),
    .op_diag    (now[273]),
    .op_x       (now[272:225]),
    .op_y       (now[224:177]),
    .p_load     (now[176]),
    .p_lower    (now[175]),
    .p_shift    (now[174:169]),
    .p_entry    (now[168:121]),
    .error_init (now[120:89]),
    .inv_lambda (now[88:65]),
    .gain_shift (now[64:58]),
    .coef_shift (now[57:51]),
    .coef_in    (now[50:3]),
    .acc_valid  (acc_valid),
    .acc_error  (acc_error),
    .acc_re     (acc_re),
    .acc_im     (acc_im),
    .entry_out  (entry_out),
    .entry_mag  (entry_mag),
    .coef_out   (coef_out)
  );

  // ----------------------------------------------------------------------
  // Run and compare
  // ----------------------------------------------------------------------

  // Inputs change and results are read at the falling edge, so cycle c
  // is the time between rising edges c and c + 1.
  int errors = 0;
  int checked = 0;
  int next = 0;

  initial begin
    now = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      while (next < results && int'(expected[next][135:104]) == cycle) begin
        logic [95:0] want;
        logic [95:0] got;
        want = expected[next][95:0];
        case (expected[next][103:96])
          8'd1: got = {acc_im, acc_re};
          8'd2: got = {25'd0, entry_mag, entry_out};
          default: got = {48'd0, coef_out};
        endcase
        if (got !== want || (expected[next][103:96] == 8'd1 && !acc_valid)) begin
          errors++;
          $display("tb_lane: cycle %0d kind %0d got %h want %h", cycle, expected[next][103:96], got, want);
        end
        checked++;
        next++;
      end
      now = stimulus[cycle];
    end
    if (checked != results || results == 0)
      $display("tb_lane: %0d of %0d results checked", checked, results);
    $display("%0d passed, %0d failed", checked - errors, errors + (results - checked));
    if (errors == 0 && checked == results && results > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
