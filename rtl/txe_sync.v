// =============================================================================
// txe_sync.v : two-flop synchronizer
// =============================================================================

module txe_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  // The first stage feeds only the second, so the crossing check sees a clean
  // chain. A clear, where needed, is applied to the logic after q.
  reg [WIDTH-1:0] first_stage;
  reg [WIDTH-1:0] second_stage;

  always @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
