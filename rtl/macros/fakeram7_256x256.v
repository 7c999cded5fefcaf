// =============================================================================
// fakeram7_256x256.v : simulation model of the 256 x 256 SRAM macro
// =============================================================================

module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:255];

  integer row;

  // A write replaces the row, and read data holds while ce_in is low. An
  // unknown address or write enable with ce_in high corrupts every row.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {256{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
