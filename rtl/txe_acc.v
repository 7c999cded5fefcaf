// =============================================================================
// txe_acc.v : eight FP32 accumulator entries of one lane
// =============================================================================

module txe_acc (
  input  wire        clk,
  input  wire        test_enable,
  input  wire [7:0]  write_select,
  input  wire [31:0] write_data,
  input  wire [7:0]  read_select,
  output wire [31:0] read_data
);

  wire [255:0] selected_flat;

  // Entry registers, no reset
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_entry
      wire       gated_clk;
      reg [31:0] value;

      txe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_select[index]),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        value <= write_data;
      end

      assign selected_flat[32*index +: 32] = value & {32{read_select[index]}};
    end
  endgenerate

  // One-hot read, an empty select reads zero
  assign read_data = selected_flat[31:0]    | selected_flat[63:32]
                   | selected_flat[95:64]   | selected_flat[127:96]
                   | selected_flat[159:128] | selected_flat[191:160]
                   | selected_flat[223:192] | selected_flat[255:224];

endmodule
