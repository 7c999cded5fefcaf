// =============================================================================
// txe_ins.v : instruction skid buffer, queue and decoder
// =============================================================================

module txe_ins (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,

  input  wire        ins_valid,
  input  wire [63:0] ins_data,
  output reg         ins_ready_q,

  input  wire        pop,
  output wire        head_valid,
  output wire        head_setdesc,
  output wire        head_macs,
  output wire        head_macv,
  output wire        head_drain,
  output wire        head_load,
  output wire        head_store,
  output wire [2:0]  head_da,
  output wire [2:0]  head_db,
  output wire [2:0]  head_dd,
  output wire [8:0]  head_base,
  output wire [8:0]  head_stride,
  output wire [15:0] head_length,
  output wire [2:0]  head_target,
  output wire        ins_accept,
  output wire        empty
);

  localparam [3:0] OP_SETDESC = 4'd1;
  localparam [3:0] OP_MACS    = 4'd2;
  localparam [3:0] OP_MACV    = 4'd3;
  localparam [3:0] OP_DRAIN   = 4'd4;
  localparam [3:0] OP_LOAD    = 4'd5;
  localparam [3:0] OP_STORE   = 4'd6;

  // ===========================================================================
  // Skid register and decoder
  // ===========================================================================

  // The data register loads the pins in every cycle in which ins_ready is
  // high. The occupancy rule below guarantees that the skid entry is then
  // empty or moving into the queue at the same edge. The stride's sign bit
  // (bit 47) is not kept, because row addresses wrap modulo 512.
  reg         skid_valid;
  reg  [5:0]  skid_op;
  reg  [39:0] skid_fields;
  wire        skid_clk;
  wire        push;
  wire        accept;

  assign accept = ins_valid & ins_ready_q;

  txe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (ins_ready_q),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // Opcodes 0 and 7 to 15 set no flag and retire as no-operations
  always @(posedge skid_clk) begin
    skid_op     <= {ins_data[63:60] == OP_STORE,
                    ins_data[63:60] == OP_LOAD,
                    ins_data[63:60] == OP_DRAIN,
                    ins_data[63:60] == OP_MACV,
                    ins_data[63:60] == OP_MACS,
                    ins_data[63:60] == OP_SETDESC};
    skid_fields <= {ins_data[59:48], ins_data[46:19]};
  end

  always @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= accept | (skid_valid & ~push);
    end
  end

  // Entry layout: {store, load, drain, macv, macs, setdesc, fields[39:0]}
  wire [45:0] skid_entry;

  assign skid_entry = {skid_op, skid_fields};

  // ===========================================================================
  // Queue
  // ===========================================================================

  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;
  reg  [2:0]   count;
  reg          bypass;
  reg          bypass_fields;
  wire [183:0] entries;
  wire [45:0]  head_entry;
  wire [2:0]   count_kept;
  wire [2:0]   count_popped;

  assign push = skid_valid & (count != 3'd4);

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : queue_slot
      reg  [45:0] entry_q;
      wire        entry_clk;

      txe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == slot)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= skid_entry;
      end

      assign entries[46*slot +: 46] = entry_q;
    end
  endgenerate

  // The pop comes late in the cycle, so both outcomes are prepared and the
  // pop only selects. bypass and bypass_fields are copies of (count == 0)
  // that split the head select, so the opcode and indices see a light load.
  assign count_kept   = count + {2'b00, push};
  assign count_popped = count_kept - 3'd1;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      bypass        <= 1'b1;
      bypass_fields <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= pop ? count_popped : count_kept;
      bypass        <= pop ? (count_popped == 3'd0) : (count_kept == 3'd0);
      bypass_fields <= pop ? (count_popped == 3'd0) : (count_kept == 3'd0);
    end
  end

  // ===========================================================================
  // Ready
  // ===========================================================================

  // ins_ready stands in for a transfer in the current cycle, so the skid
  // entry and the queue together never hold more than five instructions.
  wire [2:0] occupancy;

  assign occupancy = count + {2'b00, skid_valid};

  always @(posedge clk) begin
    if (rst) begin
      ins_ready_q <= 1'b0;
    end else begin
      ins_ready_q <= pop | ((occupancy + {2'b00, ins_ready_q}) <= 3'd4);
    end
  end

  // ===========================================================================
  // Head
  // ===========================================================================

  // An empty queue is bypassed, so an instruction can be decoded in the cycle
  // after it is accepted. It is still written into the queue, and a pop in the
  // same cycle moves the read pointer past it.
  assign head_entry   = {bypass ? skid_entry[45:37] : entries[46*read_pointer + 37 +: 9],
                         bypass_fields ? skid_entry[36:0] : entries[46*read_pointer +: 37]};
  assign head_valid   = ~bypass | skid_valid;
  assign head_setdesc = head_entry[40];
  assign head_macs    = head_entry[41];
  assign head_macv    = head_entry[42];
  assign head_drain   = head_entry[43];
  assign head_load    = head_entry[44];
  assign head_store   = head_entry[45];
  assign head_da      = head_entry[39:37];
  assign head_db      = head_entry[36:34];
  assign head_dd      = head_entry[33:31];
  assign head_base    = head_entry[36:28];
  assign head_stride  = head_entry[27:19];
  assign head_length  = head_entry[18:3];
  assign head_target  = head_entry[2:0];
  assign empty        = bypass & ~skid_valid;
  assign ins_accept   = accept;

endmodule
