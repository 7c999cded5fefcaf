// =============================================================================
// txe_row.v : drain collection, row buffer, serializer and bank writes
// =============================================================================

module txe_row (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  // Issue register
  input  wire         drain_in,
  input  wire         to_queue_in,
  input  wire         store_in,
  input  wire         store_bank_in,
  input  wire         out_queue_in,
  input  wire         load_word_in,
  input  wire         load_last_in,
  input  wire [8:0]   write_row_in,
  input  wire [31:0]  word_in,

  // Row buffer token
  input  wire         token_take,
  output reg          token_free,

  // Tiles
  input  wire [7:0]   dr_valid,
  input  wire [511:0] dr_data,

  // Banks
  input  wire [511:0] bank0_data,
  input  wire [511:0] bank1_data,
  output wire [1:0]   bank_write,
  output wire [7:0]   write_row,
  output wire [511:0] write_data,

  // Output queues
  input  wire [1:0]   tx_full,
  output wire         tx_push,
  output wire         tx_push_queue,
  output wire [31:0]  tx_push_data
);

  // ===========================================================================
  // Drain delay line
  // ===========================================================================

  // A drained row leaves its tile in the 9th cycle after issue and is
  // collected at the end of that cycle. Its target rides nine stages behind
  // the issue register, so the two meet in the 10th cycle after issue.
  reg  [8:0] to_memory_line;
  reg  [8:0] to_queue_line;
  reg  [8:0] row_line [2:10];

  always @(posedge clk) begin
    if (rst) begin
      to_memory_line <= 9'd0;
      to_queue_line  <= 9'd0;
    end else begin
      to_memory_line <= {to_memory_line[7:0], drain_in & ~to_queue_in};
      to_queue_line  <= {to_queue_line[7:0], drain_in & to_queue_in};
    end
  end

  integer stage;

  always @(posedge clk) begin
    row_line[2] <= write_row_in;
    for (stage = 3; stage <= 10; stage = stage + 1) begin
      row_line[stage] <= row_line[stage - 1];
    end
  end

  wire drain_commit;
  wire drain_to_buffer;

  assign drain_commit    = to_memory_line[8];
  assign drain_to_buffer = to_queue_line[8];

  // ===========================================================================
  // Drain collection register
  // ===========================================================================

  wire [511:0] collected;

  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : collect
      reg  [63:0] slice_q;
      wire        slice_clk;

      txe_clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (dr_valid[tile]),
        .test_enable (test_enable),
        .gated_clk   (slice_clk)
      );

      always @(posedge slice_clk) begin
        slice_q <= dr_data[64*tile +: 64];
      end

      assign collected[64*tile +: 64] = slice_q;
    end
  endgenerate

  // ===========================================================================
  // STORE and LOAD pipelines
  // ===========================================================================

  // A STORE row reaches the read data register two cycles after the issue
  // register. A LOAD row is complete one cycle after its last word.
  reg       store_c2;
  reg       store_c3;
  reg       store_bank_c2;
  reg       store_bank_c3;
  reg       load_commit;
  reg [8:0] load_row;

  always @(posedge clk) begin
    if (rst) begin
      store_c2    <= 1'b0;
      store_c3    <= 1'b0;
      load_commit <= 1'b0;
    end else begin
      store_c2    <= store_in;
      store_c3    <= store_c2;
      load_commit <= load_last_in;
    end
  end

  always @(posedge clk) begin
    store_bank_c2 <= store_bank_in;
    store_bank_c3 <= store_bank_c2;
    load_row      <= write_row_in;
  end

  // ===========================================================================
  // Row buffer
  // ===========================================================================

  // LOAD words enter at the top and the serializer takes words from the
  // bottom, so both shift the buffer down by one word.
  reg  [511:0] buffer;
  wire         buffer_shift;
  wire         buffer_clk;

  assign buffer_shift = load_word_in | tx_push;

  txe_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (drain_to_buffer | store_c3 | buffer_shift),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    if (drain_to_buffer) begin
      buffer <= collected;
    end else if (store_c3) begin
      buffer <= store_bank_c3 ? bank1_data : bank0_data;
    end else begin
      buffer <= {word_in, buffer[511:32]};
    end
  end

  // ===========================================================================
  // Serializer
  // ===========================================================================

  reg       sending;
  reg [3:0] word_count;
  reg       send_queue;

  assign tx_push       = sending & ~tx_full[send_queue];
  assign tx_push_queue = send_queue;
  assign tx_push_data  = buffer[31:0];

  always @(posedge clk) begin
    if (rst) begin
      sending    <= 1'b0;
      word_count <= 4'd0;
    end else begin
      if (drain_to_buffer | store_c3) begin
        sending <= 1'b1;
      end else if (tx_push & (word_count == 4'd15)) begin
        sending <= 1'b0;
      end
      if (tx_push) begin
        word_count <= word_count + 4'd1;
      end
    end
  end

  // Only the token holder sends, so the queue is taken at the issue
  // register and kept until the row has gone.
  always @(posedge clk) begin
    if (store_in | (drain_in & to_queue_in)) begin
      send_queue <= out_queue_in;
    end
  end

  // ===========================================================================
  // Token
  // ===========================================================================

  always @(posedge clk) begin
    if (rst) begin
      token_free <= 1'b1;
    end else if (token_take) begin
      token_free <= 1'b0;
    end else if ((tx_push & (word_count == 4'd15)) | load_commit) begin
      token_free <= 1'b1;
    end
  end

  // ===========================================================================
  // Bank writes
  // ===========================================================================

  // A drained row and a LOAD row never land in one cycle, because a LOAD
  // row takes at least 16 cycles to fill.
  wire [8:0] commit_row;

  assign commit_row    = drain_commit ? row_line[10] : load_row;
  assign bank_write[0] = (drain_commit | load_commit) & ~commit_row[8];
  assign bank_write[1] = (drain_commit | load_commit) & commit_row[8];
  assign write_row     = commit_row[7:0];
  assign write_data    = drain_commit ? collected : buffer;

endmodule
