// ============================================================================
// hwb_status.sv  Acknowledgements, error counters and flush state
// ============================================================================

module hwb_status
  import hwb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   pkt_end,
  input  logic                   pkt_acked,
  input  logic                   pkt_error,
  input  logic [ID_W-1:0]        pkt_id,
  input  logic                   pkt_framing,
  input  logic                   sector_drop,

  input  logic                   unit_allocated,
  input  logic                   unit_freed,
  input  logic                   flush_busy,
  input  logic                   flush_done,

  output logic                   st_ack_valid,
  output logic [ID_W-1:0]        st_ack_id,
  output logic                   st_ack_error,
  output logic                   st_flush_busy,
  output logic                   st_flush_done,
  output logic [ENTRY_W:0]       st_free_units,
  output logic [15:0]            st_crc_errors,
  output logic [15:0]            st_frame_errors
);

  // The last beat of a packet reaches the SRAM three edges after pkt_end,
  // so the acknowledgement waits in this delay line until then.
  localparam int ACK_DELAY = 3;

  // ==========================================================================
  // Acknowledgement delay line
  // ==========================================================================
  logic [ACK_DELAY-1:0]           ack_valid_q;
  logic [ACK_DELAY-1:0][ID_W-1:0] ack_id_q;
  logic [ACK_DELAY-1:0]           ack_error_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_valid_q <= '0;
      ack_id_q    <= '0;
      ack_error_q <= '0;
    end else begin
      ack_valid_q[0] <= pkt_end & pkt_acked;
      ack_id_q[0]    <= pkt_id;
      ack_error_q[0] <= pkt_error;
      for (int i = 1; i < ACK_DELAY; i++) begin
        ack_valid_q[i] <= ack_valid_q[i-1];
        ack_id_q[i]    <= ack_id_q[i-1];
        ack_error_q[i] <= ack_error_q[i-1];
      end
    end
  end

  assign st_ack_valid = ack_valid_q[ACK_DELAY-1];
  assign st_ack_id    = ack_id_q[ACK_DELAY-1];
  assign st_ack_error = ack_error_q[ACK_DELAY-1];

  // ==========================================================================
  // Error counters
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      st_crc_errors   <= '0;
      st_frame_errors <= '0;
    end else begin
      if (sector_drop && st_crc_errors != '1) begin
        st_crc_errors <= st_crc_errors + 16'd1;
      end
      if (pkt_end && pkt_framing && st_frame_errors != '1) begin
        st_frame_errors <= st_frame_errors + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Free units and flush state
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      st_free_units <= (ENTRY_W+1)'(UNITS);
      st_flush_busy <= 1'b0;
      st_flush_done <= 1'b0;
    end else begin
      case ({unit_allocated, unit_freed})
        2'b10:   st_free_units <= st_free_units - 1'b1;
        2'b01:   st_free_units <= st_free_units + 1'b1;
        default: st_free_units <= st_free_units;
      endcase
      st_flush_busy <= flush_busy;
      st_flush_done <= flush_done;
    end
  end

endmodule
