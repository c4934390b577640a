module metal_revision (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell side by side, and its load is joined to one of
  // them in metal. The base joins every bit to its tie-low, and a metal-only change moves the
  // load to the tie-high beside it. The cells are instantiated so that synthesis cannot fold
  // the constant into the read mux.
  for (genvar index = 0; index < 8; index++) begin : revision_bit
    logic unused_high;

    (* keep *) TIEHIx1_ASAP7_75t_L tie_high (
      .H(unused_high)
    );

    (* keep *) TIELOx1_ASAP7_75t_L tie_low (
      .L(revision[index])
    );
  end

endmodule
