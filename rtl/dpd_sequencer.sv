// ----------------------------------------------------------------------
// dpd_sequencer.sv
// Pass, init and update schedule of the engine
// ----------------------------------------------------------------------

module dpd_sequencer
  import dpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         engine_clk,
  input  logic                         rst,
`ifdef DPD_ENGINE_GATE
  output logic                         engine_enable,
  input  logic                         basis_busy,
`endif

  // configuration shadows
  input  logic [23:0]                  cfg_lambda,
  input  logic [23:0]                  cfg_inv_lambda,
  input  logic [22:0]                  cfg_p0_mant,
  input  logic [5:0]                   cfg_p0_exp,
  input  logic [10:0]                  cfg_shifts,
  input  logic [7:0]                   cfg_enable,
  input  logic                         restart_pending,
  output logic                         restart_taken,

  // pass hand-over
  input  logic                         capture_full,
  output logic                         capture_release,
  output logic                         pass_start,
  output logic [7:0]                   pass_enable,
  output logic [10:0]                  pass_shifts,
  output logic                         pass_done,
  input  logic                         readout_busy,

  // status
  output logic [15:0]                  update_cycles,
  output logic [15:0]                  pass_count,
  output logic [47:0]                  exponent_flat,
  output logic                         exp_sat_event,
  output logic                         indefinite_event,
  output logic [7:0]                   indefinite_chain_set,

  // capture banks, x reads
  output logic                         cap_rd_en,
  output logic [1:0]                   cap_rd_bank,
  output logic [7:0]                   cap_rd_addr,
  input  logic [3:0][127:0]            cap_rdata,

  // regressor ring
  output logic                         reg_rd_en,
  output logic [5:0]                   reg_rd_addr,
  input  logic [5:0]                   rows_ready,
  output logic                         row_taken,

  // coefficient memory
  output logic                         coef_en,
  output logic                         coef_we,
  output logic [6:0]                   coef_addr,
  output logic [63:0]                  coef_wdata,
  input  logic [47:0]                  coef_rdata,

  // P banks
  output logic [3:0]                   p_ce,
  output logic                         p_we,
  output logic [7:0]                   p_addr,
  output logic [95:0]                  p_wdata,
  input  logic [3:0][127:0]            p_rdata,
`ifdef DPD_WIDE_BANKS
  output logic [22:0]                  p_init_mant,
`endif

  // register files
  output logic                         u_wr_en,
  output logic [3:0]                   u_wr_index,
  output logic [LANES-1:0][3:0]        u_rd_index,
  input  logic [LANES-1:0][31:0]       u_rd_data,
  output logic [LANES-1:0][3:0]        k_rd_index,
  input  logic [LANES-1:0][47:0]       k_rd_data,
  output logic [LANES-1:0][3:0]        g_rd_index,
  input  logic [LANES-1:0][47:0]       g_rd_data,

  // lanes
  output logic [LANES-1:0]             op_valid,
  output lane_mode_t                   op_mode,
  output logic [LANES-1:0]             op_first,
  output logic [LANES-1:0]             op_last,
  output logic [LANES-1:0]             op_lower,
  output logic [LANES-1:0]             op_diag,
  output logic [LANES-1:0][47:0]       op_x,
  output logic [LANES-1:0][47:0]       op_y,
  output logic [LANES-1:0]             p_load,
  output logic [LANES-1:0]             p_lower,
  output logic [5:0]                   p_shift,
  output logic [LANES-1:0][47:0]       p_entry,
  output logic [31:0]                  x_sample,
  output logic [23:0]                  inv_lambda,
  output logic [47:0]                  coef_word,
  input  logic [LANES-1:0][47:0]       entry_out,
  input  logic [LANES-1:0][22:0]       entry_mag,
  input  logic [47:0]                  coef_out,

  // row sums, reciprocal and gain
  output logic                         update_start,
  output logic [5:0]                   exponent,
  output logic [23:0]                  lambda_q23,
  input  logic [47:0]                  error_value,
  input  logic                         g_wr_en,
  input  logic [3:0]                   g_wr_index,
  input  logic                         indefinite_valid,
  input  logic                         indefinite
);

  // ----------------------------------------------------------------------
  // Update schedule
  // ----------------------------------------------------------------------

  // Cycle numbers count from the start of an update (cycle 0) and name the
  // cycle in which a memory access or a lane token is at the unit's
  // inputs. Pass A reads word w at 1 + w * WORD_CYCLES and its tokens
  // enter the lanes two cycles later with the data. The error tokens
  // follow pass A. Pass C starts when G_0 can be read, which is a fixed
  // time after pass A: row sums 5, quadratic form 6, denominator 1 and
  // reciprocal 13 cycles. A pass C token reads P two cycles after it
  // enters, loads MR at 4, and its entry is written at 10.
  localparam int WORD_CYCLES     = (LANES == 2) ? 1 : 2;
  localparam int ROW_END         = 128 * WORD_CYCLES;
  localparam int ROW_READ_AT     = 1;
  localparam int ROW_TOKEN_AT    = 3;
  localparam int ERROR_READ_AT   = ROW_END + 1;
  localparam int ERROR_TOKEN_AT  = ROW_END + 3;
  localparam int REWRITE_AT      = ROW_END + 27;
  localparam int REWRITE_READ    = 2;
  localparam int REWRITE_LOAD    = 4;
  localparam int REWRITE_CAPTURE = 9;
  localparam int REWRITE_WRITE   = (LANES == 2) ? 10 : 11;
  localparam int COEF_READ       = 4;
  localparam int COEF_WRITE      = 7;
  localparam int RENORMALIZE_AT  = REWRITE_AT + ((LANES == 2) ? 257 : 265);
  localparam int FETCH_FROM      = REWRITE_AT;
  localparam int INTERVAL        = (LANES == 2) ? 448 : 704;

  // ----------------------------------------------------------------------
  // Pass state
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_INIT,
    PASS_RUN
  } pass_state_t;

  pass_state_t state;
  logic        begin_pass;
  logic        init_last;
  logic        running;
  logic [9:0]  update_cycle;
  logic [15:0] interval_count;
  logic [15:0] longest;
  logic        start_now;
  logic        end_pass;
  logic        fetched;
  logic        has_next;
  logic [1:0]  fetch_phase;
  logic [7:0]  init_count;
  logic        interval_over;

  assign begin_pass    = (state == PASS_IDLE) & capture_full & ~readout_busy;
  assign init_last     = (state == PASS_INIT) & (init_count == 8'd255);
  assign interval_over = ~running | (update_cycle >= 10'(INTERVAL - 1));
  assign start_now     = (state == PASS_RUN) & fetched & interval_over;
  assign end_pass      = (state == PASS_RUN) & ~fetched & ~has_next & (fetch_phase == 2'd0) & interval_over;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= PASS_IDLE;
      init_count      <= '0;
      pass_start      <= 1'b0;
      pass_done       <= 1'b0;
      capture_release <= 1'b0;
      restart_taken   <= 1'b0;
      update_start    <= 1'b0;
    end else begin
      pass_start      <= begin_pass;
      restart_taken   <= begin_pass & restart_pending;
      pass_done       <= end_pass;
      capture_release <= end_pass;
      update_start    <= start_now;

      case (state)
        PASS_IDLE: if (begin_pass) state <= restart_pending ? PASS_INIT : PASS_RUN;
        PASS_INIT: if (init_last) state <= PASS_RUN;
        PASS_RUN:  if (end_pass) state <= PASS_IDLE;
        default:   state <= PASS_IDLE;
      endcase

      if (state == PASS_INIT)
        init_count <= init_count + 8'd1;
    end
  end

`ifdef DPD_ENGINE_GATE
  // Engine clock enable. It rises in the cycle after begin_pass, so the
  // gate passes the edge at which the basis generator takes pass_start
  // and init takes the P port. It falls in the cycle after the pass ends,
  // when the last update has written its results, or after the basis
  // generator is idle, whose scan of the chain enables outlasts a pass
  // with no chain enabled.
  always_ff @(posedge clk) begin
    if (rst)
      engine_enable <= 1'b0;
    else
      engine_enable <= begin_pass | (state != PASS_IDLE) | basis_busy;
  end

`endif

  // ----------------------------------------------------------------------
  // Update timing and the interval measurement
  // ----------------------------------------------------------------------

  // An update waits past its interval only for a regressor row. The
  // schedule count then stops at 1023, the 16-bit interval count at 65535.
  always_ff @(posedge clk) begin
    if (rst) begin
      running        <= 1'b0;
      update_cycle             <= '0;
      interval_count <= '0;
      longest        <= '0;
      update_cycles  <= '0;
      pass_count     <= '0;
    end else begin
      if (start_now) begin
        running        <= 1'b1;
        update_cycle             <= '0;
        interval_count <= '0;
      end else begin
        if (end_pass)
          running <= 1'b0;
        if (update_cycle != '1)
          update_cycle <= update_cycle + 10'd1;
        if (interval_count != '1)
          interval_count <= interval_count + 16'd1;
      end

      if (begin_pass)
        longest <= '0;
      else if (start_now & running & (interval_count >= longest))
        longest <= (interval_count == '1) ? interval_count : interval_count + 16'd1;

      if (end_pass) begin
        update_cycles <= longest;
        pass_count    <= pass_count + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Active configuration
  // ----------------------------------------------------------------------

  logic [22:0] p0_mant;
  logic [5:0]  p0_exp;

  always_ff @(posedge clk) begin
    if (begin_pass) begin
      lambda_q23 <= cfg_lambda;
      inv_lambda <= cfg_inv_lambda;
      p0_mant    <= cfg_p0_mant;
      p0_exp     <= cfg_p0_exp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_enable <= '0;
      pass_shifts <= '0;
    end else if (begin_pass) begin
      pass_enable <= cfg_enable;
      pass_shifts <= cfg_shifts;
    end
  end

  // ----------------------------------------------------------------------
  // Regressor and target fetch
  // ----------------------------------------------------------------------

  // While an update runs, the next update's row and x(n) are fetched once
  // the u file and the x register are free, from the start of pass C.
  function automatic logic [3:0] first_enabled(logic [7:0] mask);
    first_enabled = 4'b1000;
    for (int chain = 7; chain >= 0; chain--)
      if (mask[chain])
        first_enabled = {1'b0, 3'(chain)};
  endfunction

  logic [2:0] next_chain;
  logic [7:0] next_sample;
  logic [2:0] loaded_chain;
  logic [2:0] chain;
  logic [4:0] ring_row;
  logic       fetch_go;
  logic [3:0] following_chain;
  logic [7:0] above_next;
  logic [3:0] first_chain;

  assign fetch_go        = (state != PASS_IDLE) & (fetch_phase == 2'd0) & ~fetched & has_next
                         & (rows_ready != '0) & (~running | (update_cycle >= 10'(FETCH_FROM)));
  assign above_next      = pass_enable & ~((8'd2 << next_chain) - 8'd1);
  assign following_chain = first_enabled(above_next);
  assign first_chain     = first_enabled(cfg_enable);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_phase <= '0;
      fetched     <= 1'b0;
      has_next    <= 1'b0;
      next_chain  <= '0;
      next_sample <= '0;
      ring_row    <= '0;
    end else begin
      if (begin_pass) begin
        has_next    <= ~first_chain[3];
        next_chain  <= first_chain[2:0];
        next_sample <= '0;
        ring_row    <= '0;
      end else if (fetch_go) begin
        ring_row    <= ring_row + 5'd1;
        next_sample <= next_sample + 8'd1;
        if (next_sample == 8'd255) begin
          has_next   <= ~following_chain[3];
          next_chain <= following_chain[2:0];
        end
      end

      case (fetch_phase)
        2'd0:    if (fetch_go) fetch_phase <= 2'd1;
        default: fetch_phase <= fetch_phase + 2'd1;
      endcase

      if (fetch_phase == 2'd3)
        fetched <= 1'b1;
      else if (start_now)
        fetched <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      loaded_chain <= next_chain;
      cap_rd_bank  <= next_chain[2:1];
      cap_rd_addr  <= next_sample;
    end
    if (start_now)
      chain <= loaded_chain;
  end

  assign cap_rd_en   = fetch_phase == 2'd1;
  assign reg_rd_en   = (fetch_phase == 2'd1) | (fetch_phase == 2'd2);
  assign reg_rd_addr = {ring_row - 5'd1, fetch_phase == 2'd2};
  assign u_wr_en     = (fetch_phase == 2'd2) | (fetch_phase == 2'd3);
  assign u_wr_index  = {fetch_phase == 2'd3, 3'd0};
  assign row_taken   = fetch_phase == 2'd3;

  // x(n) of chain 2p + h lies in bank p at bits 64h + 31 to 64h
  always_ff @(posedge engine_clk) begin
    if (fetch_phase == 2'd2)
      x_sample <= loaded_chain[0] ? cap_rdata[cap_rd_bank][95:64] : cap_rdata[cap_rd_bank][31:0];
  end

  // ----------------------------------------------------------------------
  // Schedule decode
  // ----------------------------------------------------------------------

  // Decodes look at the next cycle, since every control of a memory or
  // lane is registered. Only the capture into the write register is
  // decoded on the current cycle.
  typedef struct packed {
    logic       valid;
    logic [6:0] word;
    logic       entry;
  } slot_t;

  function automatic slot_t rewrite_slot(logic [9:0] count);
    slot_t slot;
    if (LANES == 2) begin
      slot.valid = (count < 10'd256) & ~count[3];
      slot.word  = {count[7:4], count[2:0]};
      slot.entry = 1'b0;
    end else begin
      slot.valid = count < 10'd256;
      slot.word  = count[7:1];
      slot.entry = count[0];
    end
    return slot;
  endfunction

  // Coefficient updates fill the free token slots of the first four rows
  // at LANES = 2, and follow pass C at LANES = 1. They are spaced by two
  // cycles, so reads and writes of the coefficient port never meet.
  typedef struct packed {
    logic       valid;
    logic [3:0] term;
  } coef_slot_t;

  function automatic coef_slot_t coef_slot(logic [9:0] count);
    coef_slot_t slot;
    if (LANES == 2) begin
      slot.valid = (count >= 10'd8) & (count < 10'd64) & count[3] & ~count[0];
      slot.term  = {count[5:4], count[2:1]};
    end else begin
      slot.valid = (count >= 10'd256) & (count < 10'd288) & ~count[0];
      slot.term  = count[4:1];
    end
    return slot;
  endfunction

  logic [9:0]  next_cycle;
  logic        scheduled;
  logic [9:0]  row_read_count;
  logic [9:0]  row_token_count;
  logic [9:0]  error_read_count;
  logic [9:0]  error_token_count;
  logic [9:0]  rewrite_count;
  logic        row_read;
  logic        row_token;
  logic        error_read;
  logic        error_token;
  logic [6:0]  row_read_word;
  logic [6:0]  row_token_word;
  logic        row_token_entry;
  slot_t       rewrite_token;
  slot_t       rewrite_read;
  slot_t       rewrite_load;
  slot_t       rewrite_write;
  slot_t       rewrite_capture;
  coef_slot_t  coef_token;
  coef_slot_t  coef_read;
  coef_slot_t  coef_write;
  logic        renormalize;

  assign next_cycle        = update_cycle + 10'd1;
  assign scheduled         = running & (update_cycle < 10'(INTERVAL));
  assign row_read_count    = next_cycle - 10'(ROW_READ_AT);
  assign row_token_count   = next_cycle - 10'(ROW_TOKEN_AT);
  assign error_read_count  = next_cycle - 10'(ERROR_READ_AT);
  assign error_token_count = next_cycle - 10'(ERROR_TOKEN_AT);
  assign rewrite_count     = next_cycle - 10'(REWRITE_AT);

  assign row_read        = scheduled & (row_read_count < 10'(ROW_END)) & ((LANES == 2) | ~row_read_count[0]);
  assign row_read_word   = 7'(row_read_count / 10'(WORD_CYCLES));
  assign row_token       = scheduled & (row_token_count < 10'(ROW_END));
  assign row_token_word  = 7'(row_token_count / 10'(WORD_CYCLES));
  assign row_token_entry = (LANES == 1) & row_token_count[0];
  assign error_read      = scheduled & (error_read_count < 10'd16);
  assign error_token     = scheduled & (error_token_count < 10'd16);

  always_comb begin
    rewrite_token   = rewrite_slot(rewrite_count);
    rewrite_read    = rewrite_slot(rewrite_count - 10'(REWRITE_READ));
    rewrite_load    = rewrite_slot(rewrite_count - 10'(REWRITE_LOAD));
    rewrite_write   = rewrite_slot(rewrite_count - 10'(REWRITE_WRITE));
    rewrite_capture = rewrite_slot(update_cycle - 10'(REWRITE_AT + REWRITE_CAPTURE));
    coef_token      = coef_slot(rewrite_count);
    coef_read       = coef_slot(rewrite_count - 10'(COEF_READ));
    coef_write      = coef_slot(rewrite_count - 10'(COEF_WRITE));

    rewrite_token.valid   = rewrite_token.valid & scheduled;
    rewrite_read.valid    = rewrite_read.valid & scheduled & ~rewrite_read.entry;
    rewrite_load.valid    = rewrite_load.valid & scheduled;
    rewrite_write.valid   = rewrite_write.valid & scheduled & ~rewrite_write.entry;
    rewrite_capture.valid = rewrite_capture.valid & scheduled;
    coef_token.valid      = coef_token.valid & scheduled;
    coef_read.valid       = coef_read.valid & scheduled;
    coef_write.valid      = coef_write.valid & scheduled;
  end

  assign renormalize = scheduled & (update_cycle == 10'(RENORMALIZE_AT));

  // ----------------------------------------------------------------------
  // Lane tokens
  // ----------------------------------------------------------------------

  // Lane l takes term j = 2v + l of word v of a row at LANES = 2; one lane
  // takes both at LANES = 1, the even term first.
  function automatic logic [3:0] term_of(logic [2:0] column, logic lane_or_entry);
    return {column, lane_or_entry};
  endfunction

  logic [LANES-1:0]       token_valid;
  lane_mode_t             token_mode;
  logic [LANES-1:0]       token_first;
  logic [LANES-1:0]       token_last;
  logic [LANES-1:0]       token_lower;
  logic [LANES-1:0]       token_diag;
  logic [LANES-1:0][3:0]  token_u;
  logic [LANES-1:0][3:0]  token_k;
  logic [LANES-1:0][3:0]  token_g;
  logic [LANES-1:0]       load_valid;
  logic [LANES-1:0]       load_lower;
  logic                   load_half;

  always_comb begin
    token_valid = '0;
    token_mode  = LANE_ROW;
    token_first = '0;
    token_last  = '0;
    token_lower = '0;
    token_diag  = '0;
    token_u     = '0;
    token_k     = '0;
    token_g     = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      logic       entry;
      logic [3:0] term;
      logic [3:0] row;

      entry = (LANES == 2) ? 1'(lane) : (row_token ? row_token_entry : rewrite_token.entry);
      term  = term_of(row_token ? row_token_word[2:0] : rewrite_token.word[2:0], entry);
      row   = rewrite_token.word[6:3];

      if (row_token) begin
        token_valid[lane]  = 1'b1;
        token_mode         = LANE_ROW;
        token_first[lane]  = (row_token_word[2:0] == 3'd0) & ~row_token_entry;
        token_last[lane]   = (row_token_word[2:0] == 3'd7) & ((LANES == 2) | row_token_entry);
        token_u[lane]      = term;
      end else if (error_token) begin
        token_valid[lane]  = (LANES == 1) | (error_token_count[0] == 1'(lane));
        token_mode         = LANE_ERROR;
        token_first[lane]  = error_token_count[3:0] < 4'(LANES);
        token_last[lane]   = error_token_count[3:0] >= 4'(16 - LANES);
        token_u[lane]      = error_token_count[3:0];
      end else if (rewrite_token.valid) begin
        token_valid[lane]  = 1'b1;
        token_mode         = LANE_REWRITE;
        token_lower[lane]  = term < row;
        token_diag[lane]   = term == row;
        token_g[lane]      = (term < row) ? term : row;
        token_k[lane]      = (term < row) ? row : term;
      end else if (coef_token.valid) begin
        token_valid[lane]  = lane == 0;
        token_mode         = LANE_COEF;
        token_g[lane]      = coef_token.term;
      end

      // Lane l reads only terms of its own parity from the u file at
      // LANES = 2, which halves the multiplexer of its read port.
      if (LANES == 2)
        token_u[lane][0] = 1'(lane);
    end
  end

  always_comb begin
    load_valid = '0;
    load_lower = '0;
    load_half  = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (row_token) begin
        load_valid[lane] = 1'b1;
        load_lower[lane] = term_of(row_token_word[2:0], (LANES == 2) ? 1'(lane) : row_token_entry) < row_token_word[6:3];
        load_half        = row_token_entry;
      end else if (rewrite_load.valid) begin
        load_valid[lane] = 1'b1;
        load_lower[lane] = term_of(rewrite_load.word[2:0], (LANES == 2) ? 1'(lane) : rewrite_load.entry) < rewrite_load.word[6:3];
        load_half        = rewrite_load.entry;
      end
    end
  end

  logic p_half;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      op_valid <= '0;
      op_mode  <= LANE_ROW;
      op_first <= '0;
      op_last  <= '0;
      op_lower <= '0;
      op_diag  <= '0;
      p_load   <= '0;
    end else begin
      op_valid <= token_valid;
      op_mode  <= token_mode;
      op_first <= token_first;
      op_last  <= token_last;
      op_lower <= token_lower;
      op_diag  <= token_diag;
      p_load   <= load_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    u_rd_index <= token_u;
    k_rd_index <= token_k;
    g_rd_index <= token_g;
    p_lower    <= load_lower;
    p_half     <= load_half;
  end

  // ----------------------------------------------------------------------
  // Lane operands
  // ----------------------------------------------------------------------

  logic [95:0] p_rdata_q;
  logic        p_returning;
  logic [47:0] coef_rdata_q;
  logic        coef_returning;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      p_returning    <= 1'b0;
      coef_returning <= 1'b0;
    end else begin
      p_returning    <= (p_ce != '0) & ~p_we;
      coef_returning <= coef_en & ~coef_we;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (p_returning)
      p_rdata_q <= p_rdata[chain[2:1]][95:0];
    if (coef_returning)
      coef_rdata_q <= coef_rdata;
  end

  assign coef_word = coef_rdata_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      op_x[lane] = (op_mode == LANE_ERROR) ? coef_rdata_q : g_rd_data[lane];
      case (op_mode)
        LANE_ROW, LANE_ERROR: op_y[lane] = {{8{u_rd_data[lane][31]}}, u_rd_data[lane][31:16],
                                           {8{u_rd_data[lane][15]}}, u_rd_data[lane][15:0]};
        LANE_REWRITE:         op_y[lane] = k_rd_data[lane];
        default:              op_y[lane] = error_value;
      endcase
      if (LANES == 2)
        p_entry[lane] = p_rdata_q[48 * lane +: 48];
      else
        p_entry[lane] = p_half ? p_rdata_q[95:48] : p_rdata_q[47:0];
    end
  end

  // ----------------------------------------------------------------------
  // Chain state
  // ----------------------------------------------------------------------

  logic [5:0] exponents [8];
  logic [5:0] pending   [8];

  assign exponent = exponents[chain];
  assign p_shift  = pending[chain];

  always_comb begin
    for (int c = 0; c < 8; c++)
      exponent_flat[6 * c +: 6] = exponents[c];
  end

  // ----------------------------------------------------------------------
  // Renormalization
  // ----------------------------------------------------------------------

  function automatic logic [4:0] lead(logic [21:0] value);
    lead = '0;
    for (int bit_index = 0; bit_index < 22; bit_index++)
      if (value[bit_index])
        lead = 5'(bit_index);
  endfunction

  // The OR of the written magnitudes has the leading one of the largest,
  // which is all that renormalization needs.
  logic [22:0]       magnitude_bits;
  logic              forced;
  logic signed [6:0] shift_count;
  logic signed [6:0] lowered;
  logic signed [5:0] new_exponent;
  logic signed [5:0] new_pending;
  logic              exponent_saturated;

  assign shift_count = 7'sd21 - 7'(lead(magnitude_bits[21:0]));
  assign lowered     = 7'($signed(exponents[chain])) - shift_count;

  always_comb begin
    new_exponent       = exponents[chain];
    new_pending        = '0;
    exponent_saturated = 1'b0;
    if (forced) begin
      new_exponent = p0_exp;
    end else if (magnitude_bits[22]) begin
      if (exponents[chain] == 6'sd31) begin
        exponent_saturated = 1'b1;
      end else begin
        new_exponent = exponents[chain] + 6'sd1;
        new_pending  = -6'sd1;
      end
    end else if (magnitude_bits != '0) begin
      if (lowered < -7'sd32) begin
        new_exponent       = -6'sd32;
        new_pending        = 6'(7'($signed(exponents[chain])) + 7'sd32);
        exponent_saturated = 1'b1;
      end else begin
        new_exponent = 6'(lowered);
        new_pending  = 6'(shift_count);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == PASS_INIT) begin
      for (int c = 0; c < 8; c++) begin
        exponents[c] <= p0_exp;
        pending[c]   <= '0;
      end
    end else if (renormalize) begin
      exponents[chain] <= new_exponent;
      pending[chain]   <= new_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forced           <= 1'b0;
      exp_sat_event    <= 1'b0;
      indefinite_event <= 1'b0;
    end else begin
      if (start_now)
        forced <= 1'b0;
      else if (indefinite_valid & indefinite)
        forced <= 1'b1;
      exp_sat_event    <= renormalize & exponent_saturated;
      indefinite_event <= indefinite_valid & indefinite;
    end
  end

  // chain is loaded only at an update start and holds to the update's
  // last cycle, and the branch event falls inside the update, so the
  // chain that took the branch is decoded from chain at the event.
  assign indefinite_chain_set = indefinite_event ? 8'd1 << chain : 8'd0;

  // ----------------------------------------------------------------------
  // P bank port
  // ----------------------------------------------------------------------

  // Init and the indefinite branch write P0_MANT on the diagonal. The
  // rewrite register is loaded from the lanes one cycle before its write.
  function automatic logic [47:0] diagonal_entry(logic [3:0] row, logic [3:0] term, logic [22:0] mant);
    return (row == term) ? {24'd0, 1'b0, mant} : 48'd0;
  endfunction

`ifdef DPD_WIDE_BANKS
  // The wide P banks build their own init words
  assign p_init_mant = p0_mant;

`endif
  logic [3:0] bank_select;

  assign bank_select = 4'b0001 << chain[2:1];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      p_ce <= '0;
      p_we <= 1'b0;
    end else begin
      p_ce <= '0;
      p_we <= 1'b0;
      if (state == PASS_INIT) begin
        p_ce <= 4'b1111;
        p_we <= 1'b1;
      end else if (row_read | rewrite_read.valid) begin
        p_ce <= bank_select;
      end else if (rewrite_write.valid) begin
        p_ce <= bank_select;
        p_we <= 1'b1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == PASS_INIT)
      p_addr <= init_count;
    else if (row_read)
      p_addr <= {chain[0], row_read_word};
    else if (rewrite_read.valid)
      p_addr <= {chain[0], rewrite_read.word};
    else if (rewrite_write.valid)
      p_addr <= {chain[0], rewrite_write.word};
  end

  always_ff @(posedge engine_clk) begin
    if (state == PASS_INIT) begin
      p_wdata[47:0]  <= diagonal_entry(init_count[6:3], {init_count[2:0], 1'b0}, p0_mant);
      p_wdata[95:48] <= diagonal_entry(init_count[6:3], {init_count[2:0], 1'b1}, p0_mant);
    end else if (rewrite_capture.valid) begin
      for (int half = 0; half < 2; half++) begin
        if ((LANES == 2) | (rewrite_capture.entry == 1'(half))) begin
          if (forced)
            p_wdata[48 * half +: 48] <= diagonal_entry(rewrite_capture.word[6:3], term_of(rewrite_capture.word[2:0], 1'(half)), p0_mant);
          else
            p_wdata[48 * half +: 48] <= entry_out[(LANES == 2) ? half : 0];
        end
      end
    end
  end

  logic [22:0] capture_mag;

  always_comb begin
    capture_mag = '0;
    for (int lane = 0; lane < LANES; lane++)
      capture_mag = capture_mag | entry_mag[lane];
  end

  always_ff @(posedge engine_clk) begin
    if (start_now)
      magnitude_bits <= '0;
    else if (rewrite_capture.valid)
      magnitude_bits <= magnitude_bits | capture_mag;
  end

  // ----------------------------------------------------------------------
  // Coefficient port
  // ----------------------------------------------------------------------

  logic coef_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_en   <= 1'b0;
      coef_we   <= 1'b0;
      coef_zero <= 1'b0;
    end else begin
      coef_en   <= ((state == PASS_INIT) & ~init_count[7]) | error_read | coef_read.valid | (coef_write.valid & ~forced);
      coef_we   <= ((state == PASS_INIT) & ~init_count[7]) | (coef_write.valid & ~forced);
      coef_zero <= state == PASS_INIT;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS_INIT)
      coef_addr <= init_count[6:0];
    else if (error_read)
      coef_addr <= {chain, error_read_count[3:0]};
    else if (coef_read.valid)
      coef_addr <= {chain, coef_read.term};
    else if (coef_write.valid)
      coef_addr <= {chain, coef_write.term};
  end

  assign coef_wdata = coef_zero ? 64'd0 : {16'd0, coef_out};

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks wait until a reset has acted on the unit, because from a
  // random start rst can be 0 at the first edges while the state is random.
  // reset_seen rises one edge after the first reset edge, because disable
  // iff reads it after that edge, while the checks sample the state before.
  logic reset_acted = 1'b0;
  logic reset_seen  = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_acted <= 1'b1;
    reset_seen <= reset_acted;
  end

  a_gain_in_time : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen)
    ~(g_wr_en & (g_wr_index == 4'd0)) | (running & (update_cycle == 10'(REWRITE_AT - 1))));

  a_p_port : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen)
    ~((row_read | rewrite_read.valid) & rewrite_write.valid));

  a_coef_port : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen)
    ~((error_read & coef_read.valid) | (error_read & coef_write.valid) | (coef_read.valid & coef_write.valid)));

  // Cycles since chain was last loaded. The reciprocal's result of an
  // update comes before the update's gain rewrite, so the event one cycle
  // later reads the chain of the update that raised it.
  logic [10:0] update_age = '0;

  always_ff @(posedge clk)
    if (start_now)
      update_age <= '0;
    else if (update_age != 11'h7FF)
      update_age <= update_age + 11'd1;

  a_chain_at_event : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen)
    ~indefinite_valid | ((update_age >= 11'd1) & (update_age < 11'(REWRITE_AT))));
`endif

endmodule
