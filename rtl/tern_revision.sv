// Revision field of CONFIG, one kit tie cell per bit
//
// Each bit comes from a tie cell of its own that synthesis and layout keep, so a later
// revision can flip a bit in metal alone by moving its one reader to a tie of the other
// polarity. The instance is g_bit[n].g_tie.u_tie whichever polarity the bit has.
module tern_revision #(
  parameter logic [15:0] REVISION = 16'h0001
) (
  output logic [15:0] revision
);

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_tie
      sg13g2_tiehi u_tie (
        .L_HI (revision[bit_index])
      );
    end else begin : g_tie
      sg13g2_tielo u_tie (
        .L_LO (revision[bit_index])
      );
    end
  end

endmodule
