// Metal revision bits: each bit is a kept tie-low cell beside an unused
// tie-high cell, so that a bit flips by moving its net in metal alone.
module fru_metal_revision #(
  parameter int BITS = 4
) (
  output logic [BITS-1:0] value
);

  for (genvar k = 0; k < BITS; k++) begin : g_bit
    TIELOx1_ASAP7_75t_R u_lo (
      .L(value[k])
    );

    TIEHIx1_ASAP7_75t_R u_hi (
      .H()
    );
  end

endmodule
