// ============================================================================
// hwb_hazard_table.sv  Unit table, compare-and-allocate, bank write steering
// ============================================================================

module hwb_hazard_table
  import hwb_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  // Command from the gearbox
  input  logic                            cmd_valid,
  output logic                            cmd_ready,
  input  logic                            cmd_parity,
  input  logic [3:0]                      cmd_opcode,
  input  logic [STREAM_W-1:0]             cmd_stream,
  input  logic [TAG_W-1:0]                cmd_tag,
  input  logic [SECTORS-1:0]              cmd_mask,
  input  logic [2*STREAMS-1:0]            stream_map,
  input  logic                            pf_seen,
  input  logic                            journal_space,
  input  logic [JIDX_W-1:0]               journal_tail,
  input  logic [UNITS-1:0]                lock,
  input  logic [STREAMS-1:0]              stream_lock,

  // Beats and packet ends from the gearbox
  input  logic                            beat_valid,
  input  logic                            beat_parity,
  input  logic [CORE_W-1:0]               beat_data,
  input  logic [SECTOR_W-1:0]             beat_sector,
  input  logic [4:0]                      beat_index,
  input  logic                            beat_sector_end,
  input  logic [31:0]                     beat_crc,
  input  logic                            sector_drop,
  input  logic                            pkt_end,
  input  logic                            pkt_parity,
  input  logic [SECTORS-1:0]              pkt_abandon,

  // Events
  output logic                            config_write,
  output logic                            allocating,
  output logic                            allocated,
  output logic [ENTRY_W-1:0]              allocated_entry,
  output logic [STREAM_W-1:0]             allocated_stream,
  output logic                            yielded,
  output logic                            need_slot,
  output logic [BANK_W-1:0]               need_bank,
  output logic                            freed,
  output logic [ENTRY_W-1:0]              freed_entry,

  // Sequencer
  input  logic [UNITS-1:0]                close,
  input  logic [UNITS-1:0]                mark,
  input  logic                            drain_done,
  input  logic [ENTRY_W-1:0]              drain_done_entry,

  // Lookup
  input  logic                            hold_all,
  input  logic                            hold_valid,
  input  logic [ENTRY_W-1:0]              hold_entry,
  input  logic                            read_busy,
  input  logic [SECTOR_W-1:0]             read_sector,
  input  logic [TAG_W-1:0]                compare_tag,
  output logic [UNITS-1:0]                compare_newest,
  output logic                            write_active,
  output logic [ENTRY_W-1:0]              write_entry,
  output logic [SECTOR_W-1:0]             write_sector,

  // Entry state
  output logic [UNITS-1:0]                entry_valid,
  output logic [UNITS-1:0]                entry_draining,
  output logic [UNITS-1:0]                entry_wip,
  output logic [UNITS-1:0]                entry_full_write,
  output logic [UNITS-1:0][SECTORS-1:0]   entry_mask,
  output logic [UNITS-1:0]                entry_wait_older,
  output logic [UNITS-1:0]                entry_drained,
  output logic [UNITS-1:0][ENTRY_W-1:0]   entry_older,
  output logic [UNITS-1:0][JIDX_W-1:0]    entry_jidx,
  output logic [UNITS-1:0][TAG_W-1:0]     entry_tag,
  output logic [UNITS-1:0][STREAM_W-1:0]  entry_stream,

  // Banks
  output logic [BANKS-1:0]                wr_valid,
  output logic [SLOT_W-1:0]               wr_slot,
  output logic [BEAT_W-1:0]               wr_addr,
  output logic [CORE_W-1:0]               wr_data,
  output logic                            wr_sector_end,
  output logic [31:0]                     wr_crc,
  output logic [BANKS-1:0]                ct_valid,
  output logic [1:0]                      ct_op,
  output logic [SLOT_W-1:0]               ct_slot,
  output logic [SECTORS-1:0]              ct_mask
);

  // ==========================================================================
  // Entry registers
  // ==========================================================================
  logic [UNITS-1:0] valid;
  logic [UNITS-1:0] open;
  logic [UNITS-1:0] draining;
  logic [UNITS-1:0] drained;
  logic [UNITS-1:0] wip;
  logic [UNITS-1:0] full_write;
  logic [UNITS-1:0] has_newer;
  logic [UNITS-1:0] wait_older;

  logic [UNITS-1:0][TAG_W-1:0]    tag;
  logic [UNITS-1:0][STREAM_W-1:0] stream;
  logic [UNITS-1:0][SECTORS-1:0]  mask;
  logic [UNITS-1:0][JIDX_W-1:0]   jidx;
  logic [UNITS-1:0][ENTRY_W-1:0]  older;

  // Two packets can be in flight: the next command is taken while the last
  // sector of the previous one still streams. Each keeps its entry by the
  // packet parity that the gearbox sends with commands, beats and ends.
  logic [1:0]              active;
  logic [1:0]              active_full;
  logic [1:0][ENTRY_W-1:0] packet_entry;
  logic [ENTRY_W-1:0]      beat_entry;
  logic [ENTRY_W-1:0]      end_entry;
  logic                    sector_active;

  assign beat_entry = packet_entry[beat_parity];
  assign end_entry  = packet_entry[pkt_parity];

  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      logic [1:0] claim;
      for (int p = 0; p < 2; p++) begin
        claim[p] = active[p] & (packet_entry[p] == ENTRY_W'(e));
      end
      wip[e]        = |claim;
      full_write[e] = |claim & ((claim & ~active_full) == '0);
    end
  end

  // ==========================================================================
  // Compare and allocate
  // ==========================================================================
  // Kept flat: one equality per entry, the hit OR, and a priority pick of the
  // lowest free slot in the stream's bank. Locks and stalls come from
  // registers and join late.
  logic [UNITS-1:0]   tag_equal;
  logic [UNITS-1:0]   hit;
  logic [UNITS-1:0]   hit_locked;
  logic [UNITS-1:0]   newest_copy;
  logic [UNITS-1:0]   merge_lock;
  logic               any_hit;
  logic               any_locked;
  logic               any_lock;
  logic [BANK_W-1:0]  bank;
  logic [SLOTS-1:0]   bank_free;
  logic [SLOTS-1:0]   pick;
  logic [UNITS-1:0]   alloc_select;
  logic               has_free;
  logic               write_cmd;
  logic               stall;
  logic               merge_fire;
  logic               alloc_fire;
  logic               config_fire;
  logic               join_locked;
  logic [SECTORS-1:0] full_mask;

  assign full_mask = '1;
  assign write_cmd = cmd_opcode == OP_WRITE;
  assign bank      = stream_map[2*cmd_stream +: 2];

  // A merge waits while the entry is still written by the packet before,
  // because the bank's pending bits cannot tell the two writes apart.
  logic [UNITS-1:0] merge_wait;

  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      merge_lock[e] = lock[e] | (read_busy & (hold_entry == ENTRY_W'(e)) & cmd_mask[read_sector]);
      merge_wait[e] = merge_lock[e] | wip[e];
    end
  end

  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      tag_equal[e]   = tag[e] == cmd_tag;
      hit[e]         = valid[e] & open[e] & tag_equal[e];
      hit_locked[e]  = hit[e] & merge_wait[e];
      newest_copy[e] = valid[e] & ~has_newer[e] & tag_equal[e];
    end
  end

  assign any_hit    = |hit;
  assign any_locked = |hit_locked;
  assign any_lock   = |(hit & lock);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      bank_free[s] = ~valid[SLOTS*bank + s];
    end
  end

  always_comb begin
    pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (bank_free[s]) begin
        pick    = '0;
        pick[s] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      alloc_select[e] = (bank == BANK_W'(e / SLOTS)) & pick[e % SLOTS];
    end
  end

  assign has_free    = |bank_free;
  assign join_locked = stream_lock[cmd_stream];

  assign merge_fire  = cmd_valid & ~stall & write_cmd & any_hit & ~any_locked;
  assign alloc_fire  = cmd_valid & ~stall & write_cmd & ~any_hit & has_free & journal_space & ~join_locked;
  assign config_fire = cmd_valid & ~stall & ~write_cmd;
  assign cmd_ready   = merge_fire | alloc_fire | config_fire;

  assign config_write = config_fire;
  assign allocating   = alloc_fire;

  logic [ENTRY_W-1:0] hit_index;
  logic [ENTRY_W-1:0] alloc_index;
  logic [ENTRY_W-1:0] older_index;

  always_comb begin
    hit_index   = '0;
    alloc_index = '0;
    older_index = '0;
    for (int e = 0; e < UNITS; e++) begin
      hit_index   = hit_index   | (hit[e]          ? ENTRY_W'(e) : '0);
      alloc_index = alloc_index | (alloc_select[e] ? ENTRY_W'(e) : '0);
      older_index = older_index | (newest_copy[e]  ? ENTRY_W'(e) : '0);
    end
  end

  // ==========================================================================
  // Packet ends, drops and frees
  // ==========================================================================
  // An empty unit whose page is accepted in this cycle stays until its drain
  // ends, because the transfer already counts it. So does one that the next
  // packet has already merged into.
  logic [SECTORS-1:0] end_bit;
  logic [SECTORS-1:0] drop_bit;
  logic               end_valid;
  logic               end_shared;
  logic               empty_end;
  logic               packet_free;
  logic [UNITS-1:0]   free_ready;
  logic               drain_free;
  logic [ENTRY_W-1:0] drain_free_entry;
  logic               free_now;
  logic [ENTRY_W-1:0] free_entry;

  assign end_bit     = beat_sector_end ? SECTORS'(1) << beat_sector : '0;
  assign drop_bit    = sector_drop     ? SECTORS'(1) << beat_sector : '0;
  assign end_valid   = pkt_end & active[pkt_parity];
  assign end_shared  = active[~pkt_parity] & (packet_entry[~pkt_parity] == end_entry);
  logic [UNITS-1:0] stays;

  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      stays[e] = (mask[e] != '0) | draining[e] | mark[e];
    end
  end

  assign empty_end   = ~stays[end_entry] & ~(beat_valid & beat_sector_end & (beat_entry == end_entry))
                     & ~end_shared;
  assign packet_free = end_valid & empty_end;

  // A drained unit waits for its packet end as well: an early drain can read
  // the last sector before the packet that wrote it has ended.
  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      free_ready[e] = drained[e] & ~wip[e] & ~(hold_valid & (hold_entry == ENTRY_W'(e)));
    end
  end

  always_comb begin
    drain_free_entry = '0;
    for (int e = UNITS - 1; e >= 0; e--) begin
      if (free_ready[e]) begin
        drain_free_entry = ENTRY_W'(e);
      end
    end
  end

  // ==========================================================================
  // Bank messages of packet ends and drops
  // ==========================================================================
  // Abandons and frees collect by packet parity and leave one a cycle ahead
  // of any command, so a slot is never opened before its free.
  logic [1:0]              pend_valid;
  logic [1:0]              pend_free;
  logic [1:0][SECTORS-1:0] pend_mask;
  logic [1:0]              next_valid;
  logic [1:0]              next_free;
  logic [1:0][SECTORS-1:0] next_mask;
  logic                    send_parity;
  logic                    send_packet;

  always_comb begin
    next_valid = pend_valid;
    next_free  = pend_free;
    next_mask  = pend_mask;
    if (sector_drop) begin
      next_valid[beat_parity] = 1'b1;
      next_mask[beat_parity]  = next_mask[beat_parity] | drop_bit;
    end
    if (end_valid && (packet_free || pkt_abandon != '0)) begin
      next_valid[pkt_parity] = 1'b1;
      next_free[pkt_parity]  = next_free[pkt_parity] | packet_free;
      next_mask[pkt_parity]  = next_mask[pkt_parity] | pkt_abandon;
    end
  end

  assign send_packet = |next_valid;
  assign send_parity = ~next_valid[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pend_valid <= '0;
      pend_free  <= '0;
      pend_mask  <= '0;
    end else begin
      pend_valid <= next_valid;
      pend_free  <= next_free;
      pend_mask  <= next_mask;
      if (send_packet) begin
        pend_valid[send_parity] <= 1'b0;
        pend_free[send_parity]  <= 1'b0;
        pend_mask[send_parity]  <= '0;
      end
    end
  end

  assign drain_free = (free_ready != '0) & ~hold_all & ~packet_free & ~send_packet;
  assign stall      = ((free_ready != '0) & ~hold_all) | send_packet | pf_seen;
  assign free_now   = packet_free | drain_free;
  assign free_entry = packet_free ? end_entry : drain_free_entry;

  // ==========================================================================
  // Entry update
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid      <= '0;
      open       <= '0;
      draining   <= '0;
      drained    <= '0;
      has_newer  <= '0;
      wait_older <= '0;
      mask       <= '0;
    end else begin
      for (int e = 0; e < UNITS; e++) begin
        if (free_now && free_entry == ENTRY_W'(e)) begin
          valid[e]      <= 1'b0;
          open[e]       <= 1'b0;
          draining[e]   <= 1'b0;
          drained[e]    <= 1'b0;
          has_newer[e]  <= 1'b0;
          wait_older[e] <= 1'b0;
          mask[e]       <= '0;
        end else begin
          if (alloc_fire && alloc_select[e]) begin
            valid[e]      <= 1'b1;
            open[e]       <= 1'b1;
            draining[e]   <= 1'b0;
            drained[e]    <= 1'b0;
            has_newer[e]  <= 1'b0;
            wait_older[e] <= |newest_copy;
            mask[e]       <= '0;
          end
          if (alloc_fire && newest_copy[e]) begin
            has_newer[e] <= 1'b1;
          end
          if (beat_valid && beat_sector_end && beat_entry == ENTRY_W'(e)) begin
            mask[e] <= mask[e] | end_bit;
          end
          if (close[e] && !draining[e]) begin
            open[e] <= 1'b0;
          end
          if (mark[e]) begin
            open[e]     <= 1'b0;
            draining[e] <= 1'b1;
          end
          if (drain_done && drain_done_entry == ENTRY_W'(e)) begin
            drained[e] <= 1'b1;
          end

          // Copy chain: the entry that loses its older copy no longer waits,
          // and the one that loses its newest copy may take a newer again.
          if (free_now && wait_older[e] && older[e] == free_entry) begin
            wait_older[e] <= 1'b0;
          end
          if (free_now && wait_older[free_entry] && older[free_entry] == ENTRY_W'(e)) begin
            has_newer[e] <= 1'b0;
          end
        end
      end
    end
  end

  // Tag, stream, journal index and older copy are written only at
  // allocation, so they sit behind one gate an entry.
  for (genvar e = 0; e < UNITS; e++) begin : g_tag
    logic                tag_clk;
    logic [TAG_W-1:0]    tag_q;
    logic [STREAM_W-1:0] stream_q;
    logic [JIDX_W-1:0]   jidx_q;
    logic [ENTRY_W-1:0]  older_q;

    hwb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((alloc_fire & alloc_select[e]) | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (!core_rst_n) begin
        tag_q    <= '0;
        stream_q <= '0;
        jidx_q   <= '0;
        older_q  <= '0;
      end else begin
        tag_q    <= cmd_tag;
        stream_q <= cmd_stream;
        jidx_q   <= journal_tail;
        older_q  <= older_index;
      end
    end

    assign tag[e]    = tag_q;
    assign stream[e] = stream_q;
    assign jidx[e]   = jidx_q;
    assign older[e]  = older_q;
  end

  // ==========================================================================
  // Write in progress
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active        <= '0;
      active_full   <= '0;
      packet_entry  <= '0;
      sector_active <= 1'b0;
    end else begin
      if (end_valid) begin
        active[pkt_parity] <= 1'b0;
      end
      if (alloc_fire || merge_fire) begin
        active[cmd_parity]       <= 1'b1;
        active_full[cmd_parity]  <= cmd_mask == full_mask;
        packet_entry[cmd_parity] <= alloc_fire ? alloc_index : hit_index;
      end
      if (beat_valid && beat_sector_end) begin
        sector_active <= 1'b0;
      end else if (beat_valid && beat_index == '0) begin
        sector_active <= 1'b1;
      end
    end
  end

  assign write_active = sector_active | (beat_valid & (beat_index == '0));
  assign write_entry  = beat_entry;
  assign write_sector = beat_sector;

  // ==========================================================================
  // Bank write register
  // ==========================================================================
  logic data_clk;

  hwb_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (beat_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!core_rst_n) begin
      wr_data <= '0;
      wr_crc  <= '0;
    end else begin
      wr_data <= beat_data;
      wr_crc  <= beat_crc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_valid      <= '0;
      wr_slot       <= '0;
      wr_addr       <= '0;
      wr_sector_end <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wr_valid[b] <= beat_valid & (beat_entry[ENTRY_W-1 -: BANK_W] == BANK_W'(b));
      end
      wr_slot       <= beat_entry[SLOT_W-1:0];
      wr_addr       <= {beat_sector, beat_index};
      wr_sector_end <= beat_valid & beat_sector_end;
    end
  end

  // ==========================================================================
  // Bank control message
  // ==========================================================================
  logic [1:0]         message_op;
  logic [SLOT_W-1:0]  message_slot;
  logic [SECTORS-1:0] message_mask;

  always_comb begin
    message_op   = CT_OPEN;
    message_slot = packet_entry[send_parity][SLOT_W-1:0];
    message_mask = cmd_mask;
    if (send_packet) begin
      message_op   = next_free[send_parity] ? CT_FREE : CT_ABANDON;
      message_mask = next_mask[send_parity];
    end else if (alloc_fire) begin
      message_op   = CT_OPEN;
      message_slot = alloc_index[SLOT_W-1:0];
    end else if (merge_fire) begin
      message_op   = CT_MERGE;
      message_slot = hit_index[SLOT_W-1:0];
    end else if (drain_free) begin
      message_op   = CT_FREE;
      message_slot = drain_free_entry[SLOT_W-1:0];
    end
  end

  // The bank of each source is decoded early, so the late fire signals only
  // pick one of them.
  logic [BANKS-1:0] message_bank;
  logic [BANKS-1:0] hit_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hit_bank[b] = |hit[b*SLOTS +: SLOTS];
    end
    if (send_packet) begin
      message_bank = BANKS'(1) << packet_entry[send_parity][ENTRY_W-1 -: BANK_W];
    end else begin
      message_bank = ({BANKS{alloc_fire}} & (BANKS'(1) << bank))
                   | ({BANKS{merge_fire}} & hit_bank)
                   | ({BANKS{drain_free}} & (BANKS'(1) << drain_free_entry[ENTRY_W-1 -: BANK_W]));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ct_valid <= '0;
      ct_op    <= CT_OPEN;
      ct_slot  <= '0;
      ct_mask  <= '0;
    end else begin
      ct_valid <= message_bank;
      ct_op   <= message_op;
      ct_slot <= message_slot;
      ct_mask <= message_mask;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  logic asked;
  logic waiting;

  assign waiting = cmd_valid & write_cmd & ~any_hit & ~has_free & ~pf_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      allocated        <= 1'b0;
      allocated_entry  <= '0;
      allocated_stream <= '0;
      yielded          <= 1'b0;
      need_slot        <= 1'b0;
      need_bank        <= '0;
      asked            <= 1'b0;
      freed            <= 1'b0;
      freed_entry      <= '0;
    end else begin
      allocated        <= alloc_fire;
      allocated_entry  <= alloc_index;
      allocated_stream <= cmd_stream;
      yielded          <= cmd_valid & ~stall & write_cmd & ((any_hit & any_lock) | (~any_hit & join_locked));
      need_slot        <= waiting & ~asked;
      need_bank        <= bank;
      freed            <= free_now;
      freed_entry      <= free_entry;
      if (cmd_ready || !cmd_valid) begin
        asked <= 1'b0;
      end else if (waiting) begin
        asked <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // A unit whose last beat has left the drain port is not seen by lookups:
  // its data is with the fabric, and a new hit would keep it from being freed.
  always_comb begin
    for (int e = 0; e < UNITS; e++) begin
      compare_newest[e] = valid[e] & ~drained[e] & ~has_newer[e] & (tag[e] == compare_tag);
    end
  end

  assign entry_valid      = valid;
  assign entry_draining   = draining;
  assign entry_wip        = wip;
  assign entry_full_write = full_write;
  assign entry_mask       = mask;
  assign entry_wait_older = wait_older;
  assign entry_drained    = drained;
  assign entry_older      = older;
  assign entry_jidx       = jidx;
  assign entry_tag        = tag;
  assign entry_stream     = stream;

endmodule
