// Kit test: the four used macros
module kit_macros (
  input clk,
  input [7:0] addr,
  input [5:0] addr_short,
  input we,
  input ce,
  input [63:0] wdata,
  output [63:0] q_lane,
  output [31:0] q_check,
  output [63:0] q_acc,
  output [27:0] q_map
);

  fakeram_256x64 u_lane (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(q_lane));

  fakeram7_256x32 u_check (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata[31:0]), .rd_out(q_check));

  fakeregfile_64x64 u_acc (.rclk(clk), .wclk(clk), .ren_in(ce), .wen_in(we), .raddr_in(addr_short), .waddr_in(addr_short),
                           .wdata_in(wdata), .wmask_in(wdata), .rdata_out(q_acc));

  fakeram7_64x28 u_map (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr_short), .wd_in(wdata[27:0]), .rd_out(q_map));

endmodule
