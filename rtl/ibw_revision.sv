// Revision field

module ibw_revision (
  output logic [7:0] revision
);

  // Tie each bit to its value, 0x08
  // Each bit has a tie-high and a tie-low cell, and the cell that it does not read has its output open. A
  // metal-only change moves a bit by rewiring it to the other cell of its pair.
  /* verilator lint_off PINCONNECTEMPTY */
  TIEHIx1_ASAP7_75t_R tie_high_0 (.H());
  TIELOx1_ASAP7_75t_R tie_low_0 (.L(revision[0]));

  TIEHIx1_ASAP7_75t_R tie_high_1 (.H());
  TIELOx1_ASAP7_75t_R tie_low_1 (.L(revision[1]));

  TIEHIx1_ASAP7_75t_R tie_high_2 (.H());
  TIELOx1_ASAP7_75t_R tie_low_2 (.L(revision[2]));

  TIEHIx1_ASAP7_75t_R tie_high_3 (.H(revision[3]));
  TIELOx1_ASAP7_75t_R tie_low_3 (.L());

  TIEHIx1_ASAP7_75t_R tie_high_4 (.H());
  TIELOx1_ASAP7_75t_R tie_low_4 (.L(revision[4]));

  TIEHIx1_ASAP7_75t_R tie_high_5 (.H());
  TIELOx1_ASAP7_75t_R tie_low_5 (.L(revision[5]));

  TIEHIx1_ASAP7_75t_R tie_high_6 (.H());
  TIELOx1_ASAP7_75t_R tie_low_6 (.L(revision[6]));

  TIEHIx1_ASAP7_75t_R tie_high_7 (.H());
  TIELOx1_ASAP7_75t_R tie_low_7 (.L(revision[7]));
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
