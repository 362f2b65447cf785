// Metal revision ties
module vsma_revision (
  output logic [3:0] revision
);

  localparam logic [3:0] REVISION = 4'd2;

  // Give each bit a tie-high and a tie-low cell side by side, so that a
  // metal change can move the bit to the other one. Both cells are kept,
  // and synthesis takes the bit as a signal, not as a constant.
  for (genvar b = 0; b < 4; b++) begin : g_bit
    logic high;
    logic low;

    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_tie_hi (
      .H(high)
    );
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_tie_lo (
      .L(low)
    );

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule
