// ============================================================================
// hwb_gearbox.sv  Write packet parser and 256 to 128 bit gearbox
// ============================================================================

module hwb_gearbox
  import hwb_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // FIFO read side
  input  logic                head_valid,
  input  logic                head_start,
  input  logic                head_good,
  input  logic                head_last,
  input  logic [3:0]          head_length,
  input  logic [58:0]         head_command,
  input  logic [31:0]         head_crc,
  output logic                head_take,
  input  logic                word_pending,
  output logic                word_read,
  output logic                word_next,
  input  logic [HOST_W-1:0]   word_data,
  input  logic                host_reset_seen,

  // Command
  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic [3:0]          cmd_opcode,
  output logic [STREAM_W-1:0] cmd_stream,
  output logic [TAG_W-1:0]    cmd_tag,
  output logic [SECTORS-1:0]  cmd_mask,
  output logic [ID_W-1:0]     cmd_id,
  output logic [39:0]         cmd_config,

  // Data beats
  output logic                beat_valid,
  output logic [CORE_W-1:0]   beat_data,
  output logic [SECTOR_W-1:0] beat_sector,
  output logic [4:0]          beat_index,
  output logic                beat_sector_end,
  output logic [31:0]         beat_crc,
  output logic                sector_drop,

  // Packet end
  output logic                pkt_end,
  output logic                pkt_error,
  output logic                pkt_acked,
  output logic [SECTORS-1:0]  pkt_abandon,
  output logic [ID_W-1:0]     pkt_id,
  output logic                pkt_framing,
  output logic [3:0]          pkt_crc_errors,

  input  logic                pf_seen,
  output logic                idle
);

  localparam int CONFIG_W = CFG_THRESHOLD_LSB + 8;

  typedef enum logic [3:0] {
    IDLE,
    CONFIG_READ,
    CONFIG_LOAD,
    COMMAND,
    DATA,
    EMIT,
    SKIP,
    END,
    END_WAIT,
    FLUSH
  } state_t;

  typedef enum logic [1:0] {
    AFTER_DATA,
    AFTER_SKIP,
    AFTER_END
  } after_t;

  function automatic logic [SECTOR_W-1:0] lowest(input logic [SECTORS-1:0] mask);
    logic [SECTOR_W-1:0] index;
    index = '0;
    for (int i = SECTORS - 1; i >= 0; i--) begin
      if (mask[i]) begin
        index = SECTOR_W'(i);
      end
    end
    return index;
  endfunction

  state_t              state;
  state_t              state_next;
  after_t              emit_after;
  after_t              after_next;
  logic [SECTORS-1:0]  remaining;
  logic [SECTORS-1:0]  remaining_after;
  logic [SECTOR_W-1:0] sector;
  logic [SECTOR_W-1:0] emit_sector;
  logic [31:0]         emit_crc;
  logic [4:0]          beat_count;
  logic                acked;
  logic                framing;
  logic [3:0]          crc_errors;

  // ==========================================================================
  // Command decode
  // ==========================================================================

  logic [3:0]         head_opcode;
  logic [SECTORS-1:0] head_mask;
  logic               head_full;
  logic               is_write;
  logic               is_config;
  logic               head_framing;

  assign head_opcode = head_command[CMD_OP_LSB +: 4];
  assign head_mask   = head_command[CMD_MASK_LSB +: SECTORS];
  assign head_full   = head_length == 4'd15;
  assign is_write    = (head_opcode == OP_WRITE) & (head_mask != '0);
  assign is_config   = (head_opcode == OP_CONFIG) & (head_length == 4'd0) & head_last;

  // A config that is not exactly one beat fails the same way as a bad opcode
  assign head_framing = ~is_write & ~is_config;

  // ==========================================================================
  // Sector bookkeeping for a taken data group
  // ==========================================================================

  assign remaining_after = remaining & ~(SECTORS'(1) << sector);

  always_comb begin
    if (head_last) begin
      after_next = AFTER_END;
    end else if (remaining_after == '0) begin
      after_next = AFTER_SKIP;
    end else begin
      after_next = AFTER_DATA;
    end
  end

  // ==========================================================================
  // Packet state machine
  // ==========================================================================

  logic start_packet;
  logic take_data;
  logic cut;
  logic issue_beat;
  logic issue_drop;
  logic issue_end;

  always_comb begin
    state_next   = state;
    head_take    = 1'b0;
    word_read    = 1'b0;
    word_next    = 1'b0;
    start_packet = 1'b0;
    take_data    = 1'b0;
    cut          = 1'b0;
    issue_beat   = 1'b0;
    issue_drop   = 1'b0;
    issue_end    = 1'b0;

    case (state)
      IDLE: begin
        if (word_pending) begin
          word_next = 1'b1;
        end else if (pf_seen) begin
          state_next = FLUSH;
        end else if (head_valid) begin
          head_take = ~(head_start & is_write);
          if (head_start) begin
            start_packet = 1'b1;
            if (is_write) begin
              state_next = COMMAND;
            end else if (is_config) begin
              state_next = CONFIG_READ;
            end else if (head_last) begin
              state_next = END;
            end else begin
              state_next = SKIP;
            end
          end
        end
      end

      CONFIG_READ: begin
        word_read  = 1'b1;
        word_next  = 1'b1;
        state_next = CONFIG_LOAD;
      end

      CONFIG_LOAD: begin
        state_next = COMMAND;
      end

      // The command is withdrawn without a handshake once power fail is seen,
      // because control takes no new command then. No pkt_end follows.
      COMMAND: begin
        if (cmd_ready) begin
          if (cmd_opcode == OP_CONFIG) begin
            state_next = END;
          end else begin
            take_data = 1'b1;
          end
        end else if (pf_seen) begin
          state_next = FLUSH;
        end
      end

      DATA: begin
        if (pf_seen) begin
          cut        = 1'b1;
          state_next = END;
        end else if (word_pending) begin
          word_next = 1'b1;
        end else if (head_valid) begin
          if (head_start) begin
            cut        = 1'b1;
            state_next = END;
          end else begin
            take_data = 1'b1;
          end
        end else if (host_reset_seen) begin
          cut        = 1'b1;
          state_next = END;
        end
      end

      EMIT: begin
        word_read  = 1'b1;
        word_next  = beat_count[0];
        issue_beat = 1'b1;
        if (beat_count == 5'd31) begin
          if (emit_after == AFTER_END) begin
            state_next = END;
          end else if (emit_after == AFTER_SKIP) begin
            state_next = SKIP;
          end else if (~pf_seen & head_valid & ~head_start & head_full & head_good) begin
            take_data = 1'b1;
          end else begin
            state_next = DATA;
          end
        end
      end

      SKIP: begin
        if (pf_seen) begin
          cut        = 1'b1;
          state_next = END;
        end else if (word_pending) begin
          word_next = 1'b1;
        end else if (head_valid) begin
          if (head_start) begin
            cut        = 1'b1;
            state_next = END;
          end else begin
            head_take = 1'b1;
            if (head_last) begin
              state_next = END;
            end
          end
        end else if (host_reset_seen) begin
          cut        = 1'b1;
          state_next = END;
        end
      end

      END: begin
        issue_end  = 1'b1;
        state_next = END_WAIT;
      end

      END_WAIT: begin
        state_next = IDLE;
      end

      FLUSH: begin
        if (word_pending) begin
          word_next = 1'b1;
        end else if (head_valid) begin
          head_take = 1'b1;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // Take of a data group: emit a good sector, drop a failed one, and end the
    // packet at once on an early tlast inside a sector.
    if (take_data) begin
      head_take = 1'b1;
      if (!head_full) begin
        state_next = END;
      end else if (head_good) begin
        state_next = EMIT;
      end else begin
        issue_drop = 1'b1;
        case (after_next)
          AFTER_END:  state_next = END;
          AFTER_SKIP: state_next = SKIP;
          default:    state_next = DATA;
        endcase
      end
    end
  end

  // ==========================================================================
  // Packet registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state       <= IDLE;
      emit_after  <= AFTER_DATA;
      remaining   <= '0;
      sector      <= '0;
      emit_sector <= '0;
      emit_crc    <= '0;
      beat_count  <= '0;
      acked       <= 1'b0;
      framing     <= 1'b0;
      crc_errors  <= '0;
      cmd_opcode  <= '0;
      cmd_stream  <= '0;
      cmd_tag     <= '0;
      cmd_mask    <= '0;
      cmd_id      <= '0;
      cmd_config  <= '0;
    end else begin
      state <= state_next;

      if (start_packet) begin
        cmd_opcode <= head_opcode;
        cmd_stream <= head_command[CMD_STREAM_LSB +: STREAM_W];
        cmd_tag    <= head_command[CMD_TAG_LSB +: TAG_W];
        cmd_mask   <= head_mask;
        cmd_id     <= head_command[CMD_ID_LSB +: ID_W];
        remaining  <= is_write ? head_mask : '0;
        sector     <= lowest(head_mask);
        acked      <= 1'b1;
        framing    <= head_framing;
        crc_errors <= '0;
      end

      if (state == CONFIG_LOAD) begin
        cmd_config <= word_data[CONFIG_W-1:0];
      end

      if (take_data) begin
        if (head_full) begin
          remaining   <= remaining_after;
          sector      <= lowest(remaining_after);
          emit_sector <= sector;
          emit_crc    <= head_crc;
          emit_after  <= after_next;
          if (head_last ^ (remaining_after == '0)) begin
            framing <= 1'b1;
          end
          if (!head_good) begin
            crc_errors <= crc_errors + 4'd1;
          end
        end else begin
          framing <= 1'b1;
        end
      end

      if (cut) begin
        acked <= 1'b0;
      end

      if (state_next == EMIT && state != EMIT) begin
        beat_count <= '0;
      end else if (take_data) begin
        beat_count <= '0;
      end else if (state == EMIT) begin
        beat_count <= beat_count + 5'd1;
      end
    end
  end

  assign cmd_valid = state == COMMAND;

  // ==========================================================================
  // Output pipeline
  // ==========================================================================

  // Beats, drops and packet ends pass the same two stages, so they leave in
  // the order they were issued. The first stage waits for the read data.
  logic                stage_beat;
  logic                stage_drop;
  logic                stage_end;
  logic [4:0]          stage_index;
  logic [SECTOR_W-1:0] stage_sector;
  logic                stage_sector_end;
  logic [31:0]         stage_crc;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_beat       <= 1'b0;
      stage_drop       <= 1'b0;
      stage_end        <= 1'b0;
      stage_index      <= '0;
      stage_sector     <= '0;
      stage_sector_end <= 1'b0;
      stage_crc        <= '0;
    end else begin
      stage_beat       <= issue_beat;
      stage_drop       <= issue_drop;
      stage_end        <= issue_end;
      stage_index      <= beat_count;
      stage_sector     <= issue_drop ? sector : emit_sector;
      stage_sector_end <= issue_beat & (beat_count == 5'd31);
      stage_crc        <= emit_crc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid      <= 1'b0;
      beat_sector     <= '0;
      beat_index      <= '0;
      beat_sector_end <= 1'b0;
      beat_crc        <= '0;
      sector_drop     <= 1'b0;
      pkt_end         <= 1'b0;
    end else begin
      beat_valid      <= stage_beat;
      beat_sector     <= stage_sector;
      beat_index      <= stage_index;
      beat_sector_end <= stage_sector_end;
      beat_crc        <= stage_sector_end ? stage_crc : '0;
      sector_drop     <= stage_drop;
      pkt_end         <= stage_end;
    end
  end

  logic data_clk;

  hwb_clock_gate u_gate_data (
    .clk         (core_clk),
    .enable      (stage_beat | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Low half of the entry first
  always_ff @(posedge data_clk) begin
    if (!core_rst_n) begin
      beat_data <= '0;
    end else if (stage_index[0]) begin
      beat_data <= word_data[HOST_W-1:CORE_W];
    end else begin
      beat_data <= word_data[CORE_W-1:0];
    end
  end

  // ==========================================================================
  // Packet end fields
  // ==========================================================================

  assign pkt_acked      = acked;
  assign pkt_framing    = framing;
  assign pkt_crc_errors = crc_errors;
  assign pkt_error      = framing | (crc_errors != '0);
  assign pkt_abandon    = remaining;
  assign pkt_id         = cmd_id;
  assign idle           = ((state == IDLE) | (state == FLUSH)) & ~stage_end & ~pkt_end;

endmodule
