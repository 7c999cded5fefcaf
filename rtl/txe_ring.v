// =============================================================================
// txe_ring.v : configuration ring, event counters and clock crossings
// =============================================================================

module txe_ring (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire [7:0]  ring_in_data,
  input  wire [1:0]  ring_in_cmd,
  output wire [7:0]  ring_out_data,
  output wire [1:0]  ring_out_cmd,
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,
  input  wire        stall_interlock,
  input  wire        stall_bank,
  input  wire        stall_credit,
  input  wire        stall_queue,
  input  wire        drop,
  output reg         map_load,
  output reg  [3:0]  map_enable,
  output reg  [19:0] map_channel,
  output reg  [9:0]  tx_channel,
  output reg  [5:0]  tx_credit_start
);

  localparam [1:0] CMD_IDLE    = 2'b00;
  localparam [1:0] CMD_SHIFT   = 2'b01;
  localparam [1:0] CMD_CAPTURE = 2'b10;
  localparam [1:0] CMD_UPDATE  = 2'b11;

  // Configuration fields, packed as
  // {credit_start[5:0], tx_channel[9:0], map_channel[19:0], map_enable[3:0]}
  localparam [39:0]  CONFIG_DEFAULT = {3'd4, 3'd4, 5'h11, 5'h10, 5'd3, 5'd2, 5'd1, 5'd0, 4'hf};
  localparam [143:0] FRAME_DEFAULT  = {80'd0, 8'h04, 8'h04, 8'h11, 8'h10, 8'h83, 8'h82, 8'h81, 8'h80};

  // ===========================================================================
  // Resets and handshake synchronizers
  // ===========================================================================

  wire ring_rst_n_sync;

  txe_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_n_sync)
  );

  wire ring_reset = ~ring_rst_n_sync;

  // The core reset is relaunched from a flop so that the ring side
  // synchronizes a single register output.
  reg core_reset_launch;

  always @(posedge clk) begin
    core_reset_launch <= rst;
  end

  wire core_reset_ring;
  wire ring_running_core;

  txe_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset_launch),
    .q   (core_reset_ring)
  );

  txe_sync u_ring_reset_sync_core (
    .clk (clk),
    .d   (ring_rst_n_sync),
    .q   (ring_running_core)
  );

  wire ring_reset_core = ~ring_running_core;

  reg  map_request;
  reg  map_acknowledge;
  reg  count_request;
  reg  count_acknowledge;
  wire map_request_ring;
  wire map_acknowledge_core;
  wire count_request_core;
  wire count_acknowledge_ring;

  txe_sync u_map_request_sync (
    .clk (ring_clk),
    .d   (map_request),
    .q   (map_request_ring)
  );

  txe_sync u_map_acknowledge_sync (
    .clk (clk),
    .d   (map_acknowledge),
    .q   (map_acknowledge_core)
  );

  txe_sync u_count_request_sync (
    .clk (clk),
    .d   (count_request),
    .q   (count_request_core)
  );

  txe_sync u_count_acknowledge_sync (
    .clk (ring_clk),
    .d   (count_acknowledge),
    .q   (count_acknowledge_ring)
  );

  // ===========================================================================
  // Ring side: handshakes
  // ===========================================================================

  // A reset of either domain clears the ring's half of both handshakes. The
  // clear is held one ring cycle longer, because the request synchronizer can
  // still deliver a request that the core withdrew when the ring reset began.
  reg ring_clear_held;

  wire ring_clear = ring_reset | core_reset_ring;

  always @(posedge ring_clk) begin
    ring_clear_held <= ring_clear;
  end

  wire handshake_clear = ring_clear | ring_clear_held;
  wire map_answer      = ~handshake_clear & map_request_ring & ~map_acknowledge;
  wire count_refresh   = ~handshake_clear & count_request & count_acknowledge_ring;

  always @(posedge ring_clk) begin
    if (handshake_clear) begin
      map_acknowledge <= 1'b0;
      count_request   <= 1'b0;
    end else begin
      map_acknowledge <= map_request_ring;
      count_request   <= ~count_acknowledge_ring;
    end
  end

  // ===========================================================================
  // Ring side: shift path and registers
  // ===========================================================================

  reg [143:0] frame;

  wire shift   = (ring_in_cmd == CMD_SHIFT);
  wire capture = (ring_in_cmd == CMD_CAPTURE);
  wire update  = (ring_in_cmd == CMD_UPDATE);

  reg [7:0] out_data;
  reg [1:0] out_cmd;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      out_cmd  <= CMD_IDLE;
      out_data <= 8'd0;
    end else begin
      out_cmd <= ring_in_cmd;
      if (shift) begin
        out_data <= frame[143:136];
      end
    end
  end

  // The outputs change half a cycle after the edge that loads them. The
  // abutted neighbour samples them on its next rising edge, so the pair holds
  // about 5 ns of setup and hold margin against a clock offset between them.
  txe_lockup #(.WIDTH(10)) u_out_lockup (
    .clk (ring_clk),
    .d   ({out_cmd, out_data}),
    .q   ({ring_out_cmd, ring_out_data})
  );

  // Configuration registers
  reg  [39:0] config_q;
  wire        config_clk;

  txe_clock_gate u_config_gate (
    .clk         (ring_clk),
    .enable      (ring_reset | update),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (ring_reset) begin
      config_q <= CONFIG_DEFAULT;
    end else begin
      config_q <= {frame[58:56], frame[50:48],
                   frame[44:40], frame[36:32],
                   frame[28:24], frame[20:16], frame[12:8], frame[4:0],
                   frame[31], frame[23], frame[15], frame[7]};
    end
  end

  wire [63:0] config_bytes = {5'd0, config_q[39:37], 5'd0, config_q[36:34],
                              3'd0, config_q[33:29], 3'd0, config_q[28:24],
                              config_q[3], 2'd0, config_q[23:19],
                              config_q[2], 2'd0, config_q[18:14],
                              config_q[1], 2'd0, config_q[13:9],
                              config_q[0], 2'd0, config_q[8:4]};

  // Counter snapshot
  reg  [79:0] count_hold;
  reg  [79:0] snapshot;
  wire        snapshot_clk;

  // A core reset seen here clears the snapshot with the core's counters,
  // because it also stops the copies until the handshake restarts.
  txe_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (ring_clear | count_refresh),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    if (ring_clear) begin
      snapshot <= 80'd0;
    end else begin
      snapshot <= count_hold;
    end
  end

  // A capture in the refresh cycle takes the new copy, which keeps the
  // captured counts at most 8 ring cycles old.
  wire [79:0] status_bytes = count_refresh ? count_hold : snapshot;

  // Frame
  wire frame_clk;

  txe_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (ring_reset | shift | capture),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always @(posedge frame_clk) begin
    if (ring_reset) begin
      frame <= FRAME_DEFAULT;
    end else if (shift) begin
      frame <= {frame[135:0], ring_in_data};
    end else begin
      frame <= {status_bytes, config_bytes};
    end
  end

  // Mapping hold, answered to the core
  reg  [39:0] map_hold;
  wire        map_hold_clk;

  txe_clock_gate u_map_hold_gate (
    .clk         (ring_clk),
    .enable      (map_answer),
    .test_enable (test_enable),
    .gated_clk   (map_hold_clk)
  );

  always @(posedge map_hold_clk) begin
    map_hold <= config_q;
  end

  // ===========================================================================
  // Core side: event counters
  // ===========================================================================

  // The increments are registered on entry, because the counters are placed
  // in the spine, away from the sequencer and the input queues.
  reg [4:0] event_q;

  always @(posedge clk) begin
    if (rst) begin
      event_q <= 5'd0;
    end else begin
      event_q <= {drop, stall_queue, stall_credit, stall_bank, stall_interlock};
    end
  end

  wire [79:0] count_flat;

  genvar counter;

  generate
    for (counter = 0; counter < 5; counter = counter + 1) begin : g_counter
      reg  [15:0] value;
      wire        counter_clk;

      txe_clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (rst | (event_q[counter] & ~&value)),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
      );

      always @(posedge counter_clk) begin
        if (rst) begin
          value <= 16'd0;
        end else begin
          value <= value + 16'd1;
        end
      end

      // Byte 2k+8 holds the high byte
      assign count_flat[16*counter +: 16] = {value[7:0], value[15:8]};
    end
  endgenerate

  // ===========================================================================
  // Core side: handshakes
  // ===========================================================================

  // The counter copy is answered whatever the core reset does. The hold then
  // never changes while the ring side may be sampling it.
  wire count_answer = ~ring_reset_core & count_request_core & ~count_acknowledge;

  always @(posedge clk) begin
    if (ring_reset_core) begin
      count_acknowledge <= 1'b0;
    end else begin
      count_acknowledge <= count_request_core;
    end
  end

  wire count_hold_clk;

  txe_clock_gate u_count_hold_gate (
    .clk         (clk),
    .enable      (count_answer),
    .test_enable (test_enable),
    .gated_clk   (count_hold_clk)
  );

  always @(posedge count_hold_clk) begin
    count_hold <= count_flat;
  end

  // Mapping request
  // A request still open from before a core reset is completed without a
  // copy and then raised afresh. The copy always answers a request made after
  // the reset ended, and a core reset leaves the request register alone.
  reg map_pending;
  reg map_fresh;

  wire map_raise = ~ring_reset_core & ~rst & map_pending & ~map_request & ~map_acknowledge_core;
  wire map_copy  = ~ring_reset_core & ~rst & map_pending & map_fresh & map_request & map_acknowledge_core;

  always @(posedge clk) begin
    if (ring_reset_core) begin
      map_request <= 1'b0;
    end else if (map_request) begin
      map_request <= ~map_acknowledge_core;
    end else begin
      map_request <= map_raise;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      map_pending <= 1'b1;
      map_fresh   <= 1'b0;
      map_load    <= 1'b0;
    end else begin
      if (map_copy) begin
        map_pending <= 1'b0;
      end
      if (map_raise) begin
        map_fresh <= 1'b1;
      end
      map_load <= map_copy;
    end
  end

  // Mapping in use
  wire map_clk;

  txe_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (rst | map_copy),
    .test_enable (test_enable),
    .gated_clk   (map_clk)
  );

  always @(posedge map_clk) begin
    if (rst) begin
      map_enable      <= 4'd0;
      map_channel     <= 20'd0;
      tx_channel      <= 10'd0;
      tx_credit_start <= 6'd0;
    end else begin
      map_enable      <= map_hold[3:0];
      map_channel     <= map_hold[23:4];
      tx_channel      <= map_hold[33:24];
      tx_credit_start <= map_hold[39:34];
    end
  end

endmodule
