// ============================================================================
// hwb_journal.sv  Circular log of units in allocation order
// ============================================================================

module hwb_journal
  import hwb_pkg::*;
#(
  parameter int STAMP_W = 17
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  // Allocation
  input  logic                            alloc_fire,
  input  logic [ENTRY_W-1:0]              allocated_entry,
  output logic [JIDX_W-1:0]               tail,
  output logic                            space,
  input  logic [7:0]                      threshold,
  input  logic [STAMP_W-1:0]              stamp_now,
  input  logic                            pf_seen,

  // Entry state
  input  logic [UNITS-1:0]                entry_valid,
  input  logic [UNITS-1:0]                entry_draining,
  input  logic [UNITS-1:0][JIDX_W-1:0]    entry_jidx,

  // Head at threshold
  output logic                            head_report,
  output logic [ENTRY_W-1:0]              head_unit,

  // Allocation times
  input  logic                            stamp_read,
  input  logic [JIDX_W-1:0]               stamp_index,
  output logic                            stamp_taken,
  output logic                            stamp_valid,
  output logic [STAMP_W-1:0]              stamp,

  // Power-fail flush
  input  logic                            flush_start,
  output logic                            flush_valid,
  output logic [ENTRY_W-1:0]              flush_unit,
  output logic [JIDX_W-1:0]               flush_index,
  input  logic                            flush_take,
  output logic                            flush_end
);

  typedef enum logic [1:0] {
    READ_NONE,
    READ_HEAD,
    READ_FLUSH,
    READ_STAMP
  } read_t;

  logic [JIDX_W-1:0]  head;
  logic [JIDX_W:0]    used;
  logic               head_known;
  logic               reported;
  logic               write_pending;
  logic [JIDX_W-1:0]  write_address;
  logic               flushing;
  logic [JIDX_W-1:0]  flush_ptr;
  logic               flush_known;
  logic [ENTRY_W-1:0] flush_entry;
  read_t              read_kind;

  // ==========================================================================
  // SRAM port
  // ==========================================================================
  // An entry holds the unit and the time of its allocation. An append is
  // written in the cycle after its allocation and wins the port. The head is
  // read next, then the flush pointer, then an allocation time.
  logic               read_head;
  logic               read_flush;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [JIDX_W-1:0]  address;
  logic [ENTRY_W-1:0] read_unit;

  assign read_head  = ~write_pending & (used != '0) & ~head_known & (read_kind != READ_HEAD);
  assign read_flush = ~write_pending & ~read_head & flushing & ~flush_known & (flush_ptr != tail)
                    & (read_kind != READ_FLUSH);
  assign stamp_taken = stamp_read & ~write_pending & ~read_head & ~read_flush;
  assign read_unit   = read_data[ENTRY_W-1:0];
  assign stamp       = read_data[32 +: STAMP_W];
  assign stamp_valid = read_kind == READ_STAMP;

  always_comb begin
    if (write_pending) begin
      address = write_address;
    end else if (read_head) begin
      address = head;
    end else if (read_flush) begin
      address = flush_ptr;
    end else begin
      address = stamp_index;
    end
  end

  hwb_sram_256x64 u_sram (
    .clk          (core_clk),
    .chip_enable  (write_pending | read_head | read_flush | stamp_taken),
    .write_enable (write_pending),
    .address      (address),
    .write_data   (64'({stamp_now, 27'd0, allocated_entry})),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Head and tail
  // ==========================================================================
  logic head_dead;
  logic advance;

  assign head_dead = ~(entry_valid[head_unit] & (entry_jidx[head_unit] == head));
  assign advance   = head_known & head_dead;
  assign space     = used != (JIDX_W+1)'(JOURNAL_DEPTH);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head          <= '0;
      tail          <= '0;
      used          <= '0;
      head_known    <= 1'b0;
      head_unit     <= '0;
      reported      <= 1'b0;
      write_pending <= 1'b0;
      write_address <= '0;
      read_kind     <= READ_NONE;
    end else begin
      write_pending <= alloc_fire;
      if (alloc_fire) begin
        write_address <= tail;
        tail          <= tail + 1'b1;
      end
      case ({alloc_fire, advance})
        2'b10:   used <= used + 1'b1;
        2'b01:   used <= used - 1'b1;
        default: used <= used;
      endcase

      if (read_head) begin
        read_kind <= READ_HEAD;
      end else if (read_flush) begin
        read_kind <= READ_FLUSH;
      end else if (stamp_taken) begin
        read_kind <= READ_STAMP;
      end else begin
        read_kind <= READ_NONE;
      end

      if (advance) begin
        head       <= head + 1'b1;
        head_known <= 1'b0;
        reported   <= 1'b0;
      end else if (read_kind == READ_HEAD) begin
        head_known <= 1'b1;
        head_unit  <= read_unit;
      end

      if (head_report) begin
        reported <= 1'b1;
      end
    end
  end

  assign head_report = head_known & ~head_dead & ~reported & ~pf_seen
                     & (used >= (JIDX_W+1)'(threshold));

  // ==========================================================================
  // Flush pointer
  // ==========================================================================
  // The flush walks from the head in log order and offers each unit that is
  // still buffered and not draining. Freed units are skipped by index check.
  // A dead head moves the pointer on only while no flush read is under way,
  // because the read's result is judged against the pointer one cycle later
  // and would otherwise skip the entry after the head unread.
  logic flush_live;
  logic flush_skip;

  assign flush_live = entry_valid[read_unit] & (entry_jidx[read_unit] == flush_ptr)
                    & ~entry_draining[read_unit];
  assign flush_skip = (read_kind == READ_FLUSH) & ~flush_live;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flushing    <= 1'b0;
      flush_ptr   <= '0;
      flush_known <= 1'b0;
      flush_entry <= '0;
    end else begin
      if (flush_start && !flushing) begin
        flushing  <= 1'b1;
        flush_ptr <= head;
      end else if (flush_take || flush_skip) begin
        flush_ptr   <= flush_ptr + 1'b1;
        flush_known <= 1'b0;
      end else if (advance && flush_ptr == head && !flush_known && !read_flush) begin
        flush_ptr <= head + 1'b1;
      end else if (read_kind == READ_FLUSH) begin
        flush_known <= 1'b1;
        flush_entry <= read_unit;
      end
    end
  end

  assign flush_valid = flush_known;
  assign flush_unit  = flush_entry;
  assign flush_index = flush_ptr;
  assign flush_end   = flushing & ~flush_known & (flush_ptr == tail) & (read_kind != READ_FLUSH);

endmodule
