// =============================================================================
// txe_rxq.v : router input queues, channel mapping and credit return
// =============================================================================

module txe_rxq (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         rtr_rx_valid,
  input  wire [36:0]  rtr_rx_data,
  input  wire         map_load,
  input  wire [3:0]   map_enable,
  input  wire [19:0]  map_channel,
  input  wire         pop,
  input  wire [1:0]   pop_queue,
  output wire [127:0] head_data,
  output wire [3:0]   not_empty,
  output reg          rtr_rx_credit_q,
  output reg  [4:0]   rtr_rx_credit_channel,
  output reg          drop
);

  wire [4:0]  rx_channel = rtr_rx_data[36:32];
  wire [31:0] rx_word    = rtr_rx_data[31:0];

  // ===========================================================================
  // Mapping at load
  // ===========================================================================

  // Only the lowest of several enabled queues on one channel is mapped.
  // Deciding it once here leaves one channel compare on the arrival path.
  reg [3:0] unique_enable;
  integer   queue_index;
  integer   lower_index;

  always @(*) begin
    for (queue_index = 0; queue_index < 4; queue_index = queue_index + 1) begin
      unique_enable[queue_index] = map_enable[queue_index];
      for (lower_index = 0; lower_index < queue_index; lower_index = lower_index + 1) begin
        if (map_enable[lower_index] && map_channel[5*lower_index +: 5] == map_channel[5*queue_index +: 5]) begin
          unique_enable[queue_index] = 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Queues
  // ===========================================================================

  wire [3:0]  push;
  wire [3:0]  owed_any;
  wire [19:0] channel_flat;
  reg  [3:0]  grant_initial;

  genvar queue;
  genvar slot;

  generate
    for (queue = 0; queue < 4; queue = queue + 1) begin : g_queue
      reg       mapped;
      reg [4:0] channel;
      reg [2:0] count;
      reg       occupied;
      reg       open;
      reg [1:0] write_pointer;
      reg [3:0] write_select;
      reg [1:0] read_pointer;
      reg [2:0] owed;

      // Arrival decode
      // open and write_select already include the mapping and the full flag,
      // which leaves one 5-bit compare between the pins and the entry gates.
      wire match = ~|(rx_channel ^ channel);
      wire take  = pop & (pop_queue == queue);

      assign push[queue] = rtr_rx_valid & open & match;

      // Next state without and with a push
      // Both candidates come from registers, the pop and the mapping load, and
      // the late push only selects between them at the flop inputs. A queue is
      // always empty when its mapping loads, and no push can meet a load.
      wire [2:0] level_hold  = count - {2'b00, take};
      wire [2:0] level_push  = level_hold + 3'd1;
      wire       open_hold   = map_load ? unique_enable[queue] : mapped & ~(count[2] & ~take);
      wire       open_push   = (level_hold != 3'd3);
      wire [1:0] write_next  = write_pointer + 2'd1;
      wire [3:0] select_hold = {3'd0, open_hold} << write_pointer;
      wire [3:0] select_push = {3'd0, open_push} << write_next;

      always @(posedge clk) begin
        if (rst) begin
          mapped        <= 1'b0;
          channel       <= 5'd0;
          count         <= 3'd0;
          occupied      <= 1'b0;
          open          <= 1'b0;
          write_pointer <= 2'd0;
          write_select  <= 4'd0;
          read_pointer  <= 2'd0;
        end else begin
          if (map_load) begin
            mapped  <= unique_enable[queue];
            channel <= map_channel[5*queue +: 5];
          end
          read_pointer  <= read_pointer + {1'b0, take};
          count         <= push[queue] ? level_push : level_hold;
          occupied      <= push[queue] | (level_hold != 3'd0);
          open          <= push[queue] ? open_push : open_hold;
          write_pointer <= push[queue] ? write_next : write_pointer;
          write_select  <= push[queue] ? select_push : select_hold;
        end
      end

      // Entries
      wire [127:0] entry_flat;

      for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
        wire       slot_clk;
        reg [31:0] word;

        // The next free slot takes the pins every cycle and counts only
        // once the push moves the pointer. Its gate is enabled by a register
        // alone, because a gate clocked ahead of its flops cannot take the
        // late arrival decode.
        txe_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (write_select[slot]),
          .test_enable (test_enable),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk) begin
          word <= rx_word;
        end

        assign entry_flat[32*slot +: 32] = word;
      end

      // Head word
      // Entries have no reset. An empty queue shows zero instead of an
      // unwritten entry.
      wire [31:0] head = entry_flat[32*read_pointer +: 32];

      assign head_data[32*queue +: 32]  = head & {32{occupied}};
      assign not_empty[queue]           = occupied;
      assign channel_flat[5*queue +: 5] = channel;

      // Initial credits still owed
      always @(posedge clk) begin
        if (rst) begin
          owed <= 3'd0;
        end else if (map_load) begin
          owed <= unique_enable[queue] ? 3'd4 : 3'd0;
        end else if (grant_initial[queue]) begin
          owed <= owed - 3'd1;
        end
      end

      assign owed_any[queue] = |owed;
    end
  endgenerate

  // ===========================================================================
  // Credit return
  // ===========================================================================

  // A pop's credit is registered at the end of the pop cycle, which closes
  // the loop of arrival in n, pop in n+1 and credit on the pins in n+2. No
  // register may be added on it. Initial credits use the cycles without a
  // pop, lowest queue first.
  always @(*) begin
    grant_initial = 4'd0;
    if (!pop) begin
      if (owed_any[0]) begin
        grant_initial[0] = 1'b1;
      end else if (owed_any[1]) begin
        grant_initial[1] = 1'b1;
      end else if (owed_any[2]) begin
        grant_initial[2] = 1'b1;
      end else if (owed_any[3]) begin
        grant_initial[3] = 1'b1;
      end
    end
  end

  reg [4:0] initial_channel;

  always @(*) begin
    if (owed_any[0]) begin
      initial_channel = channel_flat[4:0];
    end else if (owed_any[1]) begin
      initial_channel = channel_flat[9:5];
    end else if (owed_any[2]) begin
      initial_channel = channel_flat[14:10];
    end else begin
      initial_channel = channel_flat[19:15];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rtr_rx_credit_q       <= 1'b0;
      rtr_rx_credit_channel <= 5'd0;
    end else begin
      rtr_rx_credit_q <= pop | (|owed_any);
      if (pop) begin
        rtr_rx_credit_channel <= channel_flat[5*pop_queue +: 5];
      end else if (|owed_any) begin
        rtr_rx_credit_channel <= initial_channel;
      end
    end
  end

  // ===========================================================================
  // Dropped words
  // ===========================================================================

  always @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else begin
      drop <= rtr_rx_valid & ~|push;
    end
  end

endmodule
