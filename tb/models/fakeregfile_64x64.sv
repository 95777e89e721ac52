// ============================================================================
// fakeregfile_64x64.sv  Simulation model of the 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] memory [64];

  // ---------------------------------------------------------------------------
  // Fault for the testbench
  // ---------------------------------------------------------------------------
  // With +regfile_fault, a word equal to FAULT_MARKER is stored with bit 0
  // inverted. The host CRC was taken before the FIFO, so the sector reaches
  // its bank with a sound verdict and fails the bank's own check. Without the
  // plusarg the model is a plain overwrite.
  localparam logic [63:0] FAULT_MARKER = 64'h5EC7_0B5D_C0DE_FA17;
  localparam logic [63:0] FAULT_FLIP   = 64'h0000_0000_0000_0001;

  bit          fault_on = 1'b0;
  logic [63:0] stored_data;

  initial begin
    fault_on = $test$plusargs("regfile_fault");
  end

  assign stored_data = (fault_on && wdata_in == FAULT_MARKER) ? wdata_in ^ FAULT_FLIP : wdata_in;

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (stored_data & wmask_in);
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
