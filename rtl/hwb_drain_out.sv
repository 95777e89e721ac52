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
  output logic                            request,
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

  // A bank issues its last reads at most four cycles after dc_hold rises, and
  // those beats reach the buffer five edges later. HOLD_AT leaves room for
  // them, and the beats still stored when the hold is released cover the six
  // cycles until new reads arrive.
  localparam int DEPTH       = 12;
  localparam int HOLD_AT     = 7;
  localparam int LEAD        = 5;
  localparam int HISTORY     = 4;
  localparam int DESCRIPTORS = 4;
  localparam int BUFFER_W    = CORE_W + DR_USER_W + 1;
  localparam int DESC_W      = $clog2(DESCRIPTORS);
  localparam int XFER_BEATS  = UNITS_PER_PAGE * BEATS_PER_UNIT;
  localparam int REM_W       = $clog2(2 * XFER_BEATS) + 1;

  // ==========================================================================
  // Request register and ready
  // ==========================================================================
  logic             port_beat;
  logic [1:0]       transfers;
  logic [REM_W-1:0] remaining;
  logic [REM_W-1:0] remaining_after;
  logic             room;

  assign taken           = dr_req_valid & dr_req_ready;
  assign port_beat       = dr_valid & dr_ready;
  assign remaining_after = remaining - REM_W'(port_beat);
  assign room            = (transfers == 2'd0) | ((transfers == 2'd1) & (remaining_after <= REM_W'(7)));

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
      transfers <= '0;
      remaining <= '0;
    end else begin
      remaining <= remaining_after + added;
      case ({request, port_beat & dr_last})
        2'b10:   transfers <= transfers + 1'b1;
        2'b01:   transfers <= transfers - 1'b1;
        default: transfers <= transfers;
      endcase
    end
  end

  // ==========================================================================
  // Unit descriptors
  // ==========================================================================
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
  logic [DESC_W-1:0]             desc_read;
  logic [DESC_W:0]               desc_count;
  descriptor_t                   head;
  logic                          head_valid;
  logic                          head_end;
  logic [BANK_W-1:0]             last_bank;

  assign head       = descriptor[desc_read];
  assign head_valid = desc_count != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      descriptor <= '0;
      desc_write <= '0;
      desc_read  <= '0;
      desc_count <= '0;
      last_bank  <= '0;
    end else begin
      if (unit_issue) begin
        descriptor[desc_write] <= '{
          bank:   unit_bank,
          entry:  unit_entry,
          tag:    unit_tag,
          stream: unit_stream,
          index:  unit_index,
          flush:  unit_flush,
          last:   unit_last
        };
        desc_write <= desc_write + 1'b1;
        last_bank  <= unit_bank;
      end
      if (head_end) begin
        desc_read <= desc_read + 1'b1;
      end
      case ({unit_issue, head_end})
        2'b10:   desc_count <= desc_count + 1'b1;
        2'b01:   desc_count <= desc_count - 1'b1;
        default: desc_count <= desc_count;
      endcase
    end
  end

  // ==========================================================================
  // Bank mux register
  // ==========================================================================
  logic                    mux_valid;
  logic [BUFFER_W-1:0]     mux_beat;
  logic                    arrive;
  logic [BANK_W-1:0]       bank;
  logic [DR_USER_W-1:0]    user;
  logic [BEAT_W:0]         arrived;

  assign bank     = head.bank;
  assign arrive   = head_valid & do_valid[bank];
  assign head_end = arrive & do_unit_end[bank];

  always_comb begin
    user                                  = '0;
    user[DU_TAG_LSB +: TAG_W]             = head.tag;
    user[DU_STREAM_LSB +: STREAM_W]       = head.stream;
    user[DU_SECTOR_LSB +: SECTOR_W]       = do_sector[bank];
    user[DU_UNIT_LSB +: 2]                = head.index;
    user[DU_CRC_LSB +: 32]                = do_sector_end[bank] ? do_crc[bank] : '0;
    user[DU_POISON_BIT]                   = do_poison[bank];
    user[DU_VALID_BIT]                    = do_written[bank];
    user[DU_FLUSH_BIT]                    = head.flush;
    user[DU_UNIT_END_BIT]                 = do_unit_end[bank];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mux_valid       <= 1'b0;
      mux_beat        <= '0;
      unit_done       <= 1'b0;
      unit_done_entry <= '0;
      arrived         <= '0;
    end else begin
      mux_valid       <= arrive;
      unit_done       <= head_end;
      unit_done_entry <= head.entry;
      if (arrive) begin
        mux_beat <= {head.last & do_unit_end[bank], user, do_data[bank]};
      end
      if (head_end) begin
        arrived <= '0;
      end else if (arrive) begin
        arrived <= arrived + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Drain buffer and output registers
  // ==========================================================================
  logic [$clog2(DEPTH):0] stored;
  logic [BUFFER_W-1:0]    out_beat;

  hwb_beat_buffer #(
    .WIDTH (BUFFER_W),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (mux_valid),
    .push_data (mux_beat),
    .out_valid (dr_valid),
    .out_data  (out_beat),
    .out_ready (dr_ready),
    .count     (stored)
  );

  assign dr_data = out_beat[CORE_W-1:0];
  assign dr_user = out_beat[CORE_W +: DR_USER_W];
  assign dr_last = out_beat[BUFFER_W-1];

  // ==========================================================================
  // Hold and issue window
  // ==========================================================================
  // A unit for another bank is issued only when the unit ahead of it has
  // LEAD beats left to reach the mux and no hold has touched its last reads,
  // so its first beat lands right behind the last beat of the other bank.
  logic [HISTORY-1:0] hold_history;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dc_hold      <= 1'b0;
      hold_history <= '0;
    end else begin
      dc_hold      <= stored >= ($clog2(DEPTH)+1)'(HOLD_AT);
      hold_history <= {hold_history[HISTORY-2:0], dc_hold};
    end
  end

  assign issue_bank = last_bank;
  assign issue_same = desc_count < (DESC_W+1)'(DESCRIPTORS);
  assign issue_any  = (desc_count == '0)
                    | ((desc_count == (DESC_W+1)'(1))
                       & ((BEAT_W+1)'(BEATS_PER_UNIT) - arrived <= (BEAT_W+1)'(LEAD))
                       & ~dc_hold & (hold_history == '0));

  assign idle = (desc_count == '0) & ~mux_valid & (stored == '0) & ~dr_valid & (transfers == '0);

endmodule
