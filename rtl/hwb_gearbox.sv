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
  input  logic [58:0]         head_command,
  input  logic [31:0]         head_crc,
  input  logic                head_full,
  input  logic                head_write,
  input  logic                head_config,
  input  logic                head_fast_start,
  input  logic                head_fast_data,
  input  logic [SECTOR_W-1:0] head_sector,
  input  logic [SECTORS-1:0]  head_rest,
  output logic                head_take,
  input  logic                word_pending,
  output logic                word_read,
  output logic                word_next,
  input  logic [HOST_W-1:0]   word_data,
  input  logic                host_reset_seen,

  // Command
  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic                cmd_parity,
  output logic [3:0]          cmd_opcode,
  output logic [STREAM_W-1:0] cmd_stream,
  output logic [TAG_W-1:0]    cmd_tag,
  output logic [SECTORS-1:0]  cmd_mask,
  output logic [ID_W-1:0]     cmd_id,
  output logic [39:0]         cmd_config,

  // Data beats
  output logic                beat_valid,
  output logic                beat_parity,
  output logic [CORE_W-1:0]   beat_data,
  output logic [SECTOR_W-1:0] beat_sector,
  output logic [4:0]          beat_index,
  output logic                beat_sector_end,
  output logic [31:0]         beat_crc,
  output logic                sector_drop,

  // Packet end
  output logic                pkt_end,
  output logic                pkt_parity,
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
    CONFIG_WAIT,
    DATA,
    EMIT,
    SKIP,
    END,
    FLUSH
  } state_t;

  typedef enum logic [1:0] {
    AFTER_DATA,
    AFTER_SKIP,
    AFTER_END
  } after_t;

  // One beat or sector drop on its way to the outputs
  typedef struct packed {
    logic                beat;
    logic                drop;
    logic                early;
    logic                last_sector;
    logic                parity;
    logic [4:0]          index;
    logic [SECTOR_W-1:0] sector;
    logic                sector_end;
    logic [31:0]         crc;
  } item_t;

  // One packet end on its way to the outputs
  typedef struct packed {
    logic               valid;
    logic               opens;
    logic               parity;
    logic               acked;
    logic [SECTORS-1:0] abandon;
    logic [ID_W-1:0]    id;
    logic               framing;
    logic [3:0]         crc_errors;
  } end_t;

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
  logic                emit_parity;
  logic                emit_last_sector;
  logic [4:0]          beat_count;
  logic                acked;
  logic                framing;
  logic [3:0]          crc_errors;
  logic                has_command;
  logic                last_emitted;
  logic [ID_W-1:0]     packet_id;
  logic                packet_parity;
  logic                unaccepted;
  logic                unaccepted_q;

  logic                present_allowed;
  logic                next_pending;
  logic                cmd_accepted;
  logic                cmd_accepted_q;
  logic                cmd_valid_q;
  logic                handshake_seen;
  logic                load_command;
  logic                present;
  logic                beat_opens;
  logic                pkt_opens;

  logic                take_data;
  logic                take_start;
  logic                start_config;
  logic                start_skip;
  logic                cut;
  logic                cut_next;
  logic                abort;
  logic                issue_beat;
  logic                issue_drop;
  logic                issue_end;

  // ==========================================================================
  // Command decode
  // ==========================================================================

  logic [3:0]         head_opcode;
  logic [SECTORS-1:0] head_mask;
  logic [ID_W-1:0]    head_id;
  logic               head_ready;

  assign head_opcode = head_command[CMD_OP_LSB +: 4];
  assign head_mask   = head_command[CMD_MASK_LSB +: SECTORS];
  assign head_id     = head_command[CMD_ID_LSB +: ID_W];

  // A first group that can be emitted before its command is accepted
  assign head_ready  = head_valid & head_fast_start;

  // ==========================================================================
  // Command presentation
  // ==========================================================================

  // cmd_ready arrives late from the table's tag compare, so only
  // handshake_seen samples it. The other registers ignore the handshake, and
  // handshake_seen corrects their outputs in the cycle after it.
  assign cmd_valid    = cmd_valid_q & ~handshake_seen;
  assign cmd_accepted = cmd_accepted_q | handshake_seen;
  assign unaccepted   = unaccepted_q & ~handshake_seen;

  // The next WRITE command is presented once the first beat of the current
  // packet's last sector has left, or once a packet without such a sector has
  // ended. Control can then accept it while the last sector still streams.
  assign load_command = head_valid & head_write & ~next_pending & ~cmd_valid
                      & present_allowed & ~pf_seen;
  assign present      = load_command | ((state == CONFIG_LOAD) & ~pf_seen);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      handshake_seen  <= 1'b0;
      cmd_valid_q     <= 1'b0;
      cmd_parity      <= 1'b0;
      cmd_accepted_q  <= 1'b0;
      next_pending    <= 1'b0;
      present_allowed <= 1'b1;
      cmd_opcode      <= '0;
      cmd_stream      <= '0;
      cmd_tag         <= '0;
      cmd_mask        <= '0;
      cmd_id          <= '0;
      cmd_config      <= '0;
    end else begin
      handshake_seen <= cmd_valid & cmd_ready;
      cmd_accepted_q <= ~present & cmd_accepted;

      // Power fail withdraws a command that has not been accepted
      cmd_valid_q <= present | (cmd_valid & ~pf_seen);

      if (present) begin
        cmd_parity <= ~cmd_parity;
      end

      if (load_command | start_config) begin
        cmd_opcode <= head_opcode;
        cmd_stream <= head_command[CMD_STREAM_LSB +: STREAM_W];
        cmd_tag    <= head_command[CMD_TAG_LSB +: TAG_W];
        cmd_mask   <= head_mask;
        cmd_id     <= head_id;
      end

      if (state == CONFIG_LOAD) begin
        cmd_config <= word_data[CONFIG_W-1:0];
      end

      if (take_start | cut_next | (state == FLUSH)) begin
        next_pending <= 1'b0;
      end else if (load_command) begin
        next_pending <= 1'b1;
      end

      if (load_command | start_config) begin
        present_allowed <= 1'b0;
      end else if (beat_opens | pkt_opens) begin
        present_allowed <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sector bookkeeping for a taken data group
  // ==========================================================================

  logic [SECTORS-1:0]  group_remaining;
  logic [SECTOR_W-1:0] group_sector;
  logic                group_parity;
  logic                start_parity;
  logic                base_framing;
  logic [3:0]          base_crc_errors;
  logic                base_emitted;
  logic [SECTORS-1:0]  data_rest;
  logic                rest_empty;

  // The rest of the mask after this group is formed for both a packet start
  // and a data group, and take_start only selects.
  assign start_parity    = load_command ? ~cmd_parity : cmd_parity;
  assign group_remaining = take_start ? head_mask : remaining;
  assign group_sector    = take_start ? head_sector : sector;
  assign group_parity    = take_start ? start_parity : packet_parity;
  assign base_framing    = ~take_start & framing;
  assign base_crc_errors = take_start ? '0 : crc_errors;
  assign base_emitted    = ~take_start & last_emitted;
  assign data_rest       = remaining & ~(SECTORS'(1) << sector);
  assign remaining_after = take_start ? head_rest : data_rest;
  assign rest_empty      = take_start ? (head_rest == '0) : (data_rest == '0);

  always_comb begin
    if (head_last) begin
      after_next = AFTER_END;
    end else if (rest_empty) begin
      after_next = AFTER_SKIP;
    end else begin
      after_next = AFTER_DATA;
    end
  end

  // ==========================================================================
  // Packet state machine
  // ==========================================================================

  state_t state_step;
  logic   head_step;
  logic   read_step;
  logic   issue_emit;
  logic   issue_first;
  logic   take_group;
  logic   fast_data;
  logic   fast_start;

  assign fast_data  = ~pf_seen & head_valid & head_fast_data;
  assign fast_start = ~pf_seen & head_ready & (next_pending | (~cmd_valid & present_allowed));

  always_comb begin
    state_step   = state;
    head_step    = 1'b0;
    read_step    = 1'b0;
    word_next    = 1'b0;
    take_data    = 1'b0;
    take_start   = 1'b0;
    start_config = 1'b0;
    start_skip   = 1'b0;
    cut          = 1'b0;
    cut_next     = 1'b0;
    abort        = 1'b0;
    issue_emit   = 1'b0;
    issue_end    = 1'b0;

    case (state)
      // A command accepted before power fail still gets its end, even when its
      // first group was never taken. A presented one waits for the handshake
      // or the withdrawal.
      IDLE: begin
        if (word_pending) begin
          word_next = 1'b1;
        end else if (pf_seen) begin
          if (next_pending & cmd_accepted) begin
            cut_next   = 1'b1;
            state_step = END;
          end else if (!(next_pending & cmd_valid)) begin
            state_step = FLUSH;
          end
        end else if (head_valid) begin
          if (!head_start) begin
            head_step = 1'b1;
          end else if (head_write) begin
            if (fast_start | (next_pending & cmd_accepted)) begin
              take_start = 1'b1;
            end
          end else if (head_config) begin
            if (present_allowed & ~cmd_valid) begin
              start_config = 1'b1;
              head_step    = 1'b1;
              state_step   = CONFIG_READ;
            end
          end else begin
            start_skip = 1'b1;
            head_step  = 1'b1;
            state_step = head_last ? END : SKIP;
          end
        end
      end

      CONFIG_READ: begin
        read_step  = 1'b1;
        word_next  = 1'b1;
        state_step = CONFIG_LOAD;
      end

      CONFIG_LOAD: begin
        state_step = pf_seen ? FLUSH : CONFIG_WAIT;
      end

      CONFIG_WAIT: begin
        if (cmd_accepted) begin
          state_step = END;
        end else if (!cmd_valid) begin
          state_step = FLUSH;
        end
      end

      DATA: begin
        if (pf_seen) begin
          cut        = 1'b1;
          state_step = END;
        end else if (word_pending) begin
          word_next = 1'b1;
        end else if (head_valid) begin
          if (head_start) begin
            cut        = 1'b1;
            state_step = END;
          end else begin
            take_data = 1'b1;
          end
        end else if (host_reset_seen) begin
          cut        = 1'b1;
          state_step = END;
        end
      end

      // Only the first two beats of a packet go out before its command is
      // accepted. They wait at the outputs, and the rest waits here.
      EMIT: begin
        if (pf_seen & unaccepted & ~cmd_valid) begin
          abort      = 1'b1;
          state_step = FLUSH;
        end else if (!(unaccepted & (beat_count == 5'd2))) begin
          read_step  = 1'b1;
          word_next  = beat_count[0];
          issue_emit = 1'b1;
          if (beat_count == 5'd31) begin
            case (emit_after)
              AFTER_END: begin
                issue_end = 1'b1;
                if (fast_start) begin
                  take_start = 1'b1;
                end else begin
                  state_step = IDLE;
                end
              end
              AFTER_SKIP: begin
                state_step = SKIP;
              end
              default: begin
                if (fast_data) begin
                  take_data = 1'b1;
                end else begin
                  state_step = DATA;
                end
              end
            endcase
          end
        end
      end

      SKIP: begin
        if (pf_seen) begin
          cut        = 1'b1;
          state_step = END;
        end else if (word_pending) begin
          word_next = 1'b1;
        end else if (head_valid) begin
          if (head_start) begin
            cut        = 1'b1;
            state_step = END;
          end else begin
            head_step = 1'b1;
            if (head_last) begin
              state_step = END;
            end
          end
        end else if (host_reset_seen) begin
          cut        = 1'b1;
          state_step = END;
        end
      end

      END: begin
        issue_end  = 1'b1;
        state_step = IDLE;
      end

      FLUSH: begin
        if (word_pending) begin
          word_next = 1'b1;
        end else if (head_valid) begin
          head_step = 1'b1;
        end
      end

      default: begin
        state_step = IDLE;
      end
    endcase
  end

  // Take of a data group: emit a good sector, drop a failed one, and end the
  // packet at once on an early tlast inside a sector.
  // A group taken outside EMIT has its first word addressed already, so its
  // first beat is issued in the same cycle.
  assign take_group  = take_data | take_start;
  assign head_take   = head_step | take_group;
  assign issue_first = take_group & head_full & head_good & (state != EMIT);
  assign issue_beat  = issue_emit | issue_first;
  assign word_read   = read_step | issue_first;

  always_comb begin
    state_next = state_step;
    issue_drop = 1'b0;
    if (take_group) begin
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
      state            <= IDLE;
      emit_after       <= AFTER_DATA;
      remaining        <= '0;
      sector           <= '0;
      emit_sector      <= '0;
      emit_crc         <= '0;
      emit_parity      <= 1'b0;
      emit_last_sector <= 1'b0;
      beat_count       <= '0;
      acked            <= 1'b0;
      framing          <= 1'b0;
      crc_errors       <= '0;
      has_command      <= 1'b0;
      last_emitted     <= 1'b0;
      packet_id        <= '0;
      packet_parity    <= 1'b0;
      unaccepted_q     <= 1'b0;
    end else begin
      state <= state_next;

      // Packet start
      if (take_start) begin
        has_command   <= 1'b1;
        acked         <= 1'b1;
        packet_id     <= head_id;
        packet_parity <= start_parity;
      end

      if (start_config | start_skip) begin
        has_command   <= start_config;
        acked         <= 1'b1;
        framing       <= start_skip;
        crc_errors    <= '0;
        remaining     <= '0;
        last_emitted  <= 1'b0;
        packet_id     <= head_id;
        packet_parity <= start_config ? ~cmd_parity : cmd_parity;
      end

      if (cut_next) begin
        has_command   <= 1'b1;
        acked         <= 1'b0;
        framing       <= 1'b0;
        crc_errors    <= '0;
        remaining     <= cmd_mask;
        last_emitted  <= 1'b0;
        packet_id     <= cmd_id;
        packet_parity <= cmd_parity;
      end

      // Data group
      if (take_group) begin
        if (head_full) begin
          remaining    <= remaining_after;
          sector       <= take_start ? lowest(head_rest) : lowest(data_rest);
          framing      <= base_framing | (head_last ^ rest_empty);
          crc_errors   <= base_crc_errors + {3'd0, ~head_good};
          last_emitted <= base_emitted | (head_good & (after_next != AFTER_DATA));
        end else begin
          remaining    <= group_remaining;
          sector       <= group_sector;
          framing      <= 1'b1;
          crc_errors   <= base_crc_errors;
          last_emitted <= base_emitted;
        end
        emit_sector      <= group_sector;
        emit_crc         <= head_crc;
        emit_parity      <= group_parity;
        emit_after       <= after_next;
        emit_last_sector <= after_next != AFTER_DATA;
      end

      if (cut) begin
        acked <= 1'b0;
      end

      if (issue_first) begin
        beat_count <= 5'd1;
      end else if (take_group | abort) begin
        beat_count <= '0;
      end else if (issue_beat) begin
        beat_count <= beat_count + 5'd1;
      end

      // The handshake may come in the same cycle as the first group
      if (abort) begin
        unaccepted_q <= 1'b0;
      end else if (take_start) begin
        unaccepted_q <= load_command | cmd_valid;
      end else begin
        unaccepted_q <= unaccepted;
      end
    end
  end

  // ==========================================================================
  // Beat pipeline
  // ==========================================================================

  // Beats and drops pass a stage register and the output registers, so they
  // leave two cycles after issue. A beat issued before its command was
  // accepted (early) waits in the output registers with beat_valid low, and
  // the beat behind it waits in the stage.
  item_t issue_item;
  item_t stage;
  logic  stage_valid;
  logic  stage_keep;
  logic  load;
  logic  beat_now;
  logic  beat_wait;
  logic  out_held;
  logic  out_held_q;
  logic  beat_valid_q;
  logic  beat_last_sector;

  always_comb begin
    issue_item = '0;
    if (issue_first) begin
      issue_item.beat        = 1'b1;
      issue_item.early       = take_start | unaccepted;
      issue_item.last_sector = after_next != AFTER_DATA;
      issue_item.parity      = group_parity;
      issue_item.sector      = group_sector;
      issue_item.crc         = head_crc;
    end else if (issue_emit) begin
      issue_item.beat        = 1'b1;
      issue_item.early       = unaccepted;
      issue_item.last_sector = emit_last_sector;
      issue_item.parity      = emit_parity;
      issue_item.index       = beat_count;
      issue_item.sector      = emit_sector;
      issue_item.sector_end  = beat_count == 5'd31;
      issue_item.crc         = emit_crc;
    end else if (issue_drop) begin
      issue_item.drop        = 1'b1;
      issue_item.parity      = group_parity;
      issue_item.sector      = group_sector;
    end
  end

  // The stage keeps its beat only behind a held one, and the issue has
  // stopped then.
  assign stage_keep = stage_valid & out_held;
  assign load       = stage_valid & ~out_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || abort) begin
      stage_valid <= 1'b0;
    end else if (!stage_keep) begin
      stage_valid <= issue_beat | issue_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage <= '0;
    end else if (!stage_keep) begin
      stage <= issue_item;
    end
  end

  // A held beat leaves in the cycle after the handshake
  assign out_held   = out_held_q & ~handshake_seen;
  assign beat_valid = beat_valid_q | (out_held_q & handshake_seen);
  assign beat_now   = load & stage.beat & ~(stage.early & unaccepted);
  assign beat_wait  = (load & stage.beat & stage.early & unaccepted) | out_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid_q     <= 1'b0;
      out_held_q       <= 1'b0;
      sector_drop      <= 1'b0;
      beat_parity      <= 1'b0;
      beat_sector      <= '0;
      beat_index       <= '0;
      beat_sector_end  <= 1'b0;
      beat_crc         <= '0;
      beat_last_sector <= 1'b0;
    end else begin
      beat_valid_q <= beat_now;
      out_held_q   <= beat_wait & ~abort;
      sector_drop  <= load & stage.drop;
      if (!out_held) begin
        beat_parity      <= stage.parity;
        beat_sector      <= stage.sector;
        beat_index       <= stage.index;
        beat_sector_end  <= stage_valid & stage.sector_end;
        beat_crc         <= (stage_valid & stage.sector_end) ? stage.crc : '0;
        beat_last_sector <= stage.last_sector;
      end
    end
  end

  assign beat_opens = beat_valid & beat_last_sector & (beat_index == 5'd0);

  logic data_clk;

  hwb_clock_gate u_gate_data (
    .clk         (core_clk),
    .enable      ((load & stage.beat) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Low half of the entry first
  always_ff @(posedge data_clk) begin
    if (!core_rst_n) begin
      beat_data <= '0;
    end else if (stage.index[0]) begin
      beat_data <= word_data[HOST_W-1:CORE_W];
    end else begin
      beat_data <= word_data[CORE_W-1:0];
    end
  end

  // ==========================================================================
  // Packet end pipeline
  // ==========================================================================

  // An end leaves three cycles after issue, one after the packet's last beat
  // when it is issued together with that beat.
  end_t end_issue;
  end_t end_stage;
  end_t end_delay;

  always_comb begin
    end_issue            = '0;
    end_issue.valid      = issue_end;
    end_issue.opens      = has_command & ~last_emitted;
    end_issue.parity     = packet_parity;
    end_issue.acked      = acked;
    end_issue.abandon    = remaining;
    end_issue.id         = packet_id;
    end_issue.framing    = framing;
    end_issue.crc_errors = crc_errors;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      end_stage      <= '0;
      end_delay      <= '0;
      pkt_end        <= 1'b0;
      pkt_opens      <= 1'b0;
      pkt_parity     <= 1'b0;
      pkt_acked      <= 1'b0;
      pkt_abandon    <= '0;
      pkt_id         <= '0;
      pkt_framing    <= 1'b0;
      pkt_crc_errors <= '0;
    end else begin
      end_stage      <= end_issue;
      end_delay      <= end_stage;
      pkt_end        <= end_delay.valid;
      pkt_opens      <= end_delay.valid & end_delay.opens;
      pkt_parity     <= end_delay.parity;
      pkt_acked      <= end_delay.acked;
      pkt_abandon    <= end_delay.abandon;
      pkt_id         <= end_delay.id;
      pkt_framing    <= end_delay.framing;
      pkt_crc_errors <= end_delay.crc_errors;
    end
  end

  assign pkt_error = pkt_framing | (pkt_crc_errors != '0);
  assign idle      = ((state == IDLE) | (state == FLUSH)) & ~cmd_valid & ~next_pending
                   & ~stage_valid & ~out_held & ~end_stage.valid & ~end_delay.valid & ~pkt_end;

endmodule
