// ============================================================================
// hwb_bank_crc.sv  CRC-32 step over one 128-bit beat
// ============================================================================

module hwb_bank_crc
  import hwb_pkg::*;
(
  input  logic              first,
  input  logic [31:0]       state,
  input  logic [CORE_W-1:0] data,
  output logic [31:0]       state_next
);

  // ---------------------------------------------------------------------------
  // Step matrices
  // ---------------------------------------------------------------------------
  // Each result bit is written as one XOR reduction over its taps, so that
  // synthesis builds balanced trees instead of the 128-step shift chain.
  function automatic logic [31:0][CORE_W-1:0] data_taps();
    logic [31:0]              column;
    logic [31:0][CORE_W-1:0]  taps;
    taps = '0;
    for (int j = 0; j < CORE_W; j++) begin
      column = crc32_128(32'h0, CORE_W'(1) << j);
      for (int i = 0; i < 32; i++) begin
        taps[i][j] = column[i];
      end
    end
    return taps;
  endfunction

  function automatic logic [31:0][31:0] state_taps();
    logic [31:0]       column;
    logic [31:0][31:0] taps;
    taps = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc32_128(32'h1 << j, '0);
      for (int i = 0; i < 32; i++) begin
        taps[i][j] = column[i];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0][CORE_W-1:0] DATA_TAPS  = data_taps();
  localparam logic [31:0][31:0]       STATE_TAPS = state_taps();
  localparam logic [31:0]             INIT_TERM  = crc32_128(CRC_INIT, '0);

  // ---------------------------------------------------------------------------
  // Step
  // ---------------------------------------------------------------------------
  // The initial value enters after the state term, so the feedback loop holds
  // the XOR tree alone.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (first) begin
        state_next[i] = ^(data & DATA_TAPS[i]) ^ INIT_TERM[i];
      end else begin
        state_next[i] = ^(data & DATA_TAPS[i]) ^ ^(state & STATE_TAPS[i]);
      end
    end
  end

endmodule
