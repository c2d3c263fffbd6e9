// ----------------------------------------------------------------------
// dpd_p_wide.sv
// P matrices in two 256 x 256 SRAMs
// ----------------------------------------------------------------------

module dpd_p_wide (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [3:0]       p_ce,
  input  logic             p_we,
  input  logic [7:0]       p_addr,
  input  logic [95:0]      p_wdata,
  input  logic [22:0]      p_init_mant,
  output logic [3:0][127:0] p_rdata
);

  // ----------------------------------------------------------------------
  // Word address
  // ----------------------------------------------------------------------

  // The engine addresses the P matrices as four 256 x 96 banks (bank
  // chain / 2, word 128 (chain mod 2) + 8 row + column). Macro m holds
  // chains 4m to 4m+3 at 64 words each, row i at words 4i to 4i+3, so
  // two engine words make one macro word, the even one in bits 95:0.
  logic       init_write;
  logic       access;
  logic       macro_select;
  logic       odd_word;
  logic [7:0] wide_addr;

  assign init_write   = &p_ce;
  assign access       = |p_ce;
  assign macro_select = p_ce[2] | p_ce[3];
  assign odd_word     = p_addr[0];
  assign wide_addr    = init_write ? p_addr : {p_ce[1] | p_ce[3], p_addr[7], p_addr[6:3], p_addr[2:1]};

  // ----------------------------------------------------------------------
  // Init words
  // ----------------------------------------------------------------------

  // Init writes words 0 to 255 of both macros. Word 4i+v of a chain holds
  // the diagonal entry only where v = i / 4, at entry i mod 4.
  logic [191:0] init_word;

  always_comb begin
    init_word = '0;
    for (int entry = 0; entry < 4; entry++)
      if (p_addr[5:2] == {p_addr[1:0], 2'(entry)})
        init_word[48 * entry +: 48] = {25'd0, p_init_mant};
  end

  // ----------------------------------------------------------------------
  // Writes
  // ----------------------------------------------------------------------

  // The macro has no write mask, so an even word waits for the odd one,
  // which the engine writes in a later cycle, and both go in one write.
  logic [95:0] write_held;

  always_ff @(posedge clk) begin
    if (access & p_we & ~init_write & ~odd_word)
      write_held <= p_wdata;
  end

  logic [1:0]         macro_ce;
  logic               macro_we;
  logic [255:0]       macro_wdata;
  logic [1:0][255:0]  macro_rdata;

  always_comb begin
    macro_we    = p_we;
    macro_wdata = {64'd0, init_write ? init_word : {p_wdata, write_held}};
    if (init_write)
      macro_ce = 2'b11;
    else if (access & (p_we ? odd_word : ~odd_word))
      macro_ce = macro_select ? 2'b10 : 2'b01;
    else
      macro_ce = 2'b00;
  end

  sram_256x256 u_p0 (.clk(clk), .ce(macro_ce[0]), .scan_en(scan_en), .we(macro_we), .addr(wide_addr), .wdata(macro_wdata), .rdata(macro_rdata[0]));
  sram_256x256 u_p1 (.clk(clk), .ce(macro_ce[1]), .scan_en(scan_en), .we(macro_we), .addr(wide_addr), .wdata(macro_wdata), .rdata(macro_rdata[1]));

  // ----------------------------------------------------------------------
  // Reads
  // ----------------------------------------------------------------------

  // An even word's read returns the macro word, and the odd word that the
  // engine reads in the next cycle comes from its upper half, held here.
  // Bits 255:192 are not read.
  logic        even_returning;
  logic        odd_returning;
  logic        macro_returning;
  logic [95:0] read_held;
  logic [95:0] read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_returning <= 1'b0;
      odd_returning  <= 1'b0;
    end else begin
      even_returning <= access & ~p_we & ~odd_word;
      odd_returning  <= access & ~p_we & odd_word;
    end
  end

  always_ff @(posedge clk) begin
    if (access & ~p_we & ~odd_word)
      macro_returning <= macro_select;
    if (even_returning)
      read_held <= macro_rdata[macro_returning][191:96];
  end

  assign read_word = odd_returning ? read_held : macro_rdata[macro_returning][95:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      p_rdata[bank] = {32'd0, read_word};
  end

endmodule
