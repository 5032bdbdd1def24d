// Model of fakeregfile_64x64
module fakeregfile_64x64 (
  rclk,
  wclk,
  rdata_out,
  wen_in,
  ren_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             wclk;
  output reg [63:0] rdata_out;
  input             wen_in;
  input             ren_in;
  input      [5:0]  raddr_in;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:63];

  // Read one word
  // A read and a write of one address at one edge return the old contents,
  // because the write is a nonblocking update.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Write the masked bits of one word
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

endmodule
