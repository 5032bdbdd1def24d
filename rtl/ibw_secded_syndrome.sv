// Lane SEC-DED syndrome
module ibw_secded_syndrome
  import ibw_secded_pkg::*;
(
  input  logic [71:0] lane,
  output logic [7:0]  syndrome
);

  for (genvar row = 0; row < 8; row++) begin : g_syndrome
    localparam logic [63:0] MASK = row_mask(row);
    assign syndrome[row] = ^(lane[63:0] & MASK) ^ lane[64 + row];
  end

endmodule
