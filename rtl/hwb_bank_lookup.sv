// ============================================================================
// hwb_bank_lookup.sv  Bank lookup scheduler and slot mux
// ============================================================================

module hwb_bank_lookup
  import hwb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             lk_valid,
  output logic                             lk_ready,
  input  logic [SLOT_W-1:0]                lk_slot,
  input  logic [SECTOR_W-1:0]              lk_sector,
  input  logic                             lk_hold,

  input  logic [SLOTS-1:0][SECTORS-1:0]    pending,
  input  logic [SLOTS-1:0][SECTORS-1:0]    poison,
  input  logic [SLOTS-1:0]                 write_select,
  input  logic [SLOTS-1:0]                 drain_claim,
  input  logic [SLOTS-1:0][CORE_W-1:0]     read_data,

  output logic [SLOTS-1:0]                 lookup_select,
  output logic [BEAT_W-1:0]                lookup_address,

  output logic                             lo_valid,
  output logic [CORE_W-1:0]                lo_data,
  output logic                             lo_last,
  output logic                             lo_poison,
  output logic                             lo_busy
);

  localparam int INDEX_W = BEAT_W - SECTOR_W;
  localparam int GROUPS  = 4;
  localparam int GROUP_W = CORE_W / GROUPS;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                lk_valid_q;
  logic [SLOT_W-1:0]   lk_slot_q;
  logic [SECTOR_W-1:0] lk_sector_q;
  logic                lk_hold_q;
  logic                lk_ready_q;
  logic                lk_offered_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lk_valid_q   <= 1'b0;
      lk_slot_q    <= '0;
      lk_sector_q  <= '0;
      lk_hold_q    <= 1'b0;
      lk_offered_q <= 1'b0;
    end else begin
      lk_valid_q   <= lk_valid;
      lk_slot_q    <= lk_slot;
      lk_sector_q  <= lk_sector;
      lk_hold_q    <= lk_hold;
      lk_offered_q <= lk_ready_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  // The lookup yields to a write or a drain read on its slot and waits while
  // its sector is pending, so it never returns a sector torn by a rewrite
  // that was announced before it started. The pending bit is sampled one
  // cycle ahead to keep it off the issue path.
  logic                command_valid;
  logic                run_valid_q;
  logic [SLOT_W-1:0]   run_slot_q;
  logic [SECTOR_W-1:0] run_sector_q;
  logic [INDEX_W-1:0]  run_index_q;
  logic                run_blocked_q;
  logic                request;
  logic [SLOTS-1:0]    claim;
  logic                issue;
  logic                last_issue;

  assign command_valid  = lk_valid_q & lk_offered_q;
  assign request        = run_valid_q & ~lk_hold_q & ~run_blocked_q;
  assign lookup_address = {run_sector_q, run_index_q};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      claim[s] = request & (run_slot_q == SLOT_W'(s));
    end
  end

  assign lookup_select = claim & ~write_select & ~drain_claim;
  assign issue         = |lookup_select;
  assign last_issue    = issue & (run_index_q == '1);

  // ---------------------------------------------------------------------------
  // Command state
  // ---------------------------------------------------------------------------
  logic run_valid_next;
  logic busy_next;
  logic lo_busy_q;
  logic read_valid_q;
  logic data_valid_q;

  assign run_valid_next = command_valid | (run_valid_q & ~last_issue);
  assign busy_next      = run_valid_next | issue | read_valid_q;

  // Ready drops in the cycle after it was offered, because the command it
  // may have taken shows up in the input register only then.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_valid_q   <= 1'b0;
      run_slot_q    <= '0;
      run_sector_q  <= '0;
      run_index_q   <= '0;
      run_blocked_q <= 1'b0;
      lk_ready_q    <= 1'b0;
      lo_busy_q     <= 1'b0;
    end else begin
      run_valid_q <= run_valid_next;
      lk_ready_q  <= ~busy_next & ~lk_ready_q;
      lo_busy_q   <= busy_next;
      if (command_valid) begin
        run_slot_q    <= lk_slot_q;
        run_sector_q  <= lk_sector_q;
        run_index_q   <= '0;
        run_blocked_q <= pending[lk_slot_q][lk_sector_q];
      end else begin
        run_blocked_q <= pending[run_slot_q][run_sector_q];
        if (issue) begin
          run_index_q <= run_index_q + 1'b1;
        end
      end
    end
  end

  assign lk_ready = lk_ready_q;
  assign lo_busy  = lo_busy_q;

  // ---------------------------------------------------------------------------
  // Beat tracking
  // ---------------------------------------------------------------------------
  logic                read_last_q;
  logic [SLOT_W-1:0]   read_slot_q;
  logic [SECTOR_W-1:0] read_sector_q;
  logic [GROUPS-1:0][SLOTS-1:0] data_select_q;
  logic                data_last_q;
  logic                data_poison_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q  <= 1'b0;
      read_last_q   <= 1'b0;
      read_slot_q   <= '0;
      read_sector_q <= '0;
      data_valid_q  <= 1'b0;
      data_select_q <= '0;
      data_last_q   <= 1'b0;
      data_poison_q <= 1'b0;
    end else begin
      read_valid_q  <= issue;
      read_last_q   <= last_issue;
      read_slot_q   <= run_slot_q;
      read_sector_q <= run_sector_q;
      data_valid_q  <= read_valid_q;
      data_last_q   <= read_last_q;
      data_poison_q <= poison[read_slot_q][read_sector_q];
      for (int g = 0; g < GROUPS; g++) begin
        for (int s = 0; s < SLOTS; s++) begin
          data_select_q[g][s] <= read_valid_q & (read_slot_q == SLOT_W'(s));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot mux and output registers
  // ---------------------------------------------------------------------------
  logic              output_clk;
  logic [CORE_W-1:0] mux_data;
  logic              lo_valid_q;
  logic [CORE_W-1:0] lo_data_q;
  logic              lo_last_q;
  logic              lo_poison_q;

  always_comb begin
    mux_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        mux_data[g*GROUP_W +: GROUP_W] = mux_data[g*GROUP_W +: GROUP_W] | (read_data[s][g*GROUP_W +: GROUP_W] & {GROUP_W{data_select_q[g][s]}});
      end
    end
  end

  hwb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (data_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lo_valid_q <= 1'b0;
    end else begin
      lo_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge output_clk) begin
    lo_data_q <= mux_data;
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      lo_last_q   <= 1'b0;
      lo_poison_q <= 1'b0;
    end else begin
      lo_last_q   <= data_last_q;
      lo_poison_q <= data_poison_q;
    end
  end

  assign lo_valid  = lo_valid_q;
  assign lo_data   = lo_data_q;
  assign lo_last   = lo_last_q;
  assign lo_poison = lo_poison_q;

endmodule
