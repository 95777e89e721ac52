// ============================================================================
// scan_shift_tb.sv  Shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 22;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 10.0;
  localparam int  EXTRA  = 16;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Netlist in shift
  // ==========================================================================
  // Both clocks of the top run in phase at the shift period. Functional
  // inputs are held low and the resets inactive.
`ifdef LEVEL_TOP
  hwb_top dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .host_clk      (clk),
    .host_rst_n    (1'b1),
    .pf_n          (1'b1),
    .wr_tvalid     (1'b0),
    .wr_tdata      ('0),
    .wr_tuser      ('0),
    .wr_tlast      (1'b0),
    .rd_req_valid  (1'b0),
    .rd_req_tag    ('0),
    .rd_req_sector ('0),
    .rd_rsp_ready  (1'b0),
    .dr_req_valid  (1'b0),
    .dr_ready      (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  hwb_bank dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .wr_valid      (1'b0),
    .wr_slot       ('0),
    .wr_addr       ('0),
    .wr_data       ('0),
    .wr_sector_end (1'b0),
    .wr_crc        ('0),
    .ct_valid      (1'b0),
    .ct_op         ('0),
    .ct_slot       ('0),
    .ct_mask       ('0),
    .dc_valid      (1'b0),
    .dc_slot       ('0),
    .dc_hold       (1'b0),
    .lk_valid      (1'b0),
    .lk_slot       ('0),
    .lk_sector     ('0),
    .lk_hold       (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ==========================================================================
  // Chain table
  // ==========================================================================
  int length    [CHAINS];
  bit inverting [CHAINS];
  bit listed    [CHAINS];

  task automatic read_table(input string path);
    int    file;
    int    fields;
    int    chain;
    int    chain_length;
    int    chain_inverting;
    string clock;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: chain table %s does not open", path);
    end
    while ($fgets(line, file)) begin
      fields = $sscanf(line, "%d %s %d %d", chain, clock, chain_length, chain_inverting);
      if (fields != 4) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS) begin
        $error("SCAN FAIL: chain %0d in the table, but the netlist has %0d chains", chain, CHAINS);
        continue;
      end
      if (listed[chain]) begin
        $error("SCAN FAIL: chain %0d is listed twice", chain);
      end
      listed[chain]    = 1'b1;
      length[chain]    = chain_length;
      inverting[chain] = chain_inverting[0];
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets its own sequence from a 16-bit LFSR with a seed of its
  // own, so that chains swapped at their ports are told apart.
  bit pattern [CHAINS][];

  function automatic void fill_pattern(int chain);
    logic [15:0] state;

    state = 16'hACE1 ^ (16'(chain) * 16'h3B29);
    if (state == '0) begin
      state = 16'h0001;
    end
    pattern[chain] = new[length[chain] + EXTRA];
    for (int position = 0; position < length[chain] + EXTRA; position++) begin
      pattern[chain][position] = state[0];
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Bit t enters at edge t and, after a chain of n registers, shows at
  // scan_out after edge t + n - 1. Every bit of the pattern (n + 16 long) is
  // compared there, with the chain's inversion.
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    string path;
    int    cycles;
    int    failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    read_table(path);

    cycles = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $error("SCAN FAIL: chain %0d is missing from %s", chain, path);
        failed++;
        continue;
      end
      if (length[chain] < 1) begin
        $error("SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
        failed++;
        continue;
      end
      fill_pattern(chain);
      first_bad[chain] = -1;
      cycles = (2 * length[chain] + EXTRA > cycles) ? 2 * length[chain] + EXTRA : cycles;
      $display("scan: chain %2d  length %5d  inverting %0d", chain, length[chain], inverting[chain]);
    end

    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (listed[chain] && edge_count < pattern[chain].size()) ? pattern[chain][edge_count] : 1'b0;
      end

      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;

        if (!listed[chain] || length[chain] < 1) begin
          continue;
        end
        position = edge_count - length[chain] + 1;
        if (position < 0 || position >= pattern[chain].size()) begin
          continue;
        end
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][position] ^ inverting[chain])) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) begin
            first_bad[chain] = position;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain] || length[chain] < 1) begin
        continue;
      end
      if (mismatches[chain] != 0) begin
        $error("SCAN FAIL: chain %0d: %0d of %0d bits wrong, first at pattern bit %0d",
               chain, mismatches[chain], checked[chain], first_bad[chain]);
        failed++;
      end else begin
        $display("scan: chain %2d  %5d bits at scan_out, all as shifted in", chain, checked[chain]);
      end
    end

    $display("scan: %0d chains, %0d shift cycles, %0d failing", CHAINS, cycles, failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
