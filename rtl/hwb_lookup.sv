// ============================================================================
// hwb_lookup.sv  Read lookup, copy walk and response buffer
// ============================================================================

module hwb_lookup
  import hwb_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  // Port
  input  logic                            rd_req_valid,
  output logic                            rd_req_ready,
  input  logic [TAG_W-1:0]                rd_req_tag,
  input  logic [SECTOR_W-1:0]             rd_req_sector,
  output logic                            rd_rsp_valid,
  input  logic                            rd_rsp_ready,
  output logic                            rd_rsp_hit,
  output logic                            rd_rsp_poison,
  output logic [CORE_W-1:0]               rd_rsp_data,
  output logic                            rd_rsp_last,

  // Table compare port and entry state
  output logic [TAG_W-1:0]                compare_tag,
  input  logic [UNITS-1:0]                compare_newest,
  input  logic [UNITS-1:0][SECTORS-1:0]   entry_mask,
  input  logic [UNITS-1:0]                entry_wait_older,
  input  logic [UNITS-1:0]                entry_drained,
  input  logic [UNITS-1:0][ENTRY_W-1:0]   entry_older,

  // Sector being written
  input  logic                            write_active,
  input  logic [ENTRY_W-1:0]              write_entry,
  input  logic [SECTOR_W-1:0]             write_sector,

  // Entry holds
  output logic                            hold_all,
  output logic                            hold_valid,
  output logic [ENTRY_W-1:0]              hold_entry,
  output logic                            read_busy,
  output logic [SECTOR_W-1:0]             read_sector,

  // Banks
  output logic [BANKS-1:0]                lk_valid,
  input  logic [BANKS-1:0]                lk_ready,
  output logic [SLOT_W-1:0]               lk_slot,
  output logic [SECTOR_W-1:0]             lk_sector,
  output logic                            lk_hold,
  input  logic [BANKS-1:0]                lo_valid,
  input  logic [BANKS-1:0][CORE_W-1:0]    lo_data,
  input  logic [BANKS-1:0]                lo_last,
  input  logic [BANKS-1:0]                lo_poison,
  input  logic [BANKS-1:0]                lo_busy
);

  // lk_hold set in one cycle stops the bank's reads two cycles later, and a
  // read reaches the buffer four cycles after its issue, one of them in the
  // return register. The hold is let go only while the rows and the output
  // register have room for every read that the last six hold decisions
  // allowed, so two rows suffice at the cost of half the beat rate on long
  // responses.
  localparam int DEPTH    = 2;
  localparam int CAPACITY = DEPTH + 1;
  localparam int HISTORY  = 6;
  localparam int BUFFER_W = CORE_W + 3;

  typedef enum logic [2:0] {
    IDLE,
    COMPARE,
    RESOLVE,
    ISSUE,
    READ,
    MISS,
    RESPOND
  } state_t;

  state_t              state;
  state_t              state_next;
  logic [TAG_W-1:0]    tag_q;
  logic [SECTOR_W-1:0] sector_q;
  logic [ENTRY_W-1:0]  current;
  logic                reading;
  logic [ENTRY_W-1:0]  newest;
  logic                accept;
  logic                response_end;
  logic                sector_held;
  logic                has_sector;
  logic [BANK_W-1:0]   bank;

  assign accept       = rd_req_valid & rd_req_ready;
  assign response_end = rd_rsp_valid & rd_rsp_ready & rd_rsp_last;
  assign compare_tag  = tag_q;
  assign bank         = current[ENTRY_W-1 -: BANK_W];
  // The sector is picked out of every mask first, so the walk selects one bit.
  logic [UNITS-1:0] holds_sector;

  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      holds_sector[e] = entry_mask[e][sector_q];
    end
  end

  assign has_sector   = holds_sector[current];
  assign sector_held  = write_active & (write_entry == current) & (write_sector == sector_q);

  // The walk judges every copy by the table as the lookup found it, so that
  // the answer does not depend on how many steps it takes. A copy's drain
  // counts as ended from the first walk step on, which keeps a lookup taken
  // before its last drain beat on that copy. The copy links are kept from
  // the compare, because an empty newest copy can be freed at its packet end
  // in the same edge and would otherwise end the walk with a miss. Drain
  // frees wait for the walk.
  logic             walking;
  logic [UNITS-1:0] walk_drained;
  logic [UNITS-1:0] walk_wait_older;
  logic             copy_drained;
  logic             copy_older;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walking         <= 1'b0;
      walk_drained    <= '0;
      walk_wait_older <= '0;
    end else begin
      walking <= state == RESOLVE;
      if (state == RESOLVE && !walking) begin
        walk_drained <= entry_drained;
      end
      if (state == COMPARE) begin
        walk_wait_older <= entry_wait_older;
      end
    end
  end

  assign copy_drained = walking ? walk_drained[current] : entry_drained[current];
  assign copy_older   = walk_wait_older[current];

  always_comb begin
    newest = '0;
    for (int e = 0; e < UNITS; e++) begin
      newest = newest | (compare_newest[e] ? ENTRY_W'(e) : '0);
    end
  end

  // ==========================================================================
  // Bank return registers
  // ==========================================================================
  // The bank outputs start late and the far banks lie across the die, so
  // each bank's return and busy flag are registered before any use.
  logic [BANKS-1:0]             return_valid;
  logic [BANKS-1:0][CORE_W-1:0] return_data;
  logic [BANKS-1:0]             return_last;
  logic [BANKS-1:0]             return_poison;
  logic [BANKS-1:0]             bank_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_valid  <= '0;
      return_last   <= '0;
      return_poison <= '0;
      bank_busy     <= '0;
    end else begin
      return_valid  <= lo_valid;
      return_last   <= lo_last;
      return_poison <= lo_poison;
      bank_busy     <= lo_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    return_data <= lo_data;
  end

  // ==========================================================================
  // Lookup state machine
  // ==========================================================================
  logic bank_taken;

  assign bank_taken = |(lk_valid & lk_ready);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = COMPARE;
        end
      end

      COMPARE: begin
        state_next = (compare_newest != '0) ? RESOLVE : MISS;
      end

      // Walk from the newest copy to older ones until one holds the sector.
      // A sector whose beats are being written now is waited for. Copies
      // older than a drained one have drained as well.
      RESOLVE: begin
        if (copy_drained) begin
          state_next = MISS;
        end else if (!sector_held) begin
          if (has_sector) begin
            state_next = ISSUE;
          end else if (!copy_older) begin
            state_next = MISS;
          end
        end
      end

      ISSUE: begin
        if (bank_taken) begin
          state_next = READ;
        end
      end

      READ: begin
        if (return_valid[bank] && return_last[bank]) begin
          state_next = RESPOND;
        end
      end

      MISS: begin
        state_next = RESPOND;
      end

      RESPOND: begin
        if (response_end) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state        <= IDLE;
      rd_req_ready <= 1'b0;
      tag_q        <= '0;
      sector_q     <= '0;
      current      <= '0;
      reading      <= 1'b0;
    end else begin
      state        <= state_next;
      rd_req_ready <= ((state == IDLE) & ~accept) | ((state == RESPOND) & response_end);
      if (state == RESOLVE && state_next == ISSUE) begin
        reading <= 1'b1;
      end else if (response_end) begin
        reading <= 1'b0;
      end
      if (accept) begin
        tag_q    <= rd_req_tag;
        sector_q <= rd_req_sector;
      end
      if (state == COMPARE) begin
        current <= newest;
      end else if (state == RESOLVE && !copy_drained && !sector_held && !has_sector
                   && copy_older) begin
        current <= entry_older[current];
      end
    end
  end

  // ==========================================================================
  // Holds on table entries
  // ==========================================================================
  // Frees wait during the walk, and the entry read stays held until its
  // response has left. A merge into the sector waits from the cycle the read
  // is decided until the bank has read it, because a rewrite announced after
  // the read started would tear it. The bank's busy flag arrives a cycle
  // late, and reading covers it from the decision until the response ends.
  assign hold_all    = (state == COMPARE) | (state == RESOLVE);
  assign hold_valid  = reading | bank_busy[bank];
  assign hold_entry  = current;
  assign read_busy   = (state == RESOLVE) | (state == ISSUE) | (state == READ);
  assign read_sector = sector_q;

  // ==========================================================================
  // Bank command
  // ==========================================================================
  // The command leaves from the ISSUE state's registers a cycle after the
  // decision, which keeps the copy walk off the command register.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lk_valid  <= '0;
      lk_slot   <= '0;
      lk_sector <= '0;
    end else begin
      if (bank_taken) begin
        lk_valid <= '0;
      end else if (state == ISSUE) begin
        lk_valid       <= '0;
        lk_valid[bank] <= 1'b1;
      end
      lk_slot   <= current[SLOT_W-1:0];
      lk_sector <= sector_q;
    end
  end

  // ==========================================================================
  // Response buffer
  // ==========================================================================
  logic                   push;
  logic [BUFFER_W-1:0]    push_data;
  logic [BUFFER_W-1:0]    out_beat;
  logic [$clog2(DEPTH):0] stored;

  assign push      = ((state == READ) & return_valid[bank]) | (state == MISS);
  assign push_data = (state == MISS) ? {1'b1, 1'b0, 1'b0, {CORE_W{1'b0}}}
                                     : {return_last[bank], return_poison[bank], 1'b1, return_data[bank]};

  hwb_beat_buffer #(
    .WIDTH (BUFFER_W),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .out_valid (rd_rsp_valid),
    .out_data  (out_beat),
    .out_ready (rd_rsp_ready),
    .count     (stored)
  );

  assign rd_rsp_data   = out_beat[CORE_W-1:0];
  assign rd_rsp_hit    = out_beat[CORE_W];
  assign rd_rsp_poison = out_beat[CORE_W+1];
  assign rd_rsp_last   = out_beat[CORE_W+2];

  logic [HISTORY-2:0] hold_history;
  logic [2:0]         in_flight;
  logic [2:0]         occupied;

  always_comb begin
    in_flight = lk_hold ? 3'd0 : 3'd1;
    for (int i = 0; i < HISTORY - 1; i++) begin
      in_flight = in_flight + (hold_history[i] ? 3'd0 : 3'd1);
    end
  end

  assign occupied = 3'(stored) + (rd_rsp_valid ? 3'd1 : 3'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lk_hold      <= 1'b1;
      hold_history <= '1;
    end else begin
      lk_hold      <= 4'(occupied) + 4'(in_flight) + 4'd1 > 4'(CAPACITY);
      hold_history <= {hold_history[HISTORY-3:0], lk_hold};
    end
  end

endmodule
