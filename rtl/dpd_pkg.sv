// ----------------------------------------------------------------------
// dpd_pkg.sv
// Shared types of the update engine
// ----------------------------------------------------------------------

package dpd_pkg;

  // Lane operations: pass A row sum, a-priori error, pass C rewrite and
  // coefficient update
  typedef enum logic [1:0] {
    LANE_ROW     = 2'd0,
    LANE_ERROR   = 2'd1,
    LANE_REWRITE = 2'd2,
    LANE_COEF    = 2'd3
  } lane_mode_t;

endpackage
