// Tie-high cell, simulation model

module TIEHIx1_ASAP7_75t_R (
  output H
);

  assign H = 1'b1;

endmodule
