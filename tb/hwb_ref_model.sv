// ============================================================================
// hwb_ref_model.sv  Reference model and scoreboard of the write buffer
// ============================================================================

`timescale 1ns/1ps

package hwb_ref_model_pkg;

  import hwb_pkg::*;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int unsigned error_count = 0;
  longint      now_cycle   = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR  cycle %0d  %s", now_cycle, text);
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each process owns a generator, so a change in one process does not move
  // the stimulus of the others, and the same seed gives the same stimulus in
  // every simulator.
  class hwb_random;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h2545_F491;
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Sector data
  // ==========================================================================

  // Every core beat names its tag, sector, version and beat index in the low
  // 64 bits, so a drained or looked-up sector tells which write it came from.
  // The fields are XORed with a hash of the beat's place, so that every data
  // bit toggles, and the high 64 bits are a hash of all fields.
  localparam int VERSION_LSB = 40;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] place_mask(logic [35:0] tag, logic [2:0] sector, int beat);
    return mix64({tag, sector, 5'(beat), 20'h3_C3C5});
  endfunction

  function automatic logic [127:0] sector_beat(logic [35:0] tag, logic [2:0] sector, int version, int beat);
    logic [15:0] v;
    logic [4:0]  b;
    v = version[15:0];
    b = beat[4:0];
    return {mix64({tag, sector, v, b, 4'h5}), {3'b000, b, v, 1'b1, sector, tag} ^ place_mask(tag, sector, beat)};
  endfunction

  // A marked sector carries FAULT_MARKER in the high half of beat MARK_BEAT.
  // Runs with +regfile_fault store that word in the FIFO with bit 0 inverted,
  // which the host CRC cannot see and the bank's own check must.
  localparam logic [63:0] FAULT_MARKER = 64'h5EC7_0B5D_C0DE_FA17;
  localparam logic [63:0] FAULT_FLIP   = 64'h0000_0000_0000_0001;
  localparam int          MARK_BEAT    = 21;

  function automatic logic [127:0] data_beat(logic [35:0] tag, logic [2:0] sector, int version, int beat, bit marked,
                                             bit stored);
    logic [127:0] data;
    data = sector_beat(tag, sector, version, beat);
    if (marked && beat == MARK_BEAT) begin
      data[127:64] = stored ? FAULT_MARKER ^ FAULT_FLIP : FAULT_MARKER;
    end
    return data;
  endfunction

  function automatic int beat_version(logic [127:0] data, logic [35:0] tag, logic [2:0] sector, int beat);
    logic [63:0] fields;
    fields = data[63:0] ^ place_mask(tag, sector, beat);
    return int'(fields[VERSION_LSB +: 16]);
  endfunction

  // ==========================================================================
  // CRC-32, one byte a step
  // ==========================================================================

  logic [31:0] crc_table [256];

  function automatic void crc_setup();
    logic [31:0] c;
    for (int i = 0; i < 256; i++) begin
      c = i;
      for (int k = 0; k < 8; k++) begin
        c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
      end
      crc_table[i] = c;
    end
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [127:0] data);
    logic [31:0] c;
    c = crc;
    for (int k = 0; k < 16; k++) begin
      c = crc_table[c[7:0] ^ data[8*k +: 8]] ^ (c >> 8);
    end
    return c;
  endfunction

  function automatic logic [31:0] sector_crc(logic [35:0] tag, logic [2:0] sector, int version, bit marked = 0,
                                             bit stored = 0);
    logic [31:0] c;
    c = CRC_INIT;
    for (int b = 0; b < BEATS_PER_SECTOR; b++) begin
      c = crc_beat(c, data_beat(tag, sector, version, b, marked, stored));
    end
    return c ^ CRC_XOR;
  endfunction

  // Values from the interface specification, section 3.2
  function automatic void crc_self_check();
    logic [31:0]  c;
    logic [127:0] data;
    c = CRC_INIT;
    for (int b = 0; b < BEATS_PER_SECTOR; b++) begin
      c = crc_beat(c, 128'h0);
    end
    if ((c ^ CRC_XOR) != 32'hB2AA_7578) begin
      report_error($sformatf("bench CRC of 512 zero bytes is %08h", c ^ CRC_XOR));
    end
    c = CRC_INIT;
    for (int b = 0; b < BEATS_PER_SECTOR; b++) begin
      for (int k = 0; k < 16; k++) begin
        data[8*k +: 8] = 8'((16 * b + k) % 256);
      end
      c = crc_beat(c, data);
      if (crc_beat(CRC_INIT, data) != crc32_128(CRC_INIT, data)) begin
        report_error("bench CRC differs from the package CRC");
      end
    end
    if ((c ^ CRC_XOR) != 32'h1C61_3576) begin
      report_error($sformatf("bench CRC of the byte ramp is %08h", c ^ CRC_XOR));
    end
  endfunction

  // ==========================================================================
  // Version states
  // ==========================================================================

  // GOOD    written when its packet gets that far
  // BAD     never written: CRC failed, cut short or dropped
  // OPTIONAL may or may not have been written
  localparam int GOOD     = 0;
  localparam int BAD      = 1;
  localparam int OPTIONAL = 2;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Host packet
  // ==========================================================================

  class hwb_packet;
    int          number;
    logic [3:0]  opcode;
    logic [2:0]  stream;
    logic [35:0] tag;
    logic [7:0]  mask;
    logic [7:0]  id;
    logic [7:0]  bad_crc;
    logic [7:0]  marked;
    logic [39:0] config_word;
    int          version [SECTORS];
    logic [31:0] crc     [SECTORS];
    int          beats;
    int          expected_beats;

    // driver controls: a pause before one beat, repeated before every later
    // sector when sector_gap is not zero
    int          pause_beat;
    int          pause_cycles;
    int          sector_gap;

    // a command word on a later beat of a dropped packet, which the stream
    // takes as data because the packet's tlast is missing
    int          inner_beat;
    logic [63:0] inner_command;

    // expected outcome
    bit          framing;
    int          crc_discards;

    // progress
    bit          started;
    bit          sent;
    bit          cut;
    bit          cut_by_core;
    bit          in_window;
    bit          droppable;
    bit          drop_is_bad;
    bit          acked;
    bit          dropped;
    longint      start_cycle;
    longint      sent_cycle;
    longint      ack_cycle;
    longint      sector_end_host [SECTORS];
    longint      sector_end_core [SECTORS];

    function new();
      pause_beat   = -1;
      pause_cycles = 0;
      sector_gap   = 0;
      inner_beat   = -1;
      marked       = 0;
      start_cycle  = NEVER;
      sent_cycle   = NEVER;
      ack_cycle    = NEVER;
      for (int s = 0; s < SECTORS; s++) begin
        version[s]         = 0;
        crc[s]             = 0;
        sector_end_host[s] = NEVER;
        sector_end_core[s] = NEVER;
      end
    endfunction

    function logic [63:0] command();
      return {5'b0, id, mask, tag, stream, opcode};
    endfunction

    function bit expect_error();
      return framing || (crc_discards != 0);
    endfunction

    function bit carries_sectors();
      return opcode == OP_WRITE && mask != 0;
    endfunction

    // Position of mask sector number k (k-th set bit)
    function int sector_of(int k);
      int n;
      n = 0;
      for (int s = 0; s < SECTORS; s++) begin
        if (mask[s]) begin
          if (n == k) begin
            return s;
          end
          n++;
        end
      end
      return -1;
    endfunction

    function void host_beat(int beat, output logic [255:0] data, output logic [63:0] user, output logic last);
      int k;
      int h;
      int s;
      data = '0;
      user = '0;
      last = (beat == beats - 1);
      if (beat == 0) begin
        user = command();
      end
      if (beat == inner_beat) begin
        user = inner_command;
      end
      if (opcode == OP_CONFIG) begin
        data[39:0]    = config_word;
        data[255:192] = mix64({32'h00C0_F1C0, id, 16'(beat), 8'h0});
        return;
      end
      if (opcode != OP_WRITE || mask == 0 || beat >= expected_beats) begin
        data = {mix64({tag, id, 12'(beat), 8'h11}), mix64({tag, id, 12'(beat), 8'h22}),
                mix64({tag, id, 12'(beat), 8'h33}), mix64({tag, id, 12'(beat), 8'h44})};
        return;
      end
      k = beat / HOST_BEATS;
      h = beat % HOST_BEATS;
      s = sector_of(k);
      data = {data_beat(tag, 3'(s), version[s], 2 * h + 1, marked[s], 0),
              data_beat(tag, 3'(s), version[s], 2 * h, marked[s], 0)};
      if (h == HOST_BEATS - 1) begin
        user[31:0] = crc[s] ^ (bad_crc[s] ? 32'h0400_0001 : 32'h0);
      end
    endfunction
  endclass

  // ==========================================================================
  // History of one sector of one tag
  // ==========================================================================

  class sector_history;
    // index v-1 holds version v
    int     kind      [$];
    int     packet    [$];
    longint ack_cycle [$];
    bit     required  [$];
    bit     marked    [$];

    int     last_drained;
    longint last_drained_end;
    int     dead_floor;
    int     newest_required;

    function new();
      last_drained     = 0;
      last_drained_end = -1000;
      dead_floor       = 0;
      newest_required  = 0;
    endfunction

    function int count();
      return kind.size();
    endfunction
  endclass

  class tag_history;
    logic [7:0] streams;
    longint     drain_starts [$];
    longint     last_unit_end;

    function new();
      streams       = 0;
      last_unit_end = -1;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class hwb_model;
    hwb_packet     packets     [$];
    hwb_packet     outstanding [$];
    sector_history sectors     [logic [38:0]];
    tag_history    tags        [logic [35:0]];

    // Strict: a drained unit holds every acknowledged write that was not
    // drained before its acceptance. True unless a page can be forced while a
    // newer copy of one of its tags takes writes.
    bit            strict;
    logic [7:0]    next_id;

    // error counters, since the last core reset
    int            crc_acked;
    int            crc_possible;
    int            frame_acked;
    int            frame_possible;
    bit            counters_exact;

    // stream map as last acknowledged
    logic [15:0]   stream_map;

    int            acks;
    int            drained_units;
    bit            power_failed;

    function new();
      strict         = 1;
      next_id        = 0;
      crc_acked      = 0;
      crc_possible   = 0;
      frame_acked    = 0;
      frame_possible = 0;
      counters_exact = 1;
      stream_map     = RESET_STREAM_MAP;
      acks           = 0;
      drained_units  = 0;
      power_failed   = 0;
    endfunction

    function sector_history history(logic [35:0] tag, int sector);
      logic [38:0] key;
      key = {tag, 3'(sector)};
      if (!sectors.exists(key)) begin
        sectors[key] = new();
      end
      return sectors[key];
    endfunction

    function tag_history tag_record(logic [35:0] tag);
      if (!tags.exists(tag)) begin
        tags[tag] = new();
      end
      return tags[tag];
    endfunction

    // ------------------------------------------------------------------------
    // Packet creation
    // ------------------------------------------------------------------------

    function hwb_packet new_packet(logic [3:0] opcode, logic [2:0] stream, logic [35:0] tag, logic [7:0] mask);
      hwb_packet p;
      p = new();
      p.number = packets.size();
      p.opcode = opcode;
      p.stream = stream;
      p.tag    = tag;
      p.mask   = mask;
      p.id     = next_id;
      next_id++;
      packets.push_back(p);
      return p;
    endfunction

    function hwb_packet new_write(logic [2:0] stream, logic [35:0] tag, logic [7:0] mask, logic [7:0] bad_crc = 0,
                                  logic [7:0] marked = 0);
      hwb_packet     p;
      sector_history h;
      p = new_packet(OP_WRITE, stream, tag, mask);
      p.bad_crc        = bad_crc & mask;
      p.marked         = marked & mask;
      p.expected_beats = (mask == 0) ? 1 : HOST_BEATS * $countones(mask);
      p.beats          = p.expected_beats;
      p.framing        = (mask == 0);
      p.crc_discards   = $countones(p.bad_crc);
      for (int s = 0; s < SECTORS; s++) begin
        if (mask[s]) begin
          h = history(tag, s);
          h.kind.push_back(p.bad_crc[s] ? BAD : GOOD);
          h.packet.push_back(p.number);
          h.ack_cycle.push_back(NEVER);
          h.required.push_back(0);
          h.marked.push_back(p.marked[s]);
          p.version[s] = h.count();
          p.crc[s]     = sector_crc(tag, 3'(s), p.version[s], p.marked[s]);
        end
      end
      if (mask != 0) begin
        void'(tag_record(tag));
        tags[tag].streams[stream] = 1'b1;
      end
      return p;
    endfunction

    function hwb_packet new_config(logic [15:0] map, int age, int threshold_value, int beats = 1);
      hwb_packet p;
      p = new_packet(OP_CONFIG, 3'd0, 36'h0_5EED_0000 + packets.size(), 8'hA5);
      p.config_word    = {8'(threshold_value), 16'(age), map};
      p.expected_beats = 1;
      p.beats          = beats;
      p.framing        = (beats != 1);
      return p;
    endfunction

    function hwb_packet new_bad_opcode(logic [3:0] opcode, int beats);
      hwb_packet p;
      p = new_packet(opcode, 3'd5, 36'h0_BAD0_0000 + packets.size(), 8'hFF);
      p.expected_beats = beats;
      p.beats          = beats;
      p.framing        = 1;
      return p;
    endfunction

    // tlast on host beat (beats - 1). Sectors not complete by then are never written.
    function void set_tlast(hwb_packet p, int beats);
      int            s;
      sector_history h;
      p.beats = beats;
      if (beats != p.expected_beats) begin
        p.framing = 1;
      end
      if (beats < p.expected_beats) begin
        for (int k = 0; k < $countones(p.mask); k++) begin
          s = p.sector_of(k);
          if (beats < HOST_BEATS * (k + 1)) begin
            h = history(p.tag, s);
            h.kind[p.version[s] - 1] = BAD;
            if (p.bad_crc[s]) begin
              p.crc_discards--;
            end
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Host side progress
    // ------------------------------------------------------------------------

    // A packet that starts after a power fail is never written.
    function void packet_started(hwb_packet p, longint cycle);
      sector_history h;
      p.started     = 1;
      p.start_cycle = cycle;
      outstanding.push_back(p);
      if (power_failed) begin
        p.droppable = 1;
        for (int s = 0; s < SECTORS; s++) begin
          if (p.mask[s] && p.opcode == OP_WRITE) begin
            h = history(p.tag, s);
            h.kind[p.version[s] - 1] = BAD;
          end
        end
      end
      crc_possible   += p.crc_discards;
      frame_possible += p.framing;
    endfunction

    function void sector_sent(hwb_packet p, int sector, longint host_cycle, longint core_cycle);
      p.sector_end_host[sector] = host_cycle;
      p.sector_end_core[sector] = core_cycle;
    endfunction

    function void packet_sent(hwb_packet p, longint cycle);
      p.sent       = 1;
      p.sent_cycle = cycle;
    endfunction

    // Host reset cut the packet: sectors complete 4 host cycles before the
    // reset stand, those just before may stand, and the rest are never written.
    function void cut_by_host_reset(hwb_packet p, longint reset_host_cycle);
      sector_history h;
      p.cut       = 1;
      p.droppable = 1;
      counters_exact = 0;
      if (!p.framing) begin
        frame_possible++;
      end
      for (int s = 0; s < SECTORS; s++) begin
        if (p.mask[s] && p.opcode == OP_WRITE) begin
          h = history(p.tag, s);
          if (h.kind[p.version[s] - 1] != GOOD) begin
            continue;
          end
          if (p.sector_end_host[s] == NEVER) begin
            h.kind[p.version[s] - 1] = BAD;
          end else if (p.sector_end_host[s] <= reset_host_cycle - 4) begin
            h.required[p.version[s] - 1] = 1;
            if (p.version[s] > h.newest_required) begin
              h.newest_required = p.version[s];
            end
          end else begin
            h.kind[p.version[s] - 1] = OPTIONAL;
          end
        end
      end
    endfunction

    // The packet ended after host_rst_n fell but before the host logic
    // entered reset, so it may be kept or dropped. If dropped, its sectors
    // complete 4 host cycles before the reset stand as for a cut packet.
    function void sent_in_reset_window(hwb_packet p, longint reset_host_cycle);
      sector_history h;
      p.in_window = 1;
      p.droppable = 1;
      counters_exact = 0;
      if (!p.framing) begin
        frame_possible++;
      end
      for (int s = 0; s < SECTORS; s++) begin
        if (p.mask[s] && p.opcode == OP_WRITE) begin
          h = history(p.tag, s);
          if (h.kind[p.version[s] - 1] != GOOD) begin
            continue;
          end
          if (p.sector_end_host[s] <= reset_host_cycle - 4) begin
            h.required[p.version[s] - 1] = 1;
            if (p.version[s] > h.newest_required) begin
              h.newest_required = p.version[s];
            end
          end else begin
            h.kind[p.version[s] - 1] = OPTIONAL;
          end
        end
      end
    endfunction

    // The host abandoned its packet because the core was reset. Whether its
    // complete sectors are written depends on where the core stood.
    function void cut_by_core_reset(hwb_packet p);
      sector_history h;
      p.cut         = 1;
      p.cut_by_core = 1;
      p.droppable   = 1;
      counters_exact = 0;
      if (!p.framing) begin
        frame_possible++;
      end
      for (int s = 0; s < SECTORS; s++) begin
        if (p.mask[s] && p.opcode == OP_WRITE) begin
          h = history(p.tag, s);
          if (h.kind[p.version[s] - 1] != GOOD) begin
            continue;
          end
          h.kind[p.version[s] - 1] = (p.sector_end_host[s] == NEVER) ? BAD : OPTIONAL;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Acknowledgement
    // ------------------------------------------------------------------------

    // A lost version is no longer required, so newest_required falls back to
    // the newest version still required above the core reset.
    function void drop_packet(hwb_packet p);
      sector_history h;
      int            v;
      p.dropped = 1;
      if (p.drop_is_bad) begin
        for (int s = 0; s < SECTORS; s++) begin
          if (p.mask[s] && p.opcode == OP_WRITE) begin
            h = history(p.tag, s);
            v = p.version[s];
            if (h.kind[v - 1] == GOOD) begin
              h.kind[v - 1]     = BAD;
              h.required[v - 1] = 0;
              if (v == h.newest_required) begin
                while (v > h.dead_floor && !h.required[v - 1]) begin
                  v--;
                end
                h.newest_required = (v > h.dead_floor) ? v : 0;
              end
            end
          end
        end
      end
    endfunction

    function void ack(logic [7:0] id, logic error, longint cycle);
      hwb_packet     p;
      sector_history h;
      // Handles are tested one at a time: the simulator need not stop an && chain early.
      while (outstanding.size() > 0) begin
        if (!outstanding[0].droppable || outstanding[0].id == id) begin
          break;
        end
        drop_packet(outstanding.pop_front());
      end
      if (outstanding.size() == 0) begin
        report_error($sformatf("acknowledgement id %0d with no packet outstanding", id));
        return;
      end
      if (outstanding[0].id != id) begin
        report_error($sformatf("acknowledgement id %0d, expected %0d (packet %0d, started at cycle %0d, sent %0d)",
                               id, outstanding[0].id, outstanding[0].number, outstanding[0].start_cycle,
                               outstanding[0].sent));
        // resynchronize on a later packet with this id, so one loss reports once
        for (int i = 1; i < outstanding.size(); i++) begin
          if (outstanding[i].id == id) begin
            for (int k = 0; k < i; k++) begin
              drop_packet(outstanding.pop_front());
            end
            break;
          end
        end
        if (outstanding[0].id != id) begin
          return;
        end
      end
      p = outstanding.pop_front();
      if (p.cut) begin
        report_error($sformatf("packet %0d acknowledged although it was cut short", p.number));
      end
      if (!p.sent) begin
        report_error($sformatf("packet %0d acknowledged before its last beat was sent", p.number));
      end
      if (error !== p.expect_error()) begin
        report_error($sformatf("packet %0d (id %0d) acknowledged with error %0d, expected %0d",
                               p.number, id, error, p.expect_error()));
      end
      p.acked     = 1;
      p.ack_cycle = cycle;
      acks++;
      crc_acked   += p.crc_discards;
      frame_acked += p.framing;
      if (p.opcode == OP_CONFIG && !p.framing) begin
        stream_map = p.config_word[15:0];
      end
      if (p.opcode == OP_WRITE) begin
        for (int s = 0; s < SECTORS; s++) begin
          if (p.mask[s]) begin
            h = history(p.tag, s);
            h.ack_cycle[p.version[s] - 1] = cycle;
            // An acknowledged packet kept every sector, also those that were
            // optional while it might have been dropped.
            if (p.in_window && h.kind[p.version[s] - 1] == OPTIONAL) begin
              h.kind[p.version[s] - 1] = GOOD;
            end
            if (h.kind[p.version[s] - 1] == GOOD) begin
              h.required[p.version[s] - 1] = 1;
              if (p.version[s] > h.newest_required) begin
                h.newest_required = p.version[s];
              end
            end
          end
        end
      end
    endfunction

    function int unacked();
      int n;
      n = 0;
      foreach (outstanding[i]) begin
        if (!outstanding[i].droppable) begin
          n++;
        end
      end
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset and power fail
    // ------------------------------------------------------------------------

    // Only the packets that the core may have begun can be lost: the one
    // whose sectors are written, the next one already compared, and one whose
    // acknowledgement is under way. The losable count is of packets that carry
    // sectors. Whole packets behind them are still in the FIFO and must be
    // processed normally. A negative count loses every packet (FIFO reset).
    // A cut packet that no later acknowledgement has passed may still be in
    // the FIFO, and its complete sectors are then written after the reset, so
    // it ends the old data only when the FIFO is reset too.
    function void core_reset(longint cycle, int losable);
      sector_history h;
      int            begun;
      foreach (sectors[key]) begin
        h = sectors[key];
        for (int v = h.count(); v > h.dead_floor; v--) begin
          if (packets[h.packet[v - 1]].acked || packets[h.packet[v - 1]].dropped ||
              (packets[h.packet[v - 1]].cut && losable < 0)) begin
            h.dead_floor = v;
            break;
          end
        end
        h.newest_required = 0;
        if (h.dead_floor > h.last_drained) begin
          h.last_drained = h.dead_floor;
        end
        h.last_drained_end = cycle;
      end
      // A packet that an earlier reset may have lost stays outstanding until
      // the next acknowledgement, so it is not counted among the losable.
      begun = 0;
      foreach (outstanding[i]) begin
        if (losable >= 0 && begun >= losable) begin
          break;
        end
        if (outstanding[i].carries_sectors() && !outstanding[i].drop_is_bad) begin
          begun++;
        end
        outstanding[i].droppable   = 1;
        outstanding[i].drop_is_bad = 1;
      end
      crc_acked      = 0;
      frame_acked    = 0;
      crc_possible   = 0;
      frame_possible = 0;
      foreach (outstanding[i]) begin
        crc_possible   += outstanding[i].crc_discards;
        frame_possible += outstanding[i].framing;
      end
      counters_exact = 0;
      power_failed   = 0;
      stream_map     = RESET_STREAM_MAP;
    endfunction

    // Both domains in reset together, or a host reset that begins just after
    // a core reset ends: the FIFO pointers are reset and every packet not yet
    // acknowledged may be lost.
    function void fifo_reset();
      foreach (outstanding[i]) begin
        outstanding[i].droppable   = 1;
        outstanding[i].drop_is_bad = 1;
      end
      counters_exact = 0;
    endfunction

    function void power_fail();
      power_failed = 1;
      foreach (outstanding[i]) begin
        outstanding[i].droppable = 1;
      end
      counters_exact = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Sector contents in the bank
    // ------------------------------------------------------------------------

    function bit marked_version(logic [35:0] tag, logic [2:0] sector, int version);
      sector_history h;
      h = history(tag, sector);
      return version >= 1 && version <= h.count() && h.marked[version - 1];
    endfunction

    // Poison bit of a written version: the bank's own check compares the CRC
    // of the sector as stored with the host CRC, and the write sets or clears
    // the bit. A version whose data went unaltered compares equal.
    function bit poisoned(logic [35:0] tag, logic [2:0] sector, int version);
      if (!marked_version(tag, sector, version)) begin
        return 0;
      end
      return sector_crc(tag, sector, version, 1, 1) != sector_crc(tag, sector, version, 1, 0);
    endfunction

    // ------------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------------

    // An older copy of the tag must have left before this page was accepted.
    function void drain_started(logic [35:0] tag, longint cycle, longint accept_cycle);
      void'(tag_record(tag));
      tags[tag].drain_starts.push_back(cycle);
      if (tags[tag].last_unit_end >= accept_cycle) begin
        report_error($sformatf("tag %09h: page accepted at cycle %0d before the older copy left at cycle %0d",
                               tag, accept_cycle, tags[tag].last_unit_end));
      end
    endfunction

    // Newest version that had to be written before the given cycle
    function int required_before(sector_history h, longint cycle);
      for (int v = h.newest_required; v > h.dead_floor; v--) begin
        if (h.required[v - 1] && h.ack_cycle[v - 1] < cycle) begin
          return v;
        end
      end
      return 0;
    endfunction

    function void drained_unit(logic [35:0] tag, logic [2:0] stream, logic [7:0] valid, int version [SECTORS],
                               longint accept_cycle, longint end_cycle);
      sector_history h;
      int            v;
      int            needed;
      string         where;
      drained_units++;
      where = $sformatf("drained unit tag %09h", tag);
      if (tags.exists(tag)) begin
        tags[tag].last_unit_end = end_cycle;
      end
      if (!tags.exists(tag)) begin
        report_error($sformatf("%s: tag never written", where));
        return;
      end
      if (!tags[tag].streams[stream]) begin
        report_error($sformatf("%s: stream %0d never wrote it", where, stream));
      end
      for (int s = 0; s < SECTORS; s++) begin
        h      = history(tag, s);
        needed = strict ? required_before(h, accept_cycle) : 0;
        if (valid[s]) begin
          v = version[s];
          if (v < 1 || v > h.count()) begin
            report_error($sformatf("%s sector %0d: version %0d was never sent", where, s, v));
          end else if (h.kind[v - 1] == BAD) begin
            report_error($sformatf("%s sector %0d: version %0d was discarded or never completed", where, s, v));
          end else if (v <= h.dead_floor) begin
            report_error($sformatf("%s sector %0d: version %0d predates the core reset", where, s, v));
          end else if (v <= h.last_drained) begin
            report_error($sformatf("%s sector %0d: version %0d after version %0d (duplicate or out of order)",
                                   where, s, v, h.last_drained));
          end
          if (needed > h.last_drained && v < needed) begin
            report_error($sformatf("%s sector %0d: holds version %0d, acknowledged version %0d is lost",
                                   where, s, v, needed));
          end
          if (v > h.last_drained) begin
            h.last_drained = v;
          end
          h.last_drained_end = end_cycle;
        end else if (needed > h.last_drained) begin
          report_error($sformatf("%s sector %0d: not valid, acknowledged version %0d is lost", where, s, needed));
        end
      end
    endfunction

    // Acknowledged data of the sector that has not yet left on the drain port
    function bit undrained(logic [35:0] tag, int sector);
      logic [38:0] key;
      key = {tag, 3'(sector)};
      return sectors.exists(key) && sectors[key].newest_required > sectors[key].last_drained;
    endfunction

    function int undrained_sectors();
      int n;
      n = 0;
      foreach (sectors[key]) begin
        if (sectors[key].newest_required > sectors[key].last_drained) begin
          n++;
        end
      end
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    function bit present_after(sector_history h, int floor, longint cycle);
      for (int v = h.count(); v > floor && v > h.dead_floor; v--) begin
        if (h.kind[v - 1] != BAD && packets[h.packet[v - 1]].start_cycle <= cycle) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void lookup_result(logic [35:0] tag, logic [2:0] sector, longint request_cycle, longint response_cycle,
                                bit hit, int version);
      sector_history h;
      int            snapshot;
      bit            drain_began;
      bit            must_hit;
      bit            must_miss;
      string         where;
      h        = history(tag, sector);
      snapshot = required_before(h, request_cycle);
      where    = $sformatf("lookup tag %09h sector %0d", tag, sector);

      drain_began = 0;
      if (snapshot != 0 && tags.exists(tag)) begin
        foreach (tags[tag].drain_starts[i]) begin
          if (tags[tag].drain_starts[i] <= request_cycle &&
              tags[tag].drain_starts[i] >= packets[h.packet[snapshot - 1]].start_cycle) begin
            drain_began = 1;
          end
        end
      end
      must_hit  = (snapshot != 0) && !drain_began;
      must_miss = (snapshot <= h.last_drained) && (h.last_drained_end + 8 <= request_cycle) &&
                  !present_after(h, h.last_drained, response_cycle);

      if (hit) begin
        if (must_miss) begin
          report_error($sformatf("%s: hit version %0d, but every copy has drained", where, version));
        end
        if (version < 1 || version > h.count()) begin
          report_error($sformatf("%s: version %0d was never sent", where, version));
        end else if (h.kind[version - 1] == BAD) begin
          report_error($sformatf("%s: version %0d was discarded or never completed", where, version));
        end else if (version <= h.dead_floor) begin
          report_error($sformatf("%s: version %0d predates the core reset", where, version));
        end else if (packets[h.packet[version - 1]].sector_end_core[sector] >= response_cycle) begin
          report_error($sformatf("%s: version %0d was not yet complete on the write stream at the last beat",
                                 where, version));
        end
        if (version < snapshot) begin
          report_error($sformatf("%s: version %0d is older than acknowledged version %0d", where, version, snapshot));
        end
      end else if (must_hit) begin
        report_error($sformatf("%s: miss, acknowledged version %0d is buffered", where, snapshot));
      end
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function void final_check();
      sector_history h;
      int            lost;
      lost = 0;
      foreach (sectors[key]) begin
        h = sectors[key];
        if (h.newest_required > h.last_drained) begin
          lost++;
          if (lost <= 5) begin
            report_error($sformatf("tag %09h sector %0d: acknowledged version %0d never drained (last drained %0d)",
                                   key[38:3], key[2:0], h.newest_required, h.last_drained));
          end
        end
      end
      if (lost > 5) begin
        report_error($sformatf("%0d sectors lost in all", lost));
      end
      if (unacked() != 0) begin
        report_error($sformatf("%0d packets never acknowledged", unacked()));
      end
    endfunction
  endclass

  // ==========================================================================
  // One page as the bench expects it to drain
  // ==========================================================================

  class page_record;
    string       name;
    logic [35:0] tags [$];
    logic [7:0]  last_mask;

    function new(string page_name);
      name      = page_name;
      last_mask = 0;
    endfunction
  endclass

  // ==========================================================================
  // One accepted drain request
  // ==========================================================================

  class drain_request;
    longint     accept_cycle;
    longint     offer_cycle;
    int         beats;
    int         beats_at_ready;
    bit         ready_seen;
    bit         latency_exempt;
    bit         late_reported;
    bit         after_running;
    bit         flush;
    longint     first_cycle;
    longint     end_cycle;
    logic [2:0] first_stream;
    logic [35:0] unit_tags [$];
    logic [7:0]  unit_valids [$];
    longint      sector_ends [$];

    function new(longint cycle);
      accept_cycle   = cycle;
      offer_cycle    = -1;
      beats          = 0;
      beats_at_ready = 0;
      ready_seen     = 0;
      latency_exempt = 0;
      late_reported  = 0;
      after_running  = 0;
      flush          = 0;
      first_cycle    = -1;
      end_cycle      = -1;
      first_stream   = 0;
    endfunction
  endclass

endpackage
