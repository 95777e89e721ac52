// ============================================================================
// hwb_reset_x_tb.sv  No unknown control state after reset, four-state RTL
// ============================================================================

`timescale 1ns/1ps

module hwb_reset_x_tb;

  import hwb_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real HOST_PERIOD = 2.222;
  localparam int  RESET_HOST_CYCLES = 16;
  localparam int  WATCH_CORE_CYCLES = 200;

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================
  // Every input is driven from time zero. Everything inside starts at X.
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2) host_clk = ~host_clk;

  logic                   core_rst_n    = 1'b0;
  logic                   host_rst_n    = 1'b0;
  logic                   rd_req_valid  = 1'b0;
  logic [TAG_W-1:0]       rd_req_tag    = '0;
  logic [SECTOR_W-1:0]    rd_req_sector = '0;

  logic                   wr_tready;
  logic                   rd_req_ready;
  logic                   rd_rsp_valid;
  logic                   rd_rsp_hit;
  logic                   rd_rsp_poison;
  logic [CORE_W-1:0]      rd_rsp_data;
  logic                   rd_rsp_last;
  logic                   dr_req_ready;
  logic                   dr_valid;
  logic [CORE_W-1:0]      dr_data;
  logic [DR_USER_W-1:0]   dr_user;
  logic                   dr_last;
  logic                   st_ack_valid;
  logic [ID_W-1:0]        st_ack_id;
  logic                   st_ack_error;
  logic                   st_flush_busy;
  logic                   st_flush_done;
  logic [ENTRY_W:0]       st_free_units;
  logic [15:0]            st_crc_errors;
  logic [15:0]            st_frame_errors;
  logic [CHAINS-1:0]      scan_out;

  hwb_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .pf_n            (1'b1),
    .wr_tvalid       (1'b0),
    .wr_tready       (wr_tready),
    .wr_tdata        ('0),
    .wr_tuser        ('0),
    .wr_tlast        (1'b0),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_tag      (rd_req_tag),
    .rd_req_sector   (rd_req_sector),
    .rd_rsp_valid    (rd_rsp_valid),
    .rd_rsp_ready    (1'b1),
    .rd_rsp_hit      (rd_rsp_hit),
    .rd_rsp_poison   (rd_rsp_poison),
    .rd_rsp_data     (rd_rsp_data),
    .rd_rsp_last     (rd_rsp_last),
    .dr_req_valid    (1'b0),
    .dr_req_ready    (dr_req_ready),
    .dr_valid        (dr_valid),
    .dr_ready        (1'b1),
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
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int    unknown_count = 0;
  int    check_count   = 0;
  string reported [string];

  task automatic expect_known(string name, bit unknown);
    check_count++;
    if (unknown) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = name;
        $error("RESET X FAIL: %s is unknown at %t", name, $realtime);
      end
    end
  endtask

  // Data buses are judged only while their valid is high.
  task automatic check_outputs();
    expect_known("wr_tready",       $isunknown(wr_tready));
    expect_known("rd_req_ready",    $isunknown(rd_req_ready));
    expect_known("rd_rsp_valid",    $isunknown(rd_rsp_valid));
    expect_known("rd_rsp_hit",      $isunknown(rd_rsp_hit));
    expect_known("rd_rsp_poison",   $isunknown(rd_rsp_poison));
    expect_known("rd_rsp_last",     $isunknown(rd_rsp_last));
    expect_known("rd_rsp_data",     rd_rsp_valid === 1'b1 && $isunknown(rd_rsp_data));
    expect_known("dr_req_ready",    $isunknown(dr_req_ready));
    expect_known("dr_valid",        $isunknown(dr_valid));
    expect_known("dr_last",         $isunknown(dr_last));
    expect_known("dr_data",         dr_valid === 1'b1 && $isunknown(dr_data));
    expect_known("dr_user",         dr_valid === 1'b1 && $isunknown(dr_user));
    expect_known("st_ack_valid",    $isunknown(st_ack_valid));
    expect_known("st_ack_id",       $isunknown(st_ack_id));
    expect_known("st_ack_error",    $isunknown(st_ack_error));
    expect_known("st_flush_busy",   $isunknown(st_flush_busy));
    expect_known("st_flush_done",   $isunknown(st_flush_done));
    expect_known("st_free_units",   $isunknown(st_free_units));
    expect_known("st_crc_errors",   $isunknown(st_crc_errors));
    expect_known("st_frame_errors", $isunknown(st_frame_errors));
    expect_known("scan_out",        $isunknown(scan_out));
  endtask

  // Table entries and page state, whose gated registers are the ones that
  // stay at X when a clock gate does not see the reset
  task automatic check_table();
    expect_known("u_table.valid",        $isunknown(dut.u_table.valid));
    expect_known("u_table.open",         $isunknown(dut.u_table.open));
    expect_known("u_table.draining",     $isunknown(dut.u_table.draining));
    expect_known("u_table.drained",      $isunknown(dut.u_table.drained));
    expect_known("u_table.has_newer",    $isunknown(dut.u_table.has_newer));
    expect_known("u_table.wait_older",   $isunknown(dut.u_table.wait_older));
    expect_known("u_table.mask",         $isunknown(dut.u_table.mask));
    expect_known("u_table.tag",          $isunknown(dut.u_table.tag));
    expect_known("u_table.stream",       $isunknown(dut.u_table.stream));
    expect_known("u_table.jidx",         $isunknown(dut.u_table.jidx));
    expect_known("u_table.older",        $isunknown(dut.u_table.older));
    expect_known("u_table.active",       $isunknown(dut.u_table.active));
    expect_known("u_table.packet_entry", $isunknown(dut.u_table.packet_entry));
    expect_known("u_table.pend_valid",   $isunknown(dut.u_table.pend_valid));
  endtask

  task automatic check_pages();
    expect_known("u_sequencer.page_live",     $isunknown(dut.u_sequencer.page_live));
    expect_known("u_sequencer.page_count",    $isunknown(dut.u_sequencer.page_count));
    expect_known("u_sequencer.page_member",   $isunknown(dut.u_sequencer.page_member));
    expect_known("u_sequencer.page_forced",   $isunknown(dut.u_sequencer.page_forced));
    expect_known("u_sequencer.page_remapped", $isunknown(dut.u_sequencer.page_remapped));
    expect_known("u_sequencer.page_aged",     $isunknown(dut.u_sequencer.page_aged));
    expect_known("u_sequencer.page_sat",      $isunknown(dut.u_sequencer.page_sat));
    expect_known("u_sequencer.in_page",       $isunknown(dut.u_sequencer.in_page));
    expect_known("u_sequencer.leader_slot",   $isunknown(dut.u_sequencer.leader_slot));
    expect_known("u_sequencer.position",      $isunknown(dut.u_sequencer.position));
    expect_known("u_sequencer.open_valid",    $isunknown(dut.u_sequencer.open_valid));
    expect_known("u_sequencer.open_leader",   $isunknown(dut.u_sequencer.open_leader));
    expect_known("u_sequencer.order",         $isunknown(dut.u_sequencer.order));
    expect_known("u_sequencer.order_count",   $isunknown(dut.u_sequencer.order_count));
    expect_known("u_sequencer.elig_q",        $isunknown(dut.u_sequencer.elig_q));
    expect_known("u_sequencer.cand_valid",    $isunknown(dut.u_sequencer.cand_valid));
    expect_known("u_sequencer.choice_valid",  $isunknown(dut.u_sequencer.choice_valid));
    expect_known("u_sequencer.choice_flush",  $isunknown(dut.u_sequencer.choice_flush));
    expect_known("u_sequencer.xfer_valid",    $isunknown(dut.u_sequencer.xfer_valid));
    expect_known("u_sequencer.flushing",      $isunknown(dut.u_sequencer.flushing));
    expect_known("u_sequencer.flush_done",    $isunknown(dut.u_sequencer.flush_done));
  endtask

  task automatic check_control();
    expect_known("u_config.stream_map",       $isunknown(dut.u_config.stream_map));
    expect_known("u_config.age_limit",        $isunknown(dut.u_config.age_limit));
    expect_known("u_config.threshold",        $isunknown(dut.u_config.threshold));
    expect_known("u_journal.head",            $isunknown(dut.u_journal.head));
    expect_known("u_journal.tail",            $isunknown(dut.u_journal.tail));
    expect_known("u_journal.used",            $isunknown(dut.u_journal.used));
    expect_known("u_journal.head_known",      $isunknown(dut.u_journal.head_known));
    expect_known("u_journal.write_pending",   $isunknown(dut.u_journal.write_pending));
    expect_known("u_journal.flushing",        $isunknown(dut.u_journal.flushing));
    expect_known("u_lookup.state",            $isunknown(dut.u_lookup.state));
    expect_known("u_lookup.reading",          $isunknown(dut.u_lookup.reading));
    expect_known("u_drain_out.desc_pending",  $isunknown(dut.u_drain_out.desc_pending));
    expect_known("u_drain_out.desc_used",     $isunknown(dut.u_drain_out.desc_used));
    expect_known("u_drain_out.transfers",     $isunknown(dut.u_drain_out.transfers));
    expect_known("u_drain_out.remaining",     $isunknown(dut.u_drain_out.remaining));
    expect_known("u_gearbox.state",           $isunknown(dut.u_gearbox.state));
    expect_known("u_gearbox.has_command",     $isunknown(dut.u_gearbox.has_command));
    expect_known("u_gearbox.cmd_valid_q",     $isunknown(dut.u_gearbox.cmd_valid_q));
    expect_known("u_gearbox.beat_valid_q",    $isunknown(dut.u_gearbox.beat_valid_q));
    expect_known("u_wr_fifo.write_ptr",       $isunknown(dut.u_wr_fifo.write_ptr));
    expect_known("u_wr_fifo.read_ptr",        $isunknown(dut.u_wr_fifo.read_ptr));
    expect_known("u_wr_fifo.group_write_gray", $isunknown(dut.u_wr_fifo.group_write_gray));
    expect_known("u_wr_fifo.read_gray",       $isunknown(dut.u_wr_fifo.read_gray));
    expect_known("u_wr_fifo.in_packet",       $isunknown(dut.u_wr_fifo.in_packet));
    expect_known("u_wr_fifo.head_valid",      $isunknown(dut.u_wr_fifo.head_valid));
    expect_known("u_wr_fifo.word_pending",    $isunknown(dut.u_wr_fifo.word_pending));
    expect_known("u_status.ack_valid_q",      $isunknown(dut.u_status.ack_valid_q));
  endtask

  // Slot flags and read schedulers of one bank
  `define CHECK_BANK(bank) \
    expect_known(`"bank.u_write.pending_q`",     $isunknown(dut.bank.u_write.pending_q)); \
    expect_known(`"bank.u_write.written_q`",     $isunknown(dut.bank.u_write.written_q)); \
    expect_known(`"bank.u_write.poison_q`",      $isunknown(dut.bank.u_write.poison_q)); \
    expect_known(`"bank.u_write.wr_valid_q`",    $isunknown(dut.bank.u_write.wr_valid_q)); \
    expect_known(`"bank.u_write.ct_valid_q`",    $isunknown(dut.bank.u_write.ct_valid_q)); \
    expect_known(`"bank.u_drain.run_valid_q`",   $isunknown(dut.bank.u_drain.run_valid_q)); \
    expect_known(`"bank.u_drain.queue_valid_q`", $isunknown(dut.bank.u_drain.queue_valid_q)); \
    expect_known(`"bank.u_drain.read_valid_q`",  $isunknown(dut.bank.u_drain.read_valid_q)); \
    expect_known(`"bank.u_drain.data_valid_q`",  $isunknown(dut.bank.u_drain.data_valid_q)); \
    expect_known(`"bank.u_drain.do_valid_q`",    $isunknown(dut.bank.u_drain.do_valid_q)); \
    expect_known(`"bank.u_lookup.run_valid_q`",  $isunknown(dut.bank.u_lookup.run_valid_q)); \
    expect_known(`"bank.u_lookup.read_valid_q`", $isunknown(dut.bank.u_lookup.read_valid_q)); \
    expect_known(`"bank.u_lookup.data_valid_q`", $isunknown(dut.bank.u_lookup.data_valid_q)); \
    expect_known(`"bank.u_lookup.lo_valid_q`",   $isunknown(dut.bank.u_lookup.lo_valid_q)); \
    expect_known(`"bank.u_lookup.lo_busy_q`",    $isunknown(dut.bank.u_lookup.lo_busy_q));

  task automatic check_banks();
    `CHECK_BANK(u_bank_0)
    `CHECK_BANK(u_bank_1)
    `CHECK_BANK(u_bank_2)
    `CHECK_BANK(u_bank_3)
  endtask

  task automatic check_all();
    check_outputs();
    check_table();
    check_pages();
    check_control();
    check_banks();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Both resets are held for 16 host cycles. The state is judged from the
  // last core cycle of the reset on, while a lookup is made in the first
  // cycle in which rd_req_ready is high.
  bit looked_up = 1'b0;
  bit answered  = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // A run that does not start from X would prove nothing.
    #0.1;
    if (!$isunknown(dut.u_table.valid) || !$isunknown(dut.u_sequencer.page_live)) begin
      $fatal(1, "RESET X FAIL: the table does not start at X, so the simulation is not four-state from X");
    end

    repeat (RESET_HOST_CYCLES) @(posedge host_clk);
    @(negedge core_clk);
    check_all();

    core_rst_n = 1'b1;
    host_rst_n = 1'b1;

    for (int cycle = 0; cycle < WATCH_CORE_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (rd_req_valid && rd_req_ready === 1'b1) begin
        looked_up = 1'b1;
      end
      if (rd_rsp_valid === 1'b1 && rd_rsp_last === 1'b1) begin
        answered = 1'b1;
      end
      @(negedge core_clk);
      check_all();
      rd_req_valid = !looked_up;
    end

    if (!looked_up || !answered) begin
      $error("RESET X FAIL: the lookup after reset was %s", looked_up ? "not answered" : "not taken");
      unknown_count++;
    end
    $display("reset: %0d checks over %0d core cycles, %0d signals ever unknown, lookup after reset %s",
             check_count, WATCH_CORE_CYCLES + 1, reported.num(), answered ? "answered" : "missing");
    if (unknown_count == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
