// ============================================================================
// hwb_pkg.sv  Sizes, field positions and CRC-32 of the write buffer
// ============================================================================

package hwb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int UNITS            = 32;
  localparam int BANKS            = 4;
  localparam int SLOTS            = UNITS / BANKS;
  localparam int STREAMS          = 8;
  localparam int TAG_W            = 36;
  localparam int SECTORS          = 8;
  localparam int UNITS_PER_PAGE   = 4;
  localparam int CORE_W           = 128;
  localparam int HOST_W           = 256;
  localparam int USER_W           = 64;
  localparam int ID_W             = 8;
  localparam int BEATS_PER_SECTOR = 32;
  localparam int BEATS_PER_UNIT   = SECTORS * BEATS_PER_SECTOR;
  localparam int HOST_BEATS       = 16;
  localparam int JOURNAL_DEPTH    = 256;
  localparam int FIFO_DEPTH       = 64;
  localparam int DR_USER_W        = 80;

  localparam int ENTRY_W          = $clog2(UNITS);
  localparam int SLOT_W           = $clog2(SLOTS);
  localparam int BANK_W           = $clog2(BANKS);
  localparam int STREAM_W         = $clog2(STREAMS);
  localparam int SECTOR_W         = $clog2(SECTORS);
  localparam int BEAT_W           = $clog2(BEATS_PER_UNIT);
  localparam int JIDX_W           = $clog2(JOURNAL_DEPTH);

  // ---------------------------------------------------------------------------
  // Scan chains at the top ports
  // ---------------------------------------------------------------------------
  localparam int BANK_CHAINS      = 4;
  localparam int CORE_CHAINS      = 4;
  localparam int HOST_CHAINS      = 2;
  localparam int CHAINS           = BANKS * BANK_CHAINS + CORE_CHAINS + HOST_CHAINS;

  // ---------------------------------------------------------------------------
  // Command in wr_tuser of a packet's first beat
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OP_WRITE  = 4'd1;
  localparam logic [3:0] OP_CONFIG = 4'd2;

  localparam int CMD_OP_LSB     = 0;
  localparam int CMD_STREAM_LSB = 4;
  localparam int CMD_TAG_LSB    = 7;
  localparam int CMD_MASK_LSB   = 43;
  localparam int CMD_ID_LSB     = 51;

  // ---------------------------------------------------------------------------
  // Config packet fields in wr_tdata
  // ---------------------------------------------------------------------------
  localparam int CFG_MAP_LSB       = 0;
  localparam int CFG_AGE_LSB       = 16;
  localparam int CFG_THRESHOLD_LSB = 32;

  localparam logic [15:0] RESET_STREAM_MAP = 16'b11_10_01_00_11_10_01_00;
  localparam logic [15:0] RESET_AGE_LIMIT  = 16'd64;
  localparam logic [7:0]  RESET_THRESHOLD  = 8'd240;

  // ---------------------------------------------------------------------------
  // Bank control messages
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CT_OPEN    = 2'd0;
  localparam logic [1:0] CT_MERGE   = 2'd1;
  localparam logic [1:0] CT_ABANDON = 2'd2;
  localparam logic [1:0] CT_FREE    = 2'd3;

  // ---------------------------------------------------------------------------
  // Drain sideband in dr_user
  // ---------------------------------------------------------------------------
  localparam int DU_TAG_LSB      = 0;
  localparam int DU_STREAM_LSB   = 36;
  localparam int DU_SECTOR_LSB   = 39;
  localparam int DU_UNIT_LSB     = 42;
  localparam int DU_CRC_LSB      = 44;
  localparam int DU_POISON_BIT   = 76;
  localparam int DU_VALID_BIT    = 77;
  localparam int DU_FLUSH_BIT    = 78;
  localparam int DU_UNIT_END_BIT = 79;

  // ---------------------------------------------------------------------------
  // CRC-32 (reflected polynomial 0xEDB88320), bit 0 of the data first
  // ---------------------------------------------------------------------------
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_XOR  = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc32_128(input logic [31:0] crc, input logic [127:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 128; i++) begin
      if (next[0] ^ data[i]) begin
        next = (next >> 1) ^ 32'hEDB8_8320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_256(input logic [31:0] crc, input logic [255:0] data);
    logic [31:0] low;
    low = crc32_128(crc, data[127:0]);
    return crc32_128(low, data[255:128]);
  endfunction

endpackage
