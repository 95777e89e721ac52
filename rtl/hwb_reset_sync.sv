// ============================================================================
// hwb_reset_sync.sv  Reset synchronizer with reset status output
// ============================================================================

module hwb_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n,
  output logic in_reset
);

  // Both edges of the reset pass two plain flops, so the reset reaches the
  // logic and the clock gate enables only on a clock edge.
  logic capture_n;

  always_ff @(posedge clk) begin
    capture_n <= rst_async_n;
    rst_n     <= capture_n;
  end

  // Status for the other clock domain
  always_ff @(posedge clk) begin
    in_reset <= ~rst_n;
  end

endmodule
