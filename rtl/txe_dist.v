// =============================================================================
// txe_dist.v : operand slice and scalar distribution to the tiles
// =============================================================================

module txe_dist (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  // Issue register
  input  wire         op_valid_in,
  input  wire         op_kind_in,
  input  wire [2:0]   op_entry_in,
  input  wire         load_a_in,
  input  wire         a_bank_in,
  input  wire         load_b_in,
  input  wire         b_scalar_in,
  input  wire         b_bank_in,
  input  wire [15:0]  scalar_in,

  // Read data registers
  input  wire [511:0] bank0_data,
  input  wire [511:0] bank1_data,

  // Tile operands
  output wire [7:0]   op_valid,
  output wire [7:0]   op_kind,
  output wire [23:0]  op_entry,
  output wire [511:0] op_a,
  output wire [511:0] op_b
);

  // ===========================================================================
  // Control delay
  // ===========================================================================

  // The issue register is one cycle after the decision and the read data
  // two cycles later, so the control waits two stages here.
  reg        valid_c2;
  reg        valid_c3;
  reg        load_a_c2;
  reg        load_a_c3;
  reg        load_b_c2;
  reg        load_b_c3;
  reg        kind_c2;
  reg        kind_c3;
  reg [2:0]  entry_c2;
  reg [2:0]  entry_c3;
  reg        a_bank_c2;
  reg        a_bank_c3;
  reg        b_scalar_c2;
  reg        b_scalar_c3;
  reg        b_bank_c2;
  reg        b_bank_c3;
  reg [15:0] scalar_c2;
  reg [15:0] scalar_c3;

  always @(posedge clk) begin
    if (rst) begin
      valid_c2  <= 1'b0;
      valid_c3  <= 1'b0;
      load_a_c2 <= 1'b0;
      load_a_c3 <= 1'b0;
      load_b_c2 <= 1'b0;
      load_b_c3 <= 1'b0;
    end else begin
      valid_c2  <= op_valid_in;
      valid_c3  <= valid_c2;
      load_a_c2 <= load_a_in;
      load_a_c3 <= load_a_c2;
      load_b_c2 <= load_b_in;
      load_b_c3 <= load_b_c2;
    end
  end

  always @(posedge clk) begin
    kind_c2     <= op_kind_in;
    kind_c3     <= kind_c2;
    entry_c2    <= op_entry_in;
    entry_c3    <= entry_c2;
    a_bank_c2   <= a_bank_in;
    a_bank_c3   <= a_bank_c2;
    b_scalar_c2 <= b_scalar_in;
    b_scalar_c3 <= b_scalar_c2;
    b_bank_c2   <= b_bank_in;
    b_bank_c3   <= b_bank_c2;
    scalar_c2   <= scalar_in;
    scalar_c3   <= scalar_c2;
  end

  // ===========================================================================
  // Tile registers
  // ===========================================================================

  // A is held while B is loaded a cycle later for a MACV with both rows in
  // one bank. Tile k takes bits [64k+63:64k] of each row.
  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : slice
      reg  [63:0] a_q;
      reg  [63:0] b_q;
      reg         valid_q;
      reg         kind_q;
      reg  [2:0]  entry_q;
      wire        a_clk;
      wire        b_clk;
      wire [63:0] b_row;

      txe_clock_gate u_a_gate (
        .clk         (clk),
        .enable      (load_a_c3),
        .test_enable (test_enable),
        .gated_clk   (a_clk)
      );

      txe_clock_gate u_b_gate (
        .clk         (clk),
        .enable      (load_b_c3),
        .test_enable (test_enable),
        .gated_clk   (b_clk)
      );

      assign b_row = b_bank_c3 ? bank1_data[64*tile +: 64] : bank0_data[64*tile +: 64];

      always @(posedge a_clk) begin
        a_q <= a_bank_c3 ? bank1_data[64*tile +: 64] : bank0_data[64*tile +: 64];
      end

      always @(posedge b_clk) begin
        b_q <= b_scalar_c3 ? {4{scalar_c3}} : b_row;
      end

      always @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= valid_c3;
        end
      end

      always @(posedge clk) begin
        kind_q  <= kind_c3;
        entry_q <= entry_c3;
      end

      assign op_valid[tile]        = valid_q;
      assign op_kind[tile]         = kind_q;
      assign op_entry[3*tile +: 3] = entry_q;
      assign op_a[64*tile +: 64]   = a_q;
      assign op_b[64*tile +: 64]   = b_q;
    end
  endgenerate

endmodule
