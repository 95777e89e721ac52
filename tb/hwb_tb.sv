// ============================================================================
// hwb_tb.sv  Self-checking testbench of the write buffer top
// ============================================================================

`timescale 1ns/1ps

module hwb_tb;

  import hwb_pkg::*;
  import hwb_ref_model_pkg::*;

  // ==========================================================================
  // Clocks, resets and run settings
  // ==========================================================================

  real    core_period  = 1.111;
  real    host_period  = 2.222;
  real    host_phase   = 0.37;
  string  test_name    = "workload";
  int     seed         = 1;
  longint limit_cycles = 400000;

  logic core_clk     = 1'b0;
  logic host_clk     = 1'b0;
  bit   host_clk_run = 1'b1;
  logic core_rst_n   = 1'b0;
  logic host_rst_n   = 1'b0;
  logic pf_n         = 1'b1;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          wr_tvalid     = 1'b0;
  logic          wr_tready;
  logic [255:0]  wr_tdata      = '0;
  logic [63:0]   wr_tuser      = '0;
  logic          wr_tlast      = 1'b0;

  logic          rd_req_valid  = 1'b0;
  logic          rd_req_ready;
  logic [35:0]   rd_req_tag    = '0;
  logic [2:0]    rd_req_sector = '0;
  logic          rd_rsp_valid;
  logic          rd_rsp_ready  = 1'b0;
  logic          rd_rsp_hit;
  logic          rd_rsp_poison;
  logic [127:0]  rd_rsp_data;
  logic          rd_rsp_last;

  logic          dr_req_valid  = 1'b0;
  logic          dr_req_ready;
  logic          dr_valid;
  logic          dr_ready      = 1'b0;
  logic [127:0]  dr_data;
  logic [79:0]   dr_user;
  logic          dr_last;

  logic          st_ack_valid;
  logic [7:0]    st_ack_id;
  logic          st_ack_error;
  logic          st_flush_busy;
  logic          st_flush_done;
  logic [5:0]    st_free_units;
  logic [15:0]   st_crc_errors;
  logic [15:0]   st_frame_errors;

  logic          scan_en       = 1'b0;
  logic [21:0]   scan_in       = '0;
  logic [21:0]   scan_out;

  hwb_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .pf_n            (pf_n),
    .wr_tvalid       (wr_tvalid),
    .wr_tready       (wr_tready),
    .wr_tdata        (wr_tdata),
    .wr_tuser        (wr_tuser),
    .wr_tlast        (wr_tlast),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_tag      (rd_req_tag),
    .rd_req_sector   (rd_req_sector),
    .rd_rsp_valid    (rd_rsp_valid),
    .rd_rsp_ready    (rd_rsp_ready),
    .rd_rsp_hit      (rd_rsp_hit),
    .rd_rsp_poison   (rd_rsp_poison),
    .rd_rsp_data     (rd_rsp_data),
    .rd_rsp_last     (rd_rsp_last),
    .dr_req_valid    (dr_req_valid),
    .dr_req_ready    (dr_req_ready),
    .dr_valid        (dr_valid),
    .dr_ready        (dr_ready),
    .dr_data         (dr_data),
    .dr_user         (dr_user),
    .dr_last         (dr_last),
    .st_ack_valid    (st_ack_valid),
    .st_ack_id       (st_ack_id),
    .st_ack_error    (st_ack_error),
    .st_flush_busy   (st_flush_busy),
    .st_flush_done   (st_flush_done),
    .st_free_units   (st_free_units),
    .st_crc_errors   (st_crc_errors),
    .st_frame_errors (st_frame_errors),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Shared state
  // ==========================================================================

  localparam int OFF    = 0;
  localparam int ALWAYS = 1;
  localparam int RANDOM = 2;
  localparam int ONCE   = 3;
  localparam int STALLS = 4;

  hwb_model     model;
  hwb_random    stimulus;
  hwb_random    host_random;
  hwb_random    core_random;

  longint       core_cycle            = 0;
  longint       host_cycle            = 0;

  // host driver
  hwb_packet    host_queue [$];
  hwb_packet    host_packet           = null;
  int           host_number           = -1;
  int           host_beat             = 0;
  int           host_stall_percent    = 0;
  int           host_reset_edges      = 0;
  int           host_since_release    = 0;
  int           core_reset_host_edges = 0;
  int           both_low_edges        = 0;
  int           both_release_edges    = 0;
  bit           host_judge            = 1'b0;
  longint       host_reset_fall       = 0;
  bit           host_backpressure     = 1'b0;
  bit           host_abort            = 1'b0;

  // core side
  int           core_reset_edges      = 0;
  int           core_since_release    = 0;
  bit           core_judge            = 1'b0;
  int           reset_losable         = 3;
  longint       core_release_cycle    = 0;

  // clock edge times, for reset phases
  realtime      core_edge_time        = 0;
  realtime      core_edge_period      = 0;
  realtime      host_edge_time        = 0;
  realtime      host_edge_period      = 0;

  // drain fabric
  int           dr_req_mode           = OFF;
  int           dr_req_percent        = 50;
  int           dr_ready_mode         = ALWAYS;
  int           dr_ready_percent      = 80;
  drain_request drain_requests [$];
  drain_request finished_transfers [$];
  bit           finished_tags [logic [35:0]];
  longint       unit_end_cycles [$];
  longint       last_ready_low        = -100;
  longint       beats_sent            = 0;
  bit           stray_drain_seen      = 1'b0;
  bit           stray_lookup_seen     = 1'b0;
  longint       last_transfer_end     = -100;
  longint       offer_rise_cycle      = -1;
  bit           offer_high            = 1'b0;
  int           max_latency           = 0;
  int           latency_samples       = 0;
  bit           drain_hold_seen       = 1'b0;
  logic [127:0] drain_hold_data;
  logic [79:0]  drain_hold_user;
  logic         drain_hold_last;
  logic [35:0]  unit_tag;
  logic [2:0]   unit_stream;
  logic [7:0]   unit_valid;
  int           unit_version [SECTORS];
  bit           sector_valid;
  bit           sector_poison;
  int           sector_version;
  bit           sector_data_bad;
  logic [31:0]  sector_crc_acc;
  bit           sector_marked;
  bit           poison_expected;

  // dr_ready stalls in STALLS mode: a stall begins once the given number of
  // beats of a unit has been sent, and the stalls step through both tables.
  // Between transfers dr_ready toggles at random.
  int           stall_points [8]      = '{255, 254, 252, 249, 247, 0, 1, 3};
  int           stall_lengths [7]     = '{1, 2, 3, 5, 8, 11, 16};
  int           stall_count           = 0;
  int           stall_left            = 0;

  // lookups
  int           lookup_percent        = 0;
  int           lookup_ready_percent  = 100;
  logic [38:0]  lookup_queue [$];
  logic [35:0]  lookup_pool [$];
  logic [55:0]  lookup_results [$];
  bit           lookup_busy           = 1'b0;
  logic [35:0]  lookup_tag;
  logic [2:0]   lookup_sector;
  longint       lookup_request_cycle  = -1;
  int           lookup_beats;
  bit           lookup_hit;
  int           lookup_version;
  bit           lookup_data_bad;
  bit           lookup_torn;
  bit           lookup_marked;
  bit           lookup_poison;
  bit           lookup_poison_bad;
  bit           lookup_poison_seen;
  int           lookup_stall_beats    = -1;
  int           lookup_stall_left     = 0;
  int           lookups_done          = 0;
  longint       lookup_end_cycle      = -1;
  bit           lookup_hold_seen      = 1'b0;
  logic [127:0] lookup_hold_data;
  logic         lookup_hold_last;
  logic         lookup_hold_hit;

  // status
  logic [15:0]  crc_reported          = '1;
  logic [15:0]  frame_reported        = '1;

  // power fail
  bit           pf_active             = 1'b0;
  longint       pf_fall_cycle         = 0;
  int           acks_after_pf         = 0;
  bit           flush_done_seen       = 1'b0;

  // tags
  logic [19:0]  tag_prefix;
  int           tag_count             = 0;

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  task automatic run_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(host_phase);
        forever begin
          #(host_period / 2.0);
          if (host_clk_run || host_clk) begin
            host_clk = ~host_clk;
          end
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Reset inputs
  // ==========================================================================

  // A reset edge may fall in the same time step as a clock edge. The monitors
  // then take the level from before the change, whatever order the processes
  // run in, so that edge never counts as one after the reset edge.
  logic    core_rst_before  = 1'b0;
  logic    host_rst_before  = 1'b0;
  realtime core_rst_changed = -1.0;
  realtime host_rst_changed = -1.0;
  realtime core_rst_rose    = -1000.0;

  // A host reset that begins less than 4 core_clk and 2 host_clk cycles after
  // a core reset ends may still find the core in reset and then empty the
  // FIFO.
  function automatic real near_miss_ns();
    return 4.0 * core_period + 2.0 * host_period;
  endfunction

  task automatic set_core_reset(logic value);
    core_rst_before  = core_rst_n;
    core_rst_changed = $realtime;
    core_rst_n       = value;
    if (value && !core_rst_before) begin
      core_rst_rose = $realtime;
    end
  endtask

  task automatic set_host_reset(logic value);
    host_rst_before  = host_rst_n;
    host_rst_changed = $realtime;
    host_rst_n       = value;
  endtask

  function automatic logic core_reset_level();
    return (core_rst_changed == $realtime) ? core_rst_before : core_rst_n;
  endfunction

  function automatic logic host_reset_level();
    return (host_rst_changed == $realtime) ? host_rst_before : host_rst_n;
  endfunction

  // ==========================================================================
  // Host driver and write-port checks
  // ==========================================================================

  always @(posedge host_clk) begin : host_side
    logic         core_level;
    logic         host_level;
    logic [255:0] data;
    logic [63:0]  user;
    logic         last;
    bit           accepted;
    bit           cut_now;
    bit           present;
    bit           may_start;
    hwb_packet    p;

    host_cycle++;
    host_edge_period      = $realtime - host_edge_time;
    host_edge_time        = $realtime;
    core_level            = core_reset_level();
    host_level            = host_reset_level();
    host_reset_edges      = host_level ? 0 : host_reset_edges + 1;
    host_since_release    = host_level ? host_since_release + 1 : 0;
    core_reset_host_edges = core_level ? 0 : core_reset_host_edges + 1;
    if (host_reset_edges >= 3) begin
      host_judge = 1'b1;
    end
    if (host_reset_edges == 1) begin
      host_reset_fall = host_cycle - 1;
    end

    // A reset of both domains lasts 8 host edges or more and ends at the
    // first edge at which either input is high.
    if (!host_level && !core_level) begin
      both_low_edges     = both_low_edges + 1;
      both_release_edges = 0;
    end else if (both_low_edges >= 8 && both_release_edges < 12) begin
      both_release_edges++;
    end else begin
      both_low_edges     = 0;
      both_release_edges = 0;
    end

    // Reset rules
    // The host logic is in reset from the second edge after host_rst_n falls,
    // so wr_tready is low from the third. It sees a core reset at the sixth
    // edge after core_rst_n falls at the latest, and so is low from the seventh.
    if (host_judge && wr_tready === 1'b1) begin
      if (host_reset_edges >= 3) begin
        report_error($sformatf("wr_tready high at host edge %0d of the host reset", host_reset_edges));
      end else if (host_since_release == 1) begin
        report_error("wr_tready high at the first host edge after the host reset");
      end else if (both_release_edges >= 1) begin
        report_error($sformatf("wr_tready high at host edge %0d after a reset of both domains", both_release_edges));
      end else if (core_reset_host_edges >= 7) begin
        report_error($sformatf("wr_tready high at host edge %0d of the core reset", core_reset_host_edges));
      end
    end
    if (host_judge && host_level && host_since_release > 1 && $isunknown(wr_tready)) begin
      report_error("wr_tready unknown");
    end
    if (wr_tvalid && wr_tready === 1'b0 && host_level && core_level) begin
      host_backpressure = 1'b1;
    end

    // Handshake
    accepted = host_judge && wr_tvalid && (wr_tready === 1'b1);
    if (accepted && host_number >= 0) begin
      p = host_packet;
      if (host_beat == 0) begin
        model.packet_started(p, core_cycle);
        // The core may or may not take a packet that starts while it is in reset.
        if (core_reset_host_edges != 0) begin
          p.droppable = 1'b1;
        end
      end
      if (p.opcode == OP_WRITE && host_beat < p.expected_beats && (host_beat % HOST_BEATS) == HOST_BEATS - 1) begin
        model.sector_sent(p, p.sector_of(host_beat / HOST_BEATS), host_cycle, core_cycle);
      end
      if (host_beat == p.beats - 1) begin
        model.packet_sent(p, core_cycle);
        // A reset of both domains empties the design, so a packet that ends
        // in it is cut by the core reset even when its last beat was taken.
        if (!host_level && !core_level) begin
          model.cut_by_core_reset(p);
        end else if (!host_level) begin
          model.sent_in_reset_window(p, host_reset_fall);
        end
        host_packet = null;
        host_number = -1;
      end else begin
        host_beat++;
      end
    end

    // Near-miss reset pair
    if (host_reset_edges == 1 && (!core_level || host_rst_changed - core_rst_rose < near_miss_ns())) begin
      model.fifo_reset();
    end

    // The host keeps streaming until its logic enters reset, and the packet
    // in flight is then cut. A core reset cuts it at once, and also a packet
    // begun while the core reset is low. The next accepted beat starts a
    // packet.
    cut_now = 1'b0;
    if (host_number >= 0 && host_beat > 0) begin
      if (!host_level && !core_level) begin
        model.cut_by_core_reset(host_packet);
        host_packet = null;
        host_number = -1;
        cut_now     = 1'b1;
      end else if (host_reset_edges >= 2) begin
        model.cut_by_host_reset(host_packet, host_reset_fall);
        host_packet = null;
        host_number = -1;
        cut_now     = 1'b1;
      end else if (core_reset_host_edges >= 1) begin
        model.cut_by_core_reset(host_packet);
        host_packet = null;
        host_number = -1;
        cut_now     = 1'b1;
      end
    end

    // The bench abandons the host side before a reset of both domains.
    if (host_abort) begin
      if (host_number >= 0 && host_beat > 0) begin
        model.cut_by_core_reset(host_packet);
      end
      host_packet = null;
      host_number = -1;
      host_queue.delete();
      host_abort  = 1'b0;
      cut_now     = 1'b1;
    end

    // Next beat
    if (accepted || !wr_tvalid || cut_now) begin
      present = 1'b0;
      may_start = (host_number < 0) && (core_reset_host_edges == 0) && (host_queue.size() > 0);
      if (may_start) begin
        host_packet = host_queue.pop_front();
        host_number = host_packet.number;
        host_beat   = 0;
      end
      if (host_number >= 0) begin
        if (host_beat == host_packet.pause_beat && host_packet.pause_cycles > 0) begin
          host_packet.pause_cycles--;
          if (host_packet.pause_cycles == 0 && host_packet.sector_gap > 0) begin
            host_packet.pause_beat   += HOST_BEATS;
            host_packet.pause_cycles  = host_packet.sector_gap;
          end
        end else if (host_stall_percent == 0 || !host_random.chance(host_stall_percent)) begin
          present = 1'b1;
        end
      end
      if (present) begin
        host_packet.host_beat(host_beat, data, user, last);
        wr_tdata <= data;
        wr_tuser <= user;
        wr_tlast <= last;
      end
      wr_tvalid <= present;
    end
  end

  // ==========================================================================
  // Core-side monitors and drivers
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Drain beat
  // --------------------------------------------------------------------------

  task automatic drain_beat();
    drain_request t;
    int           b;
    int           unit;
    int           offset;
    int           sector;
    int           sub;
    int           latency;
    logic [127:0] expected;

    t      = drain_requests[0];
    b      = t.beats;
    unit   = b / BEATS_PER_UNIT;
    offset = b % BEATS_PER_UNIT;
    sector = offset / BEATS_PER_SECTOR;
    sub    = offset % BEATS_PER_SECTOR;

    // First beat
    if (b == 0) begin
      t.first_cycle = core_cycle;
      t.flush       = dr_user[DU_FLUSH_BIT];
      latency       = int'(core_cycle - t.accept_cycle);
      if (!t.latency_exempt) begin
        latency_samples++;
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > 8 && !t.late_reported) begin
          report_error($sformatf("drain latency %0d cycles from acceptance to first beat", latency));
        end
      end
      if (pf_active && t.accept_cycle < pf_fall_cycle && t.flush) begin
        report_error("transfer accepted before the power fail is marked flush");
      end
      if (pf_active && t.accept_cycle >= pf_fall_cycle + 8 && !t.flush) begin
        report_error("transfer accepted after the power fail is not marked flush");
      end
      if (!pf_active && t.flush) begin
        report_error("flush transfer without a power fail");
      end
    end

    // Sideband framing
    if (dr_user[DU_FLUSH_BIT] !== t.flush) begin
      report_error("flush bit changes inside a transfer");
    end
    if (dr_user[DU_UNIT_LSB +: 2] !== 2'(unit)) begin
      report_error($sformatf("unit field %0d on beat %0d, expected %0d", dr_user[DU_UNIT_LSB +: 2], b, unit));
    end
    if (dr_user[DU_SECTOR_LSB +: 3] !== 3'(sector)) begin
      report_error($sformatf("sector field %0d on beat %0d, expected %0d", dr_user[DU_SECTOR_LSB +: 3], b, sector));
    end
    if (dr_user[DU_UNIT_END_BIT] !== (offset == BEATS_PER_UNIT - 1)) begin
      report_error($sformatf("unit_end %0d on beat %0d", dr_user[DU_UNIT_END_BIT], b));
    end
    if (dr_last && offset != BEATS_PER_UNIT - 1) begin
      report_error($sformatf("dr_last on beat %0d, inside a unit", b));
    end
    if (offset == BEATS_PER_UNIT - 1 && !dr_last && (unit == UNITS_PER_PAGE - 1 || t.flush)) begin
      report_error($sformatf("no dr_last after unit %0d of a %s transfer", unit, t.flush ? "flush" : "page"));
    end

    // Unit identity
    if (offset == 0) begin
      unit_tag    = dr_user[DU_TAG_LSB +: TAG_W];
      unit_stream = dr_user[DU_STREAM_LSB +: 3];
      unit_valid  = '0;
      model.drain_started(unit_tag, core_cycle, t.accept_cycle);
      if (unit == 0) begin
        t.first_stream = unit_stream;
      end else if (unit_stream != t.first_stream) begin
        report_error($sformatf("page holds units of streams %0d and %0d", t.first_stream, unit_stream));
      end
    end else if (dr_user[DU_TAG_LSB +: TAG_W] !== unit_tag || dr_user[DU_STREAM_LSB +: 3] !== unit_stream) begin
      report_error($sformatf("tag or stream changes inside a unit at beat %0d", b));
    end

    // Sector state
    if (sub == 0) begin
      sector_valid    = dr_user[DU_VALID_BIT];
      sector_poison   = dr_user[DU_POISON_BIT];
      sector_version  = sector_valid ? beat_version(dr_data, unit_tag, 3'(sector), 0) : 0;
      sector_data_bad = 1'b0;
      sector_crc_acc  = CRC_INIT;
    end else if (dr_user[DU_VALID_BIT] !== sector_valid || dr_user[DU_POISON_BIT] !== sector_poison) begin
      report_error($sformatf("sector_valid or poison changes inside a sector at beat %0d", b));
    end

    // Poison
    if (sub == 0) begin
      sector_marked   = sector_valid && model.marked_version(unit_tag, 3'(sector), sector_version);
      poison_expected = sector_valid && model.poisoned(unit_tag, 3'(sector), sector_version);
      if (sector_poison !== poison_expected) begin
        report_error($sformatf("drained tag %09h sector %0d version %0d: poison %0d, expected %0d", unit_tag, sector,
                               sector_version, sector_poison, poison_expected));
      end
    end

    // Data
    expected = sector_valid ? data_beat(unit_tag, 3'(sector), sector_version, sub, sector_marked, 1) : '0;
    if (dr_data !== expected && !sector_data_bad) begin
      sector_data_bad = 1'b1;
      report_error($sformatf("drained tag %09h sector %0d beat %0d: data %032h, expected %032h",
                             unit_tag, sector, sub, dr_data, expected));
    end
    sector_crc_acc = crc_beat(sector_crc_acc, dr_data);
    if (sub == BEATS_PER_SECTOR - 1) begin
      if (dr_user[DU_CRC_LSB +: 32] !== (sector_crc_acc ^ CRC_XOR)) begin
        report_error($sformatf("drained tag %09h sector %0d: crc field %08h, data gives %08h",
                               unit_tag, sector, dr_user[DU_CRC_LSB +: 32], sector_crc_acc ^ CRC_XOR));
      end
      unit_valid[sector]   = sector_valid;
      unit_version[sector] = sector_version;
      t.sector_ends.push_back(core_cycle);
    end else if (dr_user[DU_CRC_LSB +: 32] !== 32'h0) begin
      report_error($sformatf("crc field not zero on beat %0d of a sector", sub));
    end

    // Unit and transfer end
    if (offset == BEATS_PER_UNIT - 1) begin
      model.drained_unit(unit_tag, unit_stream, unit_valid, unit_version, t.accept_cycle, core_cycle);
      unit_end_cycles.push_back(core_cycle);
      t.unit_tags.push_back(unit_tag);
      t.unit_valids.push_back(unit_valid);
    end
    t.beats++;
    beats_sent++;
    if (dr_last) begin
      if (t.ready_seen && t.beats - t.beats_at_ready > 7) begin
        report_error($sformatf("dr_req_ready was high with %0d beats of the transfer still to send",
                               t.beats - t.beats_at_ready));
      end
      void'(drain_requests.pop_front());
      finished_transfers.push_back(t);
      foreach (t.unit_tags[i]) begin
        finished_tags[t.unit_tags[i]] = 1'b1;
      end
      last_transfer_end = core_cycle;
      t.end_cycle       = core_cycle;
    end
  endtask

  // --------------------------------------------------------------------------
  // Lookup beat
  // --------------------------------------------------------------------------

  task automatic lookup_beat();
    logic [127:0] expected;
    int           version;
    int           k;

    k = lookup_beats;
    if (k == 0) begin
      lookup_hit         = rd_rsp_hit;
      lookup_version     = rd_rsp_hit ? beat_version(rd_rsp_data, lookup_tag, lookup_sector, 0) : 0;
      lookup_marked      = lookup_hit && model.marked_version(lookup_tag, lookup_sector, lookup_version);
      lookup_poison      = lookup_hit && model.poisoned(lookup_tag, lookup_sector, lookup_version);
      lookup_data_bad    = 1'b0;
      lookup_torn        = 1'b0;
      lookup_poison_bad  = 1'b0;
      lookup_poison_seen = 1'b0;
    end else if (rd_rsp_hit !== lookup_hit) begin
      report_error("rd_rsp_hit changes inside a response");
    end
    if (rd_rsp_poison !== lookup_poison && !lookup_poison_bad) begin
      lookup_poison_bad = 1'b1;
      report_error($sformatf("lookup tag %09h sector %0d version %0d beat %0d: poison %0d, expected %0d", lookup_tag,
                             lookup_sector, lookup_version, k, rd_rsp_poison, lookup_poison));
    end
    // Every beat of a hit must come from the version of beat 0. A beat that
    // decodes to another version of the same sector is a torn response.
    if (lookup_hit) begin
      version  = beat_version(rd_rsp_data, lookup_tag, lookup_sector, k);
      expected = data_beat(lookup_tag, lookup_sector, version, k, (version == lookup_version) ? lookup_marked :
                           model.marked_version(lookup_tag, lookup_sector, version), 1);
      if (rd_rsp_data !== expected) begin
        if (!lookup_data_bad) begin
          lookup_data_bad = 1'b1;
          report_error($sformatf("lookup tag %09h sector %0d beat %0d: data %032h is no version of the sector",
                                 lookup_tag, lookup_sector, k, rd_rsp_data));
        end
      end else if (version != lookup_version && !lookup_torn) begin
        lookup_torn = 1'b1;
        report_error($sformatf("lookup tag %09h sector %0d accepted at cycle %0d: %s %0d, %s %0d (torn sector)",
                               lookup_tag, lookup_sector, lookup_request_cycle,
                               $sformatf("beats 0 to %0d hold version", k - 1), lookup_version,
                               $sformatf("beat %0d holds version", k), version));
      end
      if (rd_rsp_last !== (k == BEATS_PER_SECTOR - 1)) begin
        report_error($sformatf("rd_rsp_last %0d on beat %0d of a hit", rd_rsp_last, k));
      end
    end else if (rd_rsp_data !== '0 || rd_rsp_last !== 1'b1) begin
      report_error("miss response is not one zero beat with rd_rsp_last");
    end
    lookup_poison_seen |= (rd_rsp_poison === 1'b1);
    lookup_beats++;
    if (rd_rsp_last) begin
      model.lookup_result(lookup_tag, lookup_sector, lookup_request_cycle, core_cycle, lookup_hit, lookup_version);
      lookup_results.push_back({lookup_hit, 16'(lookup_version), lookup_sector, lookup_tag});
      lookup_busy      = 1'b0;
      lookup_end_cycle = core_cycle;
      lookups_done++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset of the bench state
  // --------------------------------------------------------------------------

  task automatic core_reset_seen(logic host_level);
    model.core_reset(core_cycle, host_level ? reset_losable : -1);
    drain_requests.delete();
    lookup_busy      = 1'b0;
    drain_hold_seen  = 1'b0;
    lookup_hold_seen = 1'b0;
    pf_active        = 1'b0;
    flush_done_seen  = 1'b0;
    acks_after_pf    = 0;
  endtask

  // --------------------------------------------------------------------------
  // Core clock edge
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin : core_side
    logic         core_level;
    logic         host_level;
    bit           live;
    bit           in_reset;
    bit           busy_before;
    drain_request t;
    logic [38:0]  pick;

    core_cycle++;
    now_cycle          = core_cycle;
    core_edge_period   = $realtime - core_edge_time;
    core_edge_time     = $realtime;
    core_level         = core_reset_level();
    host_level         = host_reset_level();
    core_reset_edges   = core_level ? 0 : core_reset_edges + 1;
    core_since_release = core_level ? core_since_release + 1 : 0;
    if (core_reset_edges >= 3) begin
      core_judge = 1'b1;
    end
    // The logic enters reset at the second edge after the reset input falls,
    // so the ports show it from the third edge until the first edge after
    // the release. Transfers at the first two edges are real.
    in_reset = core_reset_edges >= 3 || core_since_release == 1;
    live     = core_judge && core_reset_edges <= 2;

    if (core_judge && !core_level && !host_level) begin
      model.fifo_reset();
    end
    if (core_since_release == 1) begin
      core_release_cycle = core_cycle;
    end

    // ------------------------------------------------------------------------
    // Reset rules
    // ------------------------------------------------------------------------
    if (core_judge && in_reset) begin
      if (rd_req_ready !== 1'b0) begin
        report_error("rd_req_ready not low while the core is in reset");
      end
      if (dr_req_ready !== 1'b0) begin
        report_error("dr_req_ready not low while the core is in reset");
      end
      if (dr_valid !== 1'b0 || rd_rsp_valid !== 1'b0 || st_ack_valid !== 1'b0) begin
        report_error("dr_valid, rd_rsp_valid or st_ack_valid not low in core reset");
      end
    end
    // Registers clear one edge after the logic enters reset.
    if (core_judge && core_reset_edges >= 4) begin
      if (st_free_units !== 6'd32 || st_crc_errors !== 16'd0 || st_frame_errors !== 16'd0 ||
          st_flush_busy !== 1'b0 || st_flush_done !== 1'b0) begin
        report_error("status outputs not at their reset values in core reset");
      end
    end
    if (core_judge && !in_reset && core_since_release > 2) begin
      if ($isunknown({rd_req_ready, dr_req_ready, dr_valid, rd_rsp_valid, st_ack_valid, st_flush_busy,
                      st_flush_done, st_free_units})) begin
        report_error("control output unknown");
      end
    end

    // ------------------------------------------------------------------------
    // Acknowledgements and status
    // ------------------------------------------------------------------------
    if (live && st_ack_valid === 1'b1) begin
      model.ack(st_ack_id, st_ack_error, core_cycle);
      if (pf_active && core_cycle > pf_fall_cycle + 3) begin
        acks_after_pf++;
        if (acks_after_pf > 2 || core_cycle > pf_fall_cycle + 72) begin
          report_error($sformatf("acknowledgement id %0d after the power fail", st_ack_id));
        end
      end
    end
    if (live && core_reset_edges == 0) begin
      if (st_free_units > 6'd32) begin
        report_error($sformatf("st_free_units %0d", st_free_units));
      end
      // Each wrong counter value is reported once.
      if ((st_crc_errors < model.crc_acked || st_crc_errors > model.crc_possible) &&
          st_crc_errors != crc_reported) begin
        crc_reported = st_crc_errors;
        report_error($sformatf("st_crc_errors %0d outside %0d to %0d", st_crc_errors, model.crc_acked,
                               model.crc_possible));
      end
      if ((st_frame_errors < model.frame_acked || st_frame_errors > model.frame_possible) &&
          st_frame_errors != frame_reported) begin
        frame_reported = st_frame_errors;
        report_error($sformatf("st_frame_errors %0d outside %0d to %0d", st_frame_errors, model.frame_acked,
                               model.frame_possible));
      end
      if (st_flush_busy && st_flush_done) begin
        report_error("st_flush_busy and st_flush_done both high");
      end
      if (!pf_active && (st_flush_busy || st_flush_done) && core_since_release > 3) begin
        report_error("flush status high without a power fail");
      end
      if (pf_active) begin
        if (core_cycle >= pf_fall_cycle + 6 && !st_flush_busy && !st_flush_done) begin
          report_error("st_flush_busy low during the flush");
        end
        if (st_flush_done && !flush_done_seen) begin
          flush_done_seen = 1'b1;
          if (st_free_units != 6'd32) begin
            report_error($sformatf("st_flush_done with %0d free units", st_free_units));
          end
          if (drain_requests.size() != 0) begin
            report_error("st_flush_done while a transfer is running");
          end
        end
        if (flush_done_seen && !st_flush_done) begin
          report_error("st_flush_done fell before core reset");
        end
      end
    end

    // ------------------------------------------------------------------------
    // Drain port
    // ------------------------------------------------------------------------
    if (live) begin
      if (drain_hold_seen && core_level && (dr_valid !== 1'b1 || dr_data !== drain_hold_data ||
                                            dr_user !== drain_hold_user || dr_last !== drain_hold_last)) begin
        report_error("dr_valid or its payload changed before dr_ready");
      end
      if (!dr_ready) begin
        last_ready_low = core_cycle;
        foreach (drain_requests[i]) begin
          if (drain_requests[i].beats == 0) begin
            drain_requests[i].latency_exempt = 1'b1;
          end
        end
      end
      // A beat outside every accepted transfer is an error whether or not
      // the fabric takes it.
      if (dr_valid === 1'b1 && drain_requests.size() == 0 && core_level) begin
        if (!stray_drain_seen) begin
          report_error($sformatf("dr_valid high with no transfer accepted (dr_ready %0d, user %020h)", dr_ready,
                                 dr_user));
        end
        stray_drain_seen = 1'b1;
      end else begin
        stray_drain_seen = 1'b0;
      end
      if (dr_valid === 1'b1 && dr_ready && drain_requests.size() > 0) begin
        drain_beat();
        if (dr_ready_mode == STALLS && stall_left == 0 &&
            beats_sent % BEATS_PER_UNIT == stall_points[stall_count % 8]) begin
          stall_left = stall_lengths[stall_count % 7];
          stall_count++;
        end
      end else if (dr_valid !== 1'b1 && drain_requests.size() > 0 && core_level) begin
        t = drain_requests[0];
        if (t.beats > 0 && core_cycle - last_ready_low > 8 &&
            (t.flush || t.beats / BEATS_PER_UNIT != UNITS_PER_PAGE - 1)) begin
          report_error($sformatf("dr_valid low inside a transfer at beat %0d", t.beats));
        end
        if (t.beats == 0 && t.after_running && !t.latency_exempt && last_transfer_end == core_cycle - 1 &&
            last_transfer_end - t.accept_cycle >= 6 && core_cycle - last_ready_low > 8) begin
          report_error($sformatf("idle cycle between two transfers (accepted at cycle %0d, dr_ready last low at %0d)",
                                 t.accept_cycle, last_ready_low));
        end
      end
      // A request with no transfer ahead must show its first beat by cycle 8.
      if (drain_requests.size() > 0 && core_level) begin
        t = drain_requests[0];
        if (t.beats == 0 && !t.latency_exempt && !t.late_reported && core_cycle - t.accept_cycle > 8) begin
          t.late_reported = 1'b1;
          report_error($sformatf("drain request accepted at cycle %0d has no first beat after 8 cycles",
                                 t.accept_cycle));
        end
      end
      drain_hold_seen = (dr_valid === 1'b1) && !dr_ready;
      drain_hold_data = dr_data;
      drain_hold_user = dr_user;
      drain_hold_last = dr_last;

      if (dr_req_ready === 1'b1 && drain_requests.size() > 0) begin
        t = drain_requests[drain_requests.size() - 1];
        if (!t.ready_seen) begin
          t.ready_seen     = 1'b1;
          t.beats_at_ready = t.beats;
        end
      end
      if (dr_req_ready === 1'b1 && !offer_high) begin
        offer_rise_cycle = core_cycle;
      end
      offer_high = (dr_req_ready === 1'b1);
      if (dr_req_valid && dr_req_ready === 1'b1) begin
        t                = new(core_cycle);
        t.offer_cycle    = offer_rise_cycle;
        t.after_running  = (drain_requests.size() > 0);
        t.latency_exempt = !dr_ready;
        if (drain_requests.size() > 1) begin
          report_error("drain request accepted while another is waiting");
        end
        drain_requests.push_back(t);
      end
    end

    // ------------------------------------------------------------------------
    // Lookup port
    // ------------------------------------------------------------------------
    busy_before = lookup_busy;
    if (live) begin
      if (lookup_hold_seen && core_level && (rd_rsp_valid !== 1'b1 || rd_rsp_data !== lookup_hold_data ||
                               rd_rsp_last !== lookup_hold_last || rd_rsp_hit !== lookup_hold_hit)) begin
        report_error("rd_rsp_valid or its payload changed before rd_rsp_ready");
      end
      if (rd_rsp_valid === 1'b1 && !lookup_busy && core_level) begin
        if (!stray_lookup_seen) begin
          report_error("rd_rsp_valid high with no lookup in flight");
        end
        stray_lookup_seen = 1'b1;
      end else begin
        stray_lookup_seen = 1'b0;
      end
      if (rd_rsp_valid === 1'b1 && rd_rsp_ready && lookup_busy) begin
        lookup_beat();
      end
      lookup_hold_seen = (rd_rsp_valid === 1'b1) && !rd_rsp_ready;
      lookup_hold_data = rd_rsp_data;
      lookup_hold_last = rd_rsp_last;
      lookup_hold_hit  = rd_rsp_hit;
      if (rd_req_ready === 1'b1 && busy_before) begin
        report_error("rd_req_ready high while a lookup is in flight");
      end
      if (lookup_busy && core_cycle - lookup_request_cycle == 4000) begin
        report_error($sformatf("lookup tag %09h sector %0d not answered in 4000 cycles", lookup_tag, lookup_sector));
      end
      if (rd_req_valid && rd_req_ready === 1'b1) begin
        lookup_busy          = 1'b1;
        lookup_tag           = rd_req_tag;
        lookup_sector        = rd_req_sector;
        lookup_request_cycle = core_cycle;
        lookup_beats         = 0;
      end
    end

    // ------------------------------------------------------------------------
    // Core reset seen
    // ------------------------------------------------------------------------
    if (core_judge && core_reset_edges == 2) begin
      core_reset_seen(host_level);
    end

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------
    if (!rd_req_valid || rd_req_ready === 1'b1) begin
      if (lookup_queue.size() > 0 && (!rd_req_valid || rd_req_ready === 1'b1)) begin
        pick = lookup_queue.pop_front();
        rd_req_valid  <= 1'b1;
        rd_req_tag    <= pick[38:3];
        rd_req_sector <= pick[2:0];
      end else if (lookup_percent != 0 && lookup_pool.size() > 0 && core_random.chance(lookup_percent)) begin
        rd_req_valid  <= 1'b1;
        rd_req_tag    <= core_random.chance(10) ? {16'hDEAD, 20'(core_random.next())} :
                                                  lookup_pool[core_random.below(lookup_pool.size())];
        rd_req_sector <= 3'(core_random.below(8));
      end else begin
        rd_req_valid <= 1'b0;
      end
    end
    if (lookup_stall_left > 0 && lookup_busy && lookup_beats >= lookup_stall_beats) begin
      rd_rsp_ready <= 1'b0;
      lookup_stall_left--;
    end else begin
      rd_rsp_ready <= core_random.chance(lookup_ready_percent);
    end

    // A one-shot request stops the fabric once it is taken.
    if (dr_req_valid && dr_req_ready === 1'b1 && dr_req_mode == ONCE) begin
      dr_req_mode = OFF;
    end
    if (!dr_req_valid || dr_req_ready === 1'b1) begin
      case (dr_req_mode)
        ALWAYS:  dr_req_valid <= 1'b1;
        ONCE:    dr_req_valid <= 1'b1;
        RANDOM:  dr_req_valid <= core_random.chance(dr_req_percent);
        default: dr_req_valid <= 1'b0;
      endcase
    end
    case (dr_ready_mode)
      ALWAYS:  dr_ready <= 1'b1;
      RANDOM:  dr_ready <= core_random.chance(dr_ready_percent);
      STALLS:  begin
        if (stall_left > 0) begin
          dr_ready <= 1'b0;
          stall_left--;
        end else if (drain_requests.size() == 0) begin
          dr_ready <= core_random.chance(50);
        end else begin
          dr_ready <= 1'b1;
        end
      end
      default: dr_ready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  function automatic logic [35:0] fresh_tag();
    tag_count++;
    return {tag_prefix, 16'(tag_count * 16'h9E37)};
  endfunction

  function automatic hwb_packet write(int stream, logic [35:0] tag, logic [7:0] mask, logic [7:0] bad_crc = 0,
                                      logic [7:0] marked = 0);
    hwb_packet p;
    p = model.new_write(3'(stream), tag, mask, bad_crc, marked);
    host_queue.push_back(p);
    return p;
  endfunction

  function automatic hwb_packet configure(logic [15:0] map, int age, int threshold, int beats = 1);
    hwb_packet p;
    p = model.new_config(map, age, threshold, beats);
    host_queue.push_back(p);
    return p;
  endfunction

  string framing_names [3] = '{"bad opcode", "WRITE with mask 0", "long CONFIG"};

  // A long CONFIG would turn age drains on if it applied.
  function automatic hwb_packet framing_packet(int kind, int beats);
    hwb_packet p;
    case (kind)
      0: begin
        p = model.new_bad_opcode(4'd9, beats);
        host_queue.push_back(p);
      end
      1: begin
        p = write(5, fresh_tag(), 8'h00);
        model.set_tlast(p, beats);
      end
      default: p = configure(model.stream_map, 1, 0, beats);
    endcase
    return p;
  endfunction

  function automatic void lookup(logic [35:0] tag, int sector);
    lookup_queue.push_back({tag, 3'(sector)});
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic host_wait(int cycles);
    repeat (cycles) @(posedge host_clk);
  endtask

  // Poll each core cycle; report and give up after the limit.
  task automatic wait_host_idle(int limit = 200000);
    int n;
    n = 0;
    while (host_queue.size() != 0 || host_number >= 0) begin
      @(posedge core_clk);
      if (++n > limit) begin
        report_error("host packets not all sent");
        return;
      end
    end
  endtask

  task automatic wait_acked(int limit = 50000);
    int n;
    n = 0;
    wait_host_idle();
    while (model.unacked() != 0) begin
      @(posedge core_clk);
      if (++n > limit) begin
        report_error($sformatf("%0d packets not acknowledged", model.unacked()));
        return;
      end
    end
  endtask

  task automatic wait_lookups(int limit = 50000);
    int n;
    n = 0;
    while (lookup_queue.size() != 0 || lookup_busy || rd_req_valid) begin
      @(posedge core_clk);
      if (++n > limit) begin
        report_error("lookups not answered");
        return;
      end
    end
  endtask

  task automatic wait_empty(int limit = 100000);
    int n;
    n = 0;
    wait_acked();
    while (!(st_free_units == 6'd32 && drain_requests.size() == 0)) begin
      @(posedge core_clk);
      if (++n > limit) begin
        report_error($sformatf("buffer not empty: %0d free units", st_free_units));
        return;
      end
    end
    core_wait(4);
  endtask

  // Drain whatever is left, with age drains after 256 cycles
  task automatic drain_everything();
    dr_req_mode   = ALWAYS;
    dr_ready_mode = ALWAYS;
    if (!pf_active) begin
      void'(configure(model.stream_map, 1, 0));
    end
    wait_empty();
    wait_lookups();
  endtask

  // Tags of finished transfers are kept in a set, which the wait loops ask
  // every cycle.
  function automatic bit drained(logic [35:0] tag);
    return finished_tags.exists(tag);
  endfunction

  function automatic int transfers_with(logic [35:0] tag);
    int n;
    n = 0;
    foreach (finished_transfers[i]) begin
      foreach (finished_transfers[i].unit_tags[k]) begin
        if (finished_transfers[i].unit_tags[k] == tag) begin
          n++;
        end
      end
    end
    return n;
  endfunction

  function automatic drain_request transfer_of(logic [35:0] tag);
    foreach (finished_transfers[i]) begin
      foreach (finished_transfers[i].unit_tags[k]) begin
        if (finished_transfers[i].unit_tags[k] == tag) begin
          return finished_transfers[i];
        end
      end
    end
    return null;
  endfunction

  function automatic int running_beats();
    return (drain_requests.size() == 0) ? -1 : drain_requests[0].beats;
  endfunction

  function automatic logic [35:0] running_tag();
    if (drain_requests.size() == 0) begin
      return '1;
    end
    if (drain_requests[0].unit_tags.size() == 0) begin
      return (drain_requests[0].beats > 0) ? unit_tag : '1;
    end
    return drain_requests[0].unit_tags[0];
  endfunction

  task automatic wait_drained(logic [35:0] tag, int limit = 100000);
    int n;
    n = 0;
    while (!drained(tag)) begin
      @(posedge core_clk);
      if (++n > limit) begin
        report_error($sformatf("tag %09h never drained", tag));
        return;
      end
    end
  endtask

  task automatic wait_paused(hwb_packet p, int limit = 100000);
    int n;
    n = 0;
    while (!(host_number == p.number && host_beat == p.pause_beat && !wr_tvalid)) begin
      @(posedge core_clk);
      if (++n > limit) begin
        report_error($sformatf("packet %0d never reached its pause", p.number));
        return;
      end
    end
  endtask

  // Wait until the transfer of the given tag reaches the given unit index.
  task automatic wait_drain_unit(logic [35:0] tag, int unit, int limit = 100000);
    int n;
    n = 0;
    while (1) begin
      if (running_beats() >= unit * BEATS_PER_UNIT + 1 && running_tag() == tag) begin
        return;
      end
      @(posedge core_clk);
      if (++n > limit) begin
        report_error($sformatf("transfer of tag %09h never reached unit %0d", tag, unit));
        return;
      end
    end
  endtask

  // Aged window
  localparam int AGE_TICK   = 256;
  localparam int AGE_SCAN   = 128;
  localparam int OFFER_PATH = 8;

  // The allocation of a page's first unit is not seen at the ports, so it is
  // bracketed. It is no earlier than the packet's first beat, which the
  // command must follow into the core, and no later than the packet's
  // acknowledgement, since a unit is allocated before its sectors are
  // written. The window opens from the first beat and closes from the
  // acknowledgement. A page that waits behind another transfer may be
  // offered up to OFFER_PATH cycles after the cycle given as free_from.
  function automatic longint age_window_closes(hwb_packet first_unit, int limit, longint free_from = 0);
    longint closes;
    closes = first_unit.ack_cycle + (limit + 1) * AGE_TICK + AGE_SCAN + OFFER_PATH;
    return (free_from + OFFER_PATH > closes) ? free_from + OFFER_PATH : closes;
  endfunction

  function automatic void check_age_window(string what, hwb_packet first_unit, int limit, longint offer,
                                           longint free_from = 0);
    longint opens;
    longint closes;
    opens  = first_unit.start_cycle + limit * AGE_TICK + 1;
    closes = age_window_closes(first_unit, limit, free_from);
    if (first_unit.ack_cycle == NEVER || offer < 0) begin
      report_error($sformatf("%s: aged page never offered", what));
      return;
    end
    $display("age window %s: limit %0d, offered %0d cycles after the first beat (opens %0d), %0d after the %s",
             what, limit, offer - first_unit.start_cycle, opens - first_unit.start_cycle,
             offer - first_unit.ack_cycle, $sformatf("acknowledgement (closes %0d)", closes - first_unit.ack_cycle));
    if (offer < opens) begin
      report_error($sformatf("%s: aged page offered at cycle %0d, %0d cycles after its first beat, window opens at %0d",
                             what, offer, offer - first_unit.start_cycle, opens - first_unit.start_cycle));
    end
    if (offer > closes) begin
      report_error($sformatf("%s: aged page offered at cycle %0d, %0d cycles after its acknowledgement, %s %0d", what,
                             offer, offer - first_unit.ack_cycle, "window closes at", closes - first_unit.ack_cycle));
    end
  endfunction

  // Waits for the offer of the only eligible page, with no request pending,
  // until the window has closed. The rise is read one edge later, once the
  // monitor has taken it.
  task automatic wait_aged_offer(string what, hwb_packet first_unit, int limit);
    longint closes;
    closes = age_window_closes(first_unit, limit);
    while (dr_req_ready !== 1'b1 && core_cycle <= closes) begin
      core_wait(1);
    end
    core_wait(1);
    check_age_window(what, first_unit, limit, (dr_req_ready === 1'b1) ? offer_rise_cycle : -1);
  endtask

  // Waits until the core cycle lies at the given place of the 256-cycle tick,
  // counted from a fixed cycle.
  task automatic wait_tick_phase(longint origin, int phase);
    while ((core_cycle - origin) % AGE_TICK != phase) begin
      core_wait(1);
    end
  endtask

  task automatic check_counters();
    if (model.counters_exact) begin
      if (st_crc_errors != model.crc_acked) begin
        report_error($sformatf("st_crc_errors %0d, expected %0d", st_crc_errors, model.crc_acked));
      end
      if (st_frame_errors != model.frame_acked) begin
        report_error($sformatf("st_frame_errors %0d, expected %0d", st_frame_errors, model.frame_acked));
      end
    end
  endtask

  task automatic assert_reset(bit core, bit host, int host_cycles);
    #(core_period * 0.37);
    if (core) begin
      set_core_reset(1'b0);
    end
    if (host) begin
      set_host_reset(1'b0);
    end
    host_wait(host_cycles);
    #(host_period * 0.41);
    set_core_reset(1'b1);
    set_host_reset(1'b1);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Background traffic
  // --------------------------------------------------------------------------

  bit traffic_on = 1'b0;

  // Full-unit writes to fresh tags, with some partial rewrites of recent tags
  // when rewrite_percent is not zero.
  task automatic traffic(int streams, int rewrite_percent);
    logic [35:0] tag;
    logic [7:0]  mask;
    int          stream;
    while (traffic_on) begin
      if (host_queue.size() < 2) begin
        stream = stimulus.below(streams);
        if (lookup_pool.size() > 0 && stimulus.chance(rewrite_percent)) begin
          tag  = lookup_pool[stimulus.below(lookup_pool.size())];
          mask = 8'(1 << stimulus.below(8)) | 8'(1 << stimulus.below(8));
        end else begin
          tag  = fresh_tag();
          mask = 8'hFF;
          lookup_pool.push_back(tag);
          if (lookup_pool.size() > 24) begin
            void'(lookup_pool.pop_front());
          end
        end
        void'(write(stream, tag, mask));
      end
      core_wait(1);
    end
  endtask

  task automatic abort_host();
    host_abort = 1'b1;
    while (host_abort) begin
      @(posedge core_clk);
    end
  endtask

  // Compare the latest answer for this tag and sector with the expectation.
  function automatic void expect_lookup(logic [35:0] tag, int sector, bit hit, int version, bit miss_allowed = 0);
    logic [55:0] result;
    bit          found;
    found = 1'b0;
    for (int i = lookup_results.size() - 1; i >= 0; i--) begin
      if (lookup_results[i][35:0] == tag && lookup_results[i][38:36] == 3'(sector)) begin
        result = lookup_results[i];
        found  = 1'b1;
        break;
      end
    end
    if (!found) begin
      report_error($sformatf("lookup tag %09h sector %0d not answered", tag, sector));
    end else if (result[55] != hit && !(miss_allowed && !result[55])) begin
      report_error($sformatf("lookup tag %09h sector %0d: hit %0d, expected %0d", tag, sector, result[55], hit));
    end else if (result[55] && hit && int'(result[54:39]) != version) begin
      report_error($sformatf("lookup tag %09h sector %0d: version %0d, expected %0d", tag, sector,
                             result[54:39], version));
    end
  endfunction

  // Units of the page that holds tags[key], and sector_valid of its last unit
  task automatic check_page(logic [35:0] tags [$], int unit_count, logic [7:0] last_valid, string what, int key = 0);
    drain_request t;
    t = transfer_of(tags[key]);
    if (t == null) begin
      report_error($sformatf("%s: page never drained", what));
      return;
    end
    if (t.unit_tags.size() != unit_count) begin
      report_error($sformatf("%s: %0d units drained, expected %0d", what, t.unit_tags.size(), unit_count));
      return;
    end
    for (int i = 0; i < unit_count; i++) begin
      if (t.unit_tags[i] != tags[i]) begin
        report_error($sformatf("%s: unit %0d is tag %09h, expected %09h", what, i, t.unit_tags[i], tags[i]));
      end
    end
    if (t.unit_valids[unit_count - 1] != last_valid) begin
      report_error($sformatf("%s: last unit sector_valid %02h, expected %02h", what, t.unit_valids[unit_count - 1],
                             last_valid));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sustained writes and the three figures
  // --------------------------------------------------------------------------

  task automatic sustained(string name, int stream_count, int stream_step, int units, output real in_rate,
                           output real out_rate);
    hwb_packet sent [$];
    int        first;
    int        last;
    unit_end_cycles.delete();
    for (int i = 0; i < units; i++) begin
      sent.push_back(write((i % stream_count) * stream_step, fresh_tag(), 8'hFF));
    end
    wait_empty();
    first    = 16;
    last     = units - 9;
    in_rate  = real'(sent[last].ack_cycle - sent[first].ack_cycle) / (last - first);
    out_rate = 0.0;
    if (unit_end_cycles.size() != units) begin
      report_error($sformatf("%s: %0d units drained, %0d written", name, unit_end_cycles.size(), units));
    end else begin
      out_rate = real'(unit_end_cycles[last] - unit_end_cycles[first]) / (last - first);
    end
    $display("%s: %0.2f cycles a unit in, %0.2f out", name, in_rate, out_rate);
  endtask

  task automatic test_workload();
    real in_banks;
    real out_banks;
    real in_shared;
    real out_shared;
    real in_rate;
    real out_rate;
    model.strict  = 1'b1;
    dr_req_mode   = ALWAYS;
    dr_ready_mode = ALWAYS;

    sustained("one stream a bank", 4, 1, 96, in_banks, out_banks);
    sustained("two streams in bank 0", 2, 4, 96, in_shared, out_shared);

    in_rate  = (in_banks > in_shared) ? in_banks : in_shared;
    out_rate = (out_banks > out_shared) ? out_banks : out_shared;
    $display("FIGURE in_cycles_per_unit %0.2f", in_rate);
    $display("FIGURE out_cycles_per_unit %0.2f", out_rate);
    $display("FIGURE drain_latency_cycles %0d", max_latency);
    if (in_rate > 256.0) begin
      report_error($sformatf("in_cycles_per_unit %0.2f misses 256", in_rate));
    end
    if (out_rate > 256.0 || out_rate == 0.0) begin
      report_error($sformatf("out_cycles_per_unit %0.2f misses 256", out_rate));
    end
    if (max_latency > 8 || latency_samples == 0) begin
      report_error($sformatf("drain_latency_cycles %0d misses 8", max_latency));
    end
  endtask

  // --------------------------------------------------------------------------
  // Merges and lookups during writes and drains
  // --------------------------------------------------------------------------

  task automatic test_merge_lookup();
    logic [35:0] tags [4][4];
    int          order [$];
    int          stream;
    int          index;
    int          full_done [4];
    logic [7:0]  mask;
    hwb_packet   older;
    hwb_packet   front;
    hwb_packet   current;
    hwb_packet   p;
    int          stall [4] = '{1, 4, 12, 24};
    int          taken [4] = '{1, 6, 16, 31};
    int          delay [3] = '{0, 60, 150};
    int          issue;
    int          n;
    model.strict         = 1'b1;
    dr_req_mode          = RANDOM;
    dr_req_percent       = 20;
    dr_ready_mode        = RANDOM;
    dr_ready_percent     = 85;
    lookup_percent       = 20;
    lookup_ready_percent = 70;
    host_stall_percent   = 8;
    void'(configure(RESET_STREAM_MAP, 8, 0));

    for (int round = 0; round < 5; round++) begin
      lookup_pool.delete();
      for (int s = 0; s < 4; s++) begin
        full_done[s] = 0;
        for (int j = 0; j < 4; j++) begin
          tags[s][j] = fresh_tag();
          lookup_pool.push_back(tags[s][j]);
        end
      end

      // 16 full writes that make four ready pages, 12 partial rewrites among them
      order.delete();
      for (int i = 0; i < 16; i++) begin
        order.push_back(0);
      end
      for (int i = 0; i < 12; i++) begin
        order.insert(stimulus.below(order.size() + 1), 1);
      end
      foreach (order[i]) begin
        stream = stimulus.below(4);
        if (order[i] == 0) begin
          while (full_done[stream] == 4) begin
            stream = (stream + 1) % 4;
          end
          void'(write(stream, tags[stream][full_done[stream]], 8'hFF));
          full_done[stream]++;
        end else begin
          index = stimulus.below(4);
          mask  = 8'(1 << stimulus.below(8));
          if (stimulus.chance(50)) begin
            mask = mask | 8'(1 << stimulus.below(8));
          end
          void'(write(stream, tags[stream][index], mask));
        end
        while (host_queue.size() > 1) begin
          core_wait(1);
        end
      end
      wait_empty();
    end
    host_stall_percent = 0;
    wait_lookups();

    // Directed cases below run alone with the fabric stopped.
    lookup_percent       = 0;
    lookup_ready_percent = 100;
    dr_req_mode          = OFF;
    void'(configure(RESET_STREAM_MAP, 0, 0));

    // Packet writing sectors 2 to 7 of unit A, lookup of sector 5 issued
    // meanwhile: the host takes a few beats and stalls for 200 cycles. The
    // issue time steps one cycle at a time across the window in which the
    // packet's command is taken, then 16 at a time until sector 5 is written.
    older = write(0, fresh_tag(), 8'hFF);
    wait_acked();
    for (int k = 0; k < 76; k++) begin
      issue = (k < 48) ? k : 56 + 16 * ((k - 48) / 4);
      p     = write(0, older.tag, 8'hFC);
      wait_started(p);
      core_wait(issue);
      lookup_stall_beats = stall[k % 4];
      lookup_stall_left  = 200;
      lookup(older.tag, 5);
      wait_lookups();
      wait_acked();
    end

    // Same behind a full-unit packet to another unit, so the command for A is
    // compared while that packet's last sector is written. The issue time
    // counts from the first packet's first beat and steps across the time
    // from A's compare to its first sectors.
    front = write(1, fresh_tag(), 8'hFF);
    wait_acked();
    for (int k = 0; k < 40; k++) begin
      front = write(1, front.tag, 8'hFF);
      p     = write(0, older.tag, 8'hFC);
      wait_started(front);
      core_wait(240 + 2 * k);
      lookup_stall_beats = stall[k % 4];
      lookup_stall_left  = 200;
      lookup(older.tag, 5);
      wait_lookups();
      wait_acked();
    end

    // Lookup first, then a packet to its sector while rd_rsp_ready is low:
    // the write waits for the read, so the response holds the old data.
    current = write(1, fresh_tag(), 8'hFF);
    wait_acked();
    foreach (taken[i]) begin
      foreach (delay[j]) begin
        lookup_stall_beats = taken[i];
        lookup_stall_left  = 200;
        lookup(current.tag, 3);
        n = 0;
        while (!(lookup_busy && lookup_beats >= taken[i])) begin
          core_wait(1);
          if (++n > 2000) begin
            report_error("lookup of sector 3 never reached its stall");
            break;
          end
        end
        core_wait(delay[j]);
        p = write(1, current.tag, (j == 1) ? 8'h1C : 8'h08);
        wait_lookups();
        expect_lookup(current.tag, 3, 1, current.version[3]);
        wait_acked();
        current = p;
      end
    end
    lookup(current.tag, 3);
    wait_lookups();
    expect_lookup(current.tag, 3, 1, current.version[3]);
  endtask

  // --------------------------------------------------------------------------
  // Configuration: age drains, remap, unchanged map
  // --------------------------------------------------------------------------

  task automatic test_remap_age();
    hwb_packet    first [4];
    hwb_packet    second [4];
    hwb_packet    a;
    hwb_packet    b;
    hwb_packet    c;
    hwb_packet    d;
    hwb_packet    e;
    hwb_packet    f;
    hwb_packet    g;
    drain_request t;
    logic [15:0]  map;
    hwb_packet    moved [4];
    hwb_packet    returned [4];
    int           base;
    longint       free_from;
    longint       origin;
    model.strict   = 1'b1;
    dr_req_mode    = ALWAYS;
    dr_ready_mode  = ALWAYS;
    lookup_percent = 5;

    // Partial pages drain once older than 2 x 256 cycles
    void'(configure(RESET_STREAM_MAP, 2, 0));
    wait_acked();
    for (int s = 0; s < 4; s++) begin
      first[s]  = write(s, fresh_tag(), 8'(1 << s) | 8'h10);
      second[s] = write(s, fresh_tag(), 8'h81);
      lookup_pool.push_back(first[s].tag);
      lookup_pool.push_back(second[s].tag);
    end
    base = finished_transfers.size();
    wait_empty();
    for (int s = 0; s < 4; s++) begin
      check_page('{first[s].tag, second[s].tag}, 2, 8'h81, $sformatf("aged page of stream %0d", s));
      t = transfer_of(first[s].tag);
      if (t != null) begin
        if (t.accept_cycle <= first[s].start_cycle + 2 * 256) begin
          report_error($sformatf("page of stream %0d drained %0d cycles after its first write, limit 512", s,
                                 t.accept_cycle - first[s].start_cycle));
        end
        free_from = 0;
        foreach (finished_transfers[i]) begin
          if (i > base && finished_transfers[i] == t) begin
            free_from = finished_transfers[i - 1].end_cycle;
          end
        end
        check_age_window($sformatf("page of stream %0d", s), first[s], 2, t.offer_cycle, free_from);
      end
    end

    // One-unit pages aged with limit 4, allocated at 12 places of the tick
    // and in each bank in turn
    void'(configure(RESET_STREAM_MAP, 4, 0));
    wait_acked();
    origin = core_cycle;
    for (int i = 0; i < 12; i++) begin
      wait_tick_phase(origin, (i * 75) % AGE_TICK);
      a = write(i % 4, fresh_tag(), 8'h01);
      wait_drained(a.tag);
      t = transfer_of(a.tag);
      check_age_window($sformatf("one-unit page %0d", i), a, 4, (t == null) ? -1 : t.offer_cycle);
    end

    // A CONFIG that keeps a stream's bank leaves its page open
    void'(configure(RESET_STREAM_MAP, 0, 0));
    a = write(0, fresh_tag(), 8'h0F);
    b = write(0, fresh_tag(), 8'h03);
    c = write(2, fresh_tag(), 8'hFF);
    d = write(2, fresh_tag(), 8'hFF);
    void'(configure(RESET_STREAM_MAP, 0, 0));
    wait_acked();
    core_wait(2000);
    if (drained(a.tag) || drained(c.tag)) begin
      report_error("a partial page drained with age drains off and no remap");
    end

    // Remap stream 0 to bank 1: its open page closes and drains
    map      = RESET_STREAM_MAP;
    map[1:0] = 2'd1;
    void'(configure(map, 0, 0));
    e = write(0, fresh_tag(), 8'hFF);
    void'(write(0, a.tag, 8'hF0));
    wait_acked();
    core_wait(3000);
    check_page('{a.tag, b.tag}, 2, 8'h03, "page closed by the remap");
    if (drained(e.tag)) begin
      report_error("new partial page of the remapped stream drained");
    end
    if (drained(c.tag)) begin
      report_error("page of stream 2 drained though its bank did not change");
    end

    // Stream 2 fills its page, which then drains whole
    f = write(2, fresh_tag(), 8'hFF);
    g = write(2, fresh_tag(), 8'hFF);
    wait_acked();
    core_wait(2000);
    check_page('{c.tag, d.tag, f.tag, g.tag}, 4, 8'hFF, "stream 2 page");

    // Stream 3 moves to bank 0 and straight back: its closed page takes no new unit
    a = write(3, fresh_tag(), 8'h01);
    b = write(3, fresh_tag(), 8'h02);
    map      = RESET_STREAM_MAP;
    map[7:6] = 2'd0;
    void'(configure(map, 0, 0));
    void'(configure(RESET_STREAM_MAP, 0, 0));
    e = write(3, fresh_tag(), 8'h04);
    wait_acked();
    core_wait(2000);
    check_page('{a.tag, b.tag}, 2, 8'h02, "page closed by a remap and back");
    if (drained(e.tag)) begin
      report_error("new partial page after the remap back drained");
    end

    // Remaps with the fabric stopped, so the closed pages are still buffered
    // when the stream writes again: stream 1 moves to bank 2, and stream 3
    // moves to bank 0 and back. Each closed page keeps its own two units, and
    // the units written after the CONFIG packets start new pages.
    dr_req_mode = OFF;
    drain_single();
    void'(configure(RESET_STREAM_MAP, 0, 0));
    for (int i = 0; i < 2; i++) begin
      moved[i]    = write(1, fresh_tag(), 8'(8'h11 << i));
      returned[i] = write(3, fresh_tag(), 8'(8'h03 << (2 * i)));
    end
    map      = RESET_STREAM_MAP;
    map[3:2] = 2'd2;
    map[7:6] = 2'd0;
    void'(configure(map, 0, 0));
    map[7:6] = 2'd3;
    void'(configure(map, 0, 0));
    for (int i = 2; i < 4; i++) begin
      moved[i]    = write(1, fresh_tag(), 8'(8'h11 << i));
      returned[i] = write(3, fresh_tag(), 8'(8'h03 << (2 * i)));
    end
    wait_acked();
    dr_req_mode = ALWAYS;
    core_wait(2500);
    check_page('{moved[0].tag, moved[1].tag}, 2, 8'h22, "stream 1 page closed by its move to bank 2");
    check_page('{returned[0].tag, returned[1].tag}, 2, 8'h0C, "stream 3 page closed by a move to bank 0 and back");
    if (drained(moved[2].tag) || drained(returned[2].tag)) begin
      report_error("page opened after a remap drained with age drains off");
    end
    dr_req_mode = OFF;
    drain_single();
    check_page('{moved[2].tag, moved[3].tag}, 2, 8'h88, "stream 1 page opened in bank 2");
    check_page('{returned[2].tag, returned[3].tag}, 2, 8'hC0, "stream 3 page opened after the remap back");

    page_leaders();
  endtask

  // --------------------------------------------------------------------------
  // Pages led by every slot of every bank
  // --------------------------------------------------------------------------

  page_record open_pages [STREAMS];
  page_record expected_pages [$];

  // Adds one unit to its stream's open page, which holds four
  function automatic hwb_packet page_unit(int stream, logic [7:0] mask, int bank, int slot);
    hwb_packet p;
    if (open_pages[stream] == null) begin
      open_pages[stream] = new($sformatf("page of stream %0d led by bank %0d slot %0d", stream, bank, slot));
      expected_pages.push_back(open_pages[stream]);
    end
    p = write(stream, fresh_tag(), mask);
    open_pages[stream].tags.push_back(p.tag);
    open_pages[stream].last_mask = mask;
    lookup_pool.push_back(p.tag);
    if (open_pages[stream].tags.size() == UNITS_PER_PAGE) begin
      open_pages[stream] = null;
    end
    return p;
  endfunction

  task automatic check_expected_pages();
    foreach (expected_pages[i]) begin
      check_page(expected_pages[i].tags, expected_pages[i].tags.size(), expected_pages[i].last_mask,
                 expected_pages[i].name);
    end
    expected_pages.delete();
    foreach (open_pages[s]) begin
      open_pages[s] = null;
    end
  endtask

  // Streams b and b + 4 share bank b. With the fabric stopped and age drains
  // off, units take the slots of a bank in write order. No drain request may
  // be pending on entry, or the ready pages would leave too early.
  task automatic page_leaders();
    hwb_packet   ready_last [BANKS];
    hwb_packet   lead [BANKS];
    hwb_packet   p;
    logic [15:0] away;
    model.strict         = 1'b1;
    lookup_ready_percent = 100;
    lookup_pool.delete();
    dr_req_mode   = OFF;
    dr_ready_mode = ALWAYS;
    void'(configure(RESET_STREAM_MAP, 0, 0));

    // A one-unit page led by slot k of bank b is closed by a remap with the
    // fabric stopped. A write into sectors 0 and 1 of its unit then stops in
    // mid-packet with sector 1 pending, and one request is offered. The page
    // must wait for the write to end, so its unit drains with all three
    // sectors and no gap. Units of stream b + 4 fill slots 0 to k - 1.
    for (int slot = 0; slot < UNITS / BANKS; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (slot > 0) begin
          void'(page_unit(bank + 4, 8'(1 << slot), bank, slot - 1));
        end
        lead[bank]          = write(bank, fresh_tag(), 8'h04);
        away                = RESET_STREAM_MAP;
        away[2 * bank +: 2] = 2'(bank + 1);
        void'(configure(away, 0, 0));
        void'(configure(RESET_STREAM_MAP, 0, 0));
        p = write(bank, lead[bank].tag, 8'h03);
        p.pause_beat   = HOST_BEATS + 8;
        p.pause_cycles = 60;
        wait_paused(p);
        core_wait(10);
        dr_req_mode = ONCE;
        wait_drained(lead[bank].tag);
        check_page('{lead[bank].tag}, 1, 8'h07, $sformatf("remapped page led by bank %0d slot %0d", bank, slot));
      end
    end

    // The fillers leave on single requests, with dr_ready toggling between
    // transfers, so no request is left pending.
    dr_ready_mode = STALLS;
    drain_single();
    check_expected_pages();

    // Stream b takes slots 0 to 6 (the first page full units, so it is
    // ready) and stream b + 4 slot 7. Once the ready pages have left, stream
    // b + 4 takes slots 0 to 2, so its page is out of slot order. The drains
    // run with dr_ready stalls around unit ends, pages of one bank back to
    // back, and lookups into the other banks.
    lookup_pool.delete();
    dr_ready_mode = ALWAYS;
    void'(configure(RESET_STREAM_MAP, 0, 0));
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < 7; slot++) begin
        p = page_unit(bank, (slot < UNITS_PER_PAGE) ? 8'hFF : 8'(1 << slot), bank, slot);
        if (slot == UNITS_PER_PAGE - 1) begin
          ready_last[bank] = p;
        end
      end
      void'(page_unit(bank + 4, 8'h80, bank, 7));
    end
    wait_acked();
    dr_ready_mode = STALLS;
    dr_req_mode   = ALWAYS;
    foreach (ready_last[bank]) begin
      wait_drained(ready_last[bank].tag);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < 3; slot++) begin
        void'(page_unit(bank + 4, 8'(1 << slot), bank, slot));
      end
    end
    wait_acked();
    lookup_percent = 10;
    drain_everything();
    lookup_percent = 0;
    check_expected_pages();
    dr_ready_mode = ALWAYS;
  endtask

  // --------------------------------------------------------------------------
  // Forced drains and two copies of one tag
  // --------------------------------------------------------------------------

  task automatic test_forced();
    logic [35:0] x;
    logic [35:0] w [4];
    hwb_packet   x_first;
    hwb_packet   x_last;
    hwb_packet   y [9];
    hwb_packet   z [4];
    hwb_packet   w_first;
    hwb_packet   w_copy;
    model.strict   = 1'b0;
    dr_req_mode    = OFF;
    dr_ready_mode  = ALWAYS;
    lookup_percent = 0;

    // Journal threshold 8: tag x at the journal head is forced while it is
    // being rewritten, and later rewrites make a newer copy.
    void'(configure(RESET_STREAM_MAP, 0, 8));
    x       = fresh_tag();
    x_first = write(0, x, 8'h03);
    for (int i = 0; i < 7; i++) begin
      y[i] = write(1, fresh_tag(), 8'h01);
      void'(write(0, x, 8'h01));
    end
    x_last = write(0, x, 8'h05);
    wait_acked();

    lookup(x, 0);
    lookup(x, 1);
    lookup(x, 2);
    wait_lookups();
    expect_lookup(x, 0, 1, x_last.version[0]);
    expect_lookup(x, 1, 1, x_first.version[1]);
    expect_lookup(x, 2, 1, x_last.version[2]);

    // Bank 1 full: y[8] waits for a slot, and every packet behind it waits
    host_backpressure = 1'b0;
    y[7] = write(1, fresh_tag(), 8'h01);
    y[8] = write(1, fresh_tag(), 8'h01);
    for (int i = 0; i < 4; i++) begin
      z[i] = write(2 + i % 2, fresh_tag(), 8'hFF);
    end
    core_wait(3000);
    if (!y[7].acked) begin
      report_error("write into the last free slot not acknowledged");
    end
    if (y[8].acked || z[0].acked) begin
      report_error("command acknowledged while its bank had no free slot");
    end
    if (!host_backpressure) begin
      report_error("wr_tready never fell while a command waited");
    end
    if (st_free_units != 6'd22) begin
      report_error($sformatf("%0d free units with two copies of x and eight units in bank 1, expected 22", st_free_units));
    end
    if (finished_transfers.size() != 0 || drain_requests.size() != 0) begin
      report_error("transfer without a drain request");
    end

    // Fabric resumes: forced pages first, the older copy of x before the newer
    dr_req_mode = ALWAYS;
    wait_acked();
    drain_everything();
    if (finished_transfers.size() < 2) begin
      report_error("forced pages did not drain");
    end else begin
      if (!(finished_transfers[0].unit_tags[0] == x || finished_transfers[1].unit_tags[0] == x)) begin
        report_error("forced page of tag x was not among the first two transfers");
      end
      if (!(finished_transfers[0].unit_tags[0] == y[0].tag || finished_transfers[1].unit_tags[0] == y[0].tag)) begin
        report_error("forced page of bank 1 was not among the first two transfers");
      end
    end
    if (transfers_with(x) != 2) begin
      report_error($sformatf("tag x drained %0d times, expected 2 copies", transfers_with(x)));
    end

    // A newer copy made while the older drains answers lookups
    void'(configure(RESET_STREAM_MAP, 0, 0));
    for (int i = 0; i < 4; i++) begin
      w[i] = fresh_tag();
      if (i == 0) begin
        w_first = write(3, w[i], 8'hFF);
      end else begin
        void'(write(3, w[i], 8'hFF));
      end
    end
    wait_drain_unit(w[0], 0);
    dr_ready_mode = OFF;
    w_copy = write(3, w[0], 8'hFF);
    for (int i = 0; i < 3; i++) begin
      void'(write(3, fresh_tag(), 8'hFF));
    end
    wait_acked();
    lookup(w[0], 0);
    lookup(w[0], 5);
    lookup(w[1], 7);
    wait_lookups();
    expect_lookup(w[0], 0, 1, w_copy.version[0]);
    expect_lookup(w[0], 5, 1, w_copy.version[5]);
    expect_lookup(w[1], 7, 1, 1);
    core_wait(2000);
    if (drain_requests.size() != 1) begin
      report_error("a second page was accepted while the stalled transfer had more than seven beats left");
    end
    dr_ready_mode = ALWAYS;
    drain_everything();
    if (transfers_with(w[0]) != 2) begin
      report_error($sformatf("tag w drained %0d times, expected 2 copies", transfers_with(w[0])));
    end

    three_copies();
    entry_copies();

    // Every entry in use: two full but incomplete pages in each bank
    void'(configure(RESET_STREAM_MAP, 0, 0));
    lookup_pool.delete();
    for (int i = 0; i < UNITS; i++) begin
      lookup_pool.push_back(fresh_tag());
      void'(write(i % STREAMS, lookup_pool[i], 8'(1 << (i % 8))));
    end
    wait_acked();
    core_wait(200);
    if (st_free_units != 6'd0) begin
      report_error($sformatf("%0d free units with all 32 entries written", st_free_units));
    end
    if (drain_requests.size() != 0 || transfers_with(lookup_pool[0]) != 0) begin
      report_error("a full page with incomplete units drained");
    end
    for (int i = 0; i < UNITS; i += 3) begin
      lookup(lookup_pool[i], i % 8);
    end
    wait_lookups();
    for (int i = 0; i < UNITS; i += 3) begin
      expect_lookup(lookup_pool[i], i % 8, 1, 1);
    end
    void'(write(0, fresh_tag(), 8'h01));
    wait_acked();

    // Lookup accepted from 4 cycles before an older copy's last drain beat to 6 after
    model.strict  = 1'b1;
    dr_req_mode   = ALWAYS;
    dr_ready_mode = ALWAYS;
    drain_everything();
    stop_fabric();
    for (int delay = 0; delay <= 10; delay++) begin
      lookup_at_drain_end(delay);
    end

    // Lookups from 5 cycles before tlast of a packet that leaves a newer copy empty to 12 after its acknowledgement
    lookups_past_empty_copy(CRC_DISCARDS, 8'hC0, 7);
    lookups_past_empty_copy(CRC_DISCARDS, 8'hC0, 2);
    lookups_past_empty_copy(EARLY_TLAST, 8'hFF, 0);

    // Second request from the rise of dr_req_ready to 10 cycles later
    foreach (second_delays[i]) begin
      request_pair(second_delays[i], -1, 0, i % 2);
    end

    // Second request at the rise and one cycle later, dr_ready low from 10 beats left to 1
    for (int delay = 0; delay < 2; delay++) begin
      foreach (stall_at_left[j]) begin
        foreach (stall_duration[k]) begin
          request_pair(delay, stall_at_left[j], stall_duration[k], (delay + j + k) % 2);
        end
      end
    end
    model.strict = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Lookups across the end of an older copy's drain
  // --------------------------------------------------------------------------

  // The older copy of x holds all sectors and drains alone, the newer copy
  // holds sectors 0 to 3. A lookup of sector 5 is queued the given number
  // of cycles after the older copy's beat 250, and so is accepted from 4
  // cycles before its last beat to 6 after it. Accepted before that edge it
  // hits with the old data, at or after it it misses.
  task automatic lookup_at_drain_end(int delay);
    logic [35:0]  x;
    hwb_packet    older;
    drain_request t;
    string        what;
    int           n;
    x     = fresh_tag();
    older = write(0, x, 8'hFF);
    close_page(0);
    wait_acked();
    dr_ready_mode = OFF;
    dr_req_mode   = ONCE;
    n = 0;
    while (drain_requests.size() == 0 && n < 3000) begin
      core_wait(1);
      n++;
    end
    void'(write(0, x, 8'h0F));
    wait_acked();
    dr_ready_mode = ALWAYS;
    n = 0;
    while (running_tag() != x || running_beats() < BEATS_PER_UNIT - 6) begin
      core_wait(1);
      if (++n > 5000) begin
        report_error("lookup at drain end: transfer of the older copy never ran");
        return;
      end
    end
    core_wait(delay);
    lookup(x, 5);
    wait_lookups();
    t = transfer_of(x);
    if (t == null) begin
      report_error("lookup at drain end: older copy never drained");
      return;
    end
    what = $sformatf("lookup at drain end, accepted %0d cycles from the last beat",
                     int'(lookup_request_cycle - t.end_cycle));
    $display("%s: %s", what, lookup_hit ? string'("hit") : string'("miss"));
    if (lookup_hit != (lookup_request_cycle < t.end_cycle)) begin
      report_error($sformatf("%s: %s, expected a %s", what, lookup_hit ? string'("hit") : string'("miss"),
                             lookup_hit ? string'("miss") : string'("hit with the older copy's data")));
    end else if (lookup_hit) begin
      expect_lookup(x, 5, 1, older.version[5]);
    end
    close_page(0);
    dr_req_mode = ONCE;
    wait_copies(x, 0, 2, 3000, what);
    wait_free_units(UNITS, what);
  endtask

  // --------------------------------------------------------------------------
  // Lookups across the end of a packet that leaves a newer copy empty
  // --------------------------------------------------------------------------

  localparam int CRC_DISCARDS = 0;
  localparam int EARLY_TLAST  = 1;

  // The older copy of x holds every sector and its page is accepted with
  // dr_ready held low, so its drain cannot end. Each point sends x a packet
  // that allocates a newer copy and leaves it empty, because every sector
  // fails its CRC or tlast comes on beat 4 of the first sector. The newer
  // copy never holds a sector, so every lookup of x must hit with the older
  // copy's data and poison clear.
  task automatic lookups_past_empty_copy(int kind, logic [7:0] mask, int sector);
    logic [35:0]  x;
    hwb_packet    older;
    drain_request found [$];
    logic [7:0]   valids [$];
    string        what;
    int           base;
    bit           covered [int];
    int           first_from_tlast;
    int           first_from_ack;
    int           from_tlast;
    int           from_ack;
    int           shift;
    int           delay;
    int           n;
    what  = $sformatf("lookup of sector %0d past an empty copy (%s)", sector,
                      (kind == EARLY_TLAST) ? string'("early tlast") : string'("CRC discards"));
    base  = finished_transfers.size();
    x     = fresh_tag();
    older = write(0, x, 8'hFF);
    close_page(0);
    wait_acked();
    dr_ready_mode = OFF;
    dr_req_mode   = ONCE;
    n = 0;
    while (drain_requests.size() == 0) begin
      core_wait(1);
      if (++n > 3000) begin
        report_error($sformatf("%s: page of the older copy not accepted", what));
        return;
      end
    end

    // Sweep
    from_ack = -1000;
    for (delay = 0; from_ack < 12; delay++) begin
      if (delay == 80) begin
        report_error($sformatf("%s: sweep ended %0d cycles after the acknowledgement", what, from_ack));
        break;
      end
      empty_copy_point(x, older, kind, mask, sector, delay, what, from_tlast, from_ack);
      covered[from_ack] = 1'b1;
      shift             = from_ack - delay;
      if (delay == 0) begin
        first_from_tlast = from_tlast;
        first_from_ack   = from_ack;
      end
    end
    if (first_from_tlast > -3) begin
      report_error($sformatf("%s: sweep began %0d cycles from tlast", what, first_from_tlast));
    end

    // The core half period rounds to 556 ps, so the core clock drifts 2 ps a
    // host cycle against the host clock and a point can land one cycle off.
    // Offsets skipped that way are run again.
    for (int offset = first_from_ack; offset <= 12; offset++) begin
      for (int attempt = 0; attempt < 4 && !covered.exists(offset); attempt++) begin
        delay = (offset - shift < 0) ? 0 : offset - shift;
        empty_copy_point(x, older, kind, mask, sector, delay, what, from_tlast, from_ack);
        covered[from_ack] = 1'b1;
        shift             = from_ack - delay;
      end
      if (!covered.exists(offset)) begin
        report_error($sformatf("%s: no lookup accepted %0d cycles from the acknowledgement", what, offset));
      end
    end

    // Older copy drains once, with every sector
    dr_ready_mode = ALWAYS;
    wait_copies(x, base, 1, 3000, what);
    core_wait(20);
    copies_drained(x, base, found, valids);
    if (found.size() != 1 || valids[0] != 8'hFF) begin
      report_error($sformatf("%s: x drained %0d times, expected once with every sector", what, found.size()));
    end
    wait_free_units(UNITS, what);
  endtask

  task automatic empty_copy_point(logic [35:0] x, hwb_packet older, int kind, logic [7:0] mask, int sector,
                                  int delay, string what, output int from_tlast, output int from_ack);
    hwb_packet newer;
    string     point;
    bit        asked;
    int        lead;
    int        least_free;
    int        n;
    if (kind == EARLY_TLAST) begin
      newer = write(0, x, mask);
      model.set_tlast(newer, 5);
    end else begin
      newer = write(0, x, mask, mask);
    end

    // The lookup is taken about two cycles after it is queued, and tlast
    // enters beats - 1 host cycles after the first beat.
    lead = int'((newer.beats - 1) * host_period / core_period) - 7;
    n = 0;
    while (!newer.started) begin
      core_wait(1);
      if (++n > 3000) begin
        report_error($sformatf("%s: packet %0d never started", what, newer.number));
        return;
      end
    end
    asked      = 1'b0;
    least_free = UNITS;
    n          = 0;
    while (!(asked && newer.acked && !lookup_busy && lookup_queue.size() == 0 && !rd_req_valid)) begin
      if (n == lead + delay) begin
        lookup(x, sector);
        asked = 1'b1;
      end
      core_wait(1);
      if (st_free_units < least_free) begin
        least_free = st_free_units;
      end
      if (++n > 3000) begin
        report_error($sformatf("%s: packet %0d or its lookup not done", what, newer.number));
        return;
      end
    end
    from_tlast = int'(lookup_request_cycle - newer.sent_cycle);
    from_ack   = int'(lookup_request_cycle - newer.ack_cycle);
    point      = $sformatf("%s, accepted %0d cycles from tlast and %0d from the acknowledgement", what,
                           from_tlast, from_ack);
    $display("%s: %s", point, lookup_hit ? string'("hit") : string'("miss"));

    // Outcome
    if (least_free != UNITS - 2) begin
      report_error($sformatf("%s: %0d free units at the least, expected %0d with the newer copy", point, least_free,
                             UNITS - 2));
    end
    if (!lookup_hit) begin
      report_error($sformatf("%s: miss, expected a hit with the older copy's data", point));
    end else if (lookup_version != older.version[sector] || lookup_poison_seen) begin
      report_error($sformatf("%s: hit version %0d poison %0d, expected version %0d poison 0", point, lookup_version,
                             lookup_poison_seen, older.version[sector]));
    end
    wait_free_units(UNITS - 1, point);
  endtask

  // --------------------------------------------------------------------------
  // Two requests around the last seven beats
  // --------------------------------------------------------------------------

  int second_delays  [6] = '{0, 1, 2, 4, 7, 10};
  int stall_at_left  [7] = '{10, 8, 7, 6, 4, 2, 1};
  int stall_duration [4] = '{1, 3, 6, 12};

  // Two one-unit pages. The first is taken on a single request. The second
  // request is raised in the cycle in which dr_req_ready rises, or delay
  // cycles later, and dr_ready falls for the given cycles once the given
  // number of beats is left, or never for a negative number. The pages leave
  // in acceptance order, and a request with dr_ready high from its
  // acceptance meets the latency rule.
  task automatic request_pair(int delay, int left, int length, int second_stream);
    hwb_packet    first;
    hwb_packet    second;
    drain_request t [2];
    string        what;
    longint       raised;
    int           base;
    int           n;
    what   = $sformatf("second request %0d cycles after dr_req_ready rose, dr_ready low %0d cycles at %0d beats left",
                       delay, length, left);
    first  = write(0, fresh_tag(), 8'h01);
    close_page(0);
    second = write(second_stream, fresh_tag(), 8'h01);
    close_page(second_stream);
    wait_acked();
    base        = finished_transfers.size();
    dr_req_mode = ONCE;
    n = 0;
    while (running_beats() < 1 && n < 3000) begin
      core_wait(1);
      n++;
    end
    if (left >= 0) begin
      fork
        begin
          while (running_beats() >= 0 && running_beats() < BEATS_PER_UNIT - left) begin
            core_wait(1);
          end
          dr_ready_mode = OFF;
          core_wait(length);
          dr_ready_mode = ALWAYS;
        end
      join_none
    end

    // dr_req_ready is a register, so it is sampled after the edge
    n = 0;
    do begin
      @(posedge core_clk);
      #(core_period * 0.2);
      n++;
    end while (dr_req_ready !== 1'b1 && n < 3000);
    repeat (delay) begin
      @(posedge core_clk);
      #(core_period * 0.2);
    end
    dr_req_valid = 1'b1;
    raised       = core_cycle;
    wait_drained(second.tag, 3000);
    core_wait(4);
    if (finished_transfers.size() != base + 2) begin
      report_error($sformatf("%s: %0d transfers, expected 2", what, finished_transfers.size() - base));
      return;
    end
    t[0] = finished_transfers[base];
    t[1] = finished_transfers[base + 1];
    if (t[0].unit_tags[0] != first.tag || t[1].unit_tags[0] != second.tag) begin
      report_error($sformatf("%s: pages left out of acceptance order", what));
    end
    if (t[1].accept_cycle != raised + 1) begin
      report_error($sformatf("%s: request raised with dr_req_ready high at cycle %0d taken at cycle %0d", what,
                             raised, t[1].accept_cycle));
    end
    if (!t[1].latency_exempt) begin
      if (t[1].first_cycle - t[1].accept_cycle > 8) begin
        report_error($sformatf("%s: first beat %0d cycles after acceptance", what,
                               t[1].first_cycle - t[1].accept_cycle));
      end
      if (t[0].end_cycle - t[1].accept_cycle >= 6 && t[0].end_cycle + 1 - last_ready_low > 8 &&
          t[1].first_cycle != t[0].end_cycle + 1) begin
        report_error($sformatf("%s: %0d idle cycles between the transfers", what,
                               t[1].first_cycle - t[0].end_cycle - 1));
      end
    end
    $display("%s: accepted %0d beats before the end, first beat %0d cycles after acceptance", what,
             t[0].end_cycle - t[1].accept_cycle, t[1].first_cycle - t[1].accept_cycle);
  endtask

  // --------------------------------------------------------------------------
  // Three copies of one tag, and a freed tag written again
  // --------------------------------------------------------------------------

  // The first copy of x is the last unit of a page whose transfer the fabric
  // holds. The second copy and three units of stream 5 fill bank 1, and a
  // command that finds bank 1 full forces their page. The third copy is
  // written on stream 2 once the held transfer has freed a slot. Lookups
  // take each sector from the newest copy that holds it, and the copies
  // leave oldest first. Then x, drained and freed, is written again into
  // two ready pages, which must drain without age drains.
  task automatic three_copies();
    logic [35:0] x;
    logic [35:0] page [$];
    logic [35:0] forced [$];
    hwb_packet   copy [3];
    hwb_packet   waiting;
    logic [7:0]  masks [$];
    int          expected_version;
    int          base;
    int          n;
    void'(configure(RESET_STREAM_MAP, 0, 0));
    base = finished_transfers.size();
    x    = fresh_tag();
    fresh_tags(page, 3);

    // The page is accepted and held before its first beat. A request left
    // pending by the last drain may take it while x is being written.
    dr_ready_mode = OFF;
    dr_req_mode   = ONCE;
    write_page(1, page);
    copy[0] = write(1, x, 8'hFF);
    page.push_back(x);
    wait_acked();
    n = 0;
    while (drain_requests.size() == 0) begin
      core_wait(1);
      if (++n > 2000) begin
        report_error("three copies: page of the first copy not accepted");
        break;
      end
    end
    copy[1] = write(5, x, 8'h0F);
    forced.push_back(x);
    for (int i = 0; i < 3; i++) begin
      forced.push_back(fresh_tag());
      void'(write(5, forced[i + 1], 8'h01));
    end
    waiting = write(1, fresh_tag(), 8'h01);
    copy[2] = write(2, x, 8'h03);
    core_wait(1500);
    if (waiting.acked || copy[2].acked) begin
      report_error("three copies: command acknowledged while bank 1 had no free slot");
    end
    if (st_free_units != 6'd24) begin
      report_error($sformatf("three copies: %0d free units with bank 1 full, expected 24", st_free_units));
    end

    // The first unit of the held page leaves and frees the slot
    dr_ready_mode = ALWAYS;
    wait_drain_unit(page[0], 1);
    dr_ready_mode = OFF;
    wait_acked();
    for (int s = 0; s < SECTORS; s++) begin
      lookup(x, s);
    end
    wait_lookups();
    for (int s = 0; s < SECTORS; s++) begin
      expected_version = (s < 2) ? copy[2].version[s] : (s < 4) ? copy[1].version[s] : copy[0].version[s];
      expect_lookup(x, s, 1, expected_version);
    end

    dr_ready_mode = ALWAYS;
    dr_req_mode   = ALWAYS;
    drain_everything();
    for (int i = base; i < finished_transfers.size(); i++) begin
      foreach (finished_transfers[i].unit_tags[k]) begin
        if (finished_transfers[i].unit_tags[k] == x) begin
          masks.push_back(finished_transfers[i].unit_valids[k]);
        end
      end
    end
    if (masks.size() != 3 || masks[0] != 8'hFF || masks[1] != 8'h0F || masks[2] != 8'h03) begin
      report_error($sformatf("three copies: x drained with sector masks %p, expected FF, 0F, 03 in that order",
                             masks));
    end
    check_page(forced, 4, 8'h01, "forced page of the second copy", 1);

    // x written again, as the fourth unit of a ready page and as the first
    void'(configure(RESET_STREAM_MAP, 0, 0));
    fresh_tags(page, 3);
    page.push_back(x);
    write_page(0, page);
    wait_drained(page[0], 5000);
    check_page(page, 4, 8'hFF, "ready page whose fourth unit rewrites a freed tag");
    fresh_tags(page, 3);
    page.push_front(x);
    write_page(3, page);
    wait_drained(page[3], 5000);
    check_page(page, 4, 8'hFF, "ready page led by a rewrite of a freed tag", 1);
  endtask

  // --------------------------------------------------------------------------
  // Copies of one tag in every table entry
  // --------------------------------------------------------------------------

  // Closes the stream's open page by mapping the stream away and back.
  task automatic close_page(int stream);
    logic [15:0] away;
    away                  = RESET_STREAM_MAP;
    away[2 * stream +: 2] = 2'(stream + 1);
    void'(configure(away, 0, 0));
    void'(configure(RESET_STREAM_MAP, 0, 0));
  endtask

  // Units of the tag drained since transfer base, in drain order
  task automatic copies_drained(logic [35:0] tag, int base, ref drain_request found [$], ref logic [7:0] valids [$]);
    found.delete();
    valids.delete();
    for (int i = base; i < finished_transfers.size(); i++) begin
      foreach (finished_transfers[i].unit_tags[k]) begin
        if (finished_transfers[i].unit_tags[k] == tag) begin
          found.push_back(finished_transfers[i]);
          valids.push_back(finished_transfers[i].unit_valids[k]);
        end
      end
    end
  endtask

  task automatic wait_copies(logic [35:0] tag, int base, int count, int limit, string what);
    drain_request found [$];
    logic [7:0]   valids [$];
    int           n;
    n = 0;
    copies_drained(tag, base, found, valids);
    while (found.size() < count) begin
      core_wait(1);
      if (++n > limit) begin
        report_error($sformatf("%s: %0d of %0d copies of tag %09h drained after %0d cycles", what, found.size(),
                               count, tag, limit));
        return;
      end
      copies_drained(tag, base, found, valids);
    end
  endtask

  task automatic wait_free_units(int count, string what);
    int n;
    n = 0;
    while (st_free_units != 6'(count)) begin
      core_wait(1);
      if (++n > 2000) begin
        report_error($sformatf("%s: %0d free units, expected %0d", what, st_free_units, count));
        return;
      end
    end
  endtask

  // Entry e is slot e mod 8 of bank e / 8. Units of stream b + 4 fill slots
  // 0 to k - 1 of bank b, so the next unit of stream b lands in slot k. The
  // older copy of a tag in slot k is held in an accepted transfer while a
  // newer copy is written in bank b - 1, whose page must wait until the older
  // copy has left. Once freed, slot k still holds the tag, and the tag
  // written again in bank b + 1 must not wait for it. In bank 1 that unit is
  // part of a ready page, at each place in turn, elsewhere it is alone in a
  // page closed by a remap.
  task automatic copies_in_entry(int bank, int slot);
    logic [35:0]  tag;
    logic [35:0]  page [$];
    logic [7:0]   newer_mask;
    logic [7:0]   again_mask;
    hwb_packet    older;
    hwb_packet    newer;
    drain_request found [$];
    logic [7:0]   valids [$];
    int           base;
    int           newer_stream;
    int           again_stream;
    int           expected_version;
    int           sectors [4];
    int           n;
    string        where;
    where        = $sformatf("copies in entry %0d (bank %0d slot %0d)", bank * (UNITS / BANKS) + slot, bank, slot);
    newer_stream = (bank + BANKS - 1) % BANKS;
    again_stream = (bank + 1) % BANKS;
    newer_mask   = 8'(8'h11 << (slot % 4));
    tag          = fresh_tag();
    base         = finished_transfers.size();
    wait_free_units(UNITS - slot, where);

    // Older copy accepted and held
    dr_ready_mode = OFF;
    older = write(bank, tag, 8'hFF);
    close_page(bank);
    wait_acked();
    n = 0;
    while (drain_requests.size() == 0) begin
      core_wait(1);
      if (++n > 2000) begin
        report_error($sformatf("%s: page of the older copy not accepted", where));
        break;
      end
    end

    // Newer copy in a closed page
    newer = write(newer_stream, tag, newer_mask);
    close_page(newer_stream);
    wait_acked();

    // Lookups answered by the newest copy of each sector
    sectors = '{slot % 4, (slot + 1) % 4, (slot + 2) % 4 + 4, slot % 4 + 4};
    foreach (sectors[i]) begin
      lookup(tag, sectors[i]);
    end
    wait_lookups();
    foreach (sectors[i]) begin
      expected_version = newer_mask[sectors[i]] ? newer.version[sectors[i]] : older.version[sectors[i]];
      expect_lookup(tag, sectors[i], 1, expected_version);
    end
    if (drain_requests.size() != 1 || drain_requests[0].beats != 0) begin
      report_error($sformatf("%s: transfer of the older copy not held before its first beat", where));
    end

    // Fabric resumes: the older copy leaves first
    dr_ready_mode = ALWAYS;
    wait_copies(tag, base, 2, 3000, where);
    copies_drained(tag, base, found, valids);
    if (found.size() == 2) begin
      if (valids[0] != 8'hFF || valids[1] != newer_mask) begin
        report_error($sformatf("%s: copies drained with sector masks %02h, %02h, expected FF, %02h", where,
                               valids[0], valids[1], newer_mask));
      end else if (found[1].accept_cycle <= found[0].end_cycle) begin
        report_error($sformatf("%s: newer copy accepted at cycle %0d, older copy left at cycle %0d", where,
                               found[1].accept_cycle, found[0].end_cycle));
      end
    end

    // Freed entry still holding the tag
    wait_free_units(UNITS - slot, where);
    if (bank == 1) begin
      fresh_tags(page, 3);
      page.insert(slot % 4, tag);
      write_page(again_stream, page);
      again_mask = 8'hFF;
    end else begin
      page       = '{tag};
      again_mask = 8'h0F;
      void'(write(again_stream, tag, again_mask));
      close_page(again_stream);
    end
    wait_copies(tag, base, 3, 4000, $sformatf("%s, tag written again after the entry was freed", where));
    copies_drained(tag, base, found, valids);
    if (found.size() == 3) begin
      if (found[2].unit_tags.size() != page.size() || found[2].unit_tags != page) begin
        report_error($sformatf("%s: rewritten tag drained in a page of %p, expected %p", where,
                               found[2].unit_tags, page));
      end
      if (valids[2] != again_mask) begin
        report_error($sformatf("%s: rewritten tag drained with sector mask %02h, expected %02h", where, valids[2],
                               again_mask));
      end
    end
    wait_free_units(UNITS - slot, where);

    // Filler for the next slot
    if (slot < UNITS / BANKS - 1) begin
      void'(write(bank + BANKS, fresh_tag(), 8'(1 << slot)));
    end
  endtask

  task automatic entry_copies();
    model.strict  = 1'b1;
    dr_req_mode   = ALWAYS;
    dr_ready_mode = ALWAYS;
    void'(configure(RESET_STREAM_MAP, 0, 0));
    wait_empty();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < UNITS / BANKS; slot++) begin
        copies_in_entry(bank, slot);
      end
      drain_everything();
      void'(configure(RESET_STREAM_MAP, 0, 0));
    end
    model.strict = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Journal full: a head unit stays while 255 later units pass
  // --------------------------------------------------------------------------

  task automatic test_journal();
    hwb_packet    head;
    hwb_packet    last [11];
    hwb_packet    waiting;
    logic [35:0]  spare [$];
    int           base;
    model.strict   = 1'b1;
    dr_req_mode    = ALWAYS;
    dr_ready_mode  = ALWAYS;
    lookup_percent = 0;

    // Threshold 255 forces the head only when 255 entries are in use
    void'(configure(RESET_STREAM_MAP, 0, 255));
    head = write(0, fresh_tag(), 8'h01);
    for (int i = 0; i < 240; i++) begin
      void'(write(1 + i % 3, fresh_tag(), 8'hFF));
      while (host_queue.size() > 2) begin
        core_wait(1);
      end
    end
    wait_acked();
    while (st_free_units != 6'd31 || drain_requests.size() != 0) begin
      core_wait(1);
    end

    // The request left pending takes one more page, then the fabric stops
    dr_req_mode = OFF;
    base        = finished_transfers.size();
    for (int i = 0; i < 4; i++) begin
      spare.push_back(fresh_tag());
      void'(write(1, spare[i], 8'hFF));
    end
    wait_drained(spare[3]);
    if (dr_req_valid) begin
      report_error("drain request still pending after the spare page");
    end

    // Entries 246 to 256: the head is forced at 255 but cannot leave, and
    // the next unit waits although its bank has free slots.
    for (int i = 0; i < 11; i++) begin
      last[i] = write(2 + i % 2, fresh_tag(), 8'h01);
    end
    waiting = write(1, fresh_tag(), 8'h01);
    core_wait(2500);
    foreach (last[i]) begin
      if (!last[i].acked) begin
        report_error($sformatf("unit %0d allocated before the journal was full not acknowledged", 246 + i));
      end
    end
    if (waiting.acked) begin
      report_error("unit allocated with all 256 journal entries in use");
    end
    if (finished_transfers.size() != base + 1) begin
      report_error("transfer without a drain request");
    end

    // Fabric resumes: the forced head leaves first and frees the journal
    dr_req_mode = ALWAYS;
    wait_acked();
    core_wait(2000);
    if (finished_transfers.size() < base + 2) begin
      report_error("forced head page did not drain");
    end else if (finished_transfers[base + 1].unit_tags[0] != head.tag) begin
      report_error("first transfer after the stall is not the forced head page");
    end

    // Request accepted from 12 cycles before an empty unit's acknowledgement to 4 after
    empty_units_at_accept();
  endtask

  // --------------------------------------------------------------------------
  // Empty unit freed as another page is accepted
  // --------------------------------------------------------------------------

  // A one-sector write to a new tag leaves its unit empty, by a CRC error or
  // by a tlast on its fifth beat, while a one-unit page of another stream is
  // offered. The request for that page is raised at the given cycle from the
  // write's first beat.
  task automatic empty_at_accept(bit early_tlast, int offset, output longint gap);
    hwb_packet    other;
    hwb_packet    empty;
    drain_request t;
    string        what;
    other = write(1, fresh_tag(), 8'h01);
    close_page(1);
    wait_acked();
    empty = early_tlast ? write(2, fresh_tag(), 8'h03) : write(2, fresh_tag(), 8'h01, 8'h01);
    if (early_tlast) begin
      model.set_tlast(empty, 5);
    end
    wait_started(empty);
    if (offset >= 0) begin
      core_wait(offset);
      #(core_period * 0.2);
      dr_req_valid = 1'b1;
    end
    wait_acked();
    if (offset < 0) begin
      dr_req_mode = ONCE;
    end
    wait_drained(other.tag, 3000);
    t    = transfer_of(other.tag);
    gap  = (t == null) ? 0 : t.accept_cycle - empty.ack_cycle;
    what = $sformatf("unit emptied by %s, other page accepted %0d cycles from its acknowledgement",
                     early_tlast ? string'("an early tlast") : string'("a CRC error"), gap);
    $display("%s", what);
    check_page('{other.tag}, 1, 8'h01, what);
    wait_free_units(UNITS, what);
    if (drained(empty.tag)) begin
      report_error($sformatf("%s: empty unit drained", what));
    end
  endtask

  // The first pass finds the acknowledgement's cycle with the request raised
  // late, and the sweep then places the acceptance from 12 cycles before it
  // to 4 after.
  task automatic empty_units_at_accept();
    longint gap;
    int     ack_offset;
    stop_fabric();
    for (int kind = 0; kind < 2; kind++) begin
      empty_at_accept(kind, -1, gap);
      empty_at_accept(kind, 200, gap);
      ack_offset = 200 - int'(gap);
      for (int k = -12; k <= 4; k++) begin
        empty_at_accept(kind, ack_offset + k, gap);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Host errors
  // --------------------------------------------------------------------------

  task automatic test_errors();
    hwb_packet    a;
    hwb_packet    b;
    hwb_packet    c;
    hwb_packet    d;
    hwb_packet    e;
    hwb_packet    h;
    hwb_packet    k;
    hwb_packet    unit3;
    logic [35:0]  page [$];
    logic [35:0]  inner;
    drain_request t;
    model.strict   = 1'b1;
    dr_req_mode    = ALWAYS;
    dr_ready_mode  = ALWAYS;
    lookup_percent = 0;
    void'(configure(RESET_STREAM_MAP, 0, 0));

    // A rewrite whose sector fails its CRC keeps the old data
    a = write(0, fresh_tag(), 8'hFF);
    wait_acked();
    b = write(0, a.tag, 8'h0F, 8'h04);
    lookup(a.tag, 2);
    lookup(a.tag, 3);
    lookup(a.tag, 2);
    wait_acked();
    wait_lookups();
    lookup(a.tag, 2);
    lookup(a.tag, 1);
    wait_lookups();
    expect_lookup(a.tag, 2, 1, a.version[2]);
    expect_lookup(a.tag, 1, 1, b.version[1]);

    // Early tlast inside a sector and on a sector's last beat, late tlast
    c = write(1, fresh_tag(), 8'hFF);
    model.set_tlast(c, 3 * HOST_BEATS + 5);
    d = write(1, fresh_tag(), 8'h0F);
    model.set_tlast(d, 2 * HOST_BEATS);
    e = write(2, fresh_tag(), 8'h03);
    model.set_tlast(e, 2 * HOST_BEATS + 5);
    void'(write(2, fresh_tag(), 8'h01));

    // Bad opcodes, an empty mask and a long CONFIG, which must not turn age drains on
    host_queue.push_back(model.new_bad_opcode(4'd7, 3));
    host_queue.push_back(model.new_bad_opcode(4'd0, 1));
    host_queue.push_back(model.new_bad_opcode(4'd15, 20));
    void'(write(3, fresh_tag(), 8'h00));
    void'(configure(RESET_STREAM_MAP, 1, 0, 2));
    h = write(3, fresh_tag(), 8'h01);

    // Every sector of a new unit fails: the unit is freed without a drain
    k = write(3, fresh_tag(), 8'h03, 8'h03);
    wait_acked();
    core_wait(1500);
    if (drained(h.tag)) begin
      report_error("long CONFIG changed the age limit");
    end
    wait_free_units(26, "six units buffered");
    lookup(c.tag, 2);
    lookup(c.tag, 3);
    lookup(d.tag, 1);
    lookup(d.tag, 2);
    lookup(e.tag, 1);
    lookup(k.tag, 0);
    wait_lookups();
    expect_lookup(c.tag, 2, 1, c.version[2]);
    expect_lookup(c.tag, 3, 0, 0);
    expect_lookup(d.tag, 1, 1, d.version[1]);
    expect_lookup(d.tag, 2, 0, 0);
    expect_lookup(e.tag, 1, 1, e.version[1]);
    expect_lookup(k.tag, 0, 0, 0);
    check_counters();

    // Framing errors whose tlast is missing: the next packet's command and
    // data arrive inside the dropped packet and are dropped with it, up to
    // that packet's tlast. The packet after it is processed normally.
    for (int kind = 0; kind < 3; kind++) begin
      inner = fresh_tag();
      a     = framing_packet(kind, 3 + HOST_BEATS);
      a.inner_beat    = 3;
      a.inner_command = {5'b0, 8'hE0 + 8'(kind), 8'h01, inner, 3'd1, 4'(OP_WRITE)};
      b = write(3, fresh_tag(), 8'h01);
      wait_acked();
      lookup(inner, 0);
      lookup(b.tag, 0);
      wait_lookups();
      expect_lookup(inner, 0, 0, 0);
      expect_lookup(b.tag, 0, 1, b.version[0]);
      check_counters();
    end

    // Early drain whose fourth unit loses sector 5 to a CRC error
    page.delete();
    for (int i = 0; i < 3; i++) begin
      page.push_back(fresh_tag());
      void'(write(4, page[i], 8'hFF));
    end
    page.push_back(fresh_tag());
    unit3 = write(4, page[3], 8'hFF, 8'h20);
    unit3.pause_beat   = 3 * HOST_BEATS;
    unit3.pause_cycles = 700;
    wait_acked();
    wait_drained(page[3]);
    check_page(page, 4, 8'hDF, "early drain with a CRC error in unit 3");
    t = transfer_of(page[0]);
    if (t != null) begin
      if (t.accept_cycle > unit3.ack_cycle) begin
        report_error("ready page waited for its fourth unit to complete");
      end
    end

    // Same with an early tlast in the fourth unit
    page.delete();
    for (int i = 0; i < 3; i++) begin
      page.push_back(fresh_tag());
      void'(write(5, page[i], 8'hFF));
    end
    page.push_back(fresh_tag());
    unit3 = write(5, page[3], 8'hFF);
    model.set_tlast(unit3, 4 * HOST_BEATS + 3);
    unit3.pause_beat   = 2 * HOST_BEATS;
    unit3.pause_cycles = 700;
    wait_acked();
    wait_drained(page[3]);
    check_page(page, 4, 8'h0F, "early drain with an early tlast in unit 3");
    if (drained(k.tag)) begin
      report_error("unit whose every sector failed was drained");
    end

    // Early drain in each bank, its fourth unit in slot 1 after another
    // stream's unit there has left: sectors 1 to 7 are pending when read.
    drain_everything();
    for (int bank = 0; bank < BANKS; bank++) begin
      void'(configure(RESET_STREAM_MAP, 0, 0));
      page.delete();
      for (int i = 0; i < 4; i++) begin
        page.push_back(fresh_tag());
      end
      void'(write(bank, page[0], 8'hFF));
      h = write(bank + 4, fresh_tag(), 8'hFF);
      void'(write(bank, page[1], 8'hFF));
      void'(write(bank, page[2], 8'hFF));
      wait_acked();
      void'(configure(RESET_STREAM_MAP ^ (16'h1 << (2 * (bank + 4))), 0, 0));
      wait_drained(h.tag);
      void'(configure(RESET_STREAM_MAP, 0, 0));
      unit3 = write(bank, page[3], 8'hFF);
      unit3.pause_beat   = HOST_BEATS;
      unit3.pause_cycles = 500;
      wait_acked();
      wait_drained(page[3]);
      check_page(page, 4, 8'hFF, $sformatf("early drain in bank %0d", bank));
    end

    // The cases below mark sectors, which only a run with the register file
    // fault stores altered.
    if (!$test$plusargs("regfile_fault")) begin
      report_error("the bank cases of the errors run need +regfile_fault");
      return;
    end

    // Early drains that catch up with their fourth unit, in every slot
    stop_fabric();
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        early_drain_catch_up(bank, slot);
      end
    end

    // Lookups of sectors that are never written
    stop_fabric();
    held_lookups_abandoned();

    poison_slots();
  endtask

  // Empties the buffer and leaves no drain request pending. A request still
  // pending takes a one-sector unit once it has aged.
  task automatic stop_fabric();
    dr_req_mode   = OFF;
    dr_ready_mode = ALWAYS;
    if (dr_req_valid) begin
      void'(write(0, fresh_tag(), 8'h01));
    end
    drain_single();
    void'(configure(RESET_STREAM_MAP, 0, 0));
  endtask

  // --------------------------------------------------------------------------
  // Lookups back to back into one bank
  // --------------------------------------------------------------------------

  int lookup_stall_at [5]     = '{0, 1, 14, 30, 31};
  int lookup_stall_cycles [7] = '{1, 2, 3, 5, 9, 17, 40};

  // Gives each lookup accepted from now on the next rd_rsp_ready stall
  task automatic next_lookup_stall(ref longint seen, ref int count);
    if (lookup_busy && lookup_request_cycle != seen) begin
      seen               = lookup_request_cycle;
      lookup_stall_beats = lookup_stall_at[count % 5];
      lookup_stall_left  = lookup_stall_cycles[count % 7];
      count++;
    end
  endtask

  // One lookup always waits behind the one in flight, each into the bank of
  // the running transfer: units already sent, the one being sent and those
  // still to come. The model judges hit or miss by the drain's progress.
  task automatic lookups_while_draining(logic [35:0] tags [BANKS][SLOTS]);
    logic [35:0] running;
    longint      seen;
    int          count;
    int          issued;
    int          bank;
    int          n;
    seen   = -1;
    count  = 0;
    issued = 0;
    n      = 0;
    while (drain_requests.size() == 0 && n < 2000) begin
      core_wait(1);
      n++;
    end
    while (drain_requests.size() != 0) begin
      if (lookup_queue.size() == 0) begin
        running = running_tag();
        bank    = -1;
        foreach (tags[b, k]) begin
          if (tags[b][k] == running) begin
            bank = b;
          end
        end
        if (bank >= 0) begin
          lookup(tags[bank][(3 * issued) % SLOTS], (5 * issued + 1) % SECTORS);
          issued++;
        end
      end
      next_lookup_stall(seen, count);
      core_wait(1);
    end
    wait_lookups();
    lookup_stall_left = 0;
  endtask

  // A new unit stops inside sector 3, which then fails its host CRC in even
  // banks. In odd banks an early tlast there abandons sectors 3 to 5. Lookups
  // of its sectors not yet written must miss, or for sector 4 in even banks
  // may return the new data. Lookups of another unit of the same bank queue
  // behind them, with rd_rsp_ready stalls of several lengths.
  task automatic held_lookups_abandoned();
    hwb_packet other;
    hwb_packet p;
    longint    seen;
    int        count;
    seen  = -1;
    count = 0;
    void'(configure(RESET_STREAM_MAP, 0, 0));
    for (int bank = 0; bank < BANKS; bank++) begin
      other = write(bank, fresh_tag(), 8'hFF);
      p     = write(bank, fresh_tag(), 8'h3C, (bank % 2 == 0) ? 8'h08 : 8'h00);
      if (bank % 2 == 1) begin
        model.set_tlast(p, HOST_BEATS + 6);
      end
      p.pause_beat   = HOST_BEATS + 4;
      p.pause_cycles = 150;
      wait_paused(p);
      lookup(p.tag, 3);
      lookup(other.tag, 3);
      lookup(p.tag, 4);
      lookup(other.tag, 0);
      lookup(p.tag, 2);
      lookup(other.tag, 7);
      while (lookup_queue.size() != 0 || lookup_busy || rd_req_valid) begin
        next_lookup_stall(seen, count);
        core_wait(1);
      end
      wait_acked();
      expect_lookup(p.tag, 3, 0, 0);
      expect_lookup(p.tag, 4, (bank % 2 == 0), p.version[4], 1'b1);
      expect_lookup(p.tag, 2, 1, p.version[2]);
      expect_lookup(other.tag, 3, 1, other.version[3]);
      expect_lookup(other.tag, 0, 1, other.version[0]);
      expect_lookup(other.tag, 7, 1, other.version[7]);
    end
    lookup_stall_left = 0;
  endtask

  // --------------------------------------------------------------------------
  // Early drain catching up with its fourth unit
  // --------------------------------------------------------------------------

  // The ready page of stream b has its fourth unit in slot k of bank b, and
  // each of its units has one marked sector. The slots below k that its
  // first three units leave free hold units of stream b + 4, and for k < 3
  // one of them also holds slot k until the three are written, and then
  // drains. The page cannot start before the fourth unit's command is taken,
  // so the host sends that unit's sector 0 and stops until the drain has
  // reached the unit. It then sends slowly, and the drain must wait for each
  // of sectors 1 to 7. Needs an empty buffer and the fabric stopped.
  task automatic early_drain_catch_up(int bank, int slot);
    logic [35:0]  page [$];
    hwb_packet    holder;
    hwb_packet    unit3;
    drain_request t;
    string        where;
    where = $sformatf("early drain with its fourth unit in bank %0d slot %0d", bank, slot);
    fresh_tags(page, 4);

    // First three units, and the slots below the fourth
    for (int i = 0; i < slot - 3; i++) begin
      void'(write(bank + 4, fresh_tag(), 8'h01));
    end
    for (int i = 0; i < 3; i++) begin
      if (i == slot) begin
        holder = write(bank + 4, fresh_tag(), 8'h80);
        close_page(bank + 4);
        dr_req_mode = ONCE;
      end
      void'(write(bank, page[i], 8'hFF, 8'h00, 8'(1 << ((slot + i) % 8))));
    end
    wait_acked();
    if (slot < 3) begin
      wait_drained(holder.tag);
      core_wait(4);
    end

    // Fourth unit, held after sector 0 while units 0 to 2 drain, then slow
    unit3 = write(bank, page[3], 8'hFF, 8'h00, 8'(1 << ((slot + 3) % 8)));
    unit3.pause_beat   = HOST_BEATS;
    unit3.pause_cycles = 420;
    unit3.sector_gap   = 36;
    dr_req_mode        = ONCE;
    wait_drained(page[3]);
    check_page(page, 4, 8'hFF, where);

    // The drain must have sent every earlier beat before the host finished
    // each of sectors 1 to 7, so it waited for them with dr_valid low. A beat
    // sent early would carry the slot's old data and fail the data check.
    t = transfer_of(page[0]);
    if (t != null && t.sector_ends.size() == UNITS_PER_PAGE * SECTORS) begin
      for (int s = 1; s < SECTORS; s++) begin
        if (t.sector_ends[3 * SECTORS + s - 1] >= unit3.sector_end_core[s]) begin
          report_error($sformatf("%s: the drain had not caught up with sector %0d", where, s));
        end
      end
    end

    // Units of stream b + 4 left below the fourth
    close_page(bank + 4);
    drain_single();
    void'(configure(RESET_STREAM_MAP, 0, 0));
  endtask

  // --------------------------------------------------------------------------
  // Poisoned sectors in every slot
  // --------------------------------------------------------------------------

  // Newest version of a sector, which a lookup must return
  function automatic int newest_version(logic [35:0] tag, int sector);
    return model.history(tag, sector).count();
  endfunction

  // Stream b fills slots 0 to 7 of bank b with the fabric stopped. The unit
  // in slot k is written whole with sectors x and x + 4 marked, x being
  // (b + k) mod 4. Three rewrites each mark the next pair and write the
  // previous one unmarked, so every sector of every slot is poisoned once
  // and all but the last pair are cleared again by a good write. After each
  // pass, lookups read both poisoned sectors of every unit and one good one,
  // and the drain checks every sector.
  task automatic poison_slots();
    logic [35:0] tags [BANKS][SLOTS];
    logic [7:0]  marked;
    logic [7:0]  mask;
    int          pair;
    int          good;
    model.strict = 1'b1;
    stop_fabric();

    for (int pass = 0; pass < 4; pass++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          pair   = (bank + slot + pass) % 4;
          marked = 8'h11 << pair;
          if (pass == 0) begin
            tags[bank][slot] = fresh_tag();
            mask             = 8'hFF;
          end else begin
            mask = marked | (8'h11 << ((pair + 3) % 4));
          end
          void'(write(bank, tags[bank][slot], mask, 8'h00, marked));
          while (host_queue.size() > 2) begin
            core_wait(1);
          end
        end
      end
      wait_acked();

      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          pair = (bank + slot + pass) % 4;
          good = ((pass == 0) ? (pair + 1) % 4 : (pair + 3) % 4) + 4 * (slot % 2);
          lookup(tags[bank][slot], pair);
          lookup(tags[bank][slot], pair + 4);
          lookup(tags[bank][slot], good);
        end
      end
      wait_lookups();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          pair = (bank + slot + pass) % 4;
          good = ((pass == 0) ? (pair + 1) % 4 : (pair + 3) % 4) + 4 * (slot % 2);
          expect_lookup(tags[bank][slot], pair, 1, newest_version(tags[bank][slot], pair));
          expect_lookup(tags[bank][slot], pair + 4, 1, newest_version(tags[bank][slot], pair + 4));
          expect_lookup(tags[bank][slot], good, 1, newest_version(tags[bank][slot], good));
        end
      end
    end

    // The two pages of each bank leave back to back, with dr_ready stalls
    // around unit ends, while lookups go into the draining bank
    dr_ready_mode = STALLS;
    dr_req_mode   = ALWAYS;
    lookups_while_draining(tags);
    wait_empty();
    dr_ready_mode = ALWAYS;
  endtask

  // --------------------------------------------------------------------------
  // Reset edge phases
  // --------------------------------------------------------------------------

  // A reset edge is placed at an offset in ps from a rising edge of core_clk
  // (clock 0) or host_clk (clock 1). A negative offset counts back from the
  // next edge, so -1 is 1 ps before it and 0 is the edge itself.
  int phase_clock [8] = '{   0,    1,    0,    1,    0,    1,    0,    1};
  int phase_ps    [8] = '{   1,    0,   -1,    1,    0,   -1,  420, 1370};
  int core_phase_step = 0;
  int host_phase_step = 0;

  task automatic reset_edge_wait(int index);
    realtime period;
    int      offset;
    if (phase_clock[index % 8] == 0) begin
      @(posedge core_clk);
      period = core_edge_period;
    end else begin
      @(posedge host_clk);
      period = host_edge_period;
    end
    offset = phase_ps[index % 8];
    if (offset < 0) begin
      offset += int'(period * 1000.0);
    end
    if (offset > 0) begin
      #(offset / 1000.0);
    end
  endtask

  function automatic int ps_since(realtime edge_time, realtime period);
    int value;
    int period_ps;
    value     = int'(($realtime - edge_time) * 1000.0);
    period_ps = int'(period * 1000.0);
    return (period_ps > 0) ? value % period_ps : value;
  endfunction

  function automatic void show_reset_edge(string name, string edge_name);
    $display("%s %s at cycle %0d, %0d ps after core_clk and %0d ps after host_clk rose", name, edge_name, core_cycle,
             ps_since(core_edge_time, core_edge_period), ps_since(host_edge_time, host_edge_period));
  endfunction

  // The edges take the next fall and rise phases, in different pairings.
  function automatic void next_phases(ref int step, output int fall, output int rise);
    fall = step % 8;
    rise = (3 * step + 1) % 8;
    step++;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // --------------------------------------------------------------------------

  // A lookup and a drain request are offered from the third edge of the
  // reset, when the ports are closed, through the release, so they meet the
  // first cycle in which their ready may rise. The logic leaves reset at the
  // third edge after the release at the latest, and a registered ready is
  // high one edge later.
  // A core reset alone also lasts 8 host_clk cycles, so that the host side
  // sees it and restarts before it ends.
  task automatic hold_core_reset();
    while (core_reset_host_edges < 9) begin
      core_wait(1);
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    int fall;
    int rise;
    next_phases(core_phase_step, fall, rise);
    reset_edge_wait(fall);
    set_core_reset(1'b0);
    show_reset_edge("core reset", "falls");
    core_wait(3);
    dr_req_mode = ALWAYS;
    if (!rd_req_valid && lookup_queue.size() == 0) begin
      lookup((lookup_pool.size() > 0) ? lookup_pool[0] : fresh_tag(), 0);
    end
    core_wait(cycles - 3);
    hold_core_reset();
    reset_edge_wait(rise);
    set_core_reset(1'b1);
    show_reset_edge("core reset", "rises");
    core_wait(6);
    if (lookup_request_cycle < core_release_cycle || lookup_request_cycle > core_release_cycle + 3) begin
      report_error($sformatf("lookup offered through the core reset not taken by edge 4 after the release %s",
                             $sformatf("(edge 1 at cycle %0d, taken at %0d)", core_release_cycle, lookup_request_cycle)));
    end
  endtask

  // Wait until the host has been held in mid-packet by a full FIFO.
  task automatic wait_backed_up(hwb_packet p);
    int held;
    int n;
    held = 0;
    n    = 0;
    while (held < 100) begin
      core_wait(1);
      held = (host_number == p.number && host_beat > 0 && wr_tvalid && wr_tready === 1'b0) ? held + 1 : 0;
      if (++n > 20000) begin
        report_error($sformatf("FIFO never backed up with packet %0d in mid-packet", p.number));
        return;
      end
    end
  endtask

  // Eight one-sector units fill bank 0 with the fabric stopped, and a request
  // left pending by the flush is withdrawn. The ninth
  // command waits for a slot, and the two packets behind it stay whole in the
  // FIFO while the host is held in the packet after them.
  task automatic back_up_fifo(ref hwb_packet waiting [$], output hwb_packet cut, output hwb_packet next);
    dr_req_mode = ALWAYS;
    drain_everything();
    void'(configure(RESET_STREAM_MAP, 0, 0));
    wait_acked();
    dr_req_mode = OFF;
    #(core_period * 0.37);
    dr_req_valid = 1'b0;
    waiting.delete();
    for (int i = 0; i < 11; i++) begin
      waiting.push_back(write(0, fresh_tag(), 8'h01));
    end
    cut  = write(1, fresh_tag(), 8'hFF);
    next = write(1, fresh_tag(), 8'h01);
    wait_backed_up(cut);
    if (!waiting[7].acked || waiting[8].acked) begin
      report_error("bank 0 did not stop the ninth one-sector unit");
    end
  endtask

  // Newest tag of the lookup pool with acknowledged data not yet drained
  function automatic bit buffered_sector(output logic [35:0] tag, output int sector);
    for (int i = lookup_pool.size() - 1; i >= 0; i--) begin
      for (int s = 0; s < SECTORS; s++) begin
        if (model.undrained(lookup_pool[i], s)) begin
          tag    = lookup_pool[i];
          sector = s;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic test_core_reset();
    hwb_packet   waiting [$];
    hwb_packet   cut;
    hwb_packet   next;
    logic [35:0] tag;
    int          sector;
    int          n;
    model.strict         = 1'b0;
    dr_req_mode          = ALWAYS;
    dr_ready_mode        = RANDOM;
    dr_ready_percent     = 90;
    lookup_percent       = 20;
    lookup_ready_percent = 80;
    host_stall_percent   = 3;
    void'(configure(RESET_STREAM_MAP, 3, 0));
    traffic_on = 1'b1;
    fork
      traffic(8, 20);
    join_none

    // During a transfer, a packet and a lookup
    n = 0;
    while (!(running_beats() > 300 && host_number >= 0 && host_beat > 20)) begin
      core_wait(1);
      if (++n > 60000) begin
        report_error("no transfer to reset into");
        break;
      end
    end
    lookup(lookup_pool[0], 1);
    core_reset_pulse(12);
    $display("core reset 1 released at cycle %0d", core_cycle);
    void'(configure(RESET_STREAM_MAP, 3, 0));
    core_wait(3000);

    // During a lookup response with the fabric stalled. The lookup goes to a
    // sector that the model holds acknowledged and not drained, so that it
    // hits and its response runs 32 beats. A drain beat can still be taken
    // at the next edge, so the sector is chosen two edges later.
    dr_ready_mode = OFF;
    core_wait(2);

    // With a slow host_clk a page can age and drain before the next packet
    // ends, so wait for an acknowledged sector to be buffered.
    n = 0;
    while (!buffered_sector(tag, sector) && n < 20000) begin
      core_wait(1);
      n++;
    end
    if (!buffered_sector(tag, sector)) begin
      report_error("no lookup response to reset into: no tag of the lookup pool holds a buffered sector");
    end else begin
      n = 0;
      while (!(lookup_busy && lookup_beats > 4)) begin
        if (lookup_queue.size() == 0) begin
          lookup(tag, sector);
        end
        core_wait(1);
        if (++n > 20000) begin
          report_error($sformatf("no lookup response to reset into (tag %09h sector %0d)", tag, sector));
          break;
        end
      end
    end
    core_reset_pulse(9);
    dr_ready_mode = RANDOM;
    void'(configure(RESET_STREAM_MAP, 3, 0));
    core_wait(3000);

    // At spread times under traffic
    for (int i = 0; i < 5; i++) begin
      core_wait(700 + stimulus.below(900));
      core_reset_pulse(8 + stimulus.below(8));
      void'(configure(RESET_STREAM_MAP, 3, 0));
    end
    core_wait(2000);

    // FIFO backed up: only the waiting command's packet may be lost
    traffic_on         = 1'b0;
    host_stall_percent = 0;
    lookup_percent     = 0;
    dr_ready_mode      = ALWAYS;
    back_up_fifo(waiting, cut, next);
    reset_losable = 1;
    core_reset_pulse(10);
    reset_losable = 3;
    void'(configure(RESET_STREAM_MAP, 3, 0));
    wait_acked();
    for (int i = 9; i < 11; i++) begin
      if (!waiting[i].acked) begin
        report_error($sformatf("packet %0d, whole in the FIFO at the core reset, not acknowledged", waiting[i].number));
      end
    end
    if (!next.acked) begin
      report_error("packet offered through the core reset not acknowledged");
    end
    lookup_percent     = 20;
    host_stall_percent = 3;
    dr_ready_mode      = RANDOM;
    traffic_on         = 1'b1;
    fork
      traffic(8, 20);
    join_none
    core_wait(2000);

    // Both domains together
    #(core_period * 0.5);
    set_core_reset(1'b0);
    set_host_reset(1'b0);
    host_wait(10);
    #(host_period * 0.3);
    set_host_reset(1'b1);
    set_core_reset(1'b1);
    void'(configure(RESET_STREAM_MAP, 3, 0));
    core_wait(3000);

    traffic_on = 1'b0;
    host_stall_percent = 0;
  endtask

  // --------------------------------------------------------------------------
  // Host reset alone in mid-traffic
  // --------------------------------------------------------------------------

  // The host offers its next packet through the reset, so the packet meets
  // the first cycle in which wr_tready rises, and a lookup meets the release.
  task automatic host_reset_pulse(int cycles);
    int fall;
    int rise;
    next_phases(host_phase_step, fall, rise);
    reset_edge_wait(fall);
    set_host_reset(1'b0);
    show_reset_edge("host reset", "falls");
    host_wait(cycles);
    if (!rd_req_valid && lookup_queue.size() == 0) begin
      lookup((lookup_pool.size() > 0) ? lookup_pool[0] : fresh_tag(), 1);
    end
    reset_edge_wait(rise);
    set_host_reset(1'b1);
    show_reset_edge("host reset", "rises");
  endtask

  task automatic test_host_reset();
    hwb_packet   cut;
    hwb_packet   next;
    hwb_packet   tail;
    hwb_packet   unit3;
    hwb_packet   waiting [$];
    logic [35:0] busy_page [$];
    logic [35:0] page [$];
    logic [35:0] tag;
    model.strict         = 1'b0;
    dr_req_mode          = ALWAYS;
    dr_ready_mode        = ALWAYS;
    lookup_percent       = 10;
    lookup_ready_percent = 80;
    void'(configure(RESET_STREAM_MAP, 0, 0));

    // Mid-packet, with a transfer running: complete sectors stand, no ack
    for (int i = 0; i < 4; i++) begin
      busy_page.push_back(fresh_tag());
      lookup_pool.push_back(busy_page[i]);
      void'(write(1, busy_page[i], 8'hFF));
    end
    cut = write(0, fresh_tag(), 8'hFF);
    cut.pause_beat   = 3 * HOST_BEATS + 8;
    cut.pause_cycles = 100000;
    lookup_pool.push_back(cut.tag);
    wait_paused(cut);
    wait_drain_unit(busy_page[0], 1);
    next = write(0, fresh_tag(), 8'h01);
    host_wait(10);
    host_reset_pulse(10);
    wait_acked();
    lookup(cut.tag, 1);
    lookup(cut.tag, 3);
    wait_lookups();
    expect_lookup(cut.tag, 1, 1, cut.version[1]);
    expect_lookup(cut.tag, 3, 0, 0);
    if (cut.acked) begin
      report_error("packet cut by the host reset was acknowledged");
    end

    // Early drain whose fourth unit loses sectors 3 to 7 to the host reset
    for (int i = 0; i < 3; i++) begin
      page.push_back(fresh_tag());
      void'(write(2, page[i], 8'hFF));
    end
    page.push_back(fresh_tag());
    unit3 = write(2, page[3], 8'hFF);
    unit3.pause_beat   = 3 * HOST_BEATS;
    unit3.pause_cycles = 100000;
    wait_paused(unit3);
    wait_drain_unit(page[0], 3);
    core_wait(200);
    host_reset_pulse(12);
    wait_drained(page[3]);
    check_page(page, 4, 8'h07, "early drain cut by a host reset");

    // Idle host, a packet offered once the host logic is in reset
    next = write(3, fresh_tag(), 8'h0F);
    next.pause_beat   = 0;
    next.pause_cycles = 100000;
    wait_paused(next);
    #(host_period * 0.27);
    set_host_reset(1'b0);
    host_wait(2);
    next.pause_cycles = 0;
    host_wait(9);
    #(host_period * 0.19);
    set_host_reset(1'b1);
    wait_acked();
    if (!next.acked) begin
      report_error("packet offered during the host reset was not acknowledged");
    end

    // Streaming packets cut at spread beats and reset phases. Every second
    // packet rewrites the unit cut before it, so the sectors it never
    // completed must keep their older data.
    tag = fresh_tag();
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) begin
        tag = fresh_tag();
        lookup_pool.push_back(tag);
      end
      cut  = write(i % 4, tag, 8'hFF);
      next = write(i % 4, fresh_tag(), 8'h01);
      wait_started(cut);
      host_wait(6 + 15 * i);
      host_reset_pulse(8 + i % 3);
      wait_acked();
      for (int s = 0; s < SECTORS; s++) begin
        lookup(tag, s);
      end
      wait_lookups();
      if (cut.acked) begin
        report_error($sformatf("packet %0d cut by the host reset was acknowledged", cut.number));
      end
      if (!next.acked) begin
        report_error($sformatf("packet %0d offered through the host reset not acknowledged", next.number));
      end
    end

    // Packets whose last beat comes at the first or second edge after the
    // host reset falls, before the host logic is in reset: each may be kept or
    // dropped, its first sector stands, and the stream goes on after it.
    for (int k = 1; k <= 2; k++) begin
      tail = write(k, fresh_tag(), 8'h03);
      void'(write(k, fresh_tag(), 8'h01));
      next = write(k, fresh_tag(), 8'h01);
      while (!(host_number == tail.number && host_beat == tail.beats - k && wr_tvalid)) begin
        @(posedge host_clk);
        #(host_period * 0.1);
      end
      #(host_period * 0.2);
      set_host_reset(1'b0);
      show_reset_edge("host reset", "falls");
      host_wait(10);
      #(host_period * 0.33);
      set_host_reset(1'b1);
      wait_acked();
      if (!drained(tail.tag)) begin
        lookup(tail.tag, 0);
        wait_lookups();
        expect_lookup(tail.tag, 0, 1, tail.version[0]);
      end
      if (!next.acked) begin
        report_error($sformatf("packet %0d offered after a host reset not acknowledged", next.number));
      end
      $display("packet %0d ended at host edge %0d of the host reset and was %s", tail.number, k,
               tail.acked ? "kept" : "dropped");
    end

    // Host reset in mid-packet while whole packets wait in the FIFO: they are
    // processed once the fabric frees a slot, and only the cut one is lost.
    lookup_percent = 0;
    back_up_fifo(waiting, cut, next);
    host_reset_pulse(10);
    core_wait(300);
    dr_req_mode = ALWAYS;
    wait_acked();
    for (int i = 8; i < 11; i++) begin
      if (!waiting[i].acked) begin
        report_error($sformatf("packet %0d, in the FIFO at the host reset, not acknowledged", waiting[i].number));
      end
    end
    if (cut.acked || !next.acked) begin
      report_error("host reset with the FIFO full: cut packet acknowledged or next packet lost");
    end

    // Host reset close to a core reset, before and after it
    foreach (pair_gaps[i]) begin
      reset_pair(pair_gaps[i]);
    end

    // Host reset from 0 to 24 host edges into framing-error packets of each kind
    dr_req_mode = ALWAYS;
    drain_everything();
    void'(configure(RESET_STREAM_MAP, 0, 0));
    wait_acked();
    for (int kind = 0; kind < 3; kind++) begin
      foreach (host_cut_edges[i]) begin
        framing_cut_by_host_reset(kind, host_cut_edges[i]);
      end
    end

    // Host reset inside a packet of each framing error, and a full WRITE, behind a waiting command
    for (int kind = 0; kind < 4; kind++) begin
      framing_cut_behind_wait(kind);
    end
  endtask

  // --------------------------------------------------------------------------
  // Host reset inside a dropped packet
  // --------------------------------------------------------------------------

  int host_cut_edges [10] = '{0, 1, 2, 3, 6, 12, 16, 18, 20, 24};

  // The host reset falls the given number of host edges after a 40-beat
  // framing-error packet is released, so early on the FIFO holds nothing of
  // it yet and later the core is still dropping its first beats. A CONFIG
  // packet and a write behind it start packets inside the dropped one, and
  // must be processed normally. The dropped packet counts once at most and a
  // long CONFIG must not turn age drains on.
  task automatic framing_cut_by_host_reset(int kind, int edges);
    hwb_packet   bad;
    hwb_packet   next;
    logic [15:0] frames;
    string       what;
    what   = $sformatf("host reset %0d host edges into a %s", edges, framing_names[kind]);
    frames = st_frame_errors;
    bad    = framing_packet(kind, 40);
    void'(configure(RESET_STREAM_MAP, 0, 0));
    next   = write(1, fresh_tag(), 8'h01);
    hold_start(bad);
    wait_paused(bad);
    bad.pause_cycles = 0;
    host_wait(edges);
    #(host_period * 0.3);
    set_host_reset(1'b0);
    host_wait(10);
    #(host_period * 0.37);
    set_host_reset(1'b1);
    wait_acked();
    core_wait(600);
    if (!next.acked) begin
      report_error($sformatf("%s: write behind it not acknowledged", what));
    end
    if (drained(next.tag)) begin
      report_error($sformatf("%s: dropped packet turned age drains on", what));
    end
    if (st_frame_errors < frames || st_frame_errors > frames + 1) begin
      report_error($sformatf("%s: st_frame_errors %0d after one framing error from %0d", what, st_frame_errors,
                             frames));
    end
    lookup(next.tag, 0);
    wait_lookups();
    expect_lookup(next.tag, 0, 1, next.version[0]);
    $display("%s: %s", what, bad.acked ? string'("kept") : bad.started ? string'("cut") : string'("not started"));
  endtask

  // Bank 0 is full with the fabric stopped, so a one-sector unit waits for a
  // slot and the FIFO fills behind it. A framing-error packet behind that
  // command is cut by a host reset after its first 20 beats, and a CONFIG
  // packet and a write follow the reset. The core reaches the cut packet
  // only once the fabric frees a slot, and then meets the next packet start
  // before any tlast. Kind 3 cuts a full-unit WRITE instead, whose first
  // sector stands.
  task automatic framing_cut_behind_wait(int kind);
    hwb_packet   waiting;
    hwb_packet   bad;
    hwb_packet   setting;
    hwb_packet   next;
    logic [15:0] frames;
    string       what;
    what = $sformatf("host reset inside a %s behind a waiting command",
                     (kind < 3) ? framing_names[kind] : string'("full-unit WRITE"));
    stop_fabric();
    for (int i = 0; i < SLOTS; i++) begin
      void'(write((i % 2 == 0) ? 0 : 4, fresh_tag(), 8'(1 << i)));
    end
    wait_acked();
    frames  = st_frame_errors;
    waiting = write(0, fresh_tag(), 8'h01);
    bad     = (kind < 3) ? framing_packet(kind, 40) : write(2, fresh_tag(), 8'hFF);
    setting = configure(RESET_STREAM_MAP, 0, 0);
    next    = write(1, fresh_tag(), 8'h01);
    while (!(host_number == bad.number && host_beat >= 20)) begin
      @(posedge host_clk);
    end
    #(host_period * 0.3);
    set_host_reset(1'b0);
    host_wait(10);
    #(host_period * 0.37);
    set_host_reset(1'b1);
    core_wait(300);
    if (waiting.acked || setting.acked || next.acked) begin
      report_error($sformatf("%s: a packet behind the waiting command was processed while bank 0 was full", what));
    end
    dr_req_mode = ALWAYS;
    wait_acked();
    if (!waiting.acked || !setting.acked || !next.acked) begin
      report_error($sformatf("%s: packets around the cut one not all acknowledged", what));
    end
    if (st_frame_errors < frames || st_frame_errors > frames + 1) begin
      report_error($sformatf("%s: st_frame_errors %0d after one framing error from %0d", what, st_frame_errors,
                             frames));
    end
    lookup(next.tag, 0);
    if (kind == 3) begin
      lookup(bad.tag, 0);
      lookup(bad.tag, 2);
    end
    wait_lookups();
    expect_lookup(next.tag, 0, 1, next.version[0]);
    if (kind == 3) begin
      expect_lookup(bad.tag, 0, 1, bad.version[0]);
      expect_lookup(bad.tag, 2, 0, 0);
    end
    drain_everything();
    void'(configure(RESET_STREAM_MAP, 0, 0));
  endtask

  // --------------------------------------------------------------------------
  // Host reset close to a core reset
  // --------------------------------------------------------------------------

  // A positive gap in ns starts the host reset that long after the core reset
  // ends, and a negative one ends it that long before the core reset begins.
  int pair_gaps [7] = '{4, 8, 12, 16, -8, -12, -16};

  // Whole packets wait in the backed-up FIFO and the host is held in
  // mid-packet with more packets queued. Only a pair that may act as a reset
  // of both domains may lose the whole packets, and the stream must go on.
  task automatic reset_pair(int gap_ns);
    hwb_packet waiting [$];
    hwb_packet cut;
    hwb_packet next;
    hwb_packet after [$];
    string     name;
    bit        fifo_losable;
    int        fall;
    int        rise;
    int        n;

    back_up_fifo(waiting, cut, next);
    for (int i = 0; i < 4; i++) begin
      after.push_back(write(1 + i % 3, fresh_tag(), 8'h03));
    end
    reset_losable = 1;
    fifo_losable  = gap_ns > 0 && gap_ns < near_miss_ns();
    if (gap_ns > 0) begin
      name = $sformatf("host reset %0d ns after a core reset", gap_ns);
      next_phases(core_phase_step, fall, rise);
      reset_edge_wait(fall);
      set_core_reset(1'b0);
      core_wait(10);
      hold_core_reset();
      reset_edge_wait(rise);
      set_core_reset(1'b1);
      show_reset_edge("core reset", "rises");
      #(gap_ns * 1.0);
      set_host_reset(1'b0);
      show_reset_edge("host reset", "falls");
      host_wait(10);
      #(host_period * 0.37);
      set_host_reset(1'b1);
    end else begin
      name = $sformatf("host reset %0d ns before a core reset", -gap_ns);
      next_phases(host_phase_step, fall, rise);
      reset_edge_wait(fall);
      set_host_reset(1'b0);
      host_wait(10);
      reset_edge_wait(rise);
      set_host_reset(1'b1);
      show_reset_edge("host reset", "rises");
      #(-gap_ns * 1.0);
      set_core_reset(1'b0);
      show_reset_edge("core reset", "falls");
      core_wait(10);
      hold_core_reset();
      #(core_period * 0.37);
      set_core_reset(1'b1);
    end
    core_wait(20);
    reset_losable = 3;
    n = 0;
    while (!after[after.size() - 1].acked) begin
      core_wait(1);
      if (++n > 20000) begin
        report_error($sformatf("%s: write stream stalled, packet %0d not acknowledged", name,
                               after[after.size() - 1].number));
        return;
      end
    end
    wait_acked();

    for (int i = 9; i < 11; i++) begin
      if (!waiting[i].acked && !fifo_losable) begin
        report_error($sformatf("%s: packet %0d, whole in the FIFO, lost", name, waiting[i].number));
      end
    end
    if (cut.acked) begin
      report_error($sformatf("%s: packet %0d cut in mid-packet was acknowledged", name, cut.number));
    end
    foreach (after[i]) begin
      if (!after[i].acked) begin
        report_error($sformatf("%s: packet %0d sent after the pair not acknowledged", name, after[i].number));
      end
    end

    // Packets that the core reset discarded stay gone, and kept ones answer
    lookup(waiting[0].tag, 0);
    lookup(waiting[10].tag, 0);
    lookup(after[3].tag, 1);
    wait_lookups();
    expect_lookup(waiting[0].tag, 0, 0, 0);
    expect_lookup(waiting[10].tag, 0, waiting[10].acked, waiting[10].version[0]);
    expect_lookup(after[3].tag, 1, 1, after[3].version[1]);
    $display("%s: packet %0d %s, packet %0d %s", name, waiting[9].number, waiting[9].acked ? "kept" : "lost",
             waiting[10].number, waiting[10].acked ? "kept" : "lost");
  endtask

  // --------------------------------------------------------------------------
  // Power fail
  // --------------------------------------------------------------------------

  task automatic power_fail_now();
    #(core_period * 0.43);
    pf_n          = 1'b0;
    pf_active     = 1'b1;
    pf_fall_cycle = core_cycle;
    model.power_fail();
  endtask

  task automatic wait_flush_done(int limit = 60000);
    int n;
    n = 0;
    while (!flush_done_seen) begin
      core_wait(1);
      if (++n > limit) begin
        report_error("st_flush_done never rose");
        return;
      end
    end
    core_wait(20);
  endtask

  task automatic recover();
    pf_n         = 1'b1;
    host_clk_run = 1'b1;
    abort_host();
    assert_reset(1, 1, 10);
    core_wait(8);
  endtask

  task automatic test_power_fail();
    hwb_packet    pending [$];
    hwb_packet    unit3;
    logic [35:0]  page [$];
    int           number [logic [35:0]];
    int           previous;
    int           base;
    longint       previous_accept;
    drain_request t;
    model.strict         = 1'b1;
    dr_req_mode          = ALWAYS;
    dr_ready_mode        = ALWAYS;
    lookup_ready_percent = 100;
    void'(configure(RESET_STREAM_MAP, 0, 0));

    // Partial pages and an early drain waiting on its fourth unit
    pending.push_back(write(0, fresh_tag(), 8'h0F));
    pending.push_back(write(0, fresh_tag(), 8'hF0));
    pending.push_back(write(1, fresh_tag(), 8'hFF));
    pending.push_back(write(3, fresh_tag(), 8'h3C));
    for (int i = 0; i < 3; i++) begin
      page.push_back(fresh_tag());
      void'(write(2, page[i], 8'hFF));
    end
    page.push_back(fresh_tag());
    unit3 = write(2, page[3], 8'hFF);
    unit3.pause_beat   = 3 * HOST_BEATS + 7;
    unit3.pause_cycles = 1000000;
    foreach (pending[i]) begin
      lookup_pool.push_back(pending[i].tag);
    end

    // Host clock stops in mid-packet, then the power fails
    wait_paused(unit3);
    wait_drain_unit(page[0], 3);
    core_wait(100);
    host_clk_run = 1'b0;
    core_wait(10);
    lookup_percent = 10;
    power_fail_now();
    lookup(pending[2].tag, 4);
    wait_flush_done();
    lookup_percent = 0;
    wait_lookups();
    check_page(page, 4, 8'h07, "transfer running at the power fail");
    t = transfer_of(page[0]);
    if (t != null) begin
      if (t.flush) begin
        report_error("transfer running at the power fail is marked flush");
      end
    end
    previous_accept = -1;
    foreach (pending[i]) begin
      t = transfer_of(pending[i].tag);
      if (t == null) begin
        report_error($sformatf("unit %0d not flushed", i));
      end else if (!t.flush || t.unit_tags.size() != 1) begin
        report_error($sformatf("unit %0d not flushed as a transfer of its own", i));
      end else if (t.accept_cycle <= previous_accept) begin
        report_error("flush not in allocation order");
      end else begin
        previous_accept = t.accept_cycle;
      end
    end
    model.final_check();
    recover();

    // Power fail with the host clock running, under traffic and a transfer.
    // dr_ready stalls around unit ends and toggles between transfers, also
    // through the flush.
    lookup_pool.delete();
    void'(configure(RESET_STREAM_MAP, 0, 0));
    dr_ready_mode  = STALLS;
    lookup_percent = 15;
    traffic_on     = 1'b1;
    base           = finished_transfers.size();
    fork
      traffic(4, 0);
    join_none
    while (!(finished_transfers.size() > base + 2 && running_beats() > 200)) begin
      core_wait(1);
    end
    power_fail_now();
    core_wait(600);
    traffic_on = 1'b0;
    wait_flush_done();
    lookup_percent = 0;
    wait_lookups();
    model.final_check();

    // Flush order is allocation order, and each tag was written once
    foreach (model.packets[i]) begin
      if (!number.exists(model.packets[i].tag)) begin
        number[model.packets[i].tag] = i;
      end
    end
    previous = -1;
    for (int i = base; i < finished_transfers.size(); i++) begin
      if (finished_transfers[i].flush) begin
        if (number[finished_transfers[i].unit_tags[0]] <= previous) begin
          report_error("flush not in allocation order");
        end
        previous = number[finished_transfers[i].unit_tags[0]];
      end
    end
    recover();
    void'(write(1, fresh_tag(), 8'hFF));
    wait_acked();

    // Power fail from 3 cycles before a packet's release to 84 after, every cycle
    for (int k = -3; k <= 84; k++) begin
      fail_at_entry(1'b0, 1'b0, k);
    end

    // Power fail across the entry of a packet whose command waits for a slot
    foreach (slot_wait_offsets[i]) begin
      fail_at_entry(1'b1, 1'b0, slot_wait_offsets[i]);
    end

    // The same with a failed first sector, which the gearbox takes only after
    // the handshake, so the command waits ahead of its first group
    foreach (failed_first_offsets[i]) begin
      fail_at_entry(1'b1, 1'b1, failed_first_offsets[i]);
    end

    // Power fail at every cycle around the start of a one-sector write
    // queued behind one that got its slot late
    behind_allocated = 0;
    for (int k = BEHIND_FIRST; k <= BEHIND_LAST; k++) begin
      fail_behind_late_slot(k);
    end
    if (behind_allocated == 0) begin
      report_error($sformatf("late slot sweep: no power fail from %0d to %0d came between %s", BEHIND_FIRST,
                             BEHIND_LAST, "the allocation of the write behind and its first sector"));
    end

    // Power fail from a CONFIG packet's release to 88 cycles after, a write behind it
    foreach (config_offsets[i]) begin
      fail_at_config(config_offsets[i]);
    end

    // Power fail inside 40-beat framing-error packets of each kind
    for (int kind = 0; kind < 3; kind++) begin
      foreach (framing_offsets[i]) begin
        fail_in_framing(kind, framing_offsets[i]);
      end
    end

    // Drained head unit held by a lookup while the flush starts
    held_earliest = 0;
    held_latest   = 0;
    for (int k = HELD_FIRST; k <= HELD_LAST; k++) begin
      held_head_at_flush(k, BEATS_PER_SECTOR - 1);
    end
    if (held_earliest >= 0 || held_latest < HELD_PAST) begin
      report_error($sformatf("held head sweep: freed from %0d cycles after st_flush_busy to %0d after the %s",
                             held_earliest, held_latest, "first flush request, short of the span"));
    end

    // Three dead units at the head, released on a middle beat
    for (int k = RUN_FIRST; k <= RUN_LAST; k++) begin
      held_run_at_flush(k, BEATS_PER_SECTOR / 2, 2, 0, 0);
      sweep_span(window_busy, window_first_request);
    end
    check_span("three dead units", 2, 4);

    // Head released before its first response beat
    for (int k = BEAT0_FIRST; k <= BEAT0_LAST; k++) begin
      held_run_at_flush(k, 0, 0, 0, 0);
      sweep_span(window_busy, window_first_request);
    end
    check_span("release on beat 0", 2, 4);

    // dr_ready stalls in the first flush transfer, near its start and in its
    // last seven beats
    for (int k = STALL_FIRST; k <= STALL_LAST; k++) begin
      held_run_at_flush(k, BEATS_PER_SECTOR - 1, 0, 2, 6);
      sweep_span(window_first_request, window_first_request + 16);
    end
    check_span("dr_ready stall at the first beats", 0, 0);
    for (int k = TAIL_FIRST; k <= TAIL_LAST; k++) begin
      held_run_at_flush(k, BEATS_PER_SECTOR - 1, 0, BEATS_PER_UNIT - 6, 6);
      sweep_span(window_second_request, window_second_request);
    end
    check_span("dr_ready stall at the last beats", 4, 2);

    // Lookup and packet holds together, then with two dead units between
    for (int k = PAIR_FIRST; k <= PAIR_LAST; k++) begin
      held_pair_at_flush(k, BEATS_PER_SECTOR - 1, 2);
    end
    if (pair_earliest > -2 || pair_latest < 2) begin
      report_error($sformatf("lookup and packet holds sweep: frees from %0d to %0d cycles apart, short of -2 to 2",
                             pair_earliest, pair_latest));
    end
    for (int k = PAIR_FIRST + 8; k <= PAIR_FIRST + 10; k++) begin
      held_pair_at_flush(k, BEATS_PER_SECTOR - 1, 0);
    end

    // Slot of the held head taken by a waiting command
    for (int k = REUSE_FIRST; k <= REUSE_LAST; k++) begin
      reused_head_at_flush(k);
      sweep_span(window_busy, window_busy);
    end
    check_span("slot taken again", 8, 2);
    restart();
    void'(write(1, fresh_tag(), 8'hFF));
    wait_acked();
  endtask

  int slot_wait_offsets    [24] = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 24, 32, 48, 64, 80, 100,
                                    120};
  int failed_first_offsets [10] = '{-1, 24, 32, 36, 38, 40, 42, 44, 64, 120};
  int config_offsets       [18] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 16, 24, 40, 56, 72, 88};
  int framing_offsets      [9]  = '{2, 9, 20, 33, 50, 84, 100, 150, 170};

  // --------------------------------------------------------------------------
  // Power fail across a packet's entry
  // --------------------------------------------------------------------------

  // A sector whose last beat entered this many core cycles before the power
  // fail has begun its write into the bank, so it must stand. The crossing
  // into the core and the gearbox's start take well under this.
  localparam int WRITE_BEGUN = 12;

  // Reset of both domains with the fabric stopped. A request left pending by
  // the last flush is withdrawn while the core is in reset, so that no page
  // leaves before the case asks for it.
  task automatic restart();
    pf_n         = 1'b1;
    host_clk_run = 1'b1;
    dr_req_mode  = OFF;
    abort_host();
    #(core_period * 0.37);
    set_core_reset(1'b0);
    set_host_reset(1'b0);
    host_wait(4);
    dr_req_valid = 1'b0;
    host_wait(6);
    #(host_period * 0.41);
    set_core_reset(1'b1);
    set_host_reset(1'b1);
    core_wait(8);
    void'(configure(RESET_STREAM_MAP, 0, 0));
  endtask

  function automatic string since_fail(longint cycle);
    return (cycle == NEVER) ? "never" : $sformatf("at %0d", cycle - pf_fall_cycle);
  endfunction

  function automatic logic [7:0] flushed_sectors(logic [35:0] tag);
    drain_request t;
    t = transfer_of(tag);
    return (t == null) ? 8'h00 : t.unit_valids[0];
  endfunction

  function automatic void hold_start(hwb_packet p);
    p.pause_beat   = 0;
    p.pause_cycles = 1000000;
  endfunction

  // Units buffered ahead of the packet under test, in allocation order. With
  // bank_full set they fill the eight slots of bank 2, so that a new unit of
  // stream 2 waits for a slot while the fabric is stopped.
  task automatic buffer_units(ref hwb_packet units [$], input bit bank_full);
    units.delete();
    if (bank_full) begin
      for (int i = 0; i < SLOTS; i++) begin
        units.push_back(write((i % 2 == 0) ? 2 : 6, fresh_tag(), 8'(1 << i)));
      end
    end else begin
      units.push_back(write(0, fresh_tag(), 8'h01));
      units.push_back(write(1, fresh_tag(), 8'h80));
    end
    wait_acked();
  endtask

  // Releases the held packet and lets the power fail at the given core cycle
  // from the release. A negative offset fails the power first.
  task automatic fail_around(hwb_packet p, int offset, bit stop_host);
    wait_paused(p);
    if (offset < 0) begin
      power_fail_now();
      host_clk_run = !stop_host;
      core_wait(-offset);
      p.pause_cycles = 0;
    end else begin
      p.pause_cycles = 0;
      core_wait(offset);
      power_fail_now();
      host_clk_run = !stop_host;
    end
    core_wait(40);
    dr_req_mode = ALWAYS;
    wait_flush_done();
  endtask

  // Transfers from base on are flush transfers of one unit each, the
  // buffered units first in allocation order. The tag given may follow them,
  // as the unit of the packet in progress.
  task automatic check_flush(int base, hwb_packet units [$], logic [35:0] last_tag, string what);
    drain_request t;
    int           n;
    n = 0;
    for (int i = base; i < finished_transfers.size(); i++) begin
      t = finished_transfers[i];
      if (!t.flush || t.unit_tags.size() != 1) begin
        report_error($sformatf("%s: transfer %0d is no flush transfer of one unit", what, n));
      end else if (n < units.size()) begin
        if (t.unit_tags[0] != units[n].tag) begin
          report_error($sformatf("%s: flush transfer %0d holds tag %09h, expected %09h of journal entry %0d", what,
                                 n, t.unit_tags[0], units[n].tag, n));
        end
      end else if (n > units.size() || t.unit_tags[0] != last_tag) begin
        report_error($sformatf("%s: flush transfer %0d holds tag %09h, which is not buffered", what, n,
                               t.unit_tags[0]));
      end
      n++;
    end
    if (n < units.size()) begin
      report_error($sformatf("%s: %0d of %0d buffered units flushed", what, n, units.size()));
    end
  endtask

  // The packet in progress keeps no sector that entered after the power
  // fail, keeps those whose write had begun when it must_write, and is
  // acknowledged only when all of them were written. A packet that may not
  // write is one whose command never got its slot.
  task automatic check_cut_packet(hwb_packet p, bit may_write, bit must_write, string what);
    drain_request t;
    logic [7:0]   valid;
    longint       ahead;
    t     = transfer_of(p.tag);
    valid = (t == null) ? 8'h00 : t.unit_valids[0];
    if (t != null && valid == 8'h00) begin
      report_error($sformatf("%s: unit with no sector written was flushed", what));
    end
    if (!may_write && (t != null || p.acked)) begin
      report_error($sformatf("%s: command that waited for a slot was %s", what,
                             p.acked ? string'("acknowledged") : string'("written")));
    end
    for (int s = 0; s < SECTORS; s++) begin
      if (!p.mask[s]) begin
        continue;
      end
      ahead = pf_fall_cycle - p.sector_end_core[s];
      if (valid[s] && ahead < 0) begin
        report_error($sformatf("%s: sector %0d flushed, its last beat came %0d cycles after the power fail", what, s,
                               -ahead));
      end
      if (must_write && !valid[s] && ahead >= WRITE_BEGUN) begin
        report_error($sformatf("%s: sector %0d lost, its last beat came %0d cycles before the power fail", what, s,
                               ahead));
      end
    end
    if (p.acked && valid != p.mask) begin
      report_error($sformatf("%s: packet acknowledged with sectors %02h of %02h flushed", what, valid, p.mask));
    end
  endtask

  // Power fail at each core cycle from 3 before a two-sector packet's
  // release to 84 after it, or at chosen cycles when its command waits for a
  // slot, with a one-sector write behind it in the FIFO. With failed_first
  // set, sector 0 of the packet fails its host CRC. The host clock stops at
  // the power fail in every second case.
  task automatic fail_at_entry(bit waits, bit failed_first, int offset);
    hwb_packet units [$];
    hwb_packet p;
    hwb_packet behind;
    string     what;
    int        base;
    bit        stop_host;
    restart();
    buffer_units(units, waits);
    stop_host = (offset % 2 != 0);
    what      = $sformatf("power fail at cycle %0d of a packet %s%s%s", offset,
                          waits ? string'("waiting for a slot") : string'("taken at once"),
                          failed_first ? string'(", sector 0 failing its CRC") : string'(""),
                          stop_host ? string'(", host clock stopped") : string'(""));
    base = finished_transfers.size();
    p    = write(2, fresh_tag(), 8'h03, failed_first ? 8'h01 : 8'h00);
    if (waits) begin
      behind = write(3, fresh_tag(), 8'h01);
    end
    hold_start(p);
    fail_around(p, offset, stop_host);
    if (waits) begin
      check_cut_packet(behind, 1'b0, 1'b0, {what, ", packet behind it"});
    end
    check_flush(base, units, p.tag, what);
    check_cut_packet(p, !waits, !waits, what);
    $display("%s: first beat %s, sectors in %s and %s, %s, flushed sectors %02h", what, since_fail(p.start_cycle),
             since_fail(p.sector_end_core[0]), since_fail(p.sector_end_core[1]),
             p.acked ? string'("acknowledged") : string'("not acknowledged"), flushed_sectors(p.tag));
    model.final_check();
  endtask

  // Bank 2 is full and the fabric stopped, so a one-sector write of stream 2
  // waits for a slot, and a one-sector write of stream 3 lies whole in the
  // FIFO behind it. One request then drains a page of bank 2, and the power
  // fails at the given cycle from the page's beat BEHIND_LEAD before the end
  // of its first unit. The first write takes the slot of that unit, and the
  // one behind it is compared while the first sector streams, so a power
  // fail before that sector ends leaves the write behind with a unit and no
  // sector. st_free_units shows both allocations.
  localparam int BEHIND_LEAD  = 8;
  localparam int BEHIND_FIRST = 4;
  localparam int BEHIND_LAST  = 40;

  int behind_allocated = 0;

  task automatic fail_behind_late_slot(int offset);
    hwb_packet    units [$];
    hwb_packet    expected [$];
    hwb_packet    first;
    hwb_packet    behind;
    drain_request t;
    string        what;
    int           base;
    int           full_free;
    int           most_free;
    int           least_free;
    int           least_past;
    int           ready_mode;
    int           n;
    bit           first_in;
    bit           behind_in;
    bit           behind_written;
    bit           drained_before;
    restart();
    buffer_units(units, 1'b1);
    what   = $sformatf("power fail at cycle %0d of the unit end that frees a slot for a waiting write", offset);
    first  = write(2, fresh_tag(), 8'h01);
    behind = write(3, fresh_tag(), 8'h01);
    n = 0;
    while (!behind.sent) begin
      core_wait(1);
      if (++n > 2000) begin
        report_error($sformatf("%s: write behind never sent", what));
        return;
      end
    end
    core_wait(40);
    if (first.acked) begin
      report_error($sformatf("%s: write acknowledged with bank 2 full", what));
    end

    // A page of bank 2 drains on one request. dr_ready stays high, so that
    // the unit end falls at the same cycle in every case.
    full_free     = st_free_units;
    base          = finished_transfers.size();
    ready_mode    = dr_ready_mode;
    dr_ready_mode = ALWAYS;
    dr_req_mode   = ONCE;
    n = 0;
    while (running_beats() < BEATS_PER_UNIT - BEHIND_LEAD) begin
      core_wait(1);
      n++;
      if (n > 5000) begin
        report_error($sformatf("%s: no page of the full bank drained", what));
        return;
      end
    end

    // Power fail, watching the allocations. The entry of the first unit is
    // freed a few cycles after its last beat, and the free and the next
    // allocation can meet in one cycle, so st_free_units may never rise.
    most_free  = full_free;
    least_free = full_free;
    least_past = full_free;
    for (int c = 0; c < offset + 40; c++) begin
      if (c == offset) begin
        power_fail_now();
      end
      core_wait(1);
      if (st_free_units > most_free) begin
        most_free  = st_free_units;
        least_past = st_free_units;
      end
      least_free = (st_free_units < least_free) ? st_free_units : least_free;
      least_past = (st_free_units < least_past) ? st_free_units : least_past;
    end
    dr_req_mode   = ALWAYS;
    wait_flush_done();
    dr_ready_mode = ready_mode;

    // Flush of the units left, then the two writes as far as they came
    t = finished_transfers[base];
    if (t.flush) begin
      report_error($sformatf("%s: drain before the power fail is a flush transfer", what));
    end
    foreach (units[i]) begin
      drained_before = 1'b0;
      foreach (t.unit_tags[k]) begin
        drained_before |= t.unit_tags[k] == units[i].tag;
      end
      if (!drained_before) begin
        expected.push_back(units[i]);
      end
    end
    first_in  = least_past <= full_free;
    behind_in = least_free < full_free;
    if (first_in) begin
      expected.push_back(first);
    end
    check_flush(base + 1, expected, behind.tag, what);
    check_cut_packet(first, first_in, first_in, {what, ", waiting write"});
    check_cut_packet(behind, behind_in, 1'b0, {what, ", write behind"});
    behind_written = transfer_of(behind.tag) != null;
    if ((behind_written || behind.acked) && !first.acked) begin
      report_error($sformatf("%s: write behind %s, the write ahead of it not acknowledged", what,
                             behind_written ? string'("flushed") : string'("acknowledged")));
    end
    if (behind_in && !behind_written) begin
      behind_allocated++;
    end
    $display("%s: waiting write %s%s, write behind %s%s%s, least free units %0d", what,
             first_in ? string'("allocated") : string'("not allocated"),
             first.acked ? string'(" and acknowledged") : string'(""),
             behind_in ? string'("allocated") : string'("not allocated"),
             behind_written ? string'(" and flushed") : string'(""),
             behind.acked ? string'(" and acknowledged") : string'(""), least_free);
    model.final_check();
  endtask

  // A CONFIG packet that maps stream 2 to bank 3, then a write of stream 2,
  // with bank 2 full. Only the new map gives the write a slot, so the write
  // lands only if the configuration applied, and is acknowledged only after it.
  task automatic fail_at_config(int offset);
    hwb_packet   units [$];
    hwb_packet   c;
    hwb_packet   p;
    logic [15:0] map;
    string       what;
    int          base;
    bit          stop_host;
    restart();
    buffer_units(units, 1'b1);
    stop_host = (offset % 4 == 3);
    what      = $sformatf("power fail at cycle %0d of a CONFIG packet%s", offset,
                          stop_host ? string'(", host clock stopped") : string'(""));
    base      = finished_transfers.size();
    map       = RESET_STREAM_MAP;
    map[5:4]  = 2'd3;
    c = configure(map, 0, 0);
    p = write(2, fresh_tag(), 8'h03);
    hold_start(c);
    fail_around(c, offset, stop_host);
    check_flush(base, units, p.tag, what);
    check_cut_packet(p, 1'b1, c.acked, what);
    if (p.acked && !c.acked) begin
      report_error($sformatf("%s: write acknowledged, the CONFIG packet ahead of it not", what));
    end
    $display("%s: CONFIG %s, write %s, flushed sectors %02h", what,
             c.acked ? string'("acknowledged") : string'("not acknowledged"),
             p.acked ? string'("acknowledged") : string'("not acknowledged"), flushed_sectors(p.tag));
    model.final_check();
  endtask

  // Framing-error packets of 40 beats, cut by the power fail: the packet and
  // the write behind it are acknowledged only if they were whole on the
  // stream before it, and the frame counter grows by one at most.
  task automatic fail_in_framing(int kind, int offset);
    hwb_packet   units [$];
    hwb_packet   bad;
    hwb_packet   p;
    logic [15:0] frames;
    string       what;
    int          base;
    bit          stop_host;
    restart();
    buffer_units(units, 1'b0);
    stop_host = (offset % 3 == 1);
    frames    = st_frame_errors;
    base      = finished_transfers.size();
    bad       = framing_packet(kind, 40);
    p         = write(2, fresh_tag(), 8'h01);
    what      = $sformatf("power fail at cycle %0d of a %s%s", offset, framing_names[kind],
                          stop_host ? string'(", host clock stopped") : string'(""));
    hold_start(bad);
    fail_around(bad, offset, stop_host);
    check_flush(base, units, p.tag, what);
    check_cut_packet(p, 1'b1, bad.acked, what);
    if (bad.acked && bad.sent_cycle >= pf_fall_cycle) begin
      report_error($sformatf("%s: dropped packet acknowledged, its last beat came after the power fail", what));
    end
    if (p.acked && !bad.acked) begin
      report_error($sformatf("%s: write acknowledged, the dropped packet ahead of it not", what));
    end
    if (st_frame_errors < frames + bad.acked || st_frame_errors > frames + 1) begin
      report_error($sformatf("%s: st_frame_errors %0d after one framing error from %0d", what, st_frame_errors,
                             frames));
    end
    $display("%s: dropped packet %s, write %s", what,
             bad.acked ? string'("acknowledged") : string'("not acknowledged"),
             p.acked ? string'("acknowledged") : string'("not acknowledged"));
    model.final_check();
  endtask

  // --------------------------------------------------------------------------
  // Drained head unit held by a lookup across the flush start
  // --------------------------------------------------------------------------

  // Release of the held response, in core cycles from the power fail. The
  // entry is freed a few cycles after the release, and the sweep must free it
  // both before st_flush_busy rises and at least HELD_PAST cycles after the
  // first flush request is taken. As built it is freed from cycle -8 to 48,
  // with st_flush_busy up at 4 and the first request taken at 9 to 12.
  localparam int HELD_FIRST = -12;
  localparam int HELD_LAST  = 44;
  localparam int HELD_PAST  = 32;

  longint held_earliest = 0;
  longint held_latest   = 0;

  // The flush must end within this many cycles of the power fail: 3 for the
  // synchronizer, 8 from the first request to its first beat (section 6.3),
  // BEATS_PER_UNIT for each younger unit, since the next request is taken in
  // the last seven beats of a transfer and follows it with no idle cycle, and
  // 32 for the flush's own start and the status registers.
  function automatic int held_flush_bound(int units);
    return 3 + 8 + units * BEATS_PER_UNIT + 32;
  endfunction

  // The head unit drains on a one-shot request, and a lookup of its sector 4,
  // accepted during that transfer, stops on the given response beat, so the
  // drained entry stays buffered. Younger units in banks 1, 2 and 0 are then
  // acknowledged with the fabric stopped. The fabric raises its request, the
  // power fails and the response is released at the given cycle from the
  // power fail. Each younger unit must leave as a flush transfer of its own
  // in allocation order, and the head unit must not be sent again.
  task automatic held_head_at_flush(int offset, int stall_beat);
    hwb_packet    head;
    hwb_packet    units [$];
    drain_request t;
    string        what;
    int           base;
    int           bound;
    int           n;
    int           free_at_fail;
    longint       busy_cycle;
    longint       free_cycle;
    longint       done_cycle;
    restart();
    dr_ready_mode = ALWAYS;
    what = $sformatf("held head, response released at cycle %0d of the power fail on beat %0d", offset, stall_beat);

    // Head unit, drained under a held lookup
    head = write(0, fresh_tag(), 8'h10);
    close_page(0);
    wait_acked();
    dr_req_mode = ONCE;
    n = 0;
    while (!(running_tag() == head.tag && running_beats() >= BEATS_PER_UNIT / 4)) begin
      core_wait(1);
      if (++n > 3000) begin
        report_error($sformatf("%s: head unit never drained", what));
        return;
      end
    end
    lookup_stall_beats = stall_beat;
    lookup_stall_left  = 1000000;
    lookup(head.tag, 4);
    wait_drained(head.tag, 3000);
    core_wait(8);
    t = transfer_of(head.tag);
    if (!lookup_busy || t == null || lookup_request_cycle >= t.end_cycle) begin
      report_error($sformatf("%s: lookup not held across the drain end", what));
    end
    if (st_free_units != 6'(UNITS - 1)) begin
      report_error($sformatf("%s: %0d free units with the drained head held", what, st_free_units));
    end

    // Younger units, acknowledged and not drained
    base = finished_transfers.size();
    units.push_back(write(1, fresh_tag(), 8'h01));
    units.push_back(write(2, fresh_tag(), 8'h80));
    units.push_back(write(0, fresh_tag(), 8'h24));
    wait_acked();
    if (finished_transfers.size() != base || drain_requests.size() != 0) begin
      report_error($sformatf("%s: a younger unit drained before the power fail", what));
    end
    if (st_free_units != 6'(UNITS - 1 - units.size())) begin
      report_error($sformatf("%s: %0d free units with the head and %0d younger units buffered", what, st_free_units,
                             units.size()));
    end

    // Request up, power fail and release
    // Only the head can be freed before the first flush transfer ends, so the
    // first rise of st_free_units until then dates its release.
    bound        = held_flush_bound(units.size());
    busy_cycle   = NEVER;
    free_cycle   = NEVER;
    done_cycle   = NEVER;
    free_at_fail = st_free_units;
    dr_req_mode  = ALWAYS;
    for (int i = HELD_FIRST - 4; i <= bound; i++) begin
      core_wait(1);
      #(core_period * 0.1);
      if (i == offset) begin
        lookup_stall_left = 0;
      end
      if (i == 0) begin
        power_fail_now();
      end
      if (i >= 0 && st_flush_busy === 1'b1 && busy_cycle == NEVER) begin
        busy_cycle = core_cycle;
      end
      if (st_free_units > free_at_fail && free_cycle == NEVER && finished_transfers.size() == base) begin
        free_cycle = core_cycle;
      end
      if (flush_done_seen) begin
        done_cycle = core_cycle;
        break;
      end
    end
    if (done_cycle == NEVER) begin
      report_error($sformatf("%s: st_flush_done not up %0d cycles after the power fail", what, bound));
      wait_flush_done();
    end
    core_wait(20);
    lookup_stall_left = 0;
    wait_lookups();

    // Results
    check_flush(base, units, '1, what);
    expect_lookup(head.tag, 4, 1, head.version[4]);
    if (transfers_with(head.tag) != 1) begin
      report_error($sformatf("%s: head unit sent %0d times", what, transfers_with(head.tag)));
    end
    if (st_flush_done !== 1'b1 || st_free_units !== 6'(UNITS)) begin
      report_error($sformatf("%s: st_flush_done %0d with %0d free units", what, st_flush_done, st_free_units));
    end
    t = null;
    for (int i = finished_transfers.size() - 1; i >= base; i--) begin
      if (finished_transfers[i].flush) begin
        t = finished_transfers[i];
      end
    end
    if (free_cycle != NEVER && busy_cycle != NEVER && t != null) begin
      held_earliest = (free_cycle - busy_cycle < held_earliest) ? free_cycle - busy_cycle : held_earliest;
      held_latest   = (free_cycle - t.accept_cycle > held_latest) ? free_cycle - t.accept_cycle : held_latest;
    end
    $display("held head release %3d: response end %s, head freed %s, st_flush_busy %s, %s %s, done %s, %0d flushed",
             offset, since_fail(lookup_end_cycle), since_fail(free_cycle), since_fail(busy_cycle),
             "first flush request", (t == null) ? string'("never") : since_fail(t.accept_cycle),
             since_fail(done_cycle), finished_transfers.size() - base);
    model.final_check();
  endtask

  // --------------------------------------------------------------------------
  // Dead units around the flush start
  // --------------------------------------------------------------------------

  // Flush window events, in core cycles from the power fail: the
  // st_flush_busy rise, every free of a unit that was not flushed, the first
  // two flush requests and st_flush_done
  longint window_busy;
  longint window_done;
  longint window_frees [$];
  longint window_first_request;
  longint window_second_request;

  // Fails the power at cycle 0 and releases the held response at cycle
  // offset. A free counts once st_free_units exceeds its value at the power
  // fail by more than the flush transfers that have ended, since a flushed
  // unit is freed only after its last beat. A hold that ends just after a
  // flush transfer is therefore dated by that unit's free. dr_ready is held
  // low for ready_low cycles once the first flush transfer has sent
  // ready_low_at beats. The fabric raises its request at cycle request_at,
  // or once st_flush_busy is seen when request_at is negative.
  task automatic flush_window(int first, int offset, int bound, int base, int request_at, int ready_low_at,
                              int ready_low);
    int     free_at_fail;
    int     extra;
    int     most;
    int     low_left;
    bit     low_done;
    longint flushed;
    window_busy           = NEVER;
    window_done           = NEVER;
    window_first_request  = NEVER;
    window_second_request = NEVER;
    window_frees.delete();
    free_at_fail = st_free_units;
    most         = 0;
    low_left     = 0;
    low_done     = 1'b0;
    for (int i = first; i <= bound; i++) begin
      core_wait(1);
      #(core_period * 0.1);
      if (i == offset) begin
        lookup_stall_left = 0;
      end
      if (i == 0) begin
        power_fail_now();
      end
      if (i >= 0 && st_flush_busy === 1'b1 && window_busy == NEVER) begin
        window_busy = core_cycle - pf_fall_cycle;
      end
      if ((request_at >= 0 && i == request_at) || (request_at < 0 && window_busy != NEVER)) begin
        dr_req_mode = ALWAYS;
      end

      // Flush requests and the dr_ready stall
      flushed = finished_transfers.size() - base;
      if (i > 0) begin
        if (window_first_request == NEVER && drain_requests.size() > 0) begin
          window_first_request = drain_requests[0].accept_cycle - pf_fall_cycle;
        end
        if (window_second_request == NEVER && drain_requests.size() + flushed > 1) begin
          window_second_request = drain_requests[drain_requests.size() - 1].accept_cycle - pf_fall_cycle;
        end
      end
      if (ready_low > 0 && !low_done && flushed == 0 && running_beats() >= ready_low_at && i > 0) begin
        low_left = ready_low;
        low_done = 1'b1;
      end
      dr_ready_mode = (low_left > 0) ? OFF : ALWAYS;
      if (low_left > 0) begin
        low_left--;
      end

      extra = int'(st_free_units) - free_at_fail - int'(flushed);
      while (extra > most) begin
        window_frees.push_back(core_cycle);
        most++;
      end
      if (flush_done_seen) begin
        window_done = core_cycle - pf_fall_cycle;
        break;
      end
    end
    dr_ready_mode = ALWAYS;
    foreach (window_frees[k]) begin
      window_frees[k] -= pf_fall_cycle;
    end
  endtask

  // Every unit of units leaves once as a flush transfer of its own in
  // allocation order and last_tag may follow. The held units leave no second
  // time, and the held lookup hits with the data written.
  task automatic check_window(int base, hwb_packet units [$], logic [35:0] last_tag, hwb_packet held [$],
                              hwb_packet looked, int bound, string what);
    if (window_done == NEVER) begin
      report_error($sformatf("%s: st_flush_done not up %0d cycles after the power fail", what, bound));
      wait_flush_done();
    end
    core_wait(20);
    lookup_stall_left = 0;
    wait_lookups();
    check_flush(base, units, last_tag, what);
    foreach (held[i]) begin
      if (transfers_with(held[i].tag) != 1) begin
        report_error($sformatf("%s: drained unit %09h sent %0d times", what, held[i].tag,
                               transfers_with(held[i].tag)));
      end
    end
    foreach (units[i]) begin
      if (transfers_with(units[i].tag) > 1) begin
        report_error($sformatf("%s: unit %09h sent %0d times", what, units[i].tag, transfers_with(units[i].tag)));
      end
    end
    expect_lookup(looked.tag, 4, 1, looked.version[4]);
    if (st_flush_done !== 1'b1 || st_free_units !== 6'(UNITS)) begin
      report_error($sformatf("%s: st_flush_done %0d with %0d free units", what, st_flush_done, st_free_units));
    end
  endtask

  function automatic string relative(longint cycle);
    return (cycle == NEVER) ? "never" : $sformatf("%0d", cycle);
  endfunction

  function automatic string window_text();
    string frees;
    frees = "";
    foreach (window_frees[i]) begin
      frees = {frees, $sformatf(" %0d", window_frees[i])};
    end
    return $sformatf("response end %s, freed at%s, st_flush_busy at %0d, flush requests at %s and %s, done at %s",
                     since_fail(lookup_end_cycle), frees, window_busy, relative(window_first_request),
                     relative(window_second_request), relative(window_done));
  endfunction

  // Holds a lookup of sector 4 of looked, accepted while the running
  // transfer sends its unit number unit, on response beat stall_beat.
  task automatic hold_in_transfer(hwb_packet looked, int unit, int stall_beat, string what);
    int n;
    n = 0;
    while (!(drain_requests.size() > 0 && running_beats() >= unit * BEATS_PER_UNIT + BEATS_PER_UNIT / 4)) begin
      core_wait(1);
      if (++n > 6000) begin
        report_error($sformatf("%s: unit %0d of the page never drained", what, unit));
        return;
      end
    end
    lookup_stall_beats = stall_beat;
    lookup_stall_left  = 1000000;
    lookup(looked.tag, 4);
  endtask

  // Release cycles of the held response, from the power fail. As built, the
  // entry is freed 4 cycles after a release on beat 31, 44 on beat 16 and 85
  // on beat 0. st_flush_busy rises at 4, the first flush request is taken at
  // 9 to 18 and the second at 264 to 297.
  localparam int RUN_FIRST   = -42;
  localparam int RUN_LAST    = -25;
  localparam int BEAT0_FIRST = -83;
  localparam int BEAT0_LAST  = -66;
  localparam int STALL_FIRST = 6;
  localparam int STALL_LAST  = 24;
  localparam int TAIL_FIRST  = 258;
  localparam int TAIL_LAST   = 272;
  localparam int PAIR_FIRST  = -2;
  localparam int PAIR_LAST   = 10;
  localparam int REUSE_FIRST = -10;
  localparam int REUSE_LAST  = 4;

  longint sweep_earliest = 1000000;
  longint sweep_latest   = -1000000;

  // Cycles from the packet's free to the lookup's, the lookup's being the
  // first free after its response end
  longint pair_earliest  = 1000000;
  longint pair_latest    = -1000000;

  task automatic sweep_span(longint from_cycle, longint to_cycle);
    if (window_frees.size() > 0 && from_cycle != NEVER && to_cycle != NEVER) begin
      sweep_earliest = (window_frees[0] - from_cycle < sweep_earliest) ? window_frees[0] - from_cycle : sweep_earliest;
      sweep_latest   = (window_frees[0] - to_cycle > sweep_latest) ? window_frees[0] - to_cycle : sweep_latest;
    end
  endtask

  task automatic check_span(string what, int lead, int lag);
    if (sweep_earliest > -lead || sweep_latest < lag) begin
      report_error($sformatf("%s sweep: freed from %0d to %0d cycles around the span, short of -%0d to %0d", what,
                             sweep_earliest, sweep_latest, lead, lag));
    end
    sweep_earliest = 1000000;
    sweep_latest   = -1000000;
  endtask

  // A page of stream 0 with the head and dead_behind more units drains on
  // one request. A lookup holds the head on response beat stall_beat, and
  // the units behind it are freed. Younger units in banks 1, 2 and 0 then
  // wait for the flush. With ready_low set, dr_ready falls once the first
  // flush transfer has sent ready_low_at beats.
  task automatic held_run_at_flush(int offset, int stall_beat, int dead_behind, int ready_low_at, int ready_low);
    hwb_packet head;
    hwb_packet held [$];
    hwb_packet units [$];
    string     what;
    int        base;
    int        bound;
    restart();
    dr_ready_mode = ALWAYS;
    what = $sformatf("held head and %0d dead units, response released at cycle %0d on beat %0d%s", dead_behind,
                     offset, stall_beat, (ready_low > 0) ? $sformatf(", dr_ready low %0d cycles from beat %0d",
                     ready_low, ready_low_at) : "");

    // Head page
    head = write(0, fresh_tag(), 8'h10);
    held.push_back(head);
    for (int i = 0; i < dead_behind; i++) begin
      held.push_back(write(0, fresh_tag(), 8'(8'h03 << i)));
    end
    close_page(0);
    wait_acked();
    dr_req_mode = ONCE;
    hold_in_transfer(head, 0, stall_beat, what);
    wait_drained(head.tag, 3000);
    core_wait(8);
    if (!lookup_busy || st_free_units != 6'(UNITS - 1)) begin
      report_error($sformatf("%s: lookup not held, %0d free units after the drain", what, st_free_units));
    end

    // Younger units
    base = finished_transfers.size();
    units.push_back(write(1, fresh_tag(), 8'h01));
    units.push_back(write(2, fresh_tag(), 8'h80));
    units.push_back(write(0, fresh_tag(), 8'h24));
    wait_acked();
    if (finished_transfers.size() != base || drain_requests.size() != 0) begin
      report_error($sformatf("%s: a younger unit drained before the power fail", what));
    end

    // Power fail
    // A dr_ready stall adds its own length and the 8 cycles after it in
    // which dr_valid may stay low.
    bound = held_flush_bound(units.size()) + ready_low + 8;
    if (offset + BEATS_PER_SECTOR + 40 > bound) begin
      bound = offset + BEATS_PER_SECTOR + 40;
    end
    flush_window(((offset < 0) ? offset : 0) - 4, offset, bound, base, 0, ready_low_at, ready_low);
    check_window(base, units, '1, held, head, bound, what);
    $display("%s: %s", what, window_text());
    model.final_check();
  endtask

  // Two drained units held at once, the head by a lookup and the next by its
  // own packet. One lookup in flight and one packet in progress are the only
  // holds, and no unit can be allocated behind an open packet. The pair
  // therefore ends the journal and the flush has nothing to send. The page
  // of stream 0 drains early while its fourth unit's full write is in
  // progress. That write has a late tlast which the host holds back, and its
  // packet stays open until the power fail abandons it. The lookup holds
  // unit look_unit of the page, and the other units of the page are freed.
  task automatic held_pair_at_flush(int offset, int stall_beat, int look_unit);
    hwb_packet page [$];
    hwb_packet none [$];
    string     what;
    int        base;
    int        bound;
    int        lookup_free;
    longint    apart;
    restart();
    dr_ready_mode = ALWAYS;
    what = $sformatf("unit %0d held by a lookup, unit 3 by its packet, response released at cycle %0d on beat %0d",
                     look_unit, offset, stall_beat);

    // Early-drained page, its fourth packet left open
    for (int i = 0; i < UNITS_PER_PAGE; i++) begin
      page.push_back(write(0, fresh_tag(), 8'hFF));
    end
    model.set_tlast(page[3], HOST_BEATS * SECTORS + 8);
    page[3].pause_beat   = HOST_BEATS * SECTORS + 2;
    page[3].pause_cycles = 1000000;
    wait_paused(page[3]);
    dr_req_mode = ONCE;
    hold_in_transfer(page[look_unit], look_unit, stall_beat, what);
    wait_drained(page[3].tag, 6000);
    core_wait(8);
    if (!lookup_busy || st_free_units != 6'(UNITS - 2)) begin
      report_error($sformatf("%s: lookup not held, %0d free units after the drain", what, st_free_units));
    end
    base = finished_transfers.size();

    // Power fail
    bound = held_flush_bound(0);
    if (offset + BEATS_PER_SECTOR + 40 > bound) begin
      bound = offset + BEATS_PER_SECTOR + 40;
    end
    flush_window(((offset < 0) ? offset : 0) - 4, offset, bound, base, 0, 0, 0);
    check_window(base, none, '1, page, page[look_unit], bound, what);
    if (page[3].acked) begin
      report_error($sformatf("%s: open packet acknowledged", what));
    end
    if (window_frees.size() == 2) begin
      lookup_free = (window_frees[0] > lookup_end_cycle - pf_fall_cycle) ? 0 : 1;
      apart       = window_frees[lookup_free] - window_frees[1 - lookup_free];
      pair_earliest = (apart < pair_earliest) ? apart : pair_earliest;
      pair_latest   = (apart > pair_latest) ? apart : pair_latest;
    end else begin
      report_error($sformatf("%s: %0d frees seen, expected 2", what, window_frees.size()));
    end
    $display("%s: %s", what, window_text());
    model.final_check();
  endtask

  // No write is taken once the power fail is seen, so the slot of the held
  // head can be taken again only before that. Bank 0 is full with the head
  // in slot 0, and the command of a younger unit waits until the head is
  // freed and then takes its slot. Its journal entry comes last, and the
  // head's dead entry must not send the slot's new unit out of order. The
  // fabric asks only once st_flush_busy is seen, because the bank's forced
  // page would otherwise leave as a normal transfer.
  task automatic reused_head_at_flush(int offset);
    hwb_packet head;
    hwb_packet late;
    hwb_packet held [$];
    hwb_packet units [$];
    string     what;
    int        base;
    int        bound;
    restart();
    dr_ready_mode = ALWAYS;
    what = $sformatf("held head slot taken again, response released at cycle %0d", offset);

    // Head unit in slot 0 of bank 0
    head = write(0, fresh_tag(), 8'h10);
    held.push_back(head);
    close_page(0);
    wait_acked();
    dr_req_mode = ONCE;
    hold_in_transfer(head, 0, BEATS_PER_SECTOR - 1, what);
    wait_drained(head.tag, 3000);
    core_wait(8);

    // Slots 1 to 7, then a command that waits for a slot
    base = finished_transfers.size();
    for (int i = 1; i < SLOTS; i++) begin
      units.push_back(write(4, fresh_tag(), 8'(1 << i)));
    end
    wait_acked();
    if (!lookup_busy || st_free_units != 6'(UNITS - SLOTS)) begin
      report_error($sformatf("%s: lookup not held, %0d free units with bank 0 full", what, st_free_units));
    end
    late = write(0, fresh_tag(), 8'h01);
    wait_started(late);
    core_wait(60);
    if (late.acked || finished_transfers.size() != base) begin
      report_error($sformatf("%s: command did not wait for a slot", what));
    end

    // Power fail
    // The flush waits for the late unit's sector if its write has begun, and
    // that takes up to BEATS_PER_SECTOR cycles and its acknowledgement.
    bound = held_flush_bound(SLOTS) + BEATS_PER_SECTOR + 8;
    flush_window(((offset < 0) ? offset : 0) - 4, offset, bound, base, -1, 0, 0);
    check_window(base, units, late.tag, held, head, bound, what);
    check_cut_packet(late, 1'b1, 1'b0, what);
    if (transfer_of(late.tag) != null && window_frees.size() > 0 && window_frees[0] >= window_busy + 2) begin
      report_error($sformatf("%s: unit allocated after st_flush_busy rose was flushed", what));
    end
    $display("%s: %s, late unit %s, flushed sectors %02h", what, window_text(),
             late.acked ? string'("acknowledged") : string'("not acknowledged"), flushed_sectors(late.tag));
    model.final_check();
  endtask

  // --------------------------------------------------------------------------
  // Cases from the protocol models
  // --------------------------------------------------------------------------

  // Drain everything with one request at a time, so no request is left
  // pending once the buffer is empty. A request is raised only while the
  // model holds acknowledged data that has not drained, because a request
  // with nothing to take is never accepted and can't be withdrawn. The last
  // entries are freed some time after their last beat, as the lookups that
  // hold them end, so the count of free units is then only waited for.
  task automatic drain_single(int limit = 100000);
    int idle;
    int n;
    idle = 0;
    n    = 0;
    void'(configure(model.stream_map, 1, 0));
    wait_acked();
    while (1) begin
      core_wait(1);
      idle = (drain_requests.size() != 0 || dr_req_valid) ? 0 : idle + 1;
      if (idle > 16 && st_free_units == 6'd32) begin
        break;
      end
      if (idle > 16 && model.undrained_sectors() != 0) begin
        dr_req_mode = ONCE;
        idle        = 0;
      end
      if (++n > limit) begin
        if (model.undrained_sectors() != 0) begin
          report_error($sformatf("buffer not drained with single requests: %0d sectors left, %0d free units",
                                 model.undrained_sectors(), st_free_units));
        end else begin
          report_error($sformatf("every unit drained, but %0d free units after %0d cycles", st_free_units, limit));
        end
        return;
      end
    end
  endtask

  task automatic write_page(int stream, logic [35:0] tags [$]);
    foreach (tags[i]) begin
      void'(write(stream, tags[i], 8'hFF));
    end
  endtask

  function automatic void fresh_tags(ref logic [35:0] tags [$], input int count);
    tags.delete();
    for (int i = 0; i < count; i++) begin
      tags.push_back(fresh_tag());
    end
  endfunction

  task automatic wait_started(hwb_packet p);
    while (!p.started) begin
      core_wait(1);
    end
  endtask

  // One-shot requests in merge_at_accept and join_at_accept rise in
  // ACCEPT_SWEEP cycles in a row, counted from the write's first beat. The
  // command reaches the page later with a slow host clock, so the first pass
  // measures when the offer falls and the sweep ends 8 cycles after that.
  localparam int ACCEPT_SWEEP = 48;

  // Cycles until the offer falls after a write starts with no request
  // pending. The command met the page two edges earlier, which must lie
  // inside the swept range.
  task automatic offer_withdrawn(string name, output int sweep_first);
    int n;
    if (dr_req_ready !== 1'b1) begin
      report_error($sformatf("%s: page not offered before the write", name));
    end
    n = 0;
    while (dr_req_ready === 1'b1 && n < 200) begin
      core_wait(1);
      n++;
    end
    sweep_first = (n > ACCEPT_SWEEP - 8) ? n - (ACCEPT_SWEEP - 8) : 0;
    $display("%s: offer withdrawn %0d cycles after the first beat, requests swept over cycles %0d to %0d", name, n,
             sweep_first, sweep_first + ACCEPT_SWEEP - 1);
    if (n < 4 || n >= 200) begin
      report_error($sformatf("%s: offer withdrawn %0d cycles after the first beat, outside the swept cycles", name, n));
    end
  endtask

  task automatic model_early_drain(int stream, logic [7:0] bad, logic [7:0] valid, string name);
    logic [35:0] page [$];
    hwb_packet   unit3;
    int          n;
    fresh_tags(page, 4);
    for (int i = 0; i < 3; i++) begin
      void'(write(stream, page[i], 8'hFF));
    end
    unit3 = write(stream, page[3], 8'hFF, bad);
    unit3.pause_beat   = 3 * HOST_BEATS;
    unit3.pause_cycles = 500;
    dr_req_mode = ONCE;
    n = 0;
    while (!unit3.acked) begin
      core_wait(1);
      if (running_tag() == page[0] && st_free_units == 6'd32) begin
        report_error($sformatf("%s: fourth unit freed before its packet was acknowledged", name));
        break;
      end
      if (++n > 20000) begin
        report_error($sformatf("%s: fourth unit never acknowledged", name));
        break;
      end
    end
    wait_drained(page[3]);
    check_page(page, 4, valid, name);
    drain_single();
  endtask

  task automatic test_model();
    logic [35:0]  x;
    logic [35:0]  page [$];
    logic [35:0]  other [$];
    hwb_packet    first;
    hwb_packet    good;
    hwb_packet    p;
    hwb_packet    a;
    hwb_packet    c;
    hwb_packet    d;
    hwb_packet    lead;
    drain_request t;
    int           base;
    int           sweep_first;
    longint       origin;
    model.strict         = 1'b0;
    dr_req_mode          = OFF;
    dr_ready_mode        = ALWAYS;
    lookup_percent       = 0;
    lookup_ready_percent = 100;

    // newest_copy_dropped: X forced, a newer copy whose sectors all fail, then a good one
    void'(configure(RESET_STREAM_MAP, 0, 3));
    x     = fresh_tag();
    first = write(3, x, 8'h03);
    void'(write(4, fresh_tag(), 8'h01));
    void'(write(5, fresh_tag(), 8'h01));
    void'(write(3, x, 8'h03, 8'h03));
    good = write(3, x, 8'h01);
    wait_acked();
    lookup(x, 0);
    lookup(x, 1);
    wait_lookups();
    expect_lookup(x, 0, 1, good.version[0]);
    expect_lookup(x, 1, 1, first.version[1]);
    wait_free_units(28, "newest_copy_dropped");
    void'(configure(RESET_STREAM_MAP, 0, 0));
    drain_single();
    if (transfers_with(x) != 2) begin
      report_error($sformatf("newest_copy_dropped: tag x drained %0d times, expected 2", transfers_with(x)));
    end

    // early_drain_catches_write and early_drain_all_bad
    model.strict = 1'b1;
    void'(configure(RESET_STREAM_MAP, 0, 0));
    model_early_drain(1, 8'h00, 8'hFF, "early_drain_catches_write");
    void'(configure(RESET_STREAM_MAP, 0, 0));
    model_early_drain(2, 8'hFF, 8'h00, "early_drain_all_bad");

    // merge_at_accept: the request rises around the cycle in which a rewrite
    // merges. The first pass has no request until the offer falls.
    for (int k = -1; k < ACCEPT_SWEEP; k++) begin
      void'(configure(RESET_STREAM_MAP, 0, 0));
      fresh_tags(page, 4);
      write_page(6, page);
      wait_acked();
      p = write(6, page[(k + 3) % 3], 8'(1 << ((k + 8) % 8)));
      wait_started(p);
      if (k < 0) begin
        offer_withdrawn("merge_at_accept", sweep_first);
      end else begin
        core_wait(sweep_first + k);
      end
      dr_req_mode = ONCE;
      wait_drained(page[3]);
      drain_single();
    end

    // join_at_accept: an aged one-unit page and a second unit allocated as
    // the request rises. The first unit steps through the tick, and the
    // second is written once the page is offered.
    origin = core_cycle;
    for (int k = -1; k < ACCEPT_SWEEP; k++) begin
      void'(configure(RESET_STREAM_MAP, 1, 0));
      fresh_tags(page, 2);
      wait_acked();
      wait_tick_phase(origin, ((k + 1) * 53) % AGE_TICK);
      lead = write(7, page[0], 8'h01);
      wait_acked();
      wait_aged_offer($sformatf("join_at_accept %0d", k), lead, 1);
      p = write(7, page[1], 8'h03);
      wait_started(p);
      if (k < 0) begin
        offer_withdrawn("join_at_accept", sweep_first);
      end else begin
        core_wait(sweep_first + k);
      end
      dr_req_mode = ONCE;
      wait_drained(page[0]);
      drain_single();
      if (!drained(page[1])) begin
        report_error("join_at_accept: second unit never drained");
      end
    end

    // new_copy_joins_chosen_page: the older copy of x is in the last beats of
    // a stalled transfer while its newer copy completes another page.
    void'(configure(RESET_STREAM_MAP, 0, 0));
    x = fresh_tag();
    fresh_tags(page, 3);
    page.push_back(x);
    write_page(1, page);
    dr_req_mode = ONCE;
    while (!(running_tag() == page[0] && running_beats() >= UNITS_PER_PAGE * BEATS_PER_UNIT - 6)) begin
      core_wait(1);
    end
    dr_ready_mode = OFF;
    fresh_tags(other, 3);
    other.push_back(x);
    write_page(5, other);
    wait_acked();
    dr_req_mode = ONCE;
    core_wait(1500);
    if (drain_requests.size() != 1) begin
      report_error("new_copy_joins_chosen_page: page accepted while the older copy of its tag was buffered");
    end
    dr_ready_mode = ALWAYS;
    wait_drained(x);
    drain_single();
    check_page(other, 4, 8'hFF, "new_copy_joins_chosen_page");

    // back_to_back_requests: three ready pages, requests held high
    for (int s = 0; s < 3; s++) begin
      fresh_tags(page, 4);
      write_page(s == 0 ? 0 : s + 1, page);
    end
    wait_acked();
    base        = finished_transfers.size();
    dr_req_mode = ALWAYS;
    wait_empty();
    if (finished_transfers.size() != base + 3) begin
      report_error($sformatf("back_to_back_requests: %0d transfers, expected 3", finished_transfers.size() - base));
    end

    // rewrite_under_lookup: the rewrite waits for the lookup that reads its sector
    void'(configure(RESET_STREAM_MAP, 0, 0));
    p = write(0, fresh_tag(), 8'hFF);
    wait_acked();
    lookup_ready_percent = 0;
    lookup(p.tag, 4);
    while (!lookup_busy) begin
      core_wait(1);
    end
    good = write(0, p.tag, 8'h10);
    core_wait(400);
    lookup_ready_percent = 100;
    wait_lookups();
    expect_lookup(p.tag, 4, 1, p.version[4]);
    wait_acked();
    lookup(p.tag, 4);
    wait_lookups();
    expect_lookup(p.tag, 4, 1, good.version[4]);

    // lookup_after_open: lookups back to back while a one-sector write lands
    p = write(1, fresh_tag(), 8'h04);
    wait_started(p);
    for (int i = 0; i < 60; i++) begin
      lookup(p.tag, 2);
    end
    wait_acked();
    wait_lookups();
    lookup(p.tag, 2);
    wait_lookups();
    expect_lookup(p.tag, 2, 1, p.version[2]);
    drain_everything();

    // flush_after_drain_end: power fails as a transfer ends
    void'(configure(RESET_STREAM_MAP, 0, 0));
    a = write(0, fresh_tag(), 8'h01);
    c = write(3, fresh_tag(), 8'h0F);
    fresh_tags(page, 4);
    write_page(2, page);
    base = finished_transfers.size();
    while (finished_transfers.size() == base) begin
      core_wait(1);
    end
    power_fail_now();
    wait_flush_done();
    if (transfers_with(page[0]) != 1 || transfers_with(a.tag) != 1 || transfers_with(c.tag) != 1) begin
      report_error("flush_after_drain_end: a unit drained twice or not at all");
    end
    model.final_check();
    recover();

    // journal_slot_reuse: B's slot goes to D while A is buffered, then power fails
    void'(configure(RESET_STREAM_MAP, 0, 0));
    dr_req_mode = ALWAYS;
    a = write(0, fresh_tag(), 8'h01);
    fresh_tags(page, 4);
    write_page(1, page);
    c = write(2, fresh_tag(), 8'h01);
    wait_drained(page[3]);
    d = write(1, fresh_tag(), 8'h01);
    wait_acked();
    base = finished_transfers.size();
    power_fail_now();
    wait_flush_done();
    if (finished_transfers.size() != base + 3) begin
      report_error($sformatf("journal_slot_reuse: %0d units flushed, expected 3", finished_transfers.size() - base));
    end else if (finished_transfers[base].unit_tags[0] != a.tag || finished_transfers[base + 1].unit_tags[0] != c.tag ||
                 finished_transfers[base + 2].unit_tags[0] != d.tag) begin
      report_error("journal_slot_reuse: flush order is not A, C, D");
    end
    model.final_check();
    recover();

    // lookup_of_drained_unit: x drains, a newer copy is flushed, lookups run throughout
    void'(configure(RESET_STREAM_MAP, 0, 0));
    dr_req_mode = ALWAYS;
    x = fresh_tag();
    page.delete();
    page.push_back(x);
    for (int i = 0; i < 3; i++) begin
      page.push_back(fresh_tag());
    end
    write_page(1, page);
    wait_drain_unit(x, 1);
    good = write(1, x, 8'h01);
    for (int i = 0; i < 80; i++) begin
      lookup(x, 0);
    end
    wait_acked();
    power_fail_now();
    wait_flush_done();
    for (int i = 0; i < 20; i++) begin
      lookup(x, 0);
    end
    wait_lookups();
    expect_lookup(x, 0, 0, 0);
    model.final_check();
    recover();
  endtask

  // --------------------------------------------------------------------------
  // Open pages started in the cycle of another page's acceptance
  // --------------------------------------------------------------------------

  // A stream keeps the leader entry of its last page after that page has
  // closed. In each case below a stream starts a page while the page led by
  // that kept entry, now another stream's, is accepted, and the new page must
  // then take the stream's next unit.
  //
  // Each case runs once with no request while the new unit is allocated, to
  // measure when st_free_units falls (two edges after the allocation). It
  // then runs OPEN_SWEEP times with a one-shot request that rises one cycle
  // later each time, from OPEN_LEAD cycles before the measured fall. A
  // handshake 1 cycle before the fall of its own run is accepted in the cycle
  // in which the sequencer sees the allocation. The allocation follows the
  // first beat by a number of cycles that varies with the clock phases, so
  // each offset from OPEN_FIRST to OPEN_LAST that the sweep left out gets up
  // to OPEN_RETRY further runs aimed at it, each with the writes held back
  // one more core cycle to move the host clock phase. Each of those offsets
  // must be among the runs.
  localparam int OPEN_SWEEP = 24;
  localparam int OPEN_LEAD  = 14;
  localparam int OPEN_FIRST = -2;
  localparam int OPEN_LAST  = 0;
  localparam int OPEN_RETRY = 8;
  // A ready page is offered and taken within this many cycles of the
  // acknowledgement of its last unit.
  localparam int OPEN_READY = 64;

  string open_case_names [3] = '{"other_bank", "same_bank", "remap"};

  // Waits for the first beat of p and sets a one-shot request delay cycles
  // later, none if delay is negative. Returns the cycle at which
  // st_free_units first reads below free_before, and the cycles from the
  // first beat to it.
  task automatic request_near_allocation(string what, hwb_packet p, int free_before, int delay,
                                         output int since_start, output longint fall);
    longint origin;
    int     n;
    wait_started(p);
    origin      = core_cycle;
    fall        = -1;
    since_start = -1;
    n           = 0;
    while (fall < 0 || n <= delay || dr_req_mode == ONCE) begin
      if (n == delay) begin
        dr_req_mode = ONCE;
      end
      core_wait(1);
      n++;
      if (fall < 0 && st_free_units < 6'(free_before)) begin
        fall = core_cycle;
      end
      if (n > 4000) begin
        report_error($sformatf("%s: st_free_units not below %0d or request not taken %0d cycles after the first beat",
                               what, free_before, n));
        return;
      end
    end
    since_start = int'(fall - origin);
  endtask

  // One run of a case. delay < 0 is the measuring run. Returns the fall of
  // st_free_units at the allocation and the acceptance of the older page.
  task automatic open_page_run(int kind, int k, int delay, int hold, output int since_start, output longint fall,
                               output longint accepted);
    hwb_packet    older;
    hwb_packet    x;
    hwb_packet    y;
    hwb_packet    w [4];
    drain_request t;
    logic [15:0]  away;
    string        what;
    int           n;
    what     = (k < 0) ? $sformatf("open_page %s measure", open_case_names[kind]) :
                         $sformatf("open_page %s %0d", open_case_names[kind], k);
    accepted = -1;
    case (kind)
      0: begin
        // Other bank: stream 3 keeps entry 0 (bank 0) as its leader, the
        // reset value, here from a one-unit page written while the stream
        // was mapped to bank 0 and closed by the map back. Stream 0's aged
        // page, led by entry 0, is offered as stream 3 writes x and y to
        // bank 3.
        away      = RESET_STREAM_MAP;
        away[7:6] = 2'd0;
        void'(configure(away, 1, 240));
        void'(write(3, fresh_tag(), 8'h80));
        void'(configure(RESET_STREAM_MAP, 1, 240));
        wait_acked();
        drain_single();
        older = write(0, fresh_tag(), 8'h0F);
        wait_acked();
        wait_aged_offer(what, older, 1);
        core_wait(hold);
        x = write(3, fresh_tag(), 8'h01);
        y = write(3, fresh_tag(), 8'h02);
        request_near_allocation(what, x, 31, delay, since_start, fall);
      end
      1: begin
        // Same bank: stream 6 keeps entry 16 (bank 2 slot 0) as its leader
        // from a one-unit page, and stream 2's aged page led by entry 16 is
        // offered as stream 6 writes x and y to bank 2.
        void'(configure(RESET_STREAM_MAP, 1, 240));
        void'(write(6, fresh_tag(), 8'h80));
        wait_acked();
        drain_single();
        older = write(2, fresh_tag(), 8'h0F);
        wait_acked();
        wait_aged_offer(what, older, 1);
        core_wait(hold);
        x = write(6, fresh_tag(), 8'h01);
        y = write(6, fresh_tag(), 8'h02);
        request_near_allocation(what, x, 31, delay, since_start, fall);
      end
      default: begin
        // Remap with age drains off: stream 4's one-unit page at entry 0 is
        // closed by a move of the stream to bank 2 and offered as remapped,
        // while stream 4 writes four full units to bank 2.
        void'(configure(RESET_STREAM_MAP, 0, 240));
        older = write(4, fresh_tag(), 8'h01);
        wait_acked();
        away      = RESET_STREAM_MAP;
        away[9:8] = 2'd2;
        core_wait(hold);
        void'(configure(away, 0, 240));
        for (int i = 0; i < UNITS_PER_PAGE; i++) begin
          w[i] = write(4, fresh_tag(), 8'hFF);
        end
        request_near_allocation(what, w[0], 31, delay, since_start, fall);
      end
    endcase

    if (delay < 0) begin
      wait_acked();
      dr_req_mode = ONCE;
    end
    wait_drained(older.tag);
    t = transfer_of(older.tag);
    if (t != null) begin
      accepted = t.accept_cycle;
    end
    check_page('{older.tag}, 1, older.mask, $sformatf("%s: older page", what));

    if (kind == 2) begin
      // The four units make a ready page, taken by a request that is
      // already waiting.
      dr_req_mode = ONCE;
      wait_acked();
      n = 0;
      while (dr_req_mode == ONCE && n < OPEN_READY) begin
        core_wait(1);
        n++;
      end
      if (dr_req_mode == ONCE) begin
        report_error($sformatf("%s: no page taken %0d cycles after the fourth full unit was acknowledged, age limit 0",
                               what, OPEN_READY));
      end
      drain_single();
      check_page('{w[0].tag, w[1].tag, w[2].tag, w[3].tag}, 4, 8'hFF, $sformatf("%s: four full units", what));
    end else begin
      drain_single();
      check_page('{x.tag, y.tag}, 2, 8'h02, $sformatf("%s: units x and y", what));
    end
  endtask

  task automatic test_open_page();
    int     since_start;
    int     measured;
    int     delay;
    int     offset;
    int     runs;
    longint fall;
    longint accepted;
    bit     seen [int];
    string  offsets;
    model.strict         = 1'b1;
    dr_req_mode          = OFF;
    dr_ready_mode        = ALWAYS;
    lookup_percent       = 0;
    lookup_ready_percent = 100;

    for (int kind = 0; kind < 3; kind++) begin
      open_page_run(kind, -1, -1, 0, measured, fall, accepted);
      seen.delete();
      offsets = "";
      offset  = 0;
      runs    = 0;
      // The sweep, then further runs for each offset of the required range
      // that the first beat's timing left out, aimed from the last run.
      for (int k = 0; k < OPEN_SWEEP; k++) begin
        delay = measured - OPEN_LEAD + k;
        delay = (delay < 0) ? 0 : delay;
        open_page_run(kind, runs, delay, 0, since_start, fall, accepted);
        runs++;
        if (fall >= 0 && accepted >= 0) begin
          offset       = int'(accepted - fall);
          seen[offset] = 1'b1;
          offsets      = {offsets, $sformatf(" %0d", offset)};
        end
      end
      for (int d = OPEN_FIRST; d <= OPEN_LAST; d++) begin
        for (int r = 0; r < OPEN_RETRY && !seen.exists(d); r++) begin
          delay = delay + d - offset;
          delay = (delay < 0) ? 0 : delay;
          open_page_run(kind, runs, delay, r + 1, since_start, fall, accepted);
          runs++;
          if (fall >= 0 && accepted >= 0) begin
            offset       = int'(accepted - fall);
            seen[offset] = 1'b1;
            offsets      = {offsets, $sformatf(" %0d", offset)};
          end
        end
        if (!seen.exists(d)) begin
          report_error($sformatf("open_page %s: no request taken %0d cycles after the fall of st_free_units",
                                 open_case_names[kind], d));
        end
      end
      $display("open_page %s: st_free_units falls %0d cycles after the first beat; %0d runs, requests taken at%s %s",
               open_case_names[kind], measured, runs, offsets, "cycles from the fall");
    end
  endtask

  // --------------------------------------------------------------------------
  // Random mix of everything but resets and power fail
  // --------------------------------------------------------------------------

  localparam int RANDOM_PACKETS = 320;

  function automatic int random_packets();
    int packets;
    packets = RANDOM_PACKETS;
    void'($value$plusargs("packets=%d", packets));
    return packets;
  endfunction

  task automatic test_random();
    logic [35:0] pool [$];
    logic [35:0] tag;
    logic [7:0]  mask;
    logic [7:0]  bad;
    logic [15:0] map;
    hwb_packet   p;
    int          action;
    int          packets;
    model.strict         = 1'b0;
    lookup_percent       = 15;
    lookup_ready_percent = 75;
    host_stall_percent   = 4;
    dr_req_mode          = RANDOM;
    dr_req_percent       = 30;
    dr_ready_mode        = RANDOM;
    dr_ready_percent     = 85;
    packets              = random_packets();

    // Fabric stalls for 1,500 cycles in every 6,000
    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        core_wait(4500);
        dr_req_mode = OFF;
        core_wait(1500);
        dr_req_mode = RANDOM;
      end
    join_none

    for (int i = 0; i < packets; i++) begin
      action = stimulus.below(100);

      // Stream map, age limit and journal threshold change under traffic
      if (action < 4) begin
        map = RESET_STREAM_MAP;
        if (stimulus.chance(60)) begin
          map = 16'(stimulus.next());
        end
        void'(configure(map, stimulus.below(3) * 2, stimulus.chance(50) ? 0 : 6 + stimulus.below(30)));

      // Framing errors
      end else if (action < 7) begin
        host_queue.push_back(model.new_bad_opcode(4'(3 + stimulus.below(13)), 1 + stimulus.below(4)));
      end else if (action < 8) begin
        void'(write(stimulus.below(8), fresh_tag(), 8'h00));

      // Writes: rewrites of known tags or fresh ones, some with errors
      end else begin
        if (pool.size() > 0 && stimulus.chance(55)) begin
          tag = pool[stimulus.below(pool.size())];
        end else begin
          tag = fresh_tag();
          pool.push_back(tag);
          lookup_pool.push_back(tag);
          if (pool.size() > 24) begin
            void'(pool.pop_front());
            void'(lookup_pool.pop_front());
          end
        end
        mask = stimulus.chance(45) ? 8'hFF : (8'(1 << stimulus.below(8)) | 8'(1 << stimulus.below(8)));
        bad  = stimulus.chance(6) ? (mask & 8'(1 << stimulus.below(8))) : 8'h00;
        p    = write(stimulus.below(8), tag, mask, bad);
        if (stimulus.chance(4)) begin
          model.set_tlast(p, 1 + stimulus.below(p.expected_beats - 1));
        end else if (stimulus.chance(4)) begin
          model.set_tlast(p, p.expected_beats + 1 + stimulus.below(4));
        end
      end

      while (host_queue.size() > 2) begin
        core_wait(1);
      end
    end
    traffic_on         = 1'b0;
    host_stall_percent = 0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // The random run has 250,000 cycles for every 320 packets, and never less.
  function automatic longint random_limit();
    longint packets;
    packets = random_packets();
    if (packets < RANDOM_PACKETS) begin
      packets = RANDOM_PACKETS;
    end
    return 250000 * packets / RANDOM_PACKETS;
  endfunction

  initial begin : run
    real value;
    int  host_ps;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
      host_period = 2.0 * value;
    end
    if ($value$plusargs("host_ps=%d", host_ps)) begin
      host_period = host_ps / 1000.0;
    end

    crc_setup();
    crc_self_check();
    model       = new();
    stimulus    = new(seed * 3 + 1);
    host_random = new(seed * 5 + 2);
    core_random = new(seed * 7 + 3);
    tag_prefix  = 20'(stimulus.next());
    $display("run %s seed %0d core %0.3f ns host %0.3f ns", test_name, seed, core_period, host_period);

    run_clocks();
    case (test_name)
      "workload":     limit_cycles = 150000;
      "merge_lookup": limit_cycles = 200000;
      "random":       limit_cycles = random_limit();
      "model":        limit_cycles = 300000;
      "forced":       limit_cycles = 200000;
      "errors":       limit_cycles = 300000;
      "power_fail":   limit_cycles = 900000;
      "remap_age":    limit_cycles = 550000;
      "open_page":    limit_cycles = 400000;
      default:        limit_cycles = 150000;
    endcase

    // A host clock slower than half the core clock stretches every run in
    // core cycles.
    if (host_period > 2.0 * core_period) begin
      limit_cycles = longint'(limit_cycles * host_period / (2.0 * core_period));
    end
    fork
      begin
        wait (core_cycle >= limit_cycles);
        report_error($sformatf("watchdog: run not finished after %0d core cycles", limit_cycles));
        finish_run();
      end
      begin
        wait (error_count >= 50);
        $display("stopped after %0d errors", error_count);
        finish_run();
      end
    join_none

    // Power-on reset of both domains
    set_core_reset(1'b0);
    set_host_reset(1'b0);
    host_wait(12);
    #(host_period * 0.29);
    set_host_reset(1'b1);
    set_core_reset(1'b1);
    core_wait(8);

    case (test_name)
      "workload":     test_workload();
      "merge_lookup": test_merge_lookup();
      "remap_age": begin
        test_remap_age();
        drain_everything();
        test_open_page();
      end
      "forced":       test_forced();
      "journal":      test_journal();
      "errors":       test_errors();
      "core_reset":   test_core_reset();
      "host_reset":   test_host_reset();
      "power_fail":   test_power_fail();
      "random":       test_random();
      "model":        test_model();
      "open_page":    test_open_page();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase

    if (!pf_active) begin
      drain_everything();
    end
    model.final_check();
    check_counters();
    finish_run();
  end

  task automatic finish_run();
    $display("%0d packets, %0d acknowledged, %0d units drained in %0d transfers, %0d lookups, %0d core cycles",
             model.packets.size(), model.acks, model.drained_units, finished_transfers.size(), lookups_done,
             core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL  %0d errors", error_count);
    end
    $finish;
  endtask

endmodule
