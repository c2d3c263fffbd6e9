// ----------------------------------------------------------------------
// dpd_regfile.sv
// Sixteen-word register file with gated clock
// ----------------------------------------------------------------------

module dpd_regfile #(
  parameter int WIDTH       = 48,
  parameter int READ_PORTS  = 2,
  parameter int WRITE_WORDS = 1
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 wr_en,
  input  logic [3:0]                           wr_index,
  input  logic [WRITE_WORDS-1:0][WIDTH-1:0]    wr_data,

  input  logic [READ_PORTS-1:0][3:0]           rd_index,
  output logic [READ_PORTS-1:0][WIDTH-1:0]     rd_data
);

  localparam int DEPTH = 16;

  logic                  file_clk;
  logic [WIDTH-1:0]      words [DEPTH];

  clock_gate u_gate (
    .clk       (clk),
    .enable    (wr_en),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (file_clk)
  );

  // A write of WRITE_WORDS words lands at the aligned group that holds
  // wr_index; the low index bits inside the group are ignored.
  logic [3:0] group_base;

  assign group_base = wr_index & ~4'(WRITE_WORDS - 1);

  always_ff @(posedge file_clk) begin
    if (wr_en) begin
      for (int w = 0; w < WRITE_WORDS; w++)
        words[group_base + 4'(w)] <= wr_data[w];
    end
  end

  always_comb begin
    for (int p = 0; p < READ_PORTS; p++)
      rd_data[p] = words[rd_index[p]];
  end

endmodule
