// Kit test: the withdrawn macro
module kit_withdrawn (
  input clk,
  input [7:0] addr,
  input we,
  input ce,
  input [127:0] wdata,
  output [127:0] q
);

  fakeram_256x128 u_data (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(q));

endmodule
