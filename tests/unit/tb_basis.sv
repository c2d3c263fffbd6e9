// ----------------------------------------------------------------------
// tb_basis.sv
// Unit test of the basis generator against the term formulas
// ----------------------------------------------------------------------

module tb_basis;

  // --------------------------------------------------------------------
  // Clock, reset and design
  // --------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic         pass_start;
  logic [7:0]   pass_enable;
  logic [10:0]  pass_shifts;
  logic [3:0]   cap_rd_en;
  logic [7:0]   cap_rd_addr;
  logic         cap_gnt;
  logic [255:0] cap_y;
  logic         reg_wr_en;
  logic [5:0]   reg_wr_addr;
  logic [255:0] reg_wr_data;
  logic         reg_gnt;
  logic [5:0]   rows_ready;
  logic         row_taken;

  dpd_basis dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .pass_start  (pass_start),
    .pass_enable (pass_enable),
    .pass_shifts (pass_shifts),
    .cap_rd_en   (cap_rd_en),
    .cap_rd_addr (cap_rd_addr),
    .cap_gnt     (cap_gnt),
    .cap_y       (cap_y),
    .reg_wr_en   (reg_wr_en),
    .reg_wr_addr (reg_wr_addr),
    .reg_wr_data (reg_wr_data),
    .reg_gnt     (reg_gnt),
    .rows_ready  (rows_ready),
    .row_taken   (row_taken)
  );

  // --------------------------------------------------------------------
  // Capture banks and the sequencer's reads
  // --------------------------------------------------------------------

  // feedback[ch][n] = {Q, I}. Bank rdata is rebuilt from it: y of chain
  // 2b in bits 63:32 and of chain 2b+1 in bits 127:96 of bank b.
  logic [31:0]  feedback [8][256];
  logic [127:0] bank_rdata [4];
  logic         sequencer_reads;
  int           grant_percent;

  for (genvar ch = 0; ch < 8; ch++) begin : g_cap_y
    if (ch % 2 == 0) begin : g_even
      assign cap_y[32 * ch +: 32] = bank_rdata[ch / 2][63:32];
    end else begin : g_odd
      assign cap_y[32 * ch +: 32] = bank_rdata[ch / 2][127:96];
    end
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (cap_gnt & cap_rd_en[bank])
        bank_rdata[bank] <= {feedback[2 * bank + 1][cap_rd_addr], 32'h0, feedback[2 * bank][cap_rd_addr], 32'h0};
      else
        bank_rdata[bank] <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    sequencer_reads <= ($urandom % 100) >= grant_percent;
  end

  assign cap_gnt = ~sequencer_reads;

  // --------------------------------------------------------------------
  // Regressor ring and the sequencer's row reads
  // --------------------------------------------------------------------

  logic [255:0] ring [64];
  logic         ring_busy;
  int           read_row;
  int           read_phase;
  int           hold_cycles;
  logic [255:0] taken_low;
  logic [255:0] taken_high;
  int           taken_rows;
  int           expected_rows;
  int           errors;

  assign reg_gnt = ~ring_busy;

  always @(posedge clk) begin
    if (reg_wr_en & reg_gnt)
      ring[reg_wr_addr] <= reg_wr_data;
  end

  // The stand-in sequencer reads both words of the oldest row, then
  // reports it taken. hold_cycles stops it to fill the ring.
  always @(posedge clk) begin
    row_taken <= 1'b0;
    ring_busy <= 1'b0;
    if (rst | pass_start) begin
      read_row   <= 0;
      read_phase <= 0;
    end else if (hold_cycles > 0) begin
      hold_cycles <= hold_cycles - 1;
    end else if (read_phase == 0) begin
      if (rows_ready != 0 && !row_taken && ($urandom % 4) != 0) begin
        ring_busy  <= 1'b1;
        taken_low  <= ring[2 * read_row];
        read_phase <= 1;
      end
    end else begin
      ring_busy  <= 1'b1;
      taken_high <= ring[2 * read_row + 1];
      read_phase <= 0;
      read_row   <= (read_row + 1) % 32;
      row_taken  <= 1'b1;
    end
  end

  // --------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------

  function automatic longint rhu(longint value, int bits);
    if (bits == 0)
      return value;
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic logic [31:0] pack(longint real_part, longint imaginary_part);
    return {imaginary_part[15:0], real_part[15:0]};
  endfunction

  function automatic longint part(logic [31:0] value, bit high);
    return high ? longint'($signed(value[31:16])) : longint'($signed(value[15:0]));
  endfunction

  // terms[n][order]: B1, B3, B5, BC1, BC3 of one chain
  logic [31:0] terms [256][5];

  task automatic chain_terms(int ch, int s1, int s3, int s5);
    for (int n = 0; n < 256; n++) begin
      longint yi;
      longint yq;
      longint ci;
      longint cq;
      longint mag2;
      longint mag4;
      yi = part(feedback[ch][n], 0);
      yq = part(feedback[ch][n], 1);
      ci = 0;
      cq = 0;
      if (ch > 0) begin
        ci += part(feedback[ch - 1][n], 0);
        cq += part(feedback[ch - 1][n], 1);
      end
      if (ch < 7) begin
        ci += part(feedback[ch + 1][n], 0);
        cq += part(feedback[ch + 1][n], 1);
      end
      mag2 = rhu(yi * yi + yq * yq, 15);
      mag4 = rhu(mag2 * mag2, 15);
      terms[n][0] = pack(sat16(yi <<< s1), sat16(yq <<< s1));
      terms[n][1] = pack(sat16(rhu(yi * mag2, 15 - s3)), sat16(rhu(yq * mag2, 15 - s3)));
      terms[n][2] = pack(sat16(rhu(yi * mag4, 15 - s5)), sat16(rhu(yq * mag4, 15 - s5)));
      terms[n][3] = pack(sat16(ci <<< s1), sat16(cq <<< s1));
      terms[n][4] = pack(sat16(rhu(ci * mag2, 15 - s3)), sat16(rhu(cq * mag2, 15 - s3)));
    end
  endtask

  function automatic logic [31:0] delayed(int n, int delay, int order);
    if (n - delay < 0)
      return 32'd0;
    return terms[n - delay][order];
  endfunction

  // --------------------------------------------------------------------
  // Row check
  // --------------------------------------------------------------------

  logic [255:0] expected_low  [$];
  logic [255:0] expected_high [$];

  task automatic expect_pass(logic [7:0] enable, int s1, int s3, int s5);
    for (int ch = 0; ch < 8; ch++) begin
      if (enable[ch]) begin
        chain_terms(ch, s1, s3, s5);
        for (int n = 0; n < 256; n++) begin
          logic [255:0] low;
          logic [255:0] high;
          for (int delay = 0; delay < 4; delay++) begin
            low[32 * delay +: 32]        = delayed(n, delay, 0);
            low[32 * (delay + 4) +: 32]  = delayed(n, delay, 1);
            high[32 * delay +: 32]       = delayed(n, delay, 2);
          end
          for (int delay = 0; delay < 2; delay++) begin
            high[32 * (delay + 4) +: 32] = delayed(n, delay, 3);
            high[32 * (delay + 6) +: 32] = delayed(n, delay, 4);
          end
          expected_low.push_back(low);
          expected_high.push_back(high);
          expected_rows++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (row_taken) begin
      if (expected_low.size() == 0) begin
        $error("row %0d taken with none expected", taken_rows);
        errors++;
      end else begin
        logic [255:0] low;
        logic [255:0] high;
        low  = expected_low.pop_front();
        high = expected_high.pop_front();
        if (taken_low !== low || taken_high !== high) begin
          if (errors < 5)
            $error("row %0d: got %h %h, expected %h %h", taken_rows, taken_high, taken_low, high, low);
          errors++;
        end
      end
      taken_rows++;
    end
  end

  int most_ready;

  always @(posedge clk) begin
    if (!rst && rows_ready > 32) begin
      $error("rows_ready %0d over 32", rows_ready);
      errors++;
    end
    if (!rst && rows_ready > most_ready)
      most_ready <= rows_ready;
  end

  // --------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------

  function automatic logic [15:0] sample_part(int style);
    case (style)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'($signed($urandom % 2001) - 1000);
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic fill_capture(int style_mix);
    for (int ch = 0; ch < 8; ch++) begin
      for (int n = 0; n < 256; n++) begin
        int style;
        style = (style_mix == 0) ? 3 : ($urandom % 6);
        feedback[ch][n] = {sample_part(style), sample_part(style)};
      end
    end
  endtask

  task automatic run_pass(logic [7:0] enable, logic [10:0] shifts);
    int timeout;
    expect_pass(enable, 32'(shifts[2:0]), 32'(shifts[6:4]), 32'(shifts[10:8]));
    @(negedge clk);
    pass_start  = 1'b1;
    pass_enable = 8'($urandom);
    pass_shifts = 11'($urandom);
    @(negedge clk);
    pass_start  = 1'b0;
    pass_enable = enable;
    pass_shifts = shifts;
    timeout = 0;
    while (taken_rows < expected_rows && timeout < 400000) begin
      if (($urandom % 5000) == 0)
        hold_cycles = 1500;
      @(negedge clk);
      timeout++;
    end
    repeat (200) @(negedge clk);
    if (taken_rows != expected_rows || rows_ready != 0) begin
      $error("pass %h: %0d rows taken of %0d, %0d ready at the end", enable, taken_rows, expected_rows, rows_ready);
      errors++;
    end
    $display("pass enable %h shifts %h: %0d rows checked", enable, shifts, taken_rows);
  endtask

  initial begin
    pass_start    = 1'b0;
    pass_enable   = '0;
    pass_shifts   = '0;
    grant_percent = 70;
    hold_cycles   = 0;
    errors        = 0;
    most_ready    = 0;
    taken_rows    = 0;
    expected_rows = 0;
    fill_capture(0);
    repeat (8) @(negedge clk);
    if ($isunknown({cap_rd_en, cap_rd_addr, reg_wr_en, reg_wr_addr, rows_ready})) begin
      $error("control output unknown in reset");
      errors++;
    end
    rst = 1'b0;
    repeat (4) @(negedge clk);

    run_pass(8'hFF, 11'h000);
    fill_capture(1);
    run_pass(8'hFF, 11'h777);
    run_pass(8'h81, 11'h352);
    grant_percent = 20;
    fill_capture(1);
    run_pass(8'h5A, 11'h610);
    grant_percent = 100;
    run_pass(8'h00, 11'h000);
    run_pass(8'h80, 11'h107);

    // Reset in the middle of a pass, then a full pass
    expect_pass(8'h0F, 0, 0, 0);
    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start  = 1'b0;
    pass_enable = 8'h0F;
    pass_shifts = 11'h000;
    repeat (3000) @(negedge clk);
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    expected_low.delete();
    expected_high.delete();
    taken_rows    = 0;
    expected_rows = 0;
    if (rows_ready != 0) begin
      $error("rows_ready %0d after reset", rows_ready);
      errors++;
    end
    run_pass(8'h3C, 11'h444);

    if (most_ready != 32) begin
      $error("the ring never filled: at most %0d rows ready", most_ready);
      errors++;
    end

    if (errors == 0)
      $display("tb_basis: PASS");
    else
      $display("tb_basis: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
