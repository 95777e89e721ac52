// ============================================================================
// hwb_wr_fifo.sv  Host write FIFO with sector CRC check
// ============================================================================

module hwb_wr_fifo
  import hwb_pkg::*;
(
  // Host side
  input  logic                 host_clk,
  input  logic                 host_rst_n,
  input  logic                 host_in_reset,
  input  logic                 wr_tvalid,
  output logic                 wr_tready,
  input  logic [HOST_W-1:0]    wr_tdata,
  input  logic [USER_W-1:0]    wr_tuser,
  input  logic                 wr_tlast,

  // Core side
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 core_in_reset,
  input  logic                 pf_seen,
  input  logic                 scan_en,

  // Read side
  output logic                 head_valid,
  output logic                 head_start,
  output logic                 head_good,
  output logic                 head_last,
  output logic [58:0]          head_command,
  output logic [31:0]          head_crc,
  output logic                 head_full,
  output logic                 head_write,
  output logic                 head_config,
  output logic                 head_fast_start,
  output logic                 head_fast_data,
  output logic [SECTOR_W-1:0]  head_sector,
  output logic [SECTORS-1:0]   head_rest,
  input  logic                 head_take,
  output logic                 word_pending,
  input  logic                 word_read,
  input  logic                 word_next,
  output logic [HOST_W-1:0]    word_data,
  output logic                 host_reset_seen
);

  localparam int ADDR_W    = $clog2(FIFO_DEPTH);
  localparam int PTR_W     = ADDR_W + 1;
  localparam int COMMAND_W = CMD_ID_LSB + ID_W;
  localparam int COMMANDS  = 8;
  localparam int CMD_PTR_W = $clog2(COMMANDS) + 1;
  localparam int CRCS      = FIFO_DEPTH / HOST_BEATS;
  localparam int CRC_PTR_W = $clog2(CRCS);
  localparam int INFO_W    = 7;
  localparam int MACROS    = HOST_W / 64;
  localparam int HOST_HOLD = 8;
  localparam int CORE_HOLD = 16;

  // ==========================================================================
  // Reset status crossings
  // ==========================================================================

  logic core_reset_seen;
  logic core_reset_seen_ptr;
  logic host_reset_sync;
  logic pf_host;
  logic pointer_clear;
  logic pointer_clear_core;
  logic host_ptr_rst_n;
  logic core_ptr_rst_n;

  hwb_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  hwb_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset_ptr (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_seen_ptr)
  );

  hwb_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_pf (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (pf_seen),
    .q     (pf_host)
  );

  hwb_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_host_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (host_in_reset),
    .q     (host_reset_sync)
  );

  // ==========================================================================
  // Pointer clear
  // ==========================================================================

  // Only the host side decides to clear the pointers, when it is in reset and
  // sees the core in reset, and the core clears whenever that decision
  // reaches it. If each side judged the other's status, a reset that begins
  // just as the other domain's reset ends would clear one side only, and the
  // core would replay old words or the host would stall on a full FIFO.
  logic [HOST_HOLD-1:0] host_hold;
  logic [CORE_HOLD-1:0] core_hold;

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      host_hold <= '1;
    end else begin
      host_hold <= {host_hold[HOST_HOLD-2:0], 1'b0};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_hold <= '1;
    end else begin
      core_hold <= {core_hold[CORE_HOLD-2:0], 1'b0};
    end
  end

  // The clear lasts HOST_HOLD cycles past the host reset, until the core's
  // pointers have cleared and their jump has passed the host synchronizers.
  always_ff @(posedge host_clk) begin
    pointer_clear <= host_hold[HOST_HOLD-1] & (pointer_clear | (~host_rst_n & core_reset_seen_ptr));
  end

  hwb_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_pointer_clear (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (pointer_clear),
    .q     (pointer_clear_core)
  );

  assign host_ptr_rst_n = ~pointer_clear;
  assign core_ptr_rst_n = ~pointer_clear_core;

  // ==========================================================================
  // Host input registers
  // ==========================================================================

  logic                 accept;
  logic                 in_packet;
  logic [3:0]           in_count;
  logic                 in_valid;
  logic                 in_start;
  logic                 in_first;
  logic                 in_end;
  logic                 in_last;
  logic [3:0]           in_length;
  logic                 in_clk;
  logic [HOST_W-1:0]    in_data;
  logic [COMMAND_W-1:0] in_user;
  logic                 group_end;
  logic                 restart_pending;
  logic                 restart;

  assign accept    = wr_tvalid & wr_tready;
  assign group_end = (in_count == 4'd15) | wr_tlast;

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      in_valid  <= 1'b0;
      in_start  <= 1'b0;
      in_first  <= 1'b0;
      in_end    <= 1'b0;
      in_last   <= 1'b0;
      in_length <= '0;
      in_packet <= 1'b0;
      in_count  <= '0;
    end else begin
      in_valid <= accept;
      if (restart) begin
        in_packet <= 1'b0;
        in_count  <= '0;
      end else if (accept) begin
        in_start  <= ~in_packet;
        in_first  <= (in_count == 4'd0);
        in_end    <= group_end;
        in_last   <= wr_tlast;
        in_length <= in_count;
        in_packet <= ~wr_tlast;
        in_count  <= group_end ? 4'd0 : in_count + 4'd1;
      end
    end
  end

  hwb_clock_gate u_gate_in (
    .clk         (host_clk),
    .enable      (accept | ~host_rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (!host_rst_n) begin
      in_data <= '0;
      in_user <= '0;
    end else begin
      in_data <= wr_tdata;
      in_user <= wr_tuser[COMMAND_W-1:0];
    end
  end

  // ==========================================================================
  // Entry write
  // ==========================================================================

  // A host reset alone or a framing restart rewinds the write pointer to the
  // end of the last committed group, which drops a partial group that the
  // core has never seen and keeps everything committed.
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] commit_ptr;
  logic             commit;

  always_ff @(posedge host_clk) begin
    if (!host_ptr_rst_n) begin
      write_ptr <= '0;
    end else if (!host_rst_n || restart) begin
      write_ptr <= commit_ptr;
    end else if (in_valid) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  // Group start registers
  logic              group_start;
  logic [ADDR_W-1:0] group_addr;

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      group_start <= 1'b0;
      group_addr  <= '0;
    end else if (in_valid & in_first) begin
      group_start <= in_start;
      group_addr  <= write_ptr[ADDR_W-1:0];
    end
  end

  // ==========================================================================
  // Sector CRC-32
  // ==========================================================================

  // The CRC is linear, so both terms are built as constant XOR matrices. Each
  // result bit then becomes one balanced XOR tree instead of a serial chain.
  function automatic logic [31:0][31:0] state_matrix();
    logic [31:0][31:0] matrix;
    logic [31:0]       column;
    for (int i = 0; i < 32; i++) begin
      column = crc32_256(32'h1 << i, {HOST_W{1'b0}});
      for (int j = 0; j < 32; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0][HOST_W-1:0] data_matrix();
    logic [31:0][HOST_W-1:0] matrix;
    logic [31:0]             column;
    for (int i = 0; i < HOST_W; i++) begin
      column = crc32_256(32'h0, HOST_W'(1) << i);
      for (int j = 0; j < 32; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][31:0]       STATE_MATRIX = state_matrix();
  localparam logic [31:0][HOST_W-1:0] DATA_MATRIX  = data_matrix();

  // The data term is registered one cycle ahead of the state update, which
  // leaves only the 32-bit state loop and the compare in the second cycle.
  logic             check_valid;
  logic             check_first;
  logic             check_end;
  logic             check_last;
  logic [3:0]       check_length;
  logic [PTR_W-1:0] check_ptr;
  logic [31:0]      check_data_term;
  logic [31:0]      check_expected;
  logic             check_full;
  logic [31:0]      crc_state;
  logic [31:0]      crc_base;
  logic [31:0]      crc_next;
  logic             check_good;
  logic [31:0]      data_term;
  logic [31:0]      state_term;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      data_term[j] = ^(in_data & DATA_MATRIX[j]);
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      check_valid     <= 1'b0;
      check_first     <= 1'b0;
      check_end       <= 1'b0;
      check_last      <= 1'b0;
      check_length    <= '0;
      check_ptr       <= '0;
      check_data_term <= '0;
      check_expected  <= '0;
    end else begin
      check_valid     <= in_valid;
      check_first     <= in_first;
      check_end       <= in_end;
      check_last      <= in_last;
      check_length    <= in_length;
      check_ptr       <= write_ptr;
      check_data_term <= data_term;
      check_expected  <= in_user[31:0];
    end
  end

  assign crc_base   = check_first ? CRC_INIT : crc_state;
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      state_term[j] = ^(crc_base & STATE_MATRIX[j]);
    end
  end

  assign crc_next   = state_term ^ check_data_term;
  assign check_full = check_length == 4'd15;
  assign check_good = check_full & ((crc_next ^ CRC_XOR) == check_expected);
  assign commit     = host_rst_n & check_valid & check_end;

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      crc_state <= CRC_INIT;
    end else if (check_valid) begin
      crc_state <= crc_next;
    end
  end

  // ==========================================================================
  // Framing restart after a core reset
  // ==========================================================================

  // The host side drops its partial packet once it sees the core in reset. It
  // waits for the beats already accepted to leave the check stage, and
  // wr_tready stays low until the last restart, which comes after the core is
  // seen out of reset.
  assign restart = restart_pending & ~in_valid & ~check_valid;

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= core_reset_seen | (restart_pending & ~restart);
    end
  end

  // ==========================================================================
  // Group commit
  // ==========================================================================

  logic [PTR_W-1:0]     group_write;
  logic [PTR_W-1:0]     group_write_next;
  logic [PTR_W-1:0]     group_write_gray;
  logic [CRC_PTR_W-1:0] crc_write;
  logic [CMD_PTR_W-1:0] command_write;
  logic [CMD_PTR_W-1:0] command_commit;

  assign group_write_next = group_write + 1'b1;

  always_ff @(posedge host_clk) begin
    if (!host_ptr_rst_n) begin
      group_write      <= '0;
      group_write_gray <= '0;
      commit_ptr       <= '0;
      crc_write        <= '0;
      command_commit   <= '0;
    end else if (commit) begin
      group_write      <= group_write_next;
      group_write_gray <= group_write_next ^ (group_write_next >> 1);
      commit_ptr       <= check_ptr + 1'b1;
      if (check_full) begin
        crc_write <= crc_write + 1'b1;
      end
      if (group_start) begin
        command_commit <= command_commit + 1'b1;
      end
    end
  end

  // Group information at the group's first entry
  logic [INFO_W-1:0] info [FIFO_DEPTH];

  always_ff @(posedge host_clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (!host_ptr_rst_n) begin
        info[i] <= '0;
      end else if (commit && group_addr == ADDR_W'(i)) begin
        info[i] <= {group_start, check_good, check_last, check_length};
      end
    end
  end

  // Host CRC of every full group. At most four full groups fit in the FIFO,
  // so this store needs no full check.
  logic [31:0] crc_store [CRCS];

  always_ff @(posedge host_clk) begin
    for (int i = 0; i < CRCS; i++) begin
      if (!host_ptr_rst_n) begin
        crc_store[i] <= '0;
      end else if (commit && check_full && crc_write == CRC_PTR_W'(i)) begin
        crc_store[i] <= check_expected;
      end
    end
  end

  // Commands, one for each packet start
  logic [COMMAND_W-1:0] command_store [COMMANDS];
  logic                 command_push;

  assign command_push = host_rst_n & in_valid & in_start;

  always_ff @(posedge host_clk) begin
    if (!host_ptr_rst_n) begin
      command_write <= '0;
    end else if (!host_rst_n || restart) begin
      command_write <= command_commit;
    end else if (command_push) begin
      command_write <= command_write + 1'b1;
    end
  end

  always_ff @(posedge host_clk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      if (!host_ptr_rst_n) begin
        command_store[i] <= '0;
      end else if (command_push && command_write[CMD_PTR_W-2:0] == (CMD_PTR_W - 1)'(i)) begin
        command_store[i] <= in_user;
      end
    end
  end

  // ==========================================================================
  // Host flow control
  // ==========================================================================

  logic [PTR_W-1:0]     read_gray;
  logic [PTR_W-1:0]     read_gray_host;
  logic [PTR_W-1:0]     read_ptr_host;
  logic [CMD_PTR_W-1:0] command_read_gray;
  logic [CMD_PTR_W-1:0] command_read_gray_host;
  logic [CMD_PTR_W-1:0] command_read_host;
  logic [PTR_W-1:0]     entries_used;
  logic [CMD_PTR_W-1:0] commands_used;
  logic                 ready_next;

  hwb_sync2 #(
    .WIDTH (PTR_W)
  ) u_sync_read (
    .clk   (host_clk),
    .rst_n (host_ptr_rst_n),
    .d     (read_gray),
    .q     (read_gray_host)
  );

  hwb_sync2 #(
    .WIDTH (CMD_PTR_W)
  ) u_sync_command_read (
    .clk   (host_clk),
    .rst_n (host_ptr_rst_n),
    .d     (command_read_gray),
    .q     (command_read_gray_host)
  );

  always_comb begin
    for (int i = 0; i < PTR_W; i++) begin
      read_ptr_host[i] = ^(read_gray_host >> i);
    end
    for (int i = 0; i < CMD_PTR_W; i++) begin
      command_read_host[i] = ^(command_read_gray_host >> i);
    end
  end

  // Up to three beats are on their way into the store when a raised ready is
  // used, so three entries and three commands are kept in reserve.
  assign entries_used  = write_ptr - read_ptr_host;
  assign commands_used = command_write - command_read_host;
  assign ready_next    = ~core_reset_seen
                       & ~pointer_clear
                       & ~(restart_pending & ~restart)
                       & ~pf_host
                       & (entries_used <= PTR_W'(FIFO_DEPTH - 3))
                       & (commands_used <= CMD_PTR_W'(COMMANDS - 3));

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      wr_tready <= 1'b0;
    end else begin
      wr_tready <= ready_next;
    end
  end

  // ==========================================================================
  // Entry store
  // ==========================================================================

  logic [PTR_W-1:0] read_ptr;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    hwb_regfile_64x64 u_regfile (
      .wclk  (host_clk),
      .wen   (in_valid),
      .waddr (write_ptr[ADDR_W-1:0]),
      .wdata (in_data[64*m +: 64]),
      .rclk  (core_clk),
      .ren   (word_read),
      .raddr (read_ptr[ADDR_W-1:0]),
      .rdata (word_data[64*m +: 64])
    );
  end

  // ==========================================================================
  // Core read side
  // ==========================================================================

  logic [PTR_W-1:0]     group_write_core;
  logic [PTR_W-1:0]     group_read;
  logic [PTR_W-1:0]     group_read_next;
  logic [PTR_W-1:0]     group_read_gray;
  logic [ADDR_W-1:0]    head_addr;
  logic [ADDR_W-1:0]    head_addr_next;
  logic [3:0]           head_length;
  logic [PTR_W-1:0]     read_ptr_next;
  logic [CMD_PTR_W-1:0] command_read;
  logic [CMD_PTR_W-1:0] command_read_next;
  logic [CRC_PTR_W-1:0] crc_read;
  logic                 group_available;
  logic                 take;
  logic [1:0]           host_reset_delay;

  hwb_sync2 #(
    .WIDTH (PTR_W)
  ) u_sync_group (
    .clk   (core_clk),
    .rst_n (core_ptr_rst_n),
    .d     (group_write_gray),
    .q     (group_write_core)
  );

  assign group_available   = group_write_core != group_read_gray;
  assign take              = head_take & head_valid;
  assign group_read_next   = group_read + 1'b1;
  assign read_ptr_next     = read_ptr + 1'b1;
  assign head_addr_next    = head_addr + ADDR_W'(head_length) + 1'b1;
  assign command_read_next = command_read + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_ptr_rst_n) begin
      group_read      <= '0;
      group_read_gray <= '0;
      head_addr       <= '0;
      command_read    <= '0;
      crc_read        <= '0;
    end else if (take) begin
      group_read      <= group_read_next;
      group_read_gray <= group_read_next ^ (group_read_next >> 1);
      head_addr       <= head_addr_next;
      if (head_start) begin
        command_read <= command_read_next;
      end
      if (head_full) begin
        crc_read <= crc_read + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_ptr_rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (word_next) begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_ptr_rst_n) begin
      command_read_gray <= '0;
    end else begin
      command_read_gray <= command_read ^ (command_read >> 1);
    end
  end

  // Head group decode
  // The command is decoded here, ahead of the head registers, to keep the
  // decode off the gearbox's take decision.
  logic [INFO_W-1:0]    next_info;
  logic [COMMAND_W-1:0] next_command;
  logic [3:0]           next_opcode;
  logic [SECTORS-1:0]   next_mask;
  logic                 next_start;
  logic                 next_good;
  logic                 next_last;
  logic [3:0]           next_length;
  logic                 next_full;
  logic                 next_write;
  logic [SECTOR_W-1:0]  next_sector;

  assign next_info    = info[head_addr];
  assign next_command = command_store[command_read[CMD_PTR_W-2:0]];
  assign next_opcode  = next_command[CMD_OP_LSB +: 4];
  assign next_mask    = next_command[CMD_MASK_LSB +: SECTORS];
  assign next_start   = next_info[6];
  assign next_good    = next_info[5];
  assign next_last    = next_info[4];
  assign next_length  = next_info[3:0];
  assign next_full    = next_length == 4'd15;
  assign next_write   = next_start & (next_opcode == OP_WRITE) & (next_mask != '0);

  always_comb begin
    next_sector = '0;
    for (int i = SECTORS - 1; i >= 0; i--) begin
      if (next_mask[i]) begin
        next_sector = SECTOR_W'(i);
      end
    end
  end

  // Head group, loaded only while a committed group is visible. The command
  // and CRC stores are read with the pointers of before a take, and the cycle
  // after a take is never used because head_valid is low in it. No group is
  // shown for CORE_HOLD cycles (17.8 ns) after a core reset, because a
  // pointer clear that the host decided on the core's reset status can still
  // arrive then. The host's view of that status and the clear's way back take
  // about 13 ns together.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid      <= 1'b0;
      head_start      <= 1'b0;
      head_good       <= 1'b0;
      head_last       <= 1'b0;
      head_length     <= '0;
      head_command    <= '0;
      head_crc        <= '0;
      head_full       <= 1'b0;
      head_write      <= 1'b0;
      head_config     <= 1'b0;
      head_fast_start <= 1'b0;
      head_fast_data  <= 1'b0;
      head_sector     <= '0;
      head_rest       <= '0;
    end else begin
      head_valid <= group_available & ~take & ~core_hold[CORE_HOLD-1];
      if (group_available) begin
        {head_start, head_good, head_last, head_length} <= next_info;
        head_command    <= next_command;
        head_crc        <= crc_store[crc_read];
        head_full       <= next_full;
        head_write      <= next_write;
        head_config     <= next_start & (next_opcode == OP_CONFIG) & (next_length == 4'd0) & next_last;
        head_fast_start <= next_write & next_full & next_good;
        head_fast_data  <= ~next_start & next_full & next_good;
        head_sector     <= next_sector;
        head_rest       <= next_mask & ~(SECTORS'(1) << next_sector);
      end
    end
  end

  // Words taken but not yet read
  // word_pending is registered from the next values of read_ptr and head_addr.
  // The four compares use registers alone, so take and word_next only select.
  logic              pending_kept;
  logic              pending_added;

  assign pending_kept  = word_next ? (read_ptr_next[ADDR_W-1:0] != head_addr)
                                   : (read_ptr[ADDR_W-1:0] != head_addr);
  assign pending_added = word_next ? (read_ptr_next[ADDR_W-1:0] != head_addr_next)
                                   : (read_ptr[ADDR_W-1:0] != head_addr_next);

  always_ff @(posedge core_clk) begin
    if (!core_ptr_rst_n) begin
      word_pending <= 1'b0;
    end else begin
      word_pending <= take ? pending_added : pending_kept;
    end
  end

  // The host reset status is delayed two more cycles, so a group committed just
  // before a host reset is seen before the reset is.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_reset_delay <= 2'b11;
    end else begin
      host_reset_delay <= {host_reset_delay[0], host_reset_sync};
    end
  end

  assign host_reset_seen = host_reset_delay[1];

endmodule
