// Lane SEC-DED correction
module ibw_secded_fix
  import ibw_secded_pkg::*;
(
  input  logic [71:0] lane,
  input  logic [7:0]  syndrome,
  output logic [71:0] corrected_lane,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [255:0] CORRECTABLE = correctable_syndromes();

  logic [71:0] error;

  // Locate a single-bit error
  for (genvar index = 0; index < 64; index++) begin : g_data_error
    localparam logic [7:0] COLUMN = data_column(index);
    assign error[index] = syndrome == COLUMN;
  end
  for (genvar row = 0; row < 8; row++) begin : g_check_error
    assign error[64 + row] = syndrome == 8'(1 << row);
  end

  assign corrected_lane = lane ^ error;

  // Classify the syndrome
  // The flags are taken from the syndrome alone, which is shallower than an
  // OR of the 72 error positions.
  assign corrected = CORRECTABLE[syndrome];
  assign uncorrectable = |syndrome & ~corrected;

endmodule
