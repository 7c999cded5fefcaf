// =============================================================================
// txe_txq.v : router output queues, credit counters and port
// =============================================================================

module txe_txq (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,
  input  wire        push,
  input  wire        push_queue,
  input  wire [31:0] push_data,
  input  wire        map_load,
  input  wire [9:0]  tx_channel,
  input  wire [5:0]  tx_credit_start,
  input  wire        rtr_tx_credit,
  input  wire [4:0]  rtr_tx_credit_channel,
  output wire [1:0]  full,
  output reg         empty,
  output reg         rtr_tx_valid_q,
  output reg  [36:0] rtr_tx_data
);

  // ===========================================================================
  // Returned credits
  // ===========================================================================

  reg       credit_return;
  reg [4:0] credit_return_channel;

  always @(posedge clk) begin
    if (rst) begin
      credit_return         <= 1'b0;
      credit_return_channel <= 5'd0;
    end else begin
      credit_return         <= rtr_tx_credit;
      credit_return_channel <= rtr_tx_credit_channel;
    end
  end

  wire [9:0] channel_flat;
  wire       return_match_0 = (credit_return_channel == channel_flat[4:0]);
  wire       return_match_1 = (credit_return_channel == channel_flat[9:5]);

  // Queue 0 takes a credit whose channel both queues carry
  wire [1:0] returned;

  assign returned[0] = credit_return & return_match_0;
  assign returned[1] = credit_return & return_match_1 & ~return_match_0;

  // ===========================================================================
  // Arbitration
  // ===========================================================================

  wire [1:0]  ready;
  wire [63:0] head_flat;
  reg         last_queue;

  wire send       = |ready;
  wire send_queue = (ready == 2'b11) ? ~last_queue : ready[1];

  always @(posedge clk) begin
    if (rst) begin
      last_queue <= 1'b1;
    end else if (send) begin
      last_queue <= send_queue;
    end
  end

  // ===========================================================================
  // Queues
  // ===========================================================================

  wire [5:0] count_next_flat;

  genvar queue;
  genvar slot;

  generate
    for (queue = 0; queue < 2; queue = queue + 1) begin : g_queue
      reg [4:0] channel;
      reg [3:0] credit;
      reg [2:0] count;
      reg       held;
      reg [1:0] write_pointer;
      reg [1:0] read_pointer;

      wire put  = push & (push_queue == queue);
      wire sent = send & (send_queue == queue);

      // A credit that came back in the previous cycle can be spent at once
      assign ready[queue] = held & ((credit != 4'd0) | returned[queue]);

      wire [2:0] count_next = count + {2'b00, put} - {2'b00, sent};

      always @(posedge clk) begin
        if (rst) begin
          channel       <= 5'd0;
          credit        <= 4'd0;
          count         <= 3'd0;
          held          <= 1'b0;
          write_pointer <= 2'd0;
          read_pointer  <= 2'd0;
        end else begin
          if (map_load) begin
            channel <= tx_channel[5*queue +: 5];
            credit  <= {1'b0, tx_credit_start[3*queue +: 3]};
          end else begin
            credit <= credit + {3'd0, returned[queue]} - {3'd0, sent};
          end
          count         <= count_next;
          held          <= (count_next != 3'd0);
          write_pointer <= write_pointer + {1'b0, put};
          read_pointer  <= read_pointer + {1'b0, sent};
        end
      end

      // Entries
      wire [127:0] entry_flat;

      for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
        wire       slot_clk;
        reg [31:0] word;

        txe_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (put & (write_pointer == slot)),
          .test_enable (test_enable),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk) begin
          word <= push_data;
        end

        assign entry_flat[32*slot +: 32] = word;
      end

      assign head_flat[32*queue +: 32]     = entry_flat[32*read_pointer +: 32];
      assign channel_flat[5*queue +: 5]    = channel;
      assign count_next_flat[3*queue +: 3] = count_next;
      assign full[queue]                   = count[2];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else begin
      empty <= (count_next_flat == 6'd0);
    end
  end

  // ===========================================================================
  // Port register
  // ===========================================================================

  always @(posedge clk) begin
    if (rst) begin
      rtr_tx_valid_q <= 1'b0;
    end else begin
      rtr_tx_valid_q <= send;
    end
  end

  wire port_clk;

  txe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (send | rst),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    if (rst) begin
      rtr_tx_data <= 37'd0;
    end else if (send_queue) begin
      rtr_tx_data <= {channel_flat[9:5], head_flat[63:32]};
    end else begin
      rtr_tx_data <= {channel_flat[4:0], head_flat[31:0]};
    end
  end

endmodule
