module store_on_withdrawn_macro (clk, addr, rd);
  input clk;
  input [7:0] addr;
  output [63:0] rd;

  fakeram_256x64 u_store (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(addr),
    .wd_in(64'd0),
    .rd_out(rd)
  );
endmodule
