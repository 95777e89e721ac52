// ============================================================================
// hwb_bank_drain.sv  Bank drain scheduler, slot mux and CRC regeneration
// ============================================================================

module hwb_bank_drain
  import hwb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             dc_valid,
  output logic                             dc_ready,
  input  logic [SLOT_W-1:0]                dc_slot,
  input  logic                             dc_hold,

  input  logic [SLOTS-1:0][SECTORS-1:0]    pending,
  input  logic [SLOTS-1:0][SECTORS-1:0]    written,
  input  logic [SLOTS-1:0][SECTORS-1:0]    poison,
  input  logic [SLOTS-1:0]                 write_select,
  input  logic [SLOTS-1:0][CORE_W-1:0]     read_data,

  output logic [SLOTS-1:0]                 drain_claim,
  output logic [SLOTS-1:0]                 drain_select,
  output logic [BEAT_W-1:0]                drain_address,

  output logic                             do_valid,
  output logic [CORE_W-1:0]                do_data,
  output logic [SECTOR_W-1:0]              do_sector,
  output logic                             do_sector_end,
  output logic                             do_unit_end,
  output logic [31:0]                      do_crc,
  output logic                             do_poison,
  output logic                             do_written
);

  localparam int INDEX_W = BEAT_W - SECTOR_W;
  localparam int GROUPS  = 4;
  localparam int GROUP_W = CORE_W / GROUPS;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // The ready seen by the sender is kept one more cycle, so a command is
  // taken from registered inputs alone.
  logic              dc_valid_q;
  logic [SLOT_W-1:0] dc_slot_q;
  logic              dc_hold_q;
  logic              dc_ready_q;
  logic              dc_offered_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      dc_valid_q   <= 1'b0;
      dc_slot_q    <= '0;
      dc_hold_q    <= 1'b0;
      dc_offered_q <= 1'b0;
    end else begin
      dc_valid_q   <= dc_valid;
      dc_slot_q    <= dc_slot;
      dc_hold_q    <= dc_hold;
      dc_offered_q <= dc_ready_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  // An idle scheduler issues beat 0 straight from the input register to keep
  // the command-to-beat latency at three cycles. A running unit reads its
  // pending bits from a copy taken one cycle earlier. The copy can miss only a
  // sector that turns pending while its unit drains, and no control message
  // does that to a unit after its drain command.
  logic                command_valid;
  logic                run_valid_q;
  logic [SLOT_W-1:0]   run_slot_q;
  logic [BEAT_W-1:0]   run_beat_q;
  logic                queue_valid_q;
  logic [SLOT_W-1:0]   queue_slot_q;
  logic [SECTORS-1:0]  run_pending_q;
  logic                active_valid;
  logic [SLOT_W-1:0]   active_slot;
  logic [BEAT_W-1:0]   active_beat;
  logic [SECTOR_W-1:0] active_sector;
  logic                active_pending;
  logic                request;
  logic                issue;
  logic                last_issue;

  assign command_valid  = dc_valid_q & dc_offered_q;
  assign active_valid   = run_valid_q | command_valid;
  assign active_slot    = run_valid_q ? run_slot_q : dc_slot_q;
  assign active_beat    = run_valid_q ? run_beat_q : '0;
  assign active_sector  = active_beat[BEAT_W-1 -: SECTOR_W];
  assign active_pending = run_valid_q ? run_pending_q[active_sector] : pending[dc_slot_q][0];
  assign request        = active_valid & ~dc_hold_q & ~active_pending;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      drain_claim[s] = request & (active_slot == SLOT_W'(s));
    end
  end

  assign drain_select  = drain_claim & ~write_select;
  assign drain_address = active_beat;
  assign issue         = |drain_select;
  assign last_issue    = issue & (active_beat == '1);

  // ---------------------------------------------------------------------------
  // Unit and queue state
  // ---------------------------------------------------------------------------
  logic                run_valid_next;
  logic [SLOT_W-1:0]   run_slot_next;
  logic [BEAT_W-1:0]   run_beat_next;
  logic                queue_valid_next;
  logic [SLOT_W-1:0]   queue_slot_next;

  always_comb begin
    run_valid_next   = run_valid_q;
    run_slot_next    = run_slot_q;
    run_beat_next    = run_beat_q;
    queue_valid_next = queue_valid_q;
    queue_slot_next  = queue_slot_q;
    if (run_valid_q) begin
      if (command_valid) begin
        queue_valid_next = 1'b1;
        queue_slot_next  = dc_slot_q;
      end
      if (issue) begin
        run_beat_next = run_beat_q + 1'b1;
      end
      if (last_issue) begin
        run_valid_next   = queue_valid_q | command_valid;
        run_slot_next    = queue_valid_q ? queue_slot_q : dc_slot_q;
        queue_valid_next = 1'b0;
      end
    end else if (command_valid) begin
      run_valid_next = 1'b1;
      run_slot_next  = dc_slot_q;
      run_beat_next  = BEAT_W'(issue);
    end
  end

  // A command offered while ready is high lands in the input register a cycle
  // later, so ready counts it before it is seen. It then waits in the queue
  // while a unit runs.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_valid_q   <= 1'b0;
      run_slot_q    <= '0;
      run_beat_q    <= '0;
      queue_valid_q <= 1'b0;
      queue_slot_q  <= '0;
      dc_ready_q    <= 1'b0;
    end else begin
      run_valid_q   <= run_valid_next;
      run_slot_q    <= run_slot_next;
      run_beat_q    <= run_beat_next;
      queue_valid_q <= queue_valid_next;
      queue_slot_q  <= queue_slot_next;
      dc_ready_q    <= ~queue_valid_next & ~(run_valid_next & dc_ready_q & dc_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_pending_q <= '0;
    end else if (!run_valid_q || last_issue) begin
      run_pending_q <= queue_valid_q ? pending[queue_slot_q] : pending[dc_slot_q];
    end else begin
      run_pending_q <= pending[run_slot_q];
    end
  end

  assign dc_ready = dc_ready_q;

  // ---------------------------------------------------------------------------
  // Beat tracking
  // ---------------------------------------------------------------------------
  logic                read_valid_q;
  logic [SLOT_W-1:0]   read_slot_q;
  logic [BEAT_W-1:0]   read_beat_q;
  logic                read_written;
  logic                read_poison;
  logic                data_valid_q;
  logic [GROUPS-1:0][SLOTS-1:0] data_select_q;
  logic [BEAT_W-1:0]   data_beat_q;
  logic                data_written_q;
  logic                data_poison_q;

  assign read_written = written[read_slot_q][read_beat_q[BEAT_W-1 -: SECTOR_W]];
  assign read_poison  = poison[read_slot_q][read_beat_q[BEAT_W-1 -: SECTOR_W]];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q   <= 1'b0;
      read_slot_q    <= '0;
      read_beat_q    <= '0;
      data_valid_q   <= 1'b0;
      data_select_q  <= '0;
      data_beat_q    <= '0;
      data_written_q <= 1'b0;
      data_poison_q  <= 1'b0;
    end else begin
      read_valid_q   <= issue;
      read_slot_q    <= active_slot;
      read_beat_q    <= active_beat;
      data_valid_q   <= read_valid_q;
      data_beat_q    <= read_beat_q;
      data_written_q <= read_written;
      data_poison_q  <= read_poison;
      for (int g = 0; g < GROUPS; g++) begin
        for (int s = 0; s < SLOTS; s++) begin
          data_select_q[g][s] <= read_valid_q & read_written & (read_slot_q == SLOT_W'(s));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot mux
  // ---------------------------------------------------------------------------
  // An unwritten sector selects no slot and leaves as zero data. The select
  // is held in one copy for each group of 32 data bits to limit its fan-out.
  logic [CORE_W-1:0] mux_data;

  always_comb begin
    mux_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        mux_data[g*GROUP_W +: GROUP_W] = mux_data[g*GROUP_W +: GROUP_W] | (read_data[s][g*GROUP_W +: GROUP_W] & {GROUP_W{data_select_q[g][s]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CRC regeneration
  // ---------------------------------------------------------------------------
  logic        data_first;
  logic        data_last;
  logic [31:0] crc_next;
  logic [31:0] crc_state_q;

  assign data_first   = data_beat_q[INDEX_W-1:0] == '0;
  assign data_last    = data_beat_q[INDEX_W-1:0] == '1;

  hwb_bank_crc u_crc (
    .first      (data_first),
    .state      (crc_state_q),
    .data       (mux_data),
    .state_next (crc_next)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic                output_clk;
  logic                do_valid_q;
  logic [CORE_W-1:0]   do_data_q;
  logic [SECTOR_W-1:0] do_sector_q;
  logic                do_sector_end_q;
  logic                do_unit_end_q;
  logic [31:0]         do_crc_q;
  logic                do_poison_q;
  logic                do_written_q;

  hwb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (data_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      do_valid_q <= 1'b0;
    end else begin
      do_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge output_clk) begin
    do_data_q <= mux_data;
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      do_sector_q     <= '0;
      do_sector_end_q <= 1'b0;
      do_unit_end_q   <= 1'b0;
      do_crc_q        <= '0;
      do_poison_q     <= 1'b0;
      do_written_q    <= 1'b0;
      crc_state_q     <= '0;
    end else begin
      do_sector_q     <= data_beat_q[BEAT_W-1 -: SECTOR_W];
      do_sector_end_q <= data_last;
      do_unit_end_q   <= data_beat_q == '1;
      do_crc_q        <= data_last ? crc_next ^ CRC_XOR : '0;
      do_poison_q     <= data_poison_q;
      do_written_q    <= data_written_q;
      crc_state_q     <= crc_next;
    end
  end

  assign do_valid      = do_valid_q;
  assign do_data       = do_data_q;
  assign do_sector     = do_sector_q;
  assign do_sector_end = do_sector_end_q;
  assign do_unit_end   = do_unit_end_q;
  assign do_crc        = do_crc_q;
  assign do_poison     = do_poison_q;
  assign do_written    = do_written_q;

endmodule
