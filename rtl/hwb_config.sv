// ============================================================================
// hwb_config.sv  Stream map, age limit and journal threshold
// ============================================================================

module hwb_config
  import hwb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   write,
  input  logic [39:0]            value,

  output logic [2*STREAMS-1:0]   stream_map,
  output logic [15:0]            age_limit,
  output logic [7:0]             threshold,
  output logic [STREAMS-1:0]     remap
);

  localparam logic [7:0] DEFAULT_THRESHOLD = 8'd240;

  logic [2*STREAMS-1:0] map_next;
  logic [7:0]           threshold_next;
  logic [STREAMS-1:0]   moved;

  assign map_next       = value[CFG_MAP_LSB +: 2*STREAMS];
  assign threshold_next = value[CFG_THRESHOLD_LSB +: 8];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      moved[s] = map_next[2*s +: 2] != stream_map[2*s +: 2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stream_map <= RESET_STREAM_MAP;
      age_limit  <= RESET_AGE_LIMIT;
      threshold  <= RESET_THRESHOLD;
      remap      <= '0;
    end else begin
      remap <= write ? moved : '0;
      if (write) begin
        stream_map <= map_next;
        age_limit  <= value[CFG_AGE_LSB +: 16];
        threshold  <= (threshold_next == '0) ? DEFAULT_THRESHOLD : threshold_next;
      end
    end
  end

endmodule
