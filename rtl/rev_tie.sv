// One metal-programmable constant bit: a high and a low tie cell side by side, with the output on
// the one that VALUE selects. Synthesis and the floorplan keep both cells, so that a metal-only change
// can move the output net to the other tie.
module rev_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_L u_tie_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
