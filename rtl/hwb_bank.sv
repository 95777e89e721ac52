// ============================================================================
// hwb_bank.sv  Write-buffer bank with eight SRAM slots
// ============================================================================

module hwb_bank
  import hwb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out,

  input  logic                    wr_valid,
  input  logic [SLOT_W-1:0]       wr_slot,
  input  logic [BEAT_W-1:0]       wr_addr,
  input  logic [CORE_W-1:0]       wr_data,
  input  logic                    wr_sector_end,
  input  logic [31:0]             wr_crc,

  input  logic                    ct_valid,
  input  logic [1:0]              ct_op,
  input  logic [SLOT_W-1:0]       ct_slot,
  input  logic [SECTORS-1:0]      ct_mask,

  input  logic                    dc_valid,
  output logic                    dc_ready,
  input  logic [SLOT_W-1:0]       dc_slot,
  input  logic                    dc_hold,

  output logic                    do_valid,
  output logic [CORE_W-1:0]       do_data,
  output logic [SECTOR_W-1:0]     do_sector,
  output logic                    do_sector_end,
  output logic                    do_unit_end,
  output logic [31:0]             do_crc,
  output logic                    do_poison,
  output logic                    do_written,

  input  logic                    lk_valid,
  output logic                    lk_ready,
  input  logic [SLOT_W-1:0]       lk_slot,
  input  logic [SECTOR_W-1:0]     lk_sector,
  input  logic                    lk_hold,

  output logic                    lo_valid,
  output logic [CORE_W-1:0]       lo_data,
  output logic                    lo_last,
  output logic                    lo_poison,
  output logic                    lo_busy
);

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------
  logic reset_n_q;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  assign reset = ~reset_n_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANK_CHAINS-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ---------------------------------------------------------------------------
  // Write path
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]                 write_select;
  logic [BEAT_W-1:0]                write_address;
  logic [CORE_W-1:0]                write_data;
  logic [SLOTS-1:0][SECTORS-1:0]    pending;
  logic [SLOTS-1:0][SECTORS-1:0]    written;
  logic [SLOTS-1:0][SECTORS-1:0]    poison;

  hwb_bank_write u_write (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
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
    .write_select  (write_select),
    .write_address (write_address),
    .write_data    (write_data),
    .pending       (pending),
    .written       (written),
    .poison        (poison)
  );

  // ---------------------------------------------------------------------------
  // Drain path
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][CORE_W-1:0]     read_data;
  logic [SLOTS-1:0]                 drain_claim;
  logic [SLOTS-1:0]                 drain_select;
  logic [BEAT_W-1:0]                drain_address;

  hwb_bank_drain u_drain (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .dc_valid      (dc_valid),
    .dc_ready      (dc_ready),
    .dc_slot       (dc_slot),
    .dc_hold       (dc_hold),
    .pending       (pending),
    .written       (written),
    .poison        (poison),
    .write_select  (write_select),
    .read_data     (read_data),
    .drain_claim   (drain_claim),
    .drain_select  (drain_select),
    .drain_address (drain_address),
    .do_valid      (do_valid),
    .do_data       (do_data),
    .do_sector     (do_sector),
    .do_sector_end (do_sector_end),
    .do_unit_end   (do_unit_end),
    .do_crc        (do_crc),
    .do_poison     (do_poison),
    .do_written    (do_written)
  );

  // ---------------------------------------------------------------------------
  // Lookup path
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]                 lookup_select;
  logic [BEAT_W-1:0]                lookup_address;

  hwb_bank_lookup u_lookup (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_slot        (lk_slot),
    .lk_sector      (lk_sector),
    .lk_hold        (lk_hold),
    .pending        (pending),
    .poison         (poison),
    .write_select   (write_select),
    .drain_claim    (drain_claim),
    .read_data      (read_data),
    .lookup_select  (lookup_select),
    .lookup_address (lookup_address),
    .lo_valid       (lo_valid),
    .lo_data        (lo_data),
    .lo_last        (lo_last),
    .lo_poison      (lo_poison),
    .lo_busy        (lo_busy)
  );

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  // Port priority is write, then drain, then lookup.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic              access_next;
    logic [BEAT_W-1:0] address_next;

    assign access_next = write_select[s] | drain_select[s] | lookup_select[s];

    always_comb begin
      if (write_select[s]) begin
        address_next = write_address;
      end else if (drain_select[s]) begin
        address_next = drain_address;
      end else begin
        address_next = lookup_address;
      end
    end

    hwb_slot u_slot (
      .clk          (core_clk),
      .reset        (reset),
      .access_next  (access_next),
      .write_next   (write_select[s]),
      .address_next (address_next),
      .write_data   (write_data),
      .read_data    (read_data[s])
    );
  end

endmodule
