// Reset synchronizer stuck released
module ibw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  assign rst = 1'b0;

endmodule
