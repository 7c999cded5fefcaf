// =============================================================================
// txe_reset_sync.v : reset synchronizer, assertion and release
// =============================================================================

module txe_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  // Assertion is synchronized as well as release. Every register that the
  // output resets, and every port gate behind it, then changes at one clock
  // edge, so no register can take the reset while its neighbour still loads.
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage  <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_n_out = second_stage;

endmodule
