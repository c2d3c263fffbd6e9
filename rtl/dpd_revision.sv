// ----------------------------------------------------------------------
// dpd_revision.sv
// REVISION value, one tie cell a bit
// ----------------------------------------------------------------------

module dpd_revision #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  // The ties are instantiated, not written as constants, so that
  // synthesis keeps one cell a bit and folds no bit into the read logic.
  for (genvar b = 0; b < 16; b++) begin : g_bit
    if (VALUE[b]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (.H (value[b]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (.L (value[b]));
    end
  end

endmodule
