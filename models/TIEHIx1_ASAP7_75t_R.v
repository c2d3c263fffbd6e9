// ----------------------------------------------------------------------
// TIEHIx1_ASAP7_75t_R.v
// Behavioural model of the tie-high cell
// ----------------------------------------------------------------------

module TIEHIx1_ASAP7_75t_R (
  output H
);

  assign H = 1'b1;

endmodule
