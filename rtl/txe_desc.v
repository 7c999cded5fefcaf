// =============================================================================
// txe_desc.v : eight descriptors and their read ports
// =============================================================================

module txe_desc (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,

  input  wire        write,
  input  wire [2:0]  write_index,
  input  wire [8:0]  write_base,
  input  wire [8:0]  write_stride,
  input  wire [15:0] write_length,
  input  wire [2:0]  write_target,

  input  wire [2:0]  read_first,
  input  wire [2:0]  read_b,
  input  wire [2:0]  read_d,

  output wire [8:0]  first_base,
  output wire [8:0]  first_stride,
  output wire [15:0] first_length,
  output wire [8:0]  b_base,
  output wire [8:0]  b_stride,
  output wire [1:0]  b_queue,
  output wire [2:0]  d_target
);

  // Descriptor layout: {target[2:0], length[15:0], stride[8:0], base[8:0]}

  // ===========================================================================
  // Descriptor registers
  // ===========================================================================

  // A SETDESC is written at the edge that ends its cycle at the queue head,
  // and the instruction behind it reads the descriptors one cycle later, so
  // every read sees every earlier SETDESC without a bypass.
  wire [295:0] stored;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : descriptor
      reg  [36:0] value_q;
      wire        value_clk;

      txe_clock_gate u_value_gate (
        .clk         (clk),
        .enable      (rst | (write & (write_index == index))),
        .test_enable (test_enable),
        .gated_clk   (value_clk)
      );

      always @(posedge value_clk) begin
        if (rst) begin
          value_q <= 37'd0;
        end else begin
          value_q <= {write_target, write_length, write_stride, write_base};
        end
      end

      assign stored[37*index +: 37] = value_q;
    end
  endgenerate

  // ===========================================================================
  // Read ports
  // ===========================================================================

  assign first_base   = stored[37*read_first +: 9];
  assign first_stride = stored[37*read_first + 9 +: 9];
  assign first_length = stored[37*read_first + 18 +: 16];
  assign b_base       = stored[37*read_b +: 9];
  assign b_stride     = stored[37*read_b + 9 +: 9];
  assign b_queue      = stored[37*read_b + 34 +: 2];
  assign d_target     = stored[37*read_d + 34 +: 3];

endmodule
