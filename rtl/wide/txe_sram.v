// =============================================================================
// txe_sram.v : wrapper of one 256 x 256 operand SRAM
// =============================================================================

module txe_sram (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   row,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
