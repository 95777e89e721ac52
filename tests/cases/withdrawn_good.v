// ============================================================================
// withdrawn_good.v  Netlist with a slot of two 256x64 SRAMs
// ============================================================================
module hwb_slot (clk, ce, we, addr, wd, rd);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [127:0] wd;
  output [127:0] rd;

  // fakeram_256x128 was withdrawn, so the slot is two halves.
  fakeram_256x64 u_ram_low (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd[63:0]),
    .w_mask_in(64'hffffffffffffffff),
    .rd_out(rd[63:0])
  );
  fakeram_256x64 u_ram_high (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd[127:64]),
    .w_mask_in(64'hffffffffffffffff),
    .rd_out(rd[127:64])
  );
endmodule
