// Reset synchronizer

module ibw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic       clear_n;
  logic [1:0] stage;

  // Keep the asynchronous clear inactive in test mode
  assign clear_n = rst_n | test_mode;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst = ~(stage[1] | test_mode);

endmodule
