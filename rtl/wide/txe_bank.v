// =============================================================================
// txe_bank.v : operand bank of two wide SRAMs with its registers
// =============================================================================

module txe_bank (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  input  wire         read,
  input  wire [7:0]   read_row,
  input  wire         write,
  input  wire [7:0]   write_row,
  input  wire [511:0] write_data,

  output reg  [511:0] read_data
);

  // ===========================================================================
  // Address and control registers
  // ===========================================================================

  // A read and a write never meet in one cycle, because reads wait for the
  // bank's pending writes.
  reg          enable_q;
  reg          write_q;
  reg  [7:0]   row_q;
  reg  [511:0] write_data_q;
  wire         write_clk;

  always @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= read | write;
      write_q  <= write;
    end
  end

  always @(posedge clk) begin
    row_q <= write ? write_row : read_row;
  end

  txe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // ===========================================================================
  // SRAMs
  // ===========================================================================

  // SRAM j holds bits [256j+255:256j], the slices of tiles 4j to 4j+3
  wire [511:0] sram_data;

  genvar column;
  generate
    for (column = 0; column < 2; column = column + 1) begin : sram
      txe_sram u_sram (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .row        (row_q),
        .write_data (write_data_q[256*column +: 256]),
        .read_data  (sram_data[256*column +: 256])
      );
    end
  endgenerate

  // ===========================================================================
  // Read data register
  // ===========================================================================

  reg  read_valid;
  wire read_clk;

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= enable_q & ~write_q;
    end
  end

  txe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= sram_data;
  end

endmodule
