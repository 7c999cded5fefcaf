// =============================================================================
// txe_agen.v : strided row address generator
// =============================================================================

module txe_agen #(
  parameter COUNTED = 1
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,

  input  wire        load,
  input  wire        advance,
  input  wire [8:0]  load_base,
  input  wire [8:0]  load_stride,
  input  wire [15:0] load_count,

  output wire [8:0]  row,
  output wire        last
);

  // ===========================================================================
  // Rows
  // ===========================================================================

  // The next row is kept ready, so an advance is only a select. Row
  // arithmetic is modulo 512, which also wraps the bank bit (bit 8).
  reg  [8:0] row_q;
  reg  [8:0] next_q;
  reg  [8:0] stride_q;
  wire       row_clk;

  txe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (rst | load | advance),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always @(posedge row_clk) begin
    if (rst) begin
      row_q    <= 9'd0;
      next_q   <= 9'd0;
      stride_q <= 9'd0;
    end else if (load) begin
      row_q    <= load_base;
      next_q   <= load_base + load_stride;
      stride_q <= load_stride;
    end else begin
      row_q    <= next_q;
      next_q   <= next_q + stride_q;
    end
  end

  assign row = row_q;

  // ===========================================================================
  // Remaining count
  // ===========================================================================

  generate
    if (COUNTED != 0) begin : counter
      reg [15:0] count_q;
      reg        last_q;

      always @(posedge row_clk) begin
        if (rst) begin
          count_q <= 16'd0;
          last_q  <= 1'b0;
        end else if (load) begin
          count_q <= load_count;
          last_q  <= (load_count == 16'd1);
        end else begin
          count_q <= count_q - 16'd1;
          last_q  <= (count_q == 16'd2);
        end
      end

      assign last = last_q;
    end else begin : uncounted
      assign last = 1'b0;
    end
  endgenerate

endmodule
