// ============================================================================
// hwb_beat_buffer.sv  Beat buffer with registered valid/ready output
// ============================================================================

module hwb_beat_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,

  output logic                     out_valid,
  output logic [WIDTH-1:0]         out_data,
  input  logic                     out_ready,

  output logic [$clog2(DEPTH):0]   count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             load;
  logic             from_store;
  logic             store;
  logic             empty;

  assign empty      = count == '0;
  assign load       = ~out_valid | out_ready;
  assign from_store = load & ~empty;
  assign store      = push & ~(load & empty);

  // ==========================================================================
  // Pointers and count
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (from_store) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      case ({store, from_store})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  // ==========================================================================
  // Storage rows
  // ==========================================================================
  logic [DEPTH-1:0][WIDTH-1:0] row;

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] row_q;

    hwb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store & (write_ptr == PTR_W'(r))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_q <= '0;
      end else begin
        row_q <= push_data;
      end
    end

    assign row[r] = row_q;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int r = 0; r < DEPTH; r++) begin
      head = head | (row[r] & {WIDTH{read_ptr == PTR_W'(r)}});
    end
  end

  // The ready input arrives late, so it only enables the gate of the output
  // group.
  logic out_clk;

  hwb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= push | ~empty;
      out_data  <= empty ? push_data : head;
    end
  end

endmodule
