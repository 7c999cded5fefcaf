// =============================================================================
// txe_tile.v : lane tile with accumulators and drain register
// =============================================================================

module txe_tile #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 scan_in,
  output wire                 scan_out,
  input  wire                 op_valid,
  input  wire                 op_kind,
  input  wire [2:0]           op_entry,
  input  wire [16*LANES-1:0]  op_a,
  input  wire [16*LANES-1:0]  op_b,
  output reg                  dr_valid,
  output reg  [16*LANES-1:0]  dr_data
);

  // Chains are stitched in the netlist
  assign scan_out = 1'b0;

  // ===========================================================================
  // C4: input registers
  // ===========================================================================

  reg       c4_valid;
  reg       c4_drain;
  reg [2:0] c4_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= op_valid;
    end
  end

  always @(posedge clk) begin
    c4_drain <= op_kind;
    c4_entry <= op_entry;
  end

  // Operands are loaded for multiply-accumulates only
  wire operand_clk;

  txe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op_valid & ~op_kind),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  reg [16*LANES-1:0] c4_a;
  reg [16*LANES-1:0] c4_b;

  always @(posedge operand_clk) begin
    c4_a <= op_a;
    c4_b <= op_b;
  end

  // ===========================================================================
  // C5 to C7: operation pipeline
  // ===========================================================================

  reg       c5_valid;
  reg       c6_valid;
  reg       c7_valid;
  reg       c5_drain;
  reg       c6_drain;
  reg       c7_drain;
  reg [2:0] c5_entry;
  reg [2:0] c6_entry;
  reg [2:0] c7_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
      c7_valid <= 1'b0;
    end else begin
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
      c7_valid <= c6_valid;
    end
  end

  always @(posedge clk) begin
    c5_drain <= c4_drain;
    c6_drain <= c5_drain;
    c7_drain <= c6_drain;
    c5_entry <= c4_entry;
    c6_entry <= c5_entry;
    c7_entry <= c6_entry;
  end

  // ===========================================================================
  // Zero marks
  // ===========================================================================

  // A marked entry reads as +0 and the accumulators need no reset
  reg [7:0] zero_mark;
  reg [7:0] zero_mark_next;

  always @(*) begin
    zero_mark_next = zero_mark;
    if (!rst_n) begin
      zero_mark_next = 8'hFF;
    end else if (c7_valid) begin
      zero_mark_next[c7_entry] = c7_drain;
    end
  end

  always @(posedge clk) begin
    zero_mark <= zero_mark_next;
  end

  // ===========================================================================
  // Accumulator read and write selects
  // ===========================================================================

  // The read select is registered one stage early, from the marks as they will
  // stand in C6, to keep the decode off the 8:1 read path.
  reg [7:0] c5_read_select;

  always @(posedge clk) begin
    c5_read_select <= (8'd1 << c4_entry) & ~zero_mark_next;
  end

  wire [7:0] write_select = (8'd1 << c7_entry) & {8{c7_valid & ~c7_drain}};

  // ===========================================================================
  // Lanes
  // ===========================================================================

  wire [16*LANES-1:0] drain_next;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [31:0] acc_read_data;
      wire [31:0] acc_write_data;

      txe_lane u_lane (
        .clk            (clk),
        .test_enable    (scan_en),
        .c4_valid       (c4_valid),
        .c5_valid       (c5_valid),
        .c6_valid       (c6_valid),
        .c4_drain       (c4_drain),
        .c4_a           (c4_a[16*lane +: 16]),
        .c4_b           (c4_b[16*lane +: 16]),
        .acc_read_data  (acc_read_data),
        .acc_write_data (acc_write_data),
        .drain_data     (drain_next[16*lane +: 16])
      );

      txe_acc u_acc (
        .clk          (clk),
        .test_enable  (scan_en),
        .write_select (write_select),
        .write_data   (acc_write_data),
        .read_select  (c5_read_select),
        .read_data    (acc_read_data)
      );
    end
  endgenerate

  // ===========================================================================
  // Drain output
  // ===========================================================================

  wire drain_done = c7_valid & c7_drain;

  always @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= drain_done;
    end
  end

  wire drain_clk;

  txe_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_done),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always @(posedge drain_clk) begin
    dr_data <= drain_next;
  end

endmodule
