// ----------------------------------------------------------------------
// dpd_estimator.sv
// Top of the eight-chain DPD coefficient estimator
// ----------------------------------------------------------------------

module dpd_estimator
  import dpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic [2:0]   m_axis_tdest,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // ----------------------------------------------------------------------
  // Reset pipeline and scan ports
  // ----------------------------------------------------------------------

  // rst_n is registered at entry and reaches the units after three stages.
  localparam int RESET_DEPTH = 3;

  logic [RESET_DEPTH-1:0] reset_stage;
  logic                   rst;

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[RESET_DEPTH-2:0], ~rst_n};
  end

  assign rst = reset_stage[RESET_DEPTH-1];

  // ----------------------------------------------------------------------
  // Engine clock
  // ----------------------------------------------------------------------

  // The engine computes only during a pass, so its units, the P and
  // regressor macros and the sequencer's update pipeline take a clock that
  // the sequencer stops between passes. The gate's reset term comes from a
  // copy of the last reset stage that is placed beside the gate, since the
  // block-wide reset net arrives too late for its early clock.
  logic engine_clk;

`ifdef DPD_ENGINE_GATE
  logic engine_enable;
  logic engine_reset;
  logic basis_busy;

  always_ff @(posedge clk) begin
    engine_reset <= reset_stage[RESET_DEPTH-2];
  end

  engine_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .rst       (engine_reset),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

`ifndef SYNTHESIS
  // The engine's synchronous resets need edges, so the reset term holds
  // the gate open whenever the block is in reset. The reset copy follows
  // the reset stages from the first edge on, so the check starts there.
  logic engine_check_armed = 1'b0;

  always_ff @(posedge clk) begin
    engine_check_armed <= 1'b1;
  end

  a_engine_open_in_reset : assert property (@(posedge clk) disable iff (!engine_check_armed)
    (rst === 1'b1) |-> (engine_enable | engine_reset));
`endif
`else
  assign engine_clk = clk;
`endif

  // The chains are stitched in the layout, which drives scan_out then.
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ----------------------------------------------------------------------
  // Unit connections
  // ----------------------------------------------------------------------

  logic [23:0]            cfg_lambda;
  logic [23:0]            cfg_inv_lambda;
  logic [22:0]            cfg_p0_mant;
  logic [5:0]             cfg_p0_exp;
  logic [10:0]            cfg_shifts;
  logic [7:0]             cfg_enable;
  logic                   restart_pending;
  logic                   restart_taken;

  logic                   capture_full;
  logic                   capture_release;
  logic                   pass_start;
  logic [7:0]             pass_enable;
  logic [10:0]            pass_shifts;
  logic                   pass_done;
  logic                   readout_busy;

  logic [15:0]            update_cycles;
  logic [15:0]            pass_count;
  logic [47:0]            exponent_flat;
  logic                   exp_sat_event;
  logic                   indefinite_event;
  logic [7:0]             indefinite_chain_set;

  logic                   resp_push;
  logic                   resp_is_coef;
  logic [2:0]             resp_dest;
  logic [6:0]             resp_addr;
  logic [63:0]            resp_data;
  logic                   resp_full;

  // ----------------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------------

`ifndef DPD_WIDE_BANKS
  logic [3:0]             cap_ce;
  logic [3:0]             cap_we;
  logic [3:0][7:0]        cap_addr;
`endif
  logic [3:0][127:0]      cap_rdata;
`ifdef DPD_WIDE_BANKS
  logic [1:0]             cap_wr_en;
  logic [7:0]             cap_wr_addr;
  logic [255:0]           cap_wr_data;
`else
  logic [3:0]             cap_wr_en;
  logic [7:0]             cap_wr_addr;
  logic [127:0]           cap_wr_data;
`endif
  logic                   seq_cap_rd_en;
  logic [1:0]             seq_cap_rd_bank;
  logic [7:0]             seq_cap_rd_addr;
  logic [3:0]             basis_cap_rd_en;
  logic [7:0]             basis_cap_rd_addr;
  logic                   cap_gnt;
  logic [255:0]           cap_y;

  logic [3:0]             p_ce;
  logic                   p_we;
  logic [7:0]             p_addr;
  logic [95:0]            p_wdata;
  logic [3:0][127:0]      p_rdata;
`ifdef DPD_WIDE_BANKS
  logic [22:0]            p_init_mant;
`endif

  logic                   reg_ce;
  logic                   reg_we;
  logic [5:0]             reg_addr;
  logic [255:0]           reg_rdata;
  logic                   seq_reg_rd_en;
  logic [5:0]             seq_reg_rd_addr;
  logic                   basis_reg_wr_en;
  logic [5:0]             basis_reg_wr_addr;
  logic [255:0]           basis_reg_wr_data;
  logic                   reg_gnt;
  logic [5:0]             rows_ready;
  logic                   row_taken;

  logic                   coef_ce;
  logic                   coef_we;
  logic [6:0]             coef_addr;
  logic [63:0]            coef_rdata;
  logic                   seq_coef_en;
  logic                   seq_coef_we;
  logic [6:0]             seq_coef_addr;
  logic [63:0]            seq_coef_wdata;
  logic                   readout_coef_rd_en;
  logic [6:0]             readout_coef_rd_addr;
  logic                   coef_gnt;
  logic [15:0]            unused_coef_bits;

  // Capture banks: ingest writes while no set is held, the sequencer reads
  // x ahead of the basis generator, which retries when not granted.
  assign cap_gnt = ~seq_cap_rd_en;

`ifdef DPD_WIDE_BANKS
  // Capture macro m holds banks 2m (bits 127:0) and 2m+1 (bits 255:128)
  // of the bank map. Writes come in whole words from ingest. The basis
  // generator reads every bank at one address, and the crosstalk fetch
  // reads two banks at one address, so a macro serves both halves in one
  // access.
  logic [1:0]             capture_ce;
  logic [1:0][7:0]        capture_addr;
  logic [1:0][255:0]      capture_rdata;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      logic seq_read;
      logic basis_read;
      seq_read             = seq_cap_rd_en & (seq_cap_rd_bank[1] == 1'(macro));
      basis_read           = (basis_cap_rd_en[2 * macro] | basis_cap_rd_en[2 * macro + 1]) & cap_gnt;
      capture_ce[macro]    = cap_wr_en[macro] | seq_read | basis_read;
      if (cap_wr_en[macro])
        capture_addr[macro] = cap_wr_addr;
      else if (seq_read)
        capture_addr[macro] = seq_cap_rd_addr;
      else
        capture_addr[macro] = basis_cap_rd_addr;
      cap_rdata[2 * macro]     = capture_rdata[macro][127:0];
      cap_rdata[2 * macro + 1] = capture_rdata[macro][255:128];
    end
    for (int bank = 0; bank < 4; bank++) begin
      cap_y[64 * bank +: 32]      = cap_rdata[bank][63:32];
      cap_y[64 * bank + 32 +: 32] = cap_rdata[bank][127:96];
    end
  end

  sram_256x256 u_cap0 (.clk(clk), .ce(capture_ce[0]), .scan_en(scan_en), .we(cap_wr_en[0]), .addr(capture_addr[0]), .wdata(cap_wr_data), .rdata(capture_rdata[0]));
  sram_256x256 u_cap1 (.clk(clk), .ce(capture_ce[1]), .scan_en(scan_en), .we(cap_wr_en[1]), .addr(capture_addr[1]), .wdata(cap_wr_data), .rdata(capture_rdata[1]));

  // P matrices, the engine's alone
  dpd_p_wide u_p (
    .clk         (engine_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .p_ce        (p_ce),
    .p_we        (p_we),
    .p_addr      (p_addr),
    .p_wdata     (p_wdata),
    .p_init_mant (p_init_mant),
    .p_rdata     (p_rdata)
  );

`else
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic seq_read;
      logic basis_read;
      seq_read        = seq_cap_rd_en & (seq_cap_rd_bank == 2'(bank));
      basis_read      = basis_cap_rd_en[bank] & cap_gnt;
      cap_ce[bank]    = cap_wr_en[bank] | seq_read | basis_read;
      cap_we[bank]    = cap_wr_en[bank];
      if (cap_wr_en[bank])
        cap_addr[bank] = cap_wr_addr;
      else if (seq_read)
        cap_addr[bank] = seq_cap_rd_addr;
      else
        cap_addr[bank] = basis_cap_rd_addr;
      cap_y[64 * bank +: 32]      = cap_rdata[bank][63:32];
      cap_y[64 * bank + 32 +: 32] = cap_rdata[bank][127:96];
    end
  end

  sram_256x128 u_cap0 (.clk(clk), .ce(cap_ce[0]), .scan_en(scan_en), .we(cap_we[0]), .addr(cap_addr[0]), .wdata(cap_wr_data), .rdata(cap_rdata[0]));
  sram_256x128 u_cap1 (.clk(clk), .ce(cap_ce[1]), .scan_en(scan_en), .we(cap_we[1]), .addr(cap_addr[1]), .wdata(cap_wr_data), .rdata(cap_rdata[1]));
  sram_256x128 u_cap2 (.clk(clk), .ce(cap_ce[2]), .scan_en(scan_en), .we(cap_we[2]), .addr(cap_addr[2]), .wdata(cap_wr_data), .rdata(cap_rdata[2]));
  sram_256x128 u_cap3 (.clk(clk), .ce(cap_ce[3]), .scan_en(scan_en), .we(cap_we[3]), .addr(cap_addr[3]), .wdata(cap_wr_data), .rdata(cap_rdata[3]));

  // P banks, the engine's alone
  logic [127:0] p_word;

  assign p_word = {32'd0, p_wdata};

  sram_256x128 u_p0 (.clk(engine_clk), .ce(p_ce[0]), .scan_en(scan_en), .we(p_we), .addr(p_addr), .wdata(p_word), .rdata(p_rdata[0]));
  sram_256x128 u_p1 (.clk(engine_clk), .ce(p_ce[1]), .scan_en(scan_en), .we(p_we), .addr(p_addr), .wdata(p_word), .rdata(p_rdata[1]));
  sram_256x128 u_p2 (.clk(engine_clk), .ce(p_ce[2]), .scan_en(scan_en), .we(p_we), .addr(p_addr), .wdata(p_word), .rdata(p_rdata[2]));
  sram_256x128 u_p3 (.clk(engine_clk), .ce(p_ce[3]), .scan_en(scan_en), .we(p_we), .addr(p_addr), .wdata(p_word), .rdata(p_rdata[3]));

`endif

  // Regressor ring: the sequencer reads, the basis generator writes
  assign reg_gnt  = ~seq_reg_rd_en;
  assign reg_ce   = seq_reg_rd_en | basis_reg_wr_en;
  assign reg_we   = ~seq_reg_rd_en & basis_reg_wr_en;
  assign reg_addr = seq_reg_rd_en ? seq_reg_rd_addr : basis_reg_wr_addr;

  sram_64x256 u_regressor (
    .clk     (engine_clk),
    .ce      (reg_ce),
    .scan_en (scan_en),
    .we      (reg_we),
    .addr    (reg_addr),
    .wdata   (basis_reg_wr_data),
    .rdata   (reg_rdata)
  );

  // Coefficients: the engine first, then the readout
  assign coef_gnt  = ~seq_coef_en;
  assign coef_ce   = seq_coef_en | (readout_coef_rd_en & coef_gnt);
  assign coef_we   = seq_coef_en & seq_coef_we;
  assign coef_addr = seq_coef_en ? seq_coef_addr : readout_coef_rd_addr;

  // Bits 63:48 of a coefficient word are written as zero and never read.
  assign unused_coef_bits = coef_rdata[63:48];

  sram_128x64 u_coef (
    .clk     (clk),
    .ce      (coef_ce),
    .scan_en (scan_en),
    .we      (coef_we),
    .addr    (coef_addr),
    .wdata   (seq_coef_wdata),
    .rdata   (coef_rdata)
  );

  // ----------------------------------------------------------------------
  // Ingest, basis generator and readout
  // ----------------------------------------------------------------------

  dpd_ingest u_ingest (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .cap_wr_en        (cap_wr_en),
    .cap_wr_addr      (cap_wr_addr),
    .cap_wr_data      (cap_wr_data),
    .capture_full     (capture_full),
    .capture_release  (capture_release),
    .cfg_lambda       (cfg_lambda),
    .cfg_inv_lambda   (cfg_inv_lambda),
    .cfg_p0_mant      (cfg_p0_mant),
    .cfg_p0_exp       (cfg_p0_exp),
    .cfg_shifts       (cfg_shifts),
    .cfg_enable       (cfg_enable),
    .restart_pending  (restart_pending),
    .restart_taken    (restart_taken),
    .update_cycles    (update_cycles),
    .pass_count       (pass_count),
    .exponent_flat    (exponent_flat),
    .exp_sat_event    (exp_sat_event),
    .indefinite_event (indefinite_event),
    .indefinite_chain_set (indefinite_chain_set),
    .resp_push        (resp_push),
    .resp_is_coef     (resp_is_coef),
    .resp_dest        (resp_dest),
    .resp_addr        (resp_addr),
    .resp_data        (resp_data),
    .resp_full        (resp_full)
  );

  dpd_basis u_basis (
    .clk         (engine_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass_enable (pass_enable),
    .pass_shifts (pass_shifts),
    .cap_rd_en   (basis_cap_rd_en),
    .cap_rd_addr (basis_cap_rd_addr),
    .cap_gnt     (cap_gnt),
    .cap_y       (cap_y),
    .reg_wr_en   (basis_reg_wr_en),
    .reg_wr_addr (basis_reg_wr_addr),
    .reg_wr_data (basis_reg_wr_data),
    .reg_gnt     (reg_gnt),
    .rows_ready  (rows_ready),
    .row_taken   (row_taken)
`ifdef DPD_ENGINE_GATE
    ,
    .busy        (basis_busy)
`endif
  );

  dpd_readout u_readout (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pass_done     (pass_done),
    .pass_enable   (pass_enable),
    .readout_busy  (readout_busy),
    .coef_rd_en    (readout_coef_rd_en),
    .coef_rd_addr  (readout_coef_rd_addr),
    .coef_gnt      (coef_gnt),
    .coef_rdata    (coef_rdata[47:0]),
    .resp_push     (resp_push),
    .resp_is_coef  (resp_is_coef),
    .resp_dest     (resp_dest),
    .resp_addr     (resp_addr),
    .resp_data     (resp_data),
    .resp_full     (resp_full),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ----------------------------------------------------------------------
  // Update engine
  // ----------------------------------------------------------------------

  logic                    u_wr_en;
  logic [3:0]              u_wr_index;
  logic [LANES-1:0][3:0]   u_rd_index;
  logic [LANES-1:0][31:0]  u_rd_data;
  logic [LANES:0][3:0]     u_file_index;
  logic [LANES:0][31:0]    u_file_data;
  logic [3:0]              q_u_index;
  logic [LANES-1:0][3:0]   k_rd_index;
  logic [LANES-1:0][47:0]  k_rd_data;
  logic [LANES:0][3:0]     k_file_index;
  logic [LANES:0][47:0]    k_file_data;
  logic [3:0]              r_k_index;
  logic [LANES-1:0][3:0]   g_rd_index;
  logic [LANES-1:0][47:0]  g_rd_data;
  logic                    k_wr_en;
  logic [3:0]              k_wr_index;
  logic [47:0]             k_wr_data;
  logic                    g_wr_en;
  logic [3:0]              g_wr_index;
  logic [47:0]             g_wr_data;

  logic [LANES-1:0]        op_valid;
  lane_mode_t              op_mode;
  logic [LANES-1:0]        op_first;
  logic [LANES-1:0]        op_last;
  logic [LANES-1:0]        op_lower;
  logic [LANES-1:0]        op_diag;
  logic [LANES-1:0][47:0]  op_x;
  logic [LANES-1:0][47:0]  op_y;
  logic [LANES-1:0]        p_load;
  logic [LANES-1:0]        p_lower;
  logic [5:0]              p_shift;
  logic [LANES-1:0][47:0]  p_entry;
  logic [31:0]             x_sample;
  logic [23:0]             inv_lambda;
  logic [47:0]             coef_word;
  logic [LANES-1:0]        acc_valid;
  logic [LANES-1:0]        acc_error;
  logic [LANES-1:0][47:0]  acc_re;
  logic [LANES-1:0][47:0]  acc_im;
  logic [LANES-1:0][47:0]  entry_out;
  logic [LANES-1:0][22:0]  entry_mag;
  logic [LANES-1:0][47:0]  coef_out;

  logic                    update_start;
  logic [5:0]              exponent;
  logic [23:0]             lambda_q23;
  logic [47:0]             error_value;
  logic                    d_valid;
  logic [48:0]             denominator;
  logic                    qa_negative;
  logic [4:0]              d_shift;
  logic                    indefinite_valid;
  logic                    indefinite;
  logic [6:0]              gain_shift;
  logic [6:0]              coef_shift;

  dpd_sequencer #(.LANES(LANES)) u_sequencer (
    .clk              (clk),
    .engine_clk       (engine_clk),
    .rst              (rst),
`ifdef DPD_ENGINE_GATE
    .engine_enable    (engine_enable),
    .basis_busy       (basis_busy),
`endif
    .cfg_lambda       (cfg_lambda),
    .cfg_inv_lambda   (cfg_inv_lambda),
    .cfg_p0_mant      (cfg_p0_mant),
    .cfg_p0_exp       (cfg_p0_exp),
    .cfg_shifts       (cfg_shifts),
    .cfg_enable       (cfg_enable),
    .restart_pending  (restart_pending),
    .restart_taken    (restart_taken),
    .capture_full     (capture_full),
    .capture_release  (capture_release),
    .pass_start       (pass_start),
    .pass_enable      (pass_enable),
    .pass_shifts      (pass_shifts),
    .pass_done        (pass_done),
    .readout_busy     (readout_busy),
    .update_cycles    (update_cycles),
    .pass_count       (pass_count),
    .exponent_flat    (exponent_flat),
    .exp_sat_event    (exp_sat_event),
    .indefinite_event (indefinite_event),
    .indefinite_chain_set (indefinite_chain_set),
    .cap_rd_en        (seq_cap_rd_en),
    .cap_rd_bank      (seq_cap_rd_bank),
    .cap_rd_addr      (seq_cap_rd_addr),
    .cap_rdata        (cap_rdata),
    .reg_rd_en        (seq_reg_rd_en),
    .reg_rd_addr      (seq_reg_rd_addr),
    .rows_ready       (rows_ready),
    .row_taken        (row_taken),
    .coef_en          (seq_coef_en),
    .coef_we          (seq_coef_we),
    .coef_addr        (seq_coef_addr),
    .coef_wdata       (seq_coef_wdata),
    .coef_rdata       (coef_rdata[47:0]),
    .p_ce             (p_ce),
    .p_we             (p_we),
    .p_addr           (p_addr),
    .p_wdata          (p_wdata),
    .p_rdata          (p_rdata),
`ifdef DPD_WIDE_BANKS
    .p_init_mant      (p_init_mant),
`endif
    .u_wr_en          (u_wr_en),
    .u_wr_index       (u_wr_index),
    .u_rd_index       (u_rd_index),
    .u_rd_data        (u_rd_data),
    .k_rd_index       (k_rd_index),
    .k_rd_data        (k_rd_data),
    .g_rd_index       (g_rd_index),
    .g_rd_data        (g_rd_data),
    .op_valid         (op_valid),
    .op_mode          (op_mode),
    .op_first         (op_first),
    .op_last          (op_last),
    .op_lower         (op_lower),
    .op_diag          (op_diag),
    .op_x             (op_x),
    .op_y             (op_y),
    .p_load           (p_load),
    .p_lower          (p_lower),
    .p_shift          (p_shift),
    .p_entry          (p_entry),
    .x_sample         (x_sample),
    .inv_lambda       (inv_lambda),
    .coef_word        (coef_word),
    .entry_out        (entry_out),
    .entry_mag        (entry_mag),
    .coef_out         (coef_out[0]),
    .update_start     (update_start),
    .exponent         (exponent),
    .lambda_q23       (lambda_q23),
    .error_value      (error_value),
    .g_wr_en          (g_wr_en),
    .g_wr_index       (g_wr_index),
    .indefinite_valid (indefinite_valid),
    .indefinite       (indefinite)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dpd_lane #(.COEF_UPDATE(lane == 0)) u_lane (
      .clk         (engine_clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .op_valid    (op_valid[lane]),
      .op_mode     (op_mode),
      .op_first    (op_first[lane]),
      .op_last     (op_last[lane]),
      .op_lower    (op_lower[lane]),
      .op_diag     (op_diag[lane]),
      .op_x        (op_x[lane]),
      .op_y        (op_y[lane]),
      .p_load      (p_load[lane]),
      .p_lower     (p_lower[lane]),
      .p_shift     (p_shift),
      .p_entry     (p_entry[lane]),
      .error_init  ((lane == 0) ? x_sample : 32'd0),
      .inv_lambda  (inv_lambda),
      .gain_shift  (gain_shift),
      .coef_shift  (coef_shift),
      .coef_in     (coef_word),
      .acc_valid   (acc_valid[lane]),
      .acc_error   (acc_error[lane]),
      .acc_re      (acc_re[lane]),
      .acc_im      (acc_im[lane]),
      .entry_out   (entry_out[lane]),
      .entry_mag   (entry_mag[lane]),
      .coef_out    (coef_out[lane])
    );
  end

  // Only lane 0 updates coefficients.
  if (LANES > 1) begin : g_other_lanes
    logic [LANES-2:0][47:0] unused_coef_out;
    assign unused_coef_out = coef_out[LANES-1:1];
  end

  // Row sums wait for the last lane, which ends the error sum one cycle
  // after the first at LANES = 2.
  dpd_qform #(.LANES(LANES)) u_qform (
    .clk          (engine_clk),
    .rst          (rst),
    .update_start (update_start),
    .acc_valid    (acc_valid[LANES-1]),
    .acc_error    (acc_error[LANES-1]),
    .acc_re       (acc_re),
    .acc_im       (acc_im),
    .u_index      (q_u_index),
    .u_term       (u_file_data[LANES]),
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

  dpd_reciprocal u_reciprocal (
    .clk              (engine_clk),
    .rst              (rst),
    .d_valid          (d_valid),
    .denominator      (denominator),
    .qa_negative      (qa_negative),
    .d_shift          (d_shift),
    .k_index          (r_k_index),
    .k_term           (k_file_data[LANES]),
    .g_wr_en          (g_wr_en),
    .g_wr_index       (g_wr_index),
    .g_wr_data        (g_wr_data),
    .indefinite_valid (indefinite_valid),
    .indefinite       (indefinite),
    .gain_shift       (gain_shift),
    .coef_shift       (coef_shift)
  );

  // u, k and g files; the last read port of u serves the quadratic form
  // and that of k the gain
  assign u_file_index = {q_u_index, u_rd_index};
  assign u_rd_data    = u_file_data[LANES-1:0];
  assign k_file_index = {r_k_index, k_rd_index};
  assign k_rd_data    = k_file_data[LANES-1:0];

  dpd_regfile #(.WIDTH(32), .READ_PORTS(LANES + 1), .WRITE_WORDS(8)) u_u_file (
    .clk      (engine_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_en    (u_wr_en),
    .wr_index (u_wr_index),
    .wr_data  (reg_rdata),
    .rd_index (u_file_index),
    .rd_data  (u_file_data)
  );

  dpd_regfile #(.WIDTH(48), .READ_PORTS(LANES + 1), .WRITE_WORDS(1)) u_k_file (
    .clk      (engine_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_en    (k_wr_en),
    .wr_index (k_wr_index),
    .wr_data  (k_wr_data),
    .rd_index (k_file_index),
    .rd_data  (k_file_data)
  );

  dpd_regfile #(.WIDTH(48), .READ_PORTS(LANES), .WRITE_WORDS(1)) u_g_file (
    .clk      (engine_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_en    (g_wr_en),
    .wr_index (g_wr_index),
    .wr_data  (g_wr_data),
    .rd_index (g_rd_index),
    .rd_data  (g_rd_data)
  );

endmodule
