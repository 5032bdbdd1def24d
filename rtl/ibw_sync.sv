// Level synchronizer

module ibw_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  // Sample into the first stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage[0] <= '0;
    end else begin
      stage[0] <= d;
    end
  end

  // Let the value settle through the rest
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        stage[s] <= '0;
      end else begin
        stage[s] <= stage[s-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
