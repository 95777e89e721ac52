// ============================================================================
// hwb_drain_out.sv  Drain request, bank mux, drain buffer and output
// ============================================================================

module hwb_drain_out
  import hwb_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  // Port
  input  logic                            dr_req_valid,
  output logic                            dr_req_ready,
  output logic                            dr_valid,
  input  logic                            dr_ready,
  output logic [CORE_W-1:0]               dr_data,
  output logic [DR_USER_W-1:0]            dr_user,
  output logic                            dr_last,

  // Sequencer
  input  logic                            offer,
  input  logic [2:0]                      offer_units,
  output logic                            taken,
  input  logic                            unit_issue,
  input  logic [BANK_W-1:0]               unit_bank,
  input  logic [ENTRY_W-1:0]              unit_entry,
  input  logic [TAG_W-1:0]                unit_tag,
  input  logic [STREAM_W-1:0]             unit_stream,
  input  logic [1:0]                      unit_index,
  input  logic                            unit_flush,
  input  logic                            unit_last,
  output logic                            issue_any,
  output logic                            issue_same,
  output logic [BANK_W-1:0]               issue_bank,
  output logic                            unit_done,
  output logic [ENTRY_W-1:0]              unit_done_entry,
  output logic                            idle,

  // Banks
  output logic                            dc_hold,
  input  logic [BANKS-1:0]                do_valid,
  input  logic [BANKS-1:0][CORE_W-1:0]    do_data,
  input  logic [BANKS-1:0][SECTOR_W-1:0]  do_sector,
  input  logic [BANKS-1:0]                do_sector_end,
  input  logic [BANKS-1:0]                do_unit_end,
  input  logic [BANKS-1:0][31:0]          do_crc,
  input  logic [BANKS-1:0]                do_poison,
  input  logic [BANKS-1:0]                do_written
);

  // Five beats still reach the buffer after dc_hold is set: three in the
  // bank's read pipeline and the reads the bank issues before its own hold
  // register turns. HOLD_AT leaves room for them, and the five beats stored
  // when the hold is released cover the cycles until new reads arrive, so the
  // output keeps its rate.
  localparam int DEPTH       = 11;
  localparam int HOLD_AT     = 6;
  localparam int HISTORY     = 4;
  localparam int DESCRIPTORS = 4;
  localparam int DESC_W      = $clog2(DESCRIPTORS);
  localparam int PTR_W       = $clog2(DEPTH);
  localparam int XFER_BEATS  = UNITS_PER_PAGE * BEATS_PER_UNIT;
  localparam int REM_W       = $clog2(2 * XFER_BEATS) + 1;

  // ==========================================================================
  // Request register and ready
  // ==========================================================================
  logic             port_beat;
  logic             port_beat_q;
  logic             port_last_q;
  logic [1:0]       transfers;
  logic [REM_W-1:0] remaining;
  logic [REM_W-1:0] left;
  logic             room;
  logic             request;

  // dr_ready arrives late, so the beat counts take it a cycle later and it
  // only picks between the two prepared limits here.
  assign taken     = dr_req_valid & dr_req_ready;
  assign port_beat = dr_valid & dr_ready;
  assign left      = remaining - REM_W'(port_beat_q);
  assign room      = (transfers == 2'd0)
                   | ((transfers == 2'd1) & (port_beat ? (left <= REM_W'(8)) : (left <= REM_W'(7))));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request      <= 1'b0;
      dr_req_ready <= 1'b0;
    end else begin
      request      <= taken;
      dr_req_ready <= offer & room & ~taken & ~request;
    end
  end

  // ==========================================================================
  // Transfers in flight at the port
  // ==========================================================================
  logic [REM_W-1:0] added;

  assign added = request ? REM_W'({offer_units, 8'd0}) : '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      transfers   <= '0;
      remaining   <= '0;
      port_beat_q <= 1'b0;
      port_last_q <= 1'b0;
    end else begin
      port_beat_q <= port_beat;
      port_last_q <= port_beat & dr_last;
      remaining   <= left + added;
      case ({request, port_last_q})
        2'b10:   transfers <= transfers + 1'b1;
        2'b01:   transfers <= transfers - 1'b1;
        default: transfers <= transfers;
      endcase
    end
  end

  // ==========================================================================
  // Unit descriptors
  // ==========================================================================
  // A descriptor is written when its unit is issued to a bank and freed when
  // the unit's last beat loads the output register. The beats in the buffer
  // carry only its index.
  typedef struct packed {
    logic [BANK_W-1:0]   bank;
    logic [ENTRY_W-1:0]  entry;
    logic [TAG_W-1:0]    tag;
    logic [STREAM_W-1:0] stream;
    logic [1:0]          index;
    logic                flush;
    logic                last;
  } descriptor_t;

  descriptor_t [DESCRIPTORS-1:0] descriptor;
  logic [DESC_W-1:0]             desc_write;
  logic [DESC_W-1:0]             desc_arrive;
  logic [DESC_W-1:0]             desc_out;
  logic [DESC_W:0]               desc_used;
  logic [DESC_W:0]               desc_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t                   head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          head_valid;
  logic                          head_end;
  logic                          out_end;
  logic [BANK_W-1:0]             last_bank;

  assign head       = descriptor[desc_arrive];
  assign head_valid = desc_pending != '0;

  // The tag and stream arrive a cycle after the issue, and are written into
  // the same descriptor then.
  logic              fill;
  logic [DESC_W-1:0] fill_index;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill       <= 1'b0;
      fill_index <= '0;
    end else begin
      fill       <= unit_issue;
      fill_index <= desc_write;
    end
  end

  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_descriptor
    logic                desc_clk;
    logic                fill_clk;
    logic [BANK_W-1:0]   bank_q;
    logic [ENTRY_W-1:0]  entry_q;
    logic [1:0]          index_q;
    logic                flush_q;
    logic                last_q;
    logic [TAG_W-1:0]    tag_q;
    logic [STREAM_W-1:0] stream_q;

    hwb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((unit_issue & (desc_write == DESC_W'(d))) | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      if (!core_rst_n) begin
        bank_q  <= '0;
        entry_q <= '0;
        index_q <= '0;
        flush_q <= 1'b0;
        last_q  <= 1'b0;
      end else begin
        bank_q  <= unit_bank;
        entry_q <= unit_entry;
        index_q <= unit_index;
        flush_q <= unit_flush;
        last_q  <= unit_last;
      end
    end

    hwb_clock_gate u_fill_gate (
      .clk         (core_clk),
      .enable      ((fill & (fill_index == DESC_W'(d))) | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (!core_rst_n) begin
        tag_q    <= '0;
        stream_q <= '0;
      end else begin
        tag_q    <= unit_tag;
        stream_q <= unit_stream;
      end
    end

    assign descriptor[d] = '{
      bank:   bank_q,
      entry:  entry_q,
      tag:    tag_q,
      stream: stream_q,
      index:  index_q,
      flush:  flush_q,
      last:   last_q
    };
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_write   <= '0;
      desc_arrive  <= '0;
      desc_out     <= '0;
      desc_used    <= '0;
      desc_pending <= '0;
      last_bank    <= '0;
    end else begin
      if (unit_issue) begin
        desc_write <= desc_write + 1'b1;
        last_bank  <= unit_bank;
      end
      if (head_end) begin
        desc_arrive <= desc_arrive + 1'b1;
      end
      if (out_end) begin
        desc_out <= desc_out + 1'b1;
      end
      case ({unit_issue, out_end})
        2'b10:   desc_used <= desc_used + 1'b1;
        2'b01:   desc_used <= desc_used - 1'b1;
        default: desc_used <= desc_used;
      endcase
      desc_pending <= desc_pending + (DESC_W+1)'(unit_issue) - (DESC_W+1)'(head_end);
    end
  end

  // ==========================================================================
  // Bank mux
  // ==========================================================================
  // The banks' drain outputs are registers, so the 4:1 mux feeds the buffer
  // rows and the output registers directly.
  typedef struct packed {
    logic [DESC_W-1:0]   desc;
    logic [SECTOR_W-1:0] sector;
    logic                sector_end;
    logic                unit_end;
    logic                poison;
    logic                written;
  } side_t;

  localparam int ROW_W = CORE_W + $bits(side_t);

  logic              mux_valid;
  logic [CORE_W-1:0] mux_data;
  side_t             mux_side;
  logic [31:0]       mux_crc;
  logic [BANK_W-1:0] bank;
  logic [BEAT_W:0]   arrived;

  // The bank of the unit at the head is kept in a register of its own, so
  // the wide mux selects from a flop rather than through the descriptors.
  logic [DESC_W-1:0] next_arrive;

  assign next_arrive = desc_arrive + 1'b1;

  logic [BANKS-1:0] bank_select;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank        <= '0;
      bank_select <= BANKS'(1);
    end else if ((head_end && desc_pending == (DESC_W+1)'(1)) || desc_pending == '0) begin
      bank        <= unit_bank;
      bank_select <= BANKS'(1) << unit_bank;
    end else if (head_end) begin
      bank        <= descriptor[next_arrive].bank;
      bank_select <= BANKS'(1) << descriptor[next_arrive].bank;
    end
  end

  always_comb begin
    mux_data = '0;
    mux_crc  = '0;
    for (int b = 0; b < BANKS; b++) begin
      mux_data = mux_data | (do_data[b] & {CORE_W{bank_select[b]}});
      mux_crc  = mux_crc  | (do_crc[b]  & {32{bank_select[b]}});
    end
  end

  assign mux_valid = head_valid & do_valid[bank];
  assign head_end  = mux_valid & do_unit_end[bank];
  assign mux_side  = '{
    desc:       desc_arrive,
    sector:     do_sector[bank],
    sector_end: do_sector_end[bank],
    unit_end:   do_unit_end[bank],
    poison:     do_poison[bank],
    written:    do_written[bank]
  };

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arrived <= '0;
    end else begin
      if (head_end) begin
        arrived <= '0;
      end else if (mux_valid) begin
        arrived <= arrived + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Drain buffer
  // ==========================================================================
  // The buffer rows hold the data and the per-beat flags. A sector's CRC
  // comes with its last beat, and sector ends are 32 beats apart, so one
  // holding register serves the rows. It takes every sector end, stored or
  // not, to keep dr_ready off its enable.
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W:0]    stored;
  logic              empty;
  logic              load;
  logic              store;
  logic              from_store;
  logic [31:0]       crc_hold;

  // dr_ready only picks between the counts prepared for a load of the
  // output registers and for a hold.
  logic [PTR_W:0] stored_load;
  logic [PTR_W:0] stored_hold;

  assign stored_load = (stored == '0) ? stored : (mux_valid ? stored : stored - 1'b1);
  assign stored_hold = mux_valid ? stored + 1'b1 : stored;
  assign empty       = stored == '0;
  assign load       = ~dr_valid | dr_ready;
  assign from_store = load & ~empty;
  assign store      = mux_valid & ~(load & empty);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
      crc_hold  <= '0;
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (from_store) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      stored <= load ? stored_load : stored_hold;
      if (mux_valid && mux_side.sector_end) begin
        crc_hold <= mux_crc;
      end
    end
  end

  logic [DEPTH-1:0][ROW_W-1:0] row;

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic             row_clk;
    logic [ROW_W-1:0] row_q;

    hwb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((store & (write_ptr == PTR_W'(r))) | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!core_rst_n) begin
        row_q <= '0;
      end else begin
        row_q <= {mux_side, mux_data};
      end
    end

    assign row[r] = row_q;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  logic [ROW_W-1:0]     stored_beat;
  logic [CORE_W-1:0]    next_data;
  side_t                next_side;
  logic [31:0]          next_crc;
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t          next_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DR_USER_W-1:0] next_user;

  always_comb begin
    stored_beat = '0;
    for (int r = 0; r < DEPTH; r++) begin
      stored_beat = stored_beat | (row[r] & {ROW_W{read_ptr == PTR_W'(r)}});
    end
  end

  assign {next_side, next_data} = empty ? {mux_side, mux_data} : stored_beat;
  assign next_crc               = empty ? mux_crc : crc_hold;
  assign next_desc              = descriptor[next_side.desc];
  assign out_end                = load & (mux_valid | ~empty) & next_side.unit_end;

  always_comb begin
    next_user                            = '0;
    next_user[DU_TAG_LSB +: TAG_W]       = next_desc.tag;
    next_user[DU_STREAM_LSB +: STREAM_W] = next_desc.stream;
    next_user[DU_SECTOR_LSB +: SECTOR_W] = next_side.sector;
    next_user[DU_UNIT_LSB +: 2]          = next_desc.index;
    next_user[DU_CRC_LSB +: 32]          = next_side.sector_end ? next_crc : '0;
    next_user[DU_POISON_BIT]             = next_side.poison;
    next_user[DU_VALID_BIT]              = next_side.written;
    next_user[DU_FLUSH_BIT]              = next_desc.flush;
    next_user[DU_UNIT_END_BIT]           = next_side.unit_end;
  end

  // dr_ready arrives late, so it only enables the gate of the output group.
  logic out_clk;

  hwb_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  logic [ENTRY_W-1:0] out_entry;

  always_ff @(posedge out_clk) begin
    if (!core_rst_n) begin
      dr_valid  <= 1'b0;
      dr_data   <= '0;
      dr_user   <= '0;
      dr_last   <= 1'b0;
      out_entry <= '0;
    end else begin
      dr_valid  <= mux_valid | ~empty;
      dr_data   <= next_data;
      dr_user   <= next_user;
      dr_last   <= next_side.unit_end & next_desc.last;
      out_entry <= next_desc.entry;
    end
  end

  // A unit counts as drained when its last beat has left the port, so a
  // newer copy of its tag becomes eligible only then.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unit_done       <= 1'b0;
      unit_done_entry <= '0;
    end else begin
      unit_done       <= port_beat & dr_user[DU_UNIT_END_BIT];
      unit_done_entry <= out_entry;
    end
  end

  // ==========================================================================
  // Hold and issue window
  // ==========================================================================
  // A unit for another bank is issued only when the unit ahead of it has at
  // most one read left to issue, so the new bank's first read follows the
  // last read of the other one and the two never meet at the mux. The reads
  // of the unit ahead that are in flight are those of the last four cycles
  // that no hold stopped; its last sector has no pending wait.
  logic [HISTORY-1:0] hold_history;
  logic [2:0]         in_flight;
  logic [BEAT_W:0]    to_arrive;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dc_hold      <= 1'b0;
      hold_history <= '0;
    end else begin
      dc_hold      <= stored >= (PTR_W+1)'(HOLD_AT);
      hold_history <= {hold_history[HISTORY-2:0], dc_hold};
    end
  end

  always_comb begin
    in_flight = '0;
    for (int i = 0; i < HISTORY; i++) begin
      in_flight = in_flight + (hold_history[i] ? 3'd0 : 3'd1);
    end
  end

  assign to_arrive  = (BEAT_W+1)'(BEATS_PER_UNIT) - arrived;
  assign issue_bank = last_bank;
  assign issue_same = desc_used < (DESC_W+1)'(DESCRIPTORS);
  assign issue_any  = issue_same
                    & ((desc_pending == '0)
                       | ((desc_pending == (DESC_W+1)'(1))
                          & (to_arrive <= (BEAT_W+1)'(in_flight) + (dc_hold ? '0 : (BEAT_W+1)'(1)))));

  assign idle = (desc_used == '0) & ~mux_valid & empty & ~dr_valid & (transfers == '0);

endmodule
