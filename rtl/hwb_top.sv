// ============================================================================
// hwb_top.sv  Meltemi-HWB host write buffer top level
// ============================================================================

module hwb_top
  import hwb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   host_clk,
  input  logic                   host_rst_n,
  input  logic                   pf_n,

  // Write stream
  input  logic                   wr_tvalid,
  output logic                   wr_tready,
  input  logic [HOST_W-1:0]      wr_tdata,
  input  logic [USER_W-1:0]      wr_tuser,
  input  logic                   wr_tlast,

  // Read lookup
  input  logic                   rd_req_valid,
  output logic                   rd_req_ready,
  input  logic [TAG_W-1:0]       rd_req_tag,
  input  logic [SECTOR_W-1:0]    rd_req_sector,
  output logic                   rd_rsp_valid,
  input  logic                   rd_rsp_ready,
  output logic                   rd_rsp_hit,
  output logic                   rd_rsp_poison,
  output logic [CORE_W-1:0]      rd_rsp_data,
  output logic                   rd_rsp_last,

  // Drain
  input  logic                   dr_req_valid,
  output logic                   dr_req_ready,
  output logic                   dr_valid,
  input  logic                   dr_ready,
  output logic [CORE_W-1:0]      dr_data,
  output logic [DR_USER_W-1:0]   dr_user,
  output logic                   dr_last,

  // Status
  output logic                   st_ack_valid,
  output logic [ID_W-1:0]        st_ack_id,
  output logic                   st_ack_error,
  output logic                   st_flush_busy,
  output logic                   st_flush_done,
  output logic [ENTRY_W:0]       st_free_units,
  output logic [15:0]            st_crc_errors,
  output logic [15:0]            st_frame_errors,

  // Scan
  input  logic                   scan_en,
  input  logic [CHAINS-1:0]      scan_in,
  output logic [CHAINS-1:0]      scan_out
);

  // ==========================================================================
  // Resets and power fail
  // ==========================================================================
  logic core_reset_n;
  logic core_in_reset;
  logic host_reset_n;
  logic host_ready;
  logic host_in_reset;
  logic pf_level;
  logic pf_seen;

  hwb_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_n       (core_reset_n),
    .in_reset    (core_in_reset)
  );

  hwb_reset_sync u_host_reset (
    .clk         (host_clk),
    .rst_async_n (host_rst_n),
    .rst_n       (host_reset_n),
    .in_reset    (host_in_reset)
  );

  hwb_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_pf (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (~pf_n),
    .q     (pf_level)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pf_seen <= 1'b0;
    end else if (pf_level) begin
      pf_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // Write front end
  // ==========================================================================
  logic                head_valid;
  logic                head_start;
  logic                head_good;
  logic                head_last;
  logic [58:0]         head_command;
  logic [31:0]         head_crc;
  logic                head_full;
  logic                head_write;
  logic                head_config;
  logic                head_fast_start;
  logic                head_fast_data;
  logic [SECTOR_W-1:0] head_sector;
  logic [SECTORS-1:0]  head_rest;
  logic                head_take;
  logic                word_pending;
  logic                word_read;
  logic                word_next;
  logic [HOST_W-1:0]   word_data;
  logic                host_reset_seen;

  hwb_wr_fifo u_wr_fifo (
    .host_clk        (host_clk),
    .host_rst_n      (host_reset_n),
    .host_in_reset   (host_in_reset),
    .wr_tvalid       (wr_tvalid),
    .wr_tready       (host_ready),
    .wr_tdata        (wr_tdata),
    .wr_tuser        (wr_tuser),
    .wr_tlast        (wr_tlast),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_in_reset   (core_in_reset),
    .pf_seen         (pf_seen),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_start      (head_start),
    .head_good       (head_good),
    .head_last       (head_last),
    .head_command    (head_command),
    .head_crc        (head_crc),
    .head_full       (head_full),
    .head_write      (head_write),
    .head_config     (head_config),
    .head_fast_start (head_fast_start),
    .head_fast_data  (head_fast_data),
    .head_sector     (head_sector),
    .head_rest       (head_rest),
    .head_take       (head_take),
    .word_pending    (word_pending),
    .word_read       (word_read),
    .word_next       (word_next),
    .word_data       (word_data),
    .host_reset_seen (host_reset_seen)
  );

  logic                cmd_valid;
  logic                cmd_ready;
  logic                cmd_parity;
  logic [3:0]          cmd_opcode;
  logic [STREAM_W-1:0] cmd_stream;
  logic [TAG_W-1:0]    cmd_tag;
  logic [SECTORS-1:0]  cmd_mask;
  logic [ID_W-1:0]     cmd_id;
  logic [39:0]         cmd_config;
  logic                beat_valid;
  logic                beat_parity;
  logic [CORE_W-1:0]   beat_data;
  logic [SECTOR_W-1:0] beat_sector;
  logic [4:0]          beat_index;
  logic                beat_sector_end;
  logic [31:0]         beat_crc;
  logic                sector_drop;
  logic                pkt_end;
  logic                pkt_parity;
  logic                pkt_error;
  logic                pkt_acked;
  logic [SECTORS-1:0]  pkt_abandon;
  logic [ID_W-1:0]     pkt_id;
  logic                pkt_framing;
  logic [3:0]          pkt_crc_errors;
  logic                gear_idle;

  hwb_gearbox u_gearbox (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_start      (head_start),
    .head_good       (head_good),
    .head_last       (head_last),
    .head_command    (head_command),
    .head_crc        (head_crc),
    .head_full       (head_full),
    .head_write      (head_write),
    .head_config     (head_config),
    .head_fast_start (head_fast_start),
    .head_fast_data  (head_fast_data),
    .head_sector     (head_sector),
    .head_rest       (head_rest),
    .head_take       (head_take),
    .word_pending    (word_pending),
    .word_read       (word_read),
    .word_next       (word_next),
    .word_data       (word_data),
    .host_reset_seen (host_reset_seen),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_parity      (cmd_parity),
    .cmd_opcode      (cmd_opcode),
    .cmd_stream      (cmd_stream),
    .cmd_tag         (cmd_tag),
    .cmd_mask        (cmd_mask),
    .cmd_id          (cmd_id),
    .cmd_config      (cmd_config),
    .beat_valid      (beat_valid),
    .beat_parity     (beat_parity),
    .beat_data       (beat_data),
    .beat_sector     (beat_sector),
    .beat_index      (beat_index),
    .beat_sector_end (beat_sector_end),
    .beat_crc        (beat_crc),
    .sector_drop     (sector_drop),
    .pkt_end         (pkt_end),
    .pkt_parity      (pkt_parity),
    .pkt_error       (pkt_error),
    .pkt_acked       (pkt_acked),
    .pkt_abandon     (pkt_abandon),
    .pkt_id          (pkt_id),
    .pkt_framing     (pkt_framing),
    .pkt_crc_errors  (pkt_crc_errors),
    .pf_seen         (pf_seen),
    .idle            (gear_idle)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  logic                 config_write;
  logic [2*STREAMS-1:0] stream_map;
  logic [15:0]          age_limit;
  logic [7:0]           threshold;
  logic [STREAMS-1:0]   remap;

  hwb_config u_config (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .write      (config_write),
    .value      (cmd_config),
    .stream_map (stream_map),
    .age_limit  (age_limit),
    .threshold  (threshold),
    .remap      (remap)
  );

  // ==========================================================================
  // Hazard table
  // ==========================================================================
  logic [UNITS-1:0]                entry_valid;
  logic [UNITS-1:0]                entry_draining;
  logic [UNITS-1:0]                entry_wip;
  logic [UNITS-1:0]                entry_full_write;
  logic [UNITS-1:0][SECTORS-1:0]   entry_mask;
  logic [UNITS-1:0]                entry_wait_older;
  logic [UNITS-1:0]                entry_drained;
  logic [UNITS-1:0][ENTRY_W-1:0]   entry_older;
  logic [UNITS-1:0][JIDX_W-1:0]    entry_jidx;
  logic [UNITS-1:0][TAG_W-1:0]     entry_tag;
  logic [UNITS-1:0][STREAM_W-1:0]  entry_stream;

  logic                   journal_space;
  logic [JIDX_W-1:0]      journal_tail;
  logic [UNITS-1:0]       lock;
  logic [STREAMS-1:0]     stream_lock;
  logic [UNITS-1:0]       close;
  logic [UNITS-1:0]       mark;
  logic                   alloc_fire;
  logic                   allocated;
  logic [ENTRY_W-1:0]     allocated_entry;
  logic [STREAM_W-1:0]    allocated_stream;
  logic                   yielded;
  logic                   need_slot;
  logic [BANK_W-1:0]      need_bank;
  logic                   freed;
  logic [ENTRY_W-1:0]     freed_entry;
  logic                   unit_done;
  logic [ENTRY_W-1:0]     unit_done_entry;
  logic                   hold_all;
  logic                   hold_valid;
  logic [ENTRY_W-1:0]     hold_entry;
  logic                   read_busy;
  logic [SECTOR_W-1:0]    read_sector;
  logic [TAG_W-1:0]       compare_tag;
  logic [UNITS-1:0]       compare_newest;
  logic                   write_active;
  logic [ENTRY_W-1:0]     write_entry;
  logic [SECTOR_W-1:0]    write_sector;

  logic [BANKS-1:0]       wr_valid;
  logic [SLOT_W-1:0]      wr_slot;
  logic [BEAT_W-1:0]      wr_addr;
  logic [CORE_W-1:0]      wr_data;
  logic                   wr_sector_end;
  logic [31:0]            wr_crc;
  logic [BANKS-1:0]       ct_valid;
  logic [1:0]             ct_op;
  logic [SLOT_W-1:0]      ct_slot;
  logic [SECTORS-1:0]     ct_mask;

  hwb_hazard_table u_table (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_parity       (cmd_parity),
    .cmd_opcode       (cmd_opcode),
    .cmd_stream       (cmd_stream),
    .cmd_tag          (cmd_tag),
    .cmd_mask         (cmd_mask),
    .stream_map       (stream_map),
    .pf_seen          (pf_seen),
    .journal_space    (journal_space),
    .journal_tail     (journal_tail),
    .lock             (lock),
    .stream_lock      (stream_lock),
    .beat_valid       (beat_valid),
    .beat_parity      (beat_parity),
    .beat_data        (beat_data),
    .beat_sector      (beat_sector),
    .beat_index       (beat_index),
    .beat_sector_end  (beat_sector_end),
    .beat_crc         (beat_crc),
    .sector_drop      (sector_drop),
    .pkt_end          (pkt_end),
    .pkt_parity       (pkt_parity),
    .pkt_abandon      (pkt_abandon),
    .config_write     (config_write),
    .allocating       (alloc_fire),
    .allocated        (allocated),
    .allocated_entry  (allocated_entry),
    .allocated_stream (allocated_stream),
    .yielded          (yielded),
    .need_slot        (need_slot),
    .need_bank        (need_bank),
    .freed            (freed),
    .freed_entry      (freed_entry),
    .close            (close),
    .mark             (mark),
    .drain_done       (unit_done),
    .drain_done_entry (unit_done_entry),
    .hold_all         (hold_all),
    .hold_valid       (hold_valid),
    .hold_entry       (hold_entry),
    .read_busy        (read_busy),
    .read_sector      (read_sector),
    .compare_tag      (compare_tag),
    .compare_newest   (compare_newest),
    .write_active     (write_active),
    .write_entry      (write_entry),
    .write_sector     (write_sector),
    .entry_valid      (entry_valid),
    .entry_draining   (entry_draining),
    .entry_wip        (entry_wip),
    .entry_full_write (entry_full_write),
    .entry_mask       (entry_mask),
    .entry_wait_older (entry_wait_older),
    .entry_drained    (entry_drained),
    .entry_older      (entry_older),
    .entry_jidx       (entry_jidx),
    .entry_tag        (entry_tag),
    .entry_stream     (entry_stream),
    .wr_valid         (wr_valid),
    .wr_slot          (wr_slot),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_sector_end    (wr_sector_end),
    .wr_crc           (wr_crc),
    .ct_valid         (ct_valid),
    .ct_op            (ct_op),
    .ct_slot          (ct_slot),
    .ct_mask          (ct_mask)
  );

  // ==========================================================================
  // Journal
  // ==========================================================================
  // Allocation times count units of 256 core cycles and cover the largest
  // age limit with one bit to spare.
  localparam int STAMP_W = 17;

  logic [STAMP_W-1:0] stamp_now;
  logic               stamp_read;
  logic [JIDX_W-1:0]  stamp_index;
  logic               stamp_taken;
  logic               stamp_valid;
  logic [STAMP_W-1:0] stamp;
  logic               head_report;
  logic [ENTRY_W-1:0] head_unit;
  logic               flush_start;
  logic               flush_valid;
  logic [ENTRY_W-1:0] flush_unit;
  logic [JIDX_W-1:0]  flush_index;
  logic               flush_take;
  logic               flush_end;
  hwb_journal #(
    .STAMP_W         (STAMP_W)
  ) u_journal (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .alloc_fire      (alloc_fire),
    .allocated_entry (allocated_entry),
    .tail            (journal_tail),
    .space           (journal_space),
    .threshold       (threshold),
    .stamp_now       (stamp_now),
    .pf_seen         (pf_seen),
    .entry_valid     (entry_valid),
    .entry_draining  (entry_draining),
    .entry_jidx      (entry_jidx),
    .stamp_read      (stamp_read),
    .stamp_index     (stamp_index),
    .stamp_taken     (stamp_taken),
    .stamp_valid     (stamp_valid),
    .stamp           (stamp),
    .head_report     (head_report),
    .head_unit       (head_unit),
    .flush_start     (flush_start),
    .flush_valid     (flush_valid),
    .flush_unit      (flush_unit),
    .flush_index     (flush_index),
    .flush_take      (flush_take),
    .flush_end       (flush_end)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic                          drain_ready;
  logic                          drain_valid;
  logic                          lookup_ready;
  logic                          response_valid;
  logic                          ack_valid;
  logic                          taken;
  logic                          offer;
  logic [2:0]                    offer_units;
  logic                          issue_any;
  logic                          issue_same;
  logic [BANK_W-1:0]             issue_bank;
  logic                          drain_idle;
  logic                          unit_issue;
  logic [BANK_W-1:0]             unit_bank;
  logic [ENTRY_W-1:0]            unit_entry;
  logic [TAG_W-1:0]              unit_tag;
  logic [STREAM_W-1:0]           unit_stream;
  logic [1:0]                    unit_index;
  logic                          unit_flush;
  logic                          unit_last;
  logic [BANKS-1:0]              dc_valid;
  logic [BANKS-1:0]              dc_ready;
  logic [BANKS-1:0][SLOT_W-1:0]  dc_slot;
  logic                          dc_hold;
  logic                          flush_busy;
  logic                          flush_done;

  hwb_sequencer #(
    .STAMP_W          (STAMP_W)
  ) u_sequencer (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .pf_seen          (pf_seen),
    .gear_idle        (gear_idle),
    .age_limit        (age_limit),
    .remap            (remap),
    .entry_valid      (entry_valid),
    .entry_draining   (entry_draining),
    .entry_wip        (entry_wip),
    .entry_full_write (entry_full_write),
    .entry_mask       (entry_mask),
    .entry_wait_older (entry_wait_older),
    .entry_jidx       (entry_jidx),
    .entry_tag        (entry_tag),
    .entry_stream     (entry_stream),
    .allocated        (allocated),
    .allocated_entry  (allocated_entry),
    .allocated_stream (allocated_stream),
    .yielded          (yielded),
    .need_slot        (need_slot),
    .need_bank        (need_bank),
    .freed            (freed),
    .freed_entry      (freed_entry),
    .table_empty      (entry_valid == '0),
    .lock             (lock),
    .stream_lock      (stream_lock),
    .close            (close),
    .mark             (mark),
    .stamp_now        (stamp_now),
    .stamp_read       (stamp_read),
    .stamp_index      (stamp_index),
    .stamp_taken      (stamp_taken),
    .stamp_valid      (stamp_valid),
    .stamp            (stamp),
    .head_report      (head_report),
    .head_unit        (head_unit),
    .flush_start      (flush_start),
    .flush_valid      (flush_valid),
    .flush_unit       (flush_unit),
    .flush_index      (flush_index),
    .flush_take       (flush_take),
    .flush_end        (flush_end),
    .dr_req_ready     (drain_ready),
    .taken            (taken),
    .offer            (offer),
    .offer_units      (offer_units),
    .issue_any        (issue_any),
    .issue_same       (issue_same),
    .issue_bank       (issue_bank),
    .drain_idle       (drain_idle),
    .unit_issue       (unit_issue),
    .unit_bank        (unit_bank),
    .unit_entry       (unit_entry),
    .unit_tag         (unit_tag),
    .unit_stream      (unit_stream),
    .unit_index       (unit_index),
    .unit_flush       (unit_flush),
    .unit_last        (unit_last),
    .dc_valid         (dc_valid),
    .dc_ready         (dc_ready),
    .dc_slot          (dc_slot),
    .flush_busy       (flush_busy),
    .flush_done       (flush_done)
  );

  // ==========================================================================
  // Drain output
  // ==========================================================================
  logic [BANKS-1:0]               do_valid;
  logic [BANKS-1:0][CORE_W-1:0]   do_data;
  logic [BANKS-1:0][SECTOR_W-1:0] do_sector;
  logic [BANKS-1:0]               do_sector_end;
  logic [BANKS-1:0]               do_unit_end;
  logic [BANKS-1:0][31:0]         do_crc;
  logic [BANKS-1:0]               do_poison;
  logic [BANKS-1:0]               do_written;

  hwb_drain_out u_drain_out (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .dr_req_valid    (dr_req_valid),
    .dr_req_ready    (drain_ready),
    .dr_valid        (drain_valid),
    .dr_ready        (dr_ready),
    .dr_data         (dr_data),
    .dr_user         (dr_user),
    .dr_last         (dr_last),
    .offer           (offer),
    .offer_units     (offer_units),
    .taken           (taken),
    .unit_issue      (unit_issue),
    .unit_bank       (unit_bank),
    .unit_entry      (unit_entry),
    .unit_tag        (unit_tag),
    .unit_stream     (unit_stream),
    .unit_index      (unit_index),
    .unit_flush      (unit_flush),
    .unit_last       (unit_last),
    .issue_any       (issue_any),
    .issue_same      (issue_same),
    .issue_bank      (issue_bank),
    .unit_done       (unit_done),
    .unit_done_entry (unit_done_entry),
    .idle            (drain_idle),
    .dc_hold         (dc_hold),
    .do_valid        (do_valid),
    .do_data         (do_data),
    .do_sector       (do_sector),
    .do_sector_end   (do_sector_end),
    .do_unit_end     (do_unit_end),
    .do_crc          (do_crc),
    .do_poison       (do_poison),
    .do_written      (do_written)
  );

  // ==========================================================================
  // Lookup
  // ==========================================================================
  logic [BANKS-1:0]             lk_valid;
  logic [BANKS-1:0]             lk_ready;
  logic [SLOT_W-1:0]            lk_slot;
  logic [SECTOR_W-1:0]          lk_sector;
  logic                         lk_hold;
  logic [BANKS-1:0]             lo_valid;
  logic [BANKS-1:0][CORE_W-1:0] lo_data;
  logic [BANKS-1:0]             lo_last;
  logic [BANKS-1:0]             lo_poison;
  logic [BANKS-1:0]             lo_busy;

  hwb_lookup u_lookup (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (lookup_ready),
    .rd_req_tag       (rd_req_tag),
    .rd_req_sector    (rd_req_sector),
    .rd_rsp_valid     (response_valid),
    .rd_rsp_ready     (rd_rsp_ready),
    .rd_rsp_hit       (rd_rsp_hit),
    .rd_rsp_poison    (rd_rsp_poison),
    .rd_rsp_data      (rd_rsp_data),
    .rd_rsp_last      (rd_rsp_last),
    .compare_tag      (compare_tag),
    .compare_newest   (compare_newest),
    .entry_mask       (entry_mask),
    .entry_wait_older (entry_wait_older),
    .entry_drained    (entry_drained),
    .entry_older      (entry_older),
    .write_active     (write_active),
    .write_entry      (write_entry),
    .write_sector     (write_sector),
    .hold_all         (hold_all),
    .hold_valid       (hold_valid),
    .hold_entry       (hold_entry),
    .read_busy        (read_busy),
    .read_sector      (read_sector),
    .lk_valid         (lk_valid),
    .lk_ready         (lk_ready),
    .lk_slot          (lk_slot),
    .lk_sector        (lk_sector),
    .lk_hold          (lk_hold),
    .lo_valid         (lo_valid),
    .lo_data          (lo_data),
    .lo_last          (lo_last),
    .lo_poison        (lo_poison),
    .lo_busy          (lo_busy)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  hwb_status u_status (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .pkt_end         (pkt_end),
    .pkt_acked       (pkt_acked),
    .pkt_error       (pkt_error),
    .pkt_id          (pkt_id),
    .pkt_framing     (pkt_framing),
    .sector_drop     (sector_drop),
    .unit_allocated  (allocated),
    .unit_freed      (freed),
    .flush_busy      (flush_busy),
    .flush_done      (flush_done),
    .st_ack_valid    (ack_valid),
    .st_ack_id       (st_ack_id),
    .st_ack_error    (st_ack_error),
    .st_flush_busy   (st_flush_busy),
    .st_flush_done   (st_flush_done),
    .st_free_units   (st_free_units),
    .st_crc_errors   (st_crc_errors),
    .st_frame_errors (st_frame_errors)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================
  hwb_bank u_bank_0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .wr_valid      (wr_valid[0]),
    .wr_slot       (wr_slot),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_sector_end (wr_sector_end),
    .wr_crc        (wr_crc),
    .ct_valid      (ct_valid[0]),
    .ct_op         (ct_op),
    .ct_slot       (ct_slot),
    .ct_mask       (ct_mask),
    .dc_valid      (dc_valid[0]),
    .dc_ready      (dc_ready[0]),
    .dc_slot       (dc_slot[0]),
    .dc_hold       (dc_hold),
    .do_valid      (do_valid[0]),
    .do_data       (do_data[0]),
    .do_sector     (do_sector[0]),
    .do_sector_end (do_sector_end[0]),
    .do_unit_end   (do_unit_end[0]),
    .do_crc        (do_crc[0]),
    .do_poison     (do_poison[0]),
    .do_written    (do_written[0]),
    .lk_valid      (lk_valid[0]),
    .lk_ready      (lk_ready[0]),
    .lk_slot       (lk_slot),
    .lk_sector     (lk_sector),
    .lk_hold       (lk_hold),
    .lo_valid      (lo_valid[0]),
    .lo_data       (lo_data[0]),
    .lo_last       (lo_last[0]),
    .lo_poison     (lo_poison[0]),
    .lo_busy       (lo_busy[0])
  );

  hwb_bank u_bank_1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .wr_valid      (wr_valid[1]),
    .wr_slot       (wr_slot),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_sector_end (wr_sector_end),
    .wr_crc        (wr_crc),
    .ct_valid      (ct_valid[1]),
    .ct_op         (ct_op),
    .ct_slot       (ct_slot),
    .ct_mask       (ct_mask),
    .dc_valid      (dc_valid[1]),
    .dc_ready      (dc_ready[1]),
    .dc_slot       (dc_slot[1]),
    .dc_hold       (dc_hold),
    .do_valid      (do_valid[1]),
    .do_data       (do_data[1]),
    .do_sector     (do_sector[1]),
    .do_sector_end (do_sector_end[1]),
    .do_unit_end   (do_unit_end[1]),
    .do_crc        (do_crc[1]),
    .do_poison     (do_poison[1]),
    .do_written    (do_written[1]),
    .lk_valid      (lk_valid[1]),
    .lk_ready      (lk_ready[1]),
    .lk_slot       (lk_slot),
    .lk_sector     (lk_sector),
    .lk_hold       (lk_hold),
    .lo_valid      (lo_valid[1]),
    .lo_data       (lo_data[1]),
    .lo_last       (lo_last[1]),
    .lo_poison     (lo_poison[1]),
    .lo_busy       (lo_busy[1])
  );

  hwb_bank u_bank_2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .wr_valid      (wr_valid[2]),
    .wr_slot       (wr_slot),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_sector_end (wr_sector_end),
    .wr_crc        (wr_crc),
    .ct_valid      (ct_valid[2]),
    .ct_op         (ct_op),
    .ct_slot       (ct_slot),
    .ct_mask       (ct_mask),
    .dc_valid      (dc_valid[2]),
    .dc_ready      (dc_ready[2]),
    .dc_slot       (dc_slot[2]),
    .dc_hold       (dc_hold),
    .do_valid      (do_valid[2]),
    .do_data       (do_data[2]),
    .do_sector     (do_sector[2]),
    .do_sector_end (do_sector_end[2]),
    .do_unit_end   (do_unit_end[2]),
    .do_crc        (do_crc[2]),
    .do_poison     (do_poison[2]),
    .do_written    (do_written[2]),
    .lk_valid      (lk_valid[2]),
    .lk_ready      (lk_ready[2]),
    .lk_slot       (lk_slot),
    .lk_sector     (lk_sector),
    .lk_hold       (lk_hold),
    .lo_valid      (lo_valid[2]),
    .lo_data       (lo_data[2]),
    .lo_last       (lo_last[2]),
    .lo_poison     (lo_poison[2]),
    .lo_busy       (lo_busy[2])
  );

  hwb_bank u_bank_3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .wr_valid      (wr_valid[3]),
    .wr_slot       (wr_slot),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_sector_end (wr_sector_end),
    .wr_crc        (wr_crc),
    .ct_valid      (ct_valid[3]),
    .ct_op         (ct_op),
    .ct_slot       (ct_slot),
    .ct_mask       (ct_mask),
    .dc_valid      (dc_valid[3]),
    .dc_ready      (dc_ready[3]),
    .dc_slot       (dc_slot[3]),
    .dc_hold       (dc_hold),
    .do_valid      (do_valid[3]),
    .do_data       (do_data[3]),
    .do_sector     (do_sector[3]),
    .do_sector_end (do_sector_end[3]),
    .do_unit_end   (do_unit_end[3]),
    .do_crc        (do_crc[3]),
    .do_poison     (do_poison[3]),
    .do_written    (do_written[3]),
    .lk_valid      (lk_valid[3]),
    .lk_ready      (lk_ready[3]),
    .lk_slot       (lk_slot),
    .lk_sector     (lk_sector),
    .lk_hold       (lk_hold),
    .lo_valid      (lo_valid[3]),
    .lo_data       (lo_data[3]),
    .lo_last       (lo_last[3]),
    .lo_poison     (lo_poison[3]),
    .lo_busy       (lo_busy[3])
  );

  // ==========================================================================
  // Port handshakes in reset
  // ==========================================================================
  // The registers behind a port clear one edge after the synchronized reset
  // falls, so the port valid and ready outputs are gated with it to show no
  // transfer in that first cycle.
  assign dr_req_ready = drain_ready    & core_reset_n;
  assign dr_valid     = drain_valid    & core_reset_n;
  assign rd_req_ready = lookup_ready   & core_reset_n;
  assign rd_rsp_valid = response_valid & core_reset_n;
  assign st_ack_valid = ack_valid      & core_reset_n;
  assign wr_tready    = host_ready     & host_reset_n;

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains 16 to 21 are stitched into the netlist after synthesis.
  assign scan_out[CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // ==========================================================================
  // Unused
  // ==========================================================================
  // The command id returns with pkt_id, and CRC errors are counted from the
  // sector_drop pulses.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused = ^{scan_in[CHAINS-1:BANKS*BANK_CHAINS], cmd_id, pkt_crc_errors};

endmodule
