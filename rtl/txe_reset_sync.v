// =============================================================================
// txe_reset_sync.v : asynchronous assert, synchronous release reset
// =============================================================================

module txe_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_out = second_stage;

endmodule
