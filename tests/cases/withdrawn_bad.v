// ============================================================================
// withdrawn_bad.v  Netlist that instances the withdrawn 256x128 SRAM
// ============================================================================
module hwb_slot (clk, ce, we, addr, wd, rd);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [127:0] wd;
  output [127:0] rd;

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd),
    .w_mask_in(128'hffffffffffffffffffffffffffffffff),
    .rd_out(rd)
  );
endmodule
