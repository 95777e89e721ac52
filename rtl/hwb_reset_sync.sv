// ============================================================================
// hwb_reset_sync.sv  Reset synchronizer with reset status output
// ============================================================================

module hwb_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_async_n,
  output logic [COPIES-1:0] rst_n,
  output logic              in_reset
);

  // Both edges of the reset pass two plain flops, so the reset reaches the
  // logic and the clock gate enables only on a clock edge. Copies of the
  // second stage share the first, so they assert and release together.
  logic capture_n;

  always_ff @(posedge clk) begin
    capture_n <= rst_async_n;
    rst_n     <= {COPIES{capture_n}};
  end

  // Status for the other clock domain
  always_ff @(posedge clk) begin
    in_reset <= ~rst_n[0];
  end

endmodule
