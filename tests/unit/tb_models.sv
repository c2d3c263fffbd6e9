// ----------------------------------------------------------------------
// tb_models.sv
// Unit test of the SRAM wrappers and clock gate models
// ----------------------------------------------------------------------

module tb_models;

  logic clk;
  int   errors;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  task automatic check(logic condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------
  // SRAM wrappers
  // --------------------------------------------------------------------

  logic         ce_a;
  logic         we_a;
  logic [7:0]   addr_a;
  logic [127:0] wdata_a;
  logic [127:0] rdata_a;
  logic         ce_b;
  logic         we_b;
  logic [5:0]   addr_b;
  logic [255:0] wdata_b;
  logic [255:0] rdata_b;
  logic         ce_c;
  logic         we_c;
  logic [6:0]   addr_c;
  logic [63:0]  wdata_c;
  logic [63:0]  rdata_c;

  sram_256x128 u_a (.clk(clk), .ce(ce_a), .we(we_a), .addr(addr_a), .wdata(wdata_a), .rdata(rdata_a));
  sram_64x256  u_b (.clk(clk), .ce(ce_b), .we(we_b), .addr(addr_b), .wdata(wdata_b), .rdata(rdata_b));
  sram_128x64  u_c (.clk(clk), .ce(ce_c), .we(we_c), .addr(addr_c), .wdata(wdata_c), .rdata(rdata_c));

  // Write every word, read it back, write over a word while reading the
  // old value, and see the output unknown after an idle cycle.
  task automatic test_sram_a();
    logic [127:0] words [256];
    for (int address = 0; address < 256; address++) begin
      words[address] = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
      {ce_a, we_a, addr_a, wdata_a} = {1'b1, 1'b1, 8'(address), words[address]};
    end
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      if (address > 0)
        check(rdata_a === words[address - 1], "256x128 read data");
      {ce_a, we_a, addr_a} = {1'b1, 1'b0, 8'(address)};
    end
    @(negedge clk);
    check(rdata_a === words[255], "256x128 last read");
    {ce_a, we_a, addr_a, wdata_a} = {1'b1, 1'b1, 8'd9, ~words[9]};
    @(negedge clk);
    check(rdata_a === words[9], "256x128 write returns the old word");
    {ce_a, we_a} = 2'b00;
    @(negedge clk);
    check($isunknown(rdata_a), "256x128 output known after an idle cycle");
    {ce_a, we_a, addr_a} = {1'b1, 1'b0, 8'd9};
    @(negedge clk);
    check(rdata_a === ~words[9], "256x128 written word");
    ce_a = 1'b0;
  endtask

  task automatic test_sram_b();
    logic [255:0] words [64];
    for (int address = 0; address < 64; address++) begin
      words[address] = {8{$urandom}};
      @(negedge clk);
      {ce_b, we_b, addr_b, wdata_b} = {1'b1, 1'b1, 6'(address), words[address]};
    end
    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      if (address > 0)
        check(rdata_b === words[address - 1], "64x256 read data");
      {ce_b, we_b, addr_b} = {1'b1, 1'b0, 6'(address)};
    end
    @(negedge clk);
    check(rdata_b === words[63], "64x256 last read");
    {ce_b, we_b, addr_b, wdata_b} = {1'b1, 1'b1, 6'd5, ~words[5]};
    @(negedge clk);
    check(rdata_b === words[5], "64x256 write returns the old word");
    {ce_b, we_b} = 2'b00;
    @(negedge clk);
    check($isunknown(rdata_b), "64x256 output known after an idle cycle");
    ce_b = 1'b0;
  endtask

  task automatic test_sram_c();
    logic [63:0] words [128];
    for (int address = 0; address < 128; address++) begin
      words[address] = {$urandom, $urandom};
      @(negedge clk);
      {ce_c, we_c, addr_c, wdata_c} = {1'b1, 1'b1, 7'(address), words[address]};
    end
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      if (address > 0)
        check(rdata_c === words[address - 1], "128x64 read data");
      {ce_c, we_c, addr_c} = {1'b1, 1'b0, 7'(address)};
    end
    @(negedge clk);
    check(rdata_c === words[127], "128x64 last read");
    {ce_c, we_c, addr_c, wdata_c} = {1'b1, 1'b1, 7'd3, ~words[3]};
    @(negedge clk);
    check(rdata_c === words[3], "128x64 write returns the old word");
    {ce_c, we_c} = 2'b00;
    @(negedge clk);
    check($isunknown(rdata_c), "128x64 output known after an idle cycle");
    ce_c = 1'b0;
  endtask

  // --------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------

  logic enable;
  logic gate_rst;
  logic scan_en;
  logic gated_clk;
  int   gated_edges;

  clock_gate u_gate (.clk(clk), .enable(enable), .rst(gate_rst), .scan_en(scan_en), .gated_clk(gated_clk));

  always @(posedge gated_clk)
    gated_edges++;

  // An enable that changes just after a rising edge acts from the next
  // edge, and the gated clock never rises outside a clock high phase.
  task automatic count_edges(logic enable_value, logic rst_value, logic scan_value, int expected);
    int start_count;
    @(posedge clk);
    #1;
    {enable, gate_rst, scan_en} = {enable_value, rst_value, scan_value};
    start_count = gated_edges;
    repeat (10) @(posedge clk);
    #1;
    check(gated_edges - start_count == expected, $sformatf("gate %b%b%b: %0d edges, expected %0d",
          enable_value, rst_value, scan_value, gated_edges - start_count, expected));
  endtask

  always @(gated_clk) begin
    if (gated_clk && !clk) begin
      $error("gated clock high while the clock is low");
      errors++;
    end
  end

  initial begin
    errors      = 0;
    gated_edges = 0;
    {ce_a, ce_b, ce_c, we_a, we_b, we_c} = '0;
    {enable, gate_rst, scan_en}          = 3'b000;
    test_sram_a();
    test_sram_b();
    test_sram_c();
    count_edges(1'b0, 1'b0, 1'b0, 0);
    count_edges(1'b1, 1'b0, 1'b0, 10);
    count_edges(1'b0, 1'b1, 1'b0, 10);
    count_edges(1'b0, 1'b0, 1'b1, 10);
    count_edges(1'b0, 1'b0, 1'b0, 0);
    if (errors == 0)
      $display("tb_models: PASS");
    else
      $display("tb_models: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
