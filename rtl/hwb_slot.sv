// ============================================================================
// hwb_slot.sv  One unit slot: two 256x64 SRAMs and port registers
// ============================================================================

module hwb_slot (
  input  logic         clk,
  input  logic         reset,
  input  logic         access_next,
  input  logic         write_next,
  input  logic [7:0]   address_next,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  // These sit at the end of the slot's channel and drive only its two macros.
  logic [7:0] slot_addr_q;
  logic       slot_ce_q;
  logic       slot_we_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_addr_q <= '0;
      slot_ce_q   <= 1'b0;
      slot_we_q   <= 1'b0;
    end else begin
      slot_addr_q <= address_next;
      slot_ce_q   <= access_next;
      slot_we_q   <= write_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  hwb_sram_256x64 u_sram_low (
    .clk          (clk),
    .chip_enable  (slot_ce_q),
    .write_enable (slot_we_q),
    .address      (slot_addr_q),
    .write_data   (write_data[63:0]),
    .read_data    (read_data[63:0])
  );

  hwb_sram_256x64 u_sram_high (
    .clk          (clk),
    .chip_enable  (slot_ce_q),
    .write_enable (slot_we_q),
    .address      (slot_addr_q),
    .write_data   (write_data[127:64]),
    .read_data    (read_data[127:64])
  );

endmodule
