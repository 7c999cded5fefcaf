// =============================================================================
// txe_lockup.v : lock-up latch wrapper, open while the clock is low
// =============================================================================

module txe_lockup #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
      DLLx1_ASAP7_75t_L u_latch (
        .CLK (clk),
        .D   (d[bit_index]),
        .Q   (q[bit_index])
      );
    end
  endgenerate

endmodule
