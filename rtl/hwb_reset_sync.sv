// ============================================================================
// hwb_reset_sync.sv  Reset synchronizer with reset status output
// ============================================================================

module hwb_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n,
  output logic in_reset
);

  logic [1:0] sync_n;

  // Release synchronizer
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync_n <= '0;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  assign rst_n = sync_n[1];

  // Status for the other clock domain, a flop so that it can be synchronized
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= ~sync_n[1];
    end
  end

endmodule
