// Lane SEC-DED decoder
module ibw_secded_dec (
  input  logic [71:0] lane,
  output logic [71:0] corrected_lane,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [7:0] syndrome;

  ibw_secded_syndrome u_syndrome (
    .lane     (lane),
    .syndrome (syndrome)
  );

  ibw_secded_fix u_fix (
    .lane           (lane),
    .syndrome       (syndrome),
    .corrected_lane (corrected_lane),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable)
  );

endmodule
