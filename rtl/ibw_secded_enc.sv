// Lane SEC-DED encoder
module ibw_secded_enc
  import ibw_secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [71:0] lane
);

  assign lane[63:0] = data;

  // Compute the check bits
  for (genvar row = 0; row < 8; row++) begin : g_check
    localparam logic [63:0] MASK = row_mask(row);
    assign lane[64 + row] = ^(data & MASK);
  end

endmodule
