// ============================================================================
// hwb_bank_tb.sv  Self-checking testbench of one write buffer bank
// ============================================================================

`timescale 1ns/1ps

module hwb_bank_tb;

  import hwb_pkg::SLOTS;
  import hwb_pkg::SECTORS;
  import hwb_pkg::CT_OPEN;
  import hwb_pkg::CT_MERGE;
  import hwb_pkg::CT_ABANDON;
  import hwb_pkg::CT_FREE;
  import hwb_pkg::crc32_128;

  localparam int          BEATS      = 32;
  localparam int          UNIT_BEATS = SECTORS * BEATS;
  localparam logic [31:0] CRC_ZERO   = 32'hB2AA7578;
  localparam logic [31:0] CRC_RAMP   = 32'h1C613576;
  localparam int          HISTORY    = 64;

  // ==========================================================================
  // Clock, reset and run settings
  // ==========================================================================

  real    period       = 1.111;
  string  test_name    = "directed";
  int     seed         = 1;
  longint limit_cycles = 200000;

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         scan_en       = 1'b0;
  logic [3:0]   scan_in       = '0;
  logic [3:0]   scan_out;

  logic         wr_valid      = 1'b0;
  logic [2:0]   wr_slot       = '0;
  logic [7:0]   wr_addr       = '0;
  logic [127:0] wr_data       = '0;
  logic         wr_sector_end = 1'b0;
  logic [31:0]  wr_crc        = '0;

  logic         ct_valid      = 1'b0;
  logic [1:0]   ct_op         = '0;
  logic [2:0]   ct_slot       = '0;
  logic [7:0]   ct_mask       = '0;

  logic         dc_valid      = 1'b0;
  logic         dc_ready;
  logic [2:0]   dc_slot       = '0;
  logic         dc_hold       = 1'b0;

  logic         do_valid;
  logic [127:0] do_data;
  logic [2:0]   do_sector;
  logic         do_sector_end;
  logic         do_unit_end;
  logic [31:0]  do_crc;
  logic         do_poison;
  logic         do_written;

  logic         lk_valid      = 1'b0;
  logic         lk_ready;
  logic [2:0]   lk_slot       = '0;
  logic [2:0]   lk_sector     = '0;
  logic         lk_hold       = 1'b0;

  logic         lo_valid;
  logic [127:0] lo_data;
  logic         lo_last;
  logic         lo_poison;
  logic         lo_busy;

  hwb_bank dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_sector_end (wr_sector_end),
    .wr_crc        (wr_crc),
    .ct_valid      (ct_valid),
    .ct_op         (ct_op),
    .ct_slot       (ct_slot),
    .ct_mask       (ct_mask),
    .dc_valid      (dc_valid),
    .dc_ready      (dc_ready),
    .dc_slot       (dc_slot),
    .dc_hold       (dc_hold),
    .do_valid      (do_valid),
    .do_data       (do_data),
    .do_sector     (do_sector),
    .do_sector_end (do_sector_end),
    .do_unit_end   (do_unit_end),
    .do_crc        (do_crc),
    .do_poison     (do_poison),
    .do_written    (do_written),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .lk_slot       (lk_slot),
    .lk_sector     (lk_sector),
    .lk_hold       (lk_hold),
    .lo_valid      (lo_valid),
    .lo_data       (lo_data),
    .lo_last       (lo_last),
    .lo_poison     (lo_poison),
    .lo_busy       (lo_busy)
  );

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  int unsigned error_count = 0;
  longint      cycle       = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR  cycle %0d  %s", cycle, text);
    end
  endfunction

  logic [31:0] rng = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int pick(int n);
    return int'(next_random() % n);
  endfunction

  function automatic bit chance(int n);
    return pick(n) == 0;
  endfunction

  function automatic logic [127:0] random_beat();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // ==========================================================================
  // Sector CRC-32
  // ==========================================================================

  typedef logic [127:0] sector_t [BEATS];

  function automatic logic [31:0] sector_crc(sector_t data);
    logic [31:0] c = 32'hFFFF_FFFF;
    for (int b = 0; b < BEATS; b++) begin
      c = crc32_128(c, data[b]);
    end
    return ~c;
  endfunction

  // Byte 16b+k of the sector sits in bits [8k+7:8k] of beat b.
  function automatic logic [127:0] ramp_beat(int b);
    logic [127:0] beat;
    for (int k = 0; k < 16; k++) begin
      beat[8*k +: 8] = 8'((16 * b + k) % 256);
    end
    return beat;
  endfunction

  task automatic crc_self_check();
    sector_t data;
    for (int b = 0; b < BEATS; b++) data[b] = '0;
    if (sector_crc(data) != CRC_ZERO) begin
      report_error($sformatf("bench CRC of 512 zero bytes is %08h", sector_crc(data)));
    end
    for (int b = 0; b < BEATS; b++) data[b] = ramp_beat(b);
    if (sector_crc(data) != CRC_RAMP) begin
      report_error($sformatf("bench CRC of the byte ramp is %08h", sector_crc(data)));
    end
  endtask

  // ==========================================================================
  // Slot model
  // ==========================================================================

  logic [127:0] mem      [SLOTS][SECTORS][BEATS];
  bit           pending  [SLOTS][SECTORS];
  bit           written  [SLOTS][SECTORS];
  bit           poison   [SLOTS][SECTORS];
  longint       last_end [SLOTS][SECTORS];

  bit           poison_due    = 1'b0;
  int           poison_slot   = 0;
  int           poison_sector = 0;
  bit           poison_value  = 1'b0;

  function automatic void clear_flags();
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SECTORS; k++) begin
        pending[s][k]  = 1'b0;
        written[s][k]  = 1'b0;
        poison[s][k]   = 1'b0;
        last_end[s][k] = -100;
      end
    end
  endfunction

  function automatic logic [7:0] pending_mask(int s);
    logic [7:0] m;
    for (int k = 0; k < SECTORS; k++) m[k] = pending[s][k];
    return m;
  endfunction

  // ==========================================================================
  // Stimulus queues and locks
  // ==========================================================================

  typedef struct {
    int  slot;
    int  sector;
    int  kind;
    bit  bad;
    int  gap;
  } write_job_t;

  typedef struct {
    logic [1:0] op;
    int         slot;
    logic [7:0] mask;
    int         at_beat;
  } control_job_t;

  typedef struct {
    int slot;
    int sector;
  } lookup_job_t;

  localparam int ANY_BEAT  = -1;
  localparam int END_BEAT  = 31;
  localparam int AFTER_END = 32;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_ZERO   = 1;
  localparam int KIND_RAMP   = 2;

  write_job_t   write_queue   [$];
  control_job_t control_queue [$];
  int           drain_queue   [$];
  lookup_job_t  lookup_queue  [$];

  // Locks cover a command from the cycle it is offered to its last beat, so
  // no pending bit is set under a drain or lookup that may be taken at once.
  int     drain_lock  [SLOTS];
  int     lookup_lock [SLOTS][SECTORS];
  longint last_pend   [SLOTS];

  bit         writing    = 1'b0;
  write_job_t wr_job;
  int         wr_beat    = 0;
  int         wr_gap     = 0;
  sector_t    wr_buffer;
  logic [31:0] wr_good_crc;

  bit     end_before     = 1'b0;
  bit     dc_taken       = 1'b0;
  bit     lk_taken       = 1'b0;
  int     dc_hold_left   = 0;
  int     lk_hold_left   = 0;
  bit     random_on      = 1'b0;
  bit     finishing      = 1'b0;
  int     reset_left     = 0;
  int     offer_left     = 0;
  int     quiet_left     = 0;
  int     early_slot     = -1;
  longint early_due      = 0;

  function automatic void clear_stimulus();
    write_queue.delete();
    control_queue.delete();
    drain_queue.delete();
    lookup_queue.delete();
    writing      = 1'b0;
    end_before   = 1'b0;
    wr_gap       = 0;
    early_slot   = -1;
    dc_taken     = 1'b0;
    lk_taken     = 1'b0;
    dc_hold_left = 0;
    lk_hold_left = 0;
    for (int s = 0; s < SLOTS; s++) begin
      drain_lock[s] = 0;
      last_pend[s]  = -100;
      for (int k = 0; k < SECTORS; k++) lookup_lock[s][k] = 0;
    end
  endfunction

  function automatic bit slot_locked(int s);
    if (drain_lock[s] != 0) return 1'b1;
    for (int k = 0; k < SECTORS; k++) begin
      if (lookup_lock[s][k] != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [7:0] lookup_locked(int s);
    logic [7:0] m;
    for (int k = 0; k < SECTORS; k++) m[k] = lookup_lock[s][k] != 0;
    return m;
  endfunction

  // Queued jobs count as well. A job queued in this step starts at the same
  // falling edge, after the control decision, and no message may take its
  // sector away at the edge of beat 0.
  function automatic logic [7:0] writing_mask(int s);
    logic [7:0] m = 8'h00;
    if (writing && wr_job.slot == s) m[wr_job.sector] = 1'b1;
    foreach (write_queue[j]) begin
      if (write_queue[j].slot == s) m[write_queue[j].sector] = 1'b1;
    end
    return m;
  endfunction

  // ==========================================================================
  // Directed stimulus calls
  // ==========================================================================

  function automatic void write_sector(int s, int k, int kind = KIND_RANDOM, bit bad = 1'b0, int gap = 0);
    write_job_t job;
    job.slot   = s;
    job.sector = k;
    job.kind   = kind;
    job.bad    = bad;
    job.gap    = gap;
    write_queue.push_back(job);
  endfunction

  // A message with at_beat set waits for that beat of the next sector write,
  // or for the edge after its sector end when at_beat is AFTER_END.
  function automatic void control(logic [1:0] op, int s, logic [7:0] mask, int at_beat = ANY_BEAT);
    control_job_t job;
    job.op      = op;
    job.slot    = s;
    job.mask    = mask;
    job.at_beat = at_beat;
    control_queue.push_back(job);
  endfunction

  function automatic void drain(int s);
    drain_lock[s]++;
    drain_queue.push_back(s);
  endfunction

  function automatic void lookup(int s, int k);
    lookup_job_t job;
    job.slot   = s;
    job.sector = k;
    lookup_lock[s][k]++;
    lookup_queue.push_back(job);
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_writes();
    while (writing || write_queue.size() != 0 || control_queue.size() != 0) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Random stimulus
  // ==========================================================================

  function automatic void random_write();
    int candidates [$];
    int favoured   [$];
    int choice;
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SECTORS; k++) begin
        if (pending[s][k]) begin
          candidates.push_back(s * SECTORS + k);
          if (drain_lock[s] != 0) favoured.push_back(s * SECTORS + k);
        end
      end
    end
    if (candidates.size() == 0) return;
    if (favoured.size() != 0 && finishing) begin
      choice = favoured[pick(favoured.size())];
    end else begin
      choice = candidates[pick(candidates.size())];
    end
    write_sector(choice / SECTORS, choice % SECTORS, chance(8) ? KIND_ZERO : KIND_RANDOM, chance(10),
                 chance(2) ? 0 : 1 + pick(40));
  endfunction

  function automatic void random_control();
    int         s    = pick(SLOTS);
    int         op   = pick(10);
    logic [7:0] mask = 8'(next_random());
    if (op < 2) begin
      if (slot_locked(s) || writing_mask(s) != 0) return;
      if (chance(3)) mask = 8'hFF;
      control(CT_OPEN, s, mask);
      if (mask != 0) last_pend[s] = cycle;
    end else if (op < 4) begin
      if (drain_lock[s] != 0) return;
      mask &= ~lookup_locked(s) & ~writing_mask(s);
      if (mask == 0) return;
      control(CT_MERGE, s, mask);
      last_pend[s] = cycle;
    end else if (op < 6) begin
      if (slot_locked(s) || writing_mask(s) != 0) return;
      control(CT_FREE, s, mask);
    end else begin
      if (!chance(3)) mask |= 8'(next_random());
      mask &= pending_mask(s) & ~writing_mask(s);
      if (mask == 0 && chance(2)) return;
      control(CT_ABANDON, s, mask);
    end
  endfunction

  function automatic void random_step();
    if (!writing && wr_gap == 0 && write_queue.size() == 0 && (finishing || chance(3))) begin
      random_write();
    end
    if (early_slot >= 0 && cycle >= early_due) begin
      drain_queue.push_back(early_slot);
      early_slot = -1;
    end
    if (finishing) return;

    if (control_queue.size() == 0 && chance(6)) begin
      random_control();
    end

    // A unit opened whole and drained at once, as for a page drained early.
    // The drain lock is taken with the open, and the command is offered
    // three cycles later.
    if (early_slot < 0 && control_queue.size() == 0 && drain_queue.size() == 0 && units.size() == 0 &&
        chance(20)) begin
      int s = pick(SLOTS);
      if (!slot_locked(s) && writing_mask(s) == 0) begin
        control(CT_OPEN, s, chance(4) ? 8'(next_random()) : 8'hFF);
        last_pend[s] = cycle;
        drain_lock[s]++;
        early_slot = s;
        early_due  = cycle + 3;
      end
    end

    // Drains favour slots with pending sectors
    if (drain_queue.size() == 0 && chance(200)) begin
      int burst = 1 + pick(4);
      for (int i = 0; i < burst; i++) begin
        int s = pick(SLOTS);
        for (int j = 0; j < SLOTS && !chance(3); j++) begin
          if (pending_mask((s + j) % SLOTS) != 0) begin
            s = (s + j) % SLOTS;
            break;
          end
        end
        if (cycle - last_pend[s] >= 3) drain(s);
      end
    end

    if (lookup_queue.size() == 0 && !lk_valid && chance(30)) begin
      int s = pick(SLOTS);
      int k = pick(SECTORS);
      if (written[s][k] && cycle - last_pend[s] >= 3) lookup(s, k);
    end

    if (dc_hold_left == 0 && chance(200)) dc_hold_left = 1 + pick(14);
    if (lk_hold_left == 0 && chance(150)) lk_hold_left = 1 + pick(14);
  endfunction

  // ==========================================================================
  // Input drivers
  // ==========================================================================

  // Every input changes on the falling edge, half a cycle from the edge that
  // samples it.
  always @(negedge core_clk) begin : drive
    bit           beat_end;
    int           beat_now;
    control_job_t job;

    wr_valid      = 1'b0;
    wr_sector_end = 1'b0;
    wr_slot       = 3'(next_random());
    wr_addr       = 8'(next_random());
    wr_data       = random_beat();
    wr_crc        = next_random();
    ct_valid      = 1'b0;
    ct_op         = 2'(next_random());
    ct_slot       = 3'(next_random());
    ct_mask       = 8'(next_random());

    if (dc_taken) begin
      void'(drain_queue.pop_front());
      dc_taken = 1'b0;
    end
    if (lk_taken) begin
      void'(lookup_queue.pop_front());
      lk_taken = 1'b0;
    end

    if (reset_left > 0) begin
      if (core_rst_n) offer_left = 2;
      core_rst_n = 1'b0;
      reset_left--;
      clear_stimulus();
      quiet_left = 2;
      dc_hold    = 1'b0;
      lk_hold    = 1'b0;

      // A drain and a lookup are offered in the first two cycles of a reset,
      // while the ready outputs can still be high, and both must be dropped.
      // They keep the last slot and sector driven, so the random stream of
      // the run is not disturbed.
      dc_valid = offer_left > 0;
      lk_valid = offer_left > 0;
      if (offer_left > 0) offer_left--;
    end else if (quiet_left > 0) begin
      core_rst_n = 1'b1;
      quiet_left--;
    end else begin
      core_rst_n = 1'b1;
      if (random_on) random_step();

      // Sector writes
      if (!writing && wr_gap > 0) begin
        wr_gap--;
      end else if (!writing && write_queue.size() != 0) begin
        wr_job  = write_queue.pop_front();
        writing = 1'b1;
        wr_beat = 0;
        for (int b = 0; b < BEATS; b++) begin
          case (wr_job.kind)
            KIND_ZERO: wr_buffer[b] = '0;
            KIND_RAMP: wr_buffer[b] = ramp_beat(b);
            default:   wr_buffer[b] = random_beat();
          endcase
        end
        wr_good_crc = sector_crc(wr_buffer);
      end
      beat_end = 1'b0;
      beat_now = ANY_BEAT;
      if (writing) begin
        beat_now      = wr_beat;
        wr_valid      = 1'b1;
        wr_slot       = 3'(wr_job.slot);
        wr_addr       = {3'(wr_job.sector), 5'(wr_beat)};
        wr_data       = wr_buffer[wr_beat];
        beat_end      = wr_beat == BEATS - 1;
        wr_sector_end = beat_end;
        wr_crc        = beat_end ? (wr_job.bad ? wr_good_crc ^ (32'h1 << pick(32)) : wr_good_crc) : 32'h0;
        wr_beat++;
        if (beat_end) begin
          writing = 1'b0;
          wr_gap  = wr_job.gap;
        end
      end

      // Control messages
      if (control_queue.size() != 0 &&
          (control_queue[0].at_beat == ANY_BEAT || control_queue[0].at_beat == beat_now ||
           (control_queue[0].at_beat == AFTER_END && end_before))) begin
        job      = control_queue.pop_front();
        ct_valid = 1'b1;
        ct_op    = job.op;
        ct_slot  = 3'(job.slot);
        ct_mask  = job.mask;
      end
      end_before = beat_end;

      // Drain and lookup commands
      dc_valid = drain_queue.size() != 0;
      dc_slot  = dc_valid ? 3'(drain_queue[0]) : 3'(next_random());
      lk_valid = lookup_queue.size() != 0;
      lk_slot  = lk_valid ? 3'(lookup_queue[0].slot) : 3'(next_random());
      lk_sector = lk_valid ? 3'(lookup_queue[0].sector) : 3'(next_random());

      dc_hold = dc_hold_left > 0;
      if (dc_hold_left > 0) dc_hold_left--;
      lk_hold = lk_hold_left > 0;
      if (lk_hold_left > 0) lk_hold_left--;
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  typedef struct {
    int          slot;
    longint      taken;
    int          beats;
    logic [7:0]  pend;
    bit          clean;
    logic [31:0] crc;
    longint      last_beat;
  } unit_t;

  typedef struct {
    bit          active;
    int          slot;
    int          sector;
    longint      taken;
    int          beats;
    bit          pend;
    bit          clean;
    longint      last_beat;
  } lookup_t;

  unit_t   units [$];
  lookup_t look;

  logic [7:0] hist_writes     [HISTORY];
  logic [7:0] hist_drains     [HISTORY];
  bit         hist_dc_hold    [HISTORY];
  bit         hist_lk_hold    [HISTORY];

  bit      rst_before       = 1'b0;
  bit      rst_two_before   = 1'b0;
  longint  reset_edge       = 0;
  sector_t wr_capture;
  int      units_drained    = 0;
  int      lookups_done     = 0;
  int      sectors_written  = 0;
  int      pending_waits    = 0;
  int      resets_mid       = 0;
  int      dropped_commands = 0;

  bit           do_held          = 1'b0;
  longint       do_held_cycle    = 0;
  logic [127:0] held_do_data;
  logic [2:0]   held_do_sector;
  logic         held_do_sector_end;
  logic         held_do_unit_end;
  logic [31:0]  held_do_crc;
  logic         held_do_poison;
  logic         held_do_written;
  bit           lo_held          = 1'b0;
  longint       lo_held_cycle    = 0;
  logic [127:0] held_lo_data;
  logic         held_lo_last;
  logic         held_lo_poison;

  bit      dc_hold_open     = 1'b0;
  longint  dc_hold_start    = 0;
  int      dc_hold_beats    = 0;
  bit      lk_hold_open     = 1'b0;
  longint  lk_hold_start    = 0;
  int      lk_hold_beats    = 0;

  function automatic bit quiet_window(longint from, longint to, int s, bit drain_side);
    for (longint c = from; c <= to; c++) begin
      int i = int'(c % HISTORY);
      if (c < 1) continue;
      if (hist_writes[i][s]) return 1'b0;
      if (drain_side && hist_dc_hold[i]) return 1'b0;
      if (!drain_side && (hist_lk_hold[i] || hist_drains[i][s])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A message that clears a pending sector ends the wait of a drain or
  // lookup without a sector end, so the sector-end spacing no longer applies.
  // A sector end at the same edge is applied first and keeps it.
  function automatic void end_pending_wait(int s, int k);
    foreach (units[j]) begin
      if (units[j].slot == s && units[j].beats <= k * BEATS) units[j].pend[k] = 1'b0;
    end
    if (look.active && look.beats == 0 && look.slot == s && look.sector == k) look.pend = 1'b0;
  endfunction

  function automatic void check_held(string name, logic [127:0] now, logic [127:0] held, longint since);
    if (now !== held) begin
      report_error($sformatf("%s changed between beats: %0h, held %0h since the beat at cycle %0d", name, now, held,
                             since));
    end
  endfunction

  task automatic check_drain_beat();
    unit_t        u;
    int           b;
    int           k;
    int           sub;
    logic [127:0] expected;
    logic [31:0]  expected_crc;

    if (units.size() == 0) begin
      report_error("do_valid high with no drain command outstanding");
      return;
    end
    u   = units[0];
    b   = u.beats;
    k   = b / BEATS;
    sub = b % BEATS;

    if (b == 0 && cycle < u.taken + 4) begin
      report_error($sformatf("drain of slot %0d taken at cycle %0d: first beat after %0d cycles, under 4",
                             u.slot, u.taken, cycle - u.taken));
    end
    if (sub == 0) begin
      if (pending[u.slot][k]) begin
        report_error($sformatf("drain of slot %0d sends sector %0d while it is pending", u.slot, k));
      end
      if (u.pend[k] && last_end[u.slot][k] >= u.taken) begin
        pending_waits++;
        if (cycle < last_end[u.slot][k] + 6) begin
          report_error($sformatf("drain of slot %0d sends sector %0d %0d cycles after its sector end, under 6",
                                 u.slot, k, cycle - last_end[u.slot][k]));
        end
      end
      u.crc = 32'hFFFF_FFFF;
    end

    expected = written[u.slot][k] ? mem[u.slot][k][sub] : 128'h0;
    u.crc    = crc32_128(u.crc, expected);
    expected_crc = sub == BEATS - 1 ? ~u.crc : 32'h0;

    if (do_sector !== 3'(k) || do_sector_end !== (sub == BEATS - 1) || do_unit_end !== (b == UNIT_BEATS - 1)) begin
      report_error($sformatf("drain of slot %0d beat %0d: sector %0d sector_end %b unit_end %b, expected %0d %b %b",
                             u.slot, b, do_sector, do_sector_end, do_unit_end, k, sub == BEATS - 1,
                             b == UNIT_BEATS - 1));
    end
    if (do_written !== written[u.slot][k] || do_poison !== poison[u.slot][k]) begin
      report_error($sformatf("drain of slot %0d beat %0d: written %b poison %b, expected %b %b", u.slot, b,
                             do_written, do_poison, written[u.slot][k], poison[u.slot][k]));
    end
    if (do_data !== expected) begin
      report_error($sformatf("drain of slot %0d beat %0d: data %032h, expected %032h", u.slot, b, do_data,
                             expected));
    end
    if (do_crc !== expected_crc) begin
      report_error($sformatf("drain of slot %0d beat %0d: do_crc %08h, expected %08h", u.slot, b, do_crc,
                             expected_crc));
    end

    u.beats++;
    u.last_beat = cycle;
    if (u.beats == UNIT_BEATS) begin
      void'(units.pop_front());
      drain_lock[u.slot]--;
      units_drained++;
    end else begin
      units[0] = u;
    end
  endtask

  task automatic check_lookup_beat();
    logic [127:0] expected;

    if (!look.active) begin
      report_error("lo_valid high with no lookup outstanding");
      return;
    end
    if (look.beats == 0) begin
      if (cycle < look.taken + 5) begin
        report_error($sformatf("lookup of slot %0d sector %0d: first beat after %0d cycles, under 5", look.slot,
                               look.sector, cycle - look.taken));
      end
      if (pending[look.slot][look.sector]) begin
        report_error($sformatf("lookup of slot %0d sector %0d sent while it is pending", look.slot, look.sector));
      end
      if (look.pend && last_end[look.slot][look.sector] >= look.taken) begin
        pending_waits++;
        if (cycle < last_end[look.slot][look.sector] + 6) begin
          report_error($sformatf("lookup of slot %0d sector %0d sent %0d cycles after its sector end, under 6",
                                 look.slot, look.sector, cycle - last_end[look.slot][look.sector]));
        end
      end
    end

    expected = mem[look.slot][look.sector][look.beats];
    if (lo_data !== expected) begin
      report_error($sformatf("lookup of slot %0d sector %0d beat %0d: data %032h, expected %032h", look.slot,
                             look.sector, look.beats, lo_data, expected));
    end
    if (lo_poison !== poison[look.slot][look.sector]) begin
      report_error($sformatf("lookup of slot %0d sector %0d beat %0d: lo_poison %b, expected %b", look.slot,
                             look.sector, look.beats, lo_poison, poison[look.slot][look.sector]));
    end
    if (lo_last !== (look.beats == BEATS - 1)) begin
      report_error($sformatf("lookup of slot %0d sector %0d: lo_last %b on beat %0d", look.slot, look.sector,
                             lo_last, look.beats));
    end

    look.beats++;
    look.last_beat = cycle;
    if (look.beats == BEATS) begin
      look.active = 1'b0;
      lookup_lock[look.slot][look.sector]--;
      lookups_done++;
    end
  endtask

  always @(posedge core_clk) begin : monitor
    bit         in_reset;
    bit         unchecked;
    bit         dropped;
    int         outstanding;
    bit         last_lookup_beat;
    bit         expect_busy;
    int         i;
    logic [7:0] drains_now;
    int         s;
    int         k;
    int         b;
    bit         was_pending;

    cycle++;
    outstanding = units.size();

    // Reset windows
    // The bank registers core_rst_n once. Outputs hold their reset values
    // from the second cycle after the first low edge to the first cycle after
    // the high edge, and the first cycle after the low edge is left unchecked.
    // Commands, writes and messages are dropped from the low edge to the high
    // edge, both included.
    in_reset  = cycle >= 3 && !rst_two_before;
    unchecked = cycle < 3 || (!rst_before && rst_two_before);
    dropped   = !core_rst_n || !rst_before;

    // Activity history
    i = int'(cycle % HISTORY);
    hist_writes[i]  = wr_valid ? 8'(1 << wr_slot) : 8'h00;
    drains_now      = '0;
    foreach (units[j]) drains_now[units[j].slot] = 1'b1;
    hist_drains[i]  = drains_now;
    hist_dc_hold[i] = dc_hold;
    hist_lk_hold[i] = lk_hold;

    // Control outputs
    if ($isunknown({dc_ready, lk_ready, do_valid, lo_valid, lo_busy}) && cycle >= 3) begin
      report_error("control output unknown");
    end
    if (in_reset) begin
      if (dc_ready || lk_ready || do_valid || lo_valid || lo_busy) begin
        report_error($sformatf("cycle %0d of reset: dc_ready %b lk_ready %b do_valid %b lo_valid %b lo_busy %b",
                               cycle - reset_edge, dc_ready, lk_ready, do_valid, lo_valid, lo_busy));
      end
    end

    // Drain queue rule
    if (dc_ready && outstanding > 2) begin
      report_error($sformatf("dc_ready high with %0d units outstanding", outstanding));
    end

    // Lookup ready and busy
    last_lookup_beat = look.active && lo_valid && look.beats == BEATS - 1;
    if (look.active && cycle >= look.taken + 1 && !last_lookup_beat && lk_ready) begin
      report_error($sformatf("lk_ready high at beat %0d of the lookup taken at cycle %0d", look.beats, look.taken));
    end
    expect_busy = look.active && cycle >= look.taken + 2 && !last_lookup_beat;
    if (lo_busy !== expect_busy && !in_reset && !unchecked) begin
      report_error($sformatf("lo_busy %b, expected %b (lookup taken at cycle %0d, %0d beats sent)", lo_busy,
                             expect_busy, look.taken, look.beats));
    end

    // First-beat latency when nothing holds the read
    if (units.size() != 0 && units[0].beats == 0 && cycle == units[0].taken + 4 && units[0].clean &&
        quiet_window(units[0].taken - 3, cycle, units[0].slot, 1'b1) && !do_valid) begin
      report_error($sformatf("drain of slot %0d taken at cycle %0d: no beat in the fourth cycle", units[0].slot,
                             units[0].taken));
    end
    if (look.active && look.beats == 0 && cycle == look.taken + 5 && look.clean &&
        quiet_window(look.taken - 3, cycle, look.slot, 1'b0) && !lo_valid) begin
      report_error($sformatf("lookup of slot %0d sector %0d taken at cycle %0d: no beat in the fifth cycle",
                             look.slot, look.sector, look.taken));
    end

    // Output beats
    if (do_valid === 1'b1 && !in_reset && !unchecked) check_drain_beat();
    if (lo_valid === 1'b1 && !in_reset && !unchecked) check_lookup_beat();

    // Outputs held between beats
    // Nothing is defined from the reset window to the first beat after it.
    if (in_reset || unchecked) begin
      do_held = 1'b0;
      lo_held = 1'b0;
    end else begin
      if (do_valid === 1'b1) begin
        do_held            = 1'b1;
        do_held_cycle      = cycle;
        held_do_data       = do_data;
        held_do_sector     = do_sector;
        held_do_sector_end = do_sector_end;
        held_do_unit_end   = do_unit_end;
        held_do_crc        = do_crc;
        held_do_poison     = do_poison;
        held_do_written    = do_written;
      end else if (do_held) begin
        check_held("do_data",       do_data,       held_do_data,       do_held_cycle);
        check_held("do_sector",     do_sector,     held_do_sector,     do_held_cycle);
        check_held("do_sector_end", do_sector_end, held_do_sector_end, do_held_cycle);
        check_held("do_unit_end",   do_unit_end,   held_do_unit_end,   do_held_cycle);
        check_held("do_crc",        do_crc,        held_do_crc,        do_held_cycle);
        check_held("do_poison",     do_poison,     held_do_poison,     do_held_cycle);
        check_held("do_written",    do_written,    held_do_written,    do_held_cycle);
      end
      if (lo_valid === 1'b1) begin
        lo_held        = 1'b1;
        lo_held_cycle  = cycle;
        held_lo_data   = lo_data;
        held_lo_last   = lo_last;
        held_lo_poison = lo_poison;
      end else if (lo_held) begin
        check_held("lo_data",   lo_data,   held_lo_data,   lo_held_cycle);
        check_held("lo_last",   lo_last,   held_lo_last,   lo_held_cycle);
        check_held("lo_poison", lo_poison, held_lo_poison, lo_held_cycle);
      end
    end

    // Holds
    if (dc_hold && !dc_hold_open) begin
      dc_hold_open  = 1'b1;
      dc_hold_start = cycle;
      dc_hold_beats = 0;
    end
    if (dc_hold_open && cycle > dc_hold_start && do_valid === 1'b1) begin
      dc_hold_beats++;
      if (dc_hold_beats == 4) begin
        report_error($sformatf("fourth drain beat after dc_hold rose at cycle %0d", dc_hold_start));
      end
    end
    if (!dc_hold) dc_hold_open = 1'b0;

    if (lk_hold && !lk_hold_open) begin
      lk_hold_open  = 1'b1;
      lk_hold_start = cycle;
      lk_hold_beats = 0;
    end
    if (lk_hold_open && cycle > lk_hold_start && lo_valid === 1'b1) begin
      lk_hold_beats++;
      if (lk_hold_beats == 4) begin
        report_error($sformatf("fourth lookup beat after lk_hold rose at cycle %0d", lk_hold_start));
      end
    end
    if (!lk_hold) lk_hold_open = 1'b0;

    // Handshakes see the flags before this edge's write and message
    if (dc_valid && dc_ready && dropped) dropped_commands++;
    if (lk_valid && lk_ready && dropped) dropped_commands++;
    if (dc_valid && dc_ready && !dropped) begin
      unit_t u;
      u.slot      = dc_slot;
      u.taken     = cycle;
      u.beats     = 0;
      u.pend      = pending_mask(dc_slot);
      u.clean     = outstanding == 0 && !pending[dc_slot][0] && last_end[dc_slot][0] < cycle - 8;
      u.crc       = '0;
      u.last_beat = cycle;
      units.push_back(u);
      dc_taken = 1'b1;
    end
    if (lk_valid && lk_ready && !dropped) begin
      if (look.active) begin
        report_error("lookup taken while another lookup runs");
        lookup_lock[look.slot][look.sector]--;
      end
      look.clean     = !look.active && cycle > look.last_beat && !pending[lk_slot][lk_sector] &&
                       last_end[lk_slot][lk_sector] < cycle - 8;
      look.active    = 1'b1;
      look.slot      = lk_slot;
      look.sector    = lk_sector;
      look.taken     = cycle;
      look.beats     = 0;
      look.pend      = pending[lk_slot][lk_sector];
      look.last_beat = cycle;
      lk_taken = 1'b1;
    end

    // Poison update, then sector writes, then control messages
    // The poison update lands one edge after its sector end, behind the
    // messages of the sector end's own edge and ahead of those of this edge.
    if (poison_due) begin
      poison[poison_slot][poison_sector] = poison_value;
      poison_due = 1'b0;
    end
    if (wr_valid && !dropped) begin
      s = wr_slot;
      k = wr_addr[7:5];
      b = wr_addr[4:0];
      if (b == 0 && !pending[s][k]) begin
        report_error($sformatf("bench fault: write of slot %0d sector %0d, which is not pending", s, k));
      end
      wr_capture[b] = wr_data;
      if (wr_sector_end) begin
        for (int j = 0; j < BEATS; j++) mem[s][k][j] = wr_capture[j];
        pending[s][k]  = 1'b0;
        written[s][k]  = 1'b1;
        last_end[s][k] = cycle;
        poison_due     = 1'b1;
        poison_slot    = s;
        poison_sector  = k;
        poison_value   = wr_crc != sector_crc(wr_capture);
        sectors_written++;
      end
    end
    if (ct_valid && !dropped) begin
      for (int k = 0; k < SECTORS; k++) begin
        was_pending = pending[ct_slot][k];
        case (ct_op)
          CT_OPEN: begin
            pending[ct_slot][k] = ct_mask[k];
            written[ct_slot][k] = 1'b0;
            poison[ct_slot][k]  = 1'b0;
          end
          CT_MERGE:   if (ct_mask[k]) pending[ct_slot][k] = 1'b1;
          CT_ABANDON: if (ct_mask[k]) pending[ct_slot][k] = 1'b0;
          default: begin
            pending[ct_slot][k] = 1'b0;
            written[ct_slot][k] = 1'b0;
            poison[ct_slot][k]  = 1'b0;
          end
        endcase
        if (was_pending && !pending[ct_slot][k]) end_pending_wait(ct_slot, k);
      end
    end

    // Reset drops every command and clears every flag
    if (dropped) begin
      units.delete();
      look.active    = 1'b0;
      look.last_beat = cycle;
      clear_flags();
    end
    if (!core_rst_n && rst_before) reset_edge = cycle;
    rst_two_before = rst_before;
    rst_before     = core_rst_n;

    // Watchdogs
    if (units.size() != 0 && cycle - units[0].last_beat > 4000) begin
      report_error($sformatf("watchdog: drain of slot %0d stalled after %0d beats", units[0].slot, units[0].beats));
      finish_run();
    end
    if (look.active && cycle - look.last_beat > 4000) begin
      report_error($sformatf("watchdog: lookup of slot %0d sector %0d stalled after %0d beats", look.slot,
                             look.sector, look.beats));
      finish_run();
    end
    if (cycle >= limit_cycles) begin
      report_error($sformatf("watchdog: run not finished after %0d cycles", limit_cycles));
      finish_run();
    end
    if (error_count >= 50) begin
      $display("stopped after %0d errors", error_count);
      finish_run();
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic wait_idle();
    while (writing || wr_gap != 0 || write_queue.size() != 0 || control_queue.size() != 0 ||
           drain_queue.size() != 0 || lookup_queue.size() != 0 || units.size() != 0 || look.active) begin
      @(posedge core_clk);
    end
    wait_cycles(4);
  endtask

  task automatic drain_all();
    for (int s = 0; s < SLOTS; s++) drain(s);
    wait_idle();
  endtask

  task automatic fill_slot(int s, logic [7:0] bad = 8'h00);
    control(CT_OPEN, s, 8'hFF);
    wait_cycles(3);
    for (int k = 0; k < SECTORS; k++) write_sector(s, k, KIND_RANDOM, bad[k]);
    wait_writes();
  endtask

  // A unit opened whole and drained at once, with its sectors written
  // slowly. Writes to the other slot use the same sector numbers just before,
  // and each gap carries a message to a third slot.
  task automatic slow_unit(int s, int other, int third);
    control(CT_OPEN, s, 8'hFF);
    control(CT_OPEN, other, 8'hFF);
    wait_cycles(4);
    drain(s);
    for (int k = 0; k < SECTORS; k++) begin
      write_sector(other, k, KIND_RANDOM, k == 5, 1 + pick(3));
      wait_writes();
      case (k % 4)
        0: control(CT_OPEN, third, 8'(next_random()));
        1: control(CT_MERGE, third, 8'(next_random()));
        2: control(CT_ABANDON, third, 8'(next_random()));
        default: control(CT_FREE, third, 8'h00);
      endcase
      wait_cycles(8 + pick(30));
      write_sector(s, k, k == 2 ? KIND_RAMP : KIND_RANDOM, k == 6);
      wait_writes();
      wait_cycles(pick(12));
    end
    control(CT_ABANDON, third, 8'hFF);
    wait_idle();
    drain(other);
    wait_idle();
  endtask

  // A sector written with a bad CRC and a message for its slot at its sector
  // end or at the edge after. A drain taken before the write waits for the
  // sector end. A sector left pending holds the drain and the lookup, and is
  // abandoned only after the drain would have reached it.
  task automatic end_and_message(int s, int k, logic [1:0] op, int at_beat);
    control(CT_OPEN, s, 8'(1 << k));
    wait_cycles(3);
    if (op == CT_ABANDON) drain(s);
    write_sector(s, k, KIND_RANDOM, 1'b1);
    control(op, s, op == CT_FREE ? 8'h5A : 8'(1 << k), at_beat);
    wait_writes();
    wait_cycles(10);

    if (op != CT_ABANDON) drain(s);
    if (written[s][k]) lookup(s, k);
    if (pending[s][k]) begin
      wait_cycles(BEATS * k + 60);
      control(CT_ABANDON, s, 8'(1 << k));
    end
    wait_idle();
  endtask

  // A sector abandoned or freed while it is written, after an earlier copy
  // with the opposite CRC outcome. Another sector of the slot is written with
  // a bad CRC, and the drain follows the sector end.
  task automatic clear_during_write(int s, int k, logic [1:0] op, bit bad, int at_beat);
    control(CT_OPEN, s, 8'hFF);
    wait_cycles(3);
    write_sector(s, k, KIND_RANDOM, !bad);
    write_sector(s, (k + 1) % SECTORS, KIND_RANDOM, 1'b1);
    wait_writes();
    control(CT_MERGE, s, 8'(1 << k));
    wait_cycles(3);

    write_sector(s, k, KIND_RANDOM, bad);
    control(op, s, op == CT_FREE ? 8'h00 : 8'(1 << k), at_beat);
    wait_writes();
    wait_cycles(2);
    control(CT_ABANDON, s, pending_mask(s));
    wait_cycles(6);

    drain(s);
    lookup(s, k);
    wait_idle();
  endtask

  task automatic test_directed();
    int         burst_slots   [8] = '{2, 1, 2, 3, 4, 0, 1, 3};
    logic [1:0] order_ops     [8] = '{CT_OPEN, CT_MERGE, CT_ABANDON, CT_FREE, CT_OPEN, CT_MERGE, CT_ABANDON, CT_FREE};
    int         order_sectors [8] = '{2, 6, 4, 1, 5, 3, 7, 0};

    // Every slot unwritten after reset
    drain_all();

    // Full unit with a bad CRC on sector 3, then a good rewrite
    control(CT_OPEN, 1, 8'hFF);
    wait_cycles(3);
    write_sector(1, 0, KIND_ZERO);
    write_sector(1, 1, KIND_RAMP);
    write_sector(1, 2);
    write_sector(1, 3, KIND_RANDOM, 1'b1);
    for (int k = 4; k < SECTORS; k++) write_sector(1, k);
    wait_writes();
    wait_cycles(10);
    drain(1);
    wait_idle();
    lookup(1, 3);
    wait_idle();
    lookup(1, 1);
    wait_idle();
    control(CT_MERGE, 1, 8'h08);
    wait_cycles(3);
    write_sector(1, 3);
    wait_writes();
    wait_cycles(10);
    lookup(1, 3);
    wait_idle();
    drain(1);
    wait_idle();

    // Lookup of a written sector merged again, which waits for the rewrite
    control(CT_MERGE, 1, 8'h20);
    wait_cycles(3);
    lookup(1, 5);
    wait_cycles(40);
    write_sector(1, 5);
    wait_idle();

    // Units drained while their sectors are written
    slow_unit(0, 3, 6);
    slow_unit(5, 1, 2);
    slow_unit(7, 0, 4);

    // Holds during a drain and a lookup
    fill_slot(2, 8'h10);
    wait_cycles(10);
    drain(2);
    wait_cycles(20);
    dc_hold_left = 1;
    wait_cycles(40);
    dc_hold_left = 6;
    wait_cycles(40);
    dc_hold_left = 30;
    wait_cycles(60);
    dc_hold_left = 12;
    wait_idle();
    lookup(2, 4);
    wait_cycles(7);
    lk_hold_left = 20;
    wait_idle();
    lk_hold_left = 3;
    lookup(2, 5);
    wait_idle();

    // Drain commands back to back with lookups alongside
    fill_slot(3);
    fill_slot(4, 8'h81);
    wait_cycles(10);
    foreach (burst_slots[j]) drain(burst_slots[j]);
    for (int j = 0; j < 12; j++) begin
      while (look.active || lookup_queue.size() != 0) @(posedge core_clk);
      lookup(1 + pick(4), pick(SECTORS));
      wait_cycles(pick(6));
    end
    wait_idle();

    // A message at the sector end takes effect after it
    control(CT_OPEN, 6, 8'h03);
    wait_cycles(3);
    write_sector(6, 0);
    control(CT_MERGE, 6, 8'h01, END_BEAT);
    wait_writes();
    wait_cycles(3);
    drain(6);
    wait_cycles(60);
    write_sector(6, 1);
    write_sector(6, 0, KIND_RANDOM, 1'b0, 0);
    wait_idle();
    control(CT_MERGE, 6, 8'h04);
    wait_cycles(3);
    write_sector(6, 2);
    control(CT_FREE, 6, 8'h00, END_BEAT);
    wait_writes();
    wait_cycles(3);
    drain(6);
    wait_idle();

    // Pending sectors abandoned during the drain
    control(CT_OPEN, 3, 8'hFF);
    wait_cycles(4);
    drain(3);
    write_sector(3, 0);
    write_sector(3, 1, KIND_RANDOM, 1'b1);
    wait_writes();
    wait_cycles(30);
    control(CT_ABANDON, 3, 8'hFC);
    wait_idle();

    // Sector ends with a message at the same edge, then at the edge after
    foreach (order_ops[j]) begin
      end_and_message((j + 3) % SLOTS, order_sectors[j], order_ops[j], j < 4 ? END_BEAT : AFTER_END);
    end

    // Sectors cleared while they are written
    clear_during_write(2, 5, CT_ABANDON, 1'b0, 16);
    clear_during_write(4, 0, CT_ABANDON, 1'b1, 1);
    clear_during_write(6, 7, CT_FREE,    1'b1, 16);
    clear_during_write(1, 3, CT_FREE,    1'b0, 30);

    drain_all();
  endtask

  task automatic run_random(int cycles);
    random_on = 1'b1;
    wait_cycles(cycles);
    finishing = 1'b1;
    while (early_slot >= 0 || drain_queue.size() != 0 || lookup_queue.size() != 0 || units.size() != 0 || look.active ||
           writing || wr_gap != 0 || write_queue.size() != 0 || control_queue.size() != 0) begin
      @(posedge core_clk);
    end
    random_on = 1'b0;
    finishing = 1'b0;

    // The loop can end at the edge of the last sector end, before the
    // monitor has applied it, so the flags are read at the falling edge.
    @(negedge core_clk);
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SECTORS; k++) begin
        if (pending[s][k]) write_sector(s, k);
      end
    end
    wait_idle();
  endtask

  task automatic test_random();
    run_random(36000);
    drain_all();
  endtask

  task automatic test_reset();
    run_random(6000);

    // Reset with drains, a lookup and writes in flight
    random_on = 1'b1;
    wait_cycles(300 + pick(200));
    random_on = 1'b0;
    reset_left = 40;
    resets_mid++;
    wait_cycles(50);
    drain_all();

    // Reset of an idle bank, with both ready outputs high
    reset_left = 6;
    wait_cycles(16);
    drain_all();

    run_random(6000);
    drain_all();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("%0d sectors written, %0d units drained, %0d lookups, %0d pending waits, ", sectors_written,
             units_drained, lookups_done, pending_waits,
             "%0d resets in traffic, %0d commands dropped by reset, %0d cycles", resets_mid, dropped_commands, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL  %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin : run
    real value;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", value)) period = value;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd7);
    if (rng == 0) rng = 32'h1;
    $display("run %s seed %0d core %0.3f ns", test_name, seed, period);

    clear_flags();
    clear_stimulus();
    crc_self_check();

    fork
      forever begin
        #(period / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    // Power-on reset
    reset_left = 12;
    wait_cycles(20);

    case (test_name)
      "directed": test_directed();
      "random":   test_random();
      "reset":    test_reset();
      default:    report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
