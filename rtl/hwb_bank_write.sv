// ============================================================================
// hwb_bank_write.sv  Bank write path, sector CRC check and flags
// ============================================================================

module hwb_bank_write
  import hwb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             wr_valid,
  input  logic [SLOT_W-1:0]                wr_slot,
  input  logic [BEAT_W-1:0]                wr_addr,
  input  logic [CORE_W-1:0]                wr_data,
  input  logic                             wr_sector_end,
  input  logic [31:0]                      wr_crc,

  input  logic                             ct_valid,
  input  logic [1:0]                       ct_op,
  input  logic [SLOT_W-1:0]                ct_slot,
  input  logic [SECTORS-1:0]               ct_mask,

  output logic [SLOTS-1:0]                 write_select,
  output logic [BEAT_W-1:0]                write_address,
  output logic [CORE_W-1:0]                write_data,

  output logic [SLOTS-1:0][SECTORS-1:0]    pending,
  output logic [SLOTS-1:0][SECTORS-1:0]    written,
  output logic [SLOTS-1:0][SECTORS-1:0]    poison
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                wr_valid_q;
  logic [SLOT_W-1:0]   wr_slot_q;
  logic [BEAT_W-1:0]   wr_addr_q;
  logic [CORE_W-1:0]   wr_data_q;
  logic                wr_sector_end_q;
  logic [31:0]         wr_crc_q;
  logic                ct_valid_q;
  logic [1:0]          ct_op_q;
  logic [SLOT_W-1:0]   ct_slot_q;
  logic [SECTORS-1:0]  ct_mask_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid_q      <= 1'b0;
      wr_slot_q       <= '0;
      wr_addr_q       <= '0;
      wr_sector_end_q <= 1'b0;
      ct_valid_q      <= 1'b0;
      ct_op_q         <= CT_OPEN;
      ct_slot_q       <= '0;
      ct_mask_q       <= '0;
    end else begin
      wr_valid_q      <= wr_valid;
      wr_slot_q       <= wr_slot;
      wr_addr_q       <= wr_addr;
      wr_sector_end_q <= wr_sector_end;
      ct_valid_q      <= ct_valid;
      ct_op_q         <= ct_op;
      ct_slot_q       <= ct_slot;
      ct_mask_q       <= ct_mask;
    end
  end

  always_ff @(posedge clk) begin
    wr_data_q <= wr_data;
    wr_crc_q  <= wr_crc;
  end

  // ---------------------------------------------------------------------------
  // Slot port request
  // ---------------------------------------------------------------------------
  logic [SECTOR_W-1:0] wr_sector;
  logic                wr_first;
  logic                sector_done;

  assign wr_sector     = wr_addr_q[BEAT_W-1 -: SECTOR_W];
  assign wr_first      = wr_addr_q[BEAT_W-SECTOR_W-1:0] == '0;
  assign sector_done   = wr_valid_q & wr_sector_end_q;
  assign write_address = wr_addr_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_select[s] = wr_valid_q & (wr_slot_q == SLOT_W'(s));
    end
  end

  // ---------------------------------------------------------------------------
  // Write data and sector CRC
  // ---------------------------------------------------------------------------
  logic                data_clk;
  logic [CORE_W-1:0]   write_data_q;
  logic [31:0]         check_state_next;
  logic [31:0]         check_state_q;
  logic [31:0]         check_expected_q;
  logic [SLOT_W-1:0]   check_slot_q;
  logic [SECTOR_W-1:0] check_sector_q;
  logic                check_end_q;
  logic                check_mismatch;

  hwb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wr_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  hwb_bank_crc u_check_crc (
    .first      (wr_first),
    .state      (check_state_q),
    .data       (wr_data_q),
    .state_next (check_state_next)
  );

  always_ff @(posedge data_clk) begin
    write_data_q     <= wr_data_q;
    check_state_q    <= check_state_next;
    check_expected_q <= wr_crc_q;
    check_slot_q     <= wr_slot_q;
    check_sector_q   <= wr_sector;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_end_q <= 1'b0;
    end else begin
      check_end_q <= sector_done;
    end
  end

  assign write_data     = write_data_q;
  assign check_mismatch = (check_state_q ^ CRC_XOR) != check_expected_q;

  // ---------------------------------------------------------------------------
  // Sector flags
  // ---------------------------------------------------------------------------
  // A sector end and a control message on one slot in one cycle apply in
  // that order. The poison verdict lands one cycle after the other flags,
  // and a reader samples it no earlier than that.
  logic                            flag_clk;
  logic [SLOTS-1:0][SECTORS-1:0]   pending_q;
  logic [SLOTS-1:0][SECTORS-1:0]   written_q;
  logic [SLOTS-1:0][SECTORS-1:0]   poison_q;
  logic [SLOTS-1:0][SECTORS-1:0]   pending_next;
  logic [SLOTS-1:0][SECTORS-1:0]   written_next;
  logic [SLOTS-1:0][SECTORS-1:0]   poison_next;
  logic [SECTORS-1:0]              end_mask;

  hwb_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (ct_valid_q | sector_done | check_end_q | reset),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_comb begin
    for (int k = 0; k < SECTORS; k++) begin
      end_mask[k] = wr_sector == SECTOR_W'(k);
    end
  end

  always_comb begin
    pending_next = pending_q;
    written_next = written_q;
    poison_next  = poison_q;
    for (int s = 0; s < SLOTS; s++) begin
      if (sector_done && wr_slot_q == SLOT_W'(s)) begin
        pending_next[s] = pending_next[s] & ~end_mask;
        written_next[s] = written_next[s] | end_mask;
      end
      if (check_end_q && check_slot_q == SLOT_W'(s)) begin
        poison_next[s][check_sector_q] = check_mismatch;
      end
      if (ct_valid_q && ct_slot_q == SLOT_W'(s)) begin
        case (ct_op_q)
          CT_OPEN: begin
            pending_next[s] = ct_mask_q;
            written_next[s] = '0;
            poison_next[s]  = '0;
          end
          CT_MERGE: begin
            pending_next[s] = pending_next[s] | ct_mask_q;
          end
          CT_ABANDON: begin
            pending_next[s] = pending_next[s] & ~ct_mask_q;
          end
          CT_FREE: begin
            pending_next[s] = '0;
            written_next[s] = '0;
            poison_next[s]  = '0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge flag_clk) begin
    if (reset) begin
      pending_q <= '0;
      written_q <= '0;
      poison_q  <= '0;
    end else begin
      pending_q <= pending_next;
      written_q <= written_next;
      poison_q  <= poison_next;
    end
  end

  assign pending = pending_q;
  assign written = written_q;
  assign poison  = poison_q;

endmodule
