// Netlist with the withdrawn SRAM shape
module withdrawn_sram (clk, addr, rdata);
  input clk;
  input [7:0] addr;
  output [255:0] rdata;
  wire ce;
  TIEHIx1_ASAP7_75t_R tie_ce (
    .H(ce)
  );
  fakeram7_256x256 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(1'b0),
    .addr_in(addr),
    .wd_in(256'b0),
    .rd_out(rdata)
  );
endmodule
