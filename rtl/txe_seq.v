// =============================================================================
// txe_seq.v : issue decision, bank reservation and stall causes
// =============================================================================

module txe_seq (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  // Instruction head
  input  wire         head_valid,
  input  wire         head_setdesc,
  input  wire         head_macs,
  input  wire         head_macv,
  input  wire         head_drain,
  input  wire         head_load,
  input  wire         head_store,
  input  wire [2:0]   head_da,
  input  wire [2:0]   head_db,
  input  wire [2:0]   head_dd,
  input  wire         ins_accept,
  input  wire         ins_empty,
  output wire         head_pop,

  // Descriptors of the next instruction
  input  wire [15:0]  first_length,
  input  wire [1:0]   b_queue,
  input  wire [2:0]   d_target,
  output wire [2:0]   first_index,
  output wire [2:0]   b_index,
  output wire [2:0]   d_index,
  output wire         desc_write,

  // Address generators
  input  wire [8:0]   a_row,
  input  wire         a_last,
  input  wire [8:0]   b_row,
  input  wire [8:0]   d_row,
  input  wire         d_last,
  output wire         load_a,
  output wire         load_b,
  output wire         load_d,
  output wire         advance_a,
  output wire         advance_b,
  output wire         advance_d,
  output wire [15:0]  next_count,

  // Input queues
  input  wire [3:0]   rx_not_empty,
  input  wire [127:0] rx_head_data,
  output wire         rx_pop,
  output wire [1:0]   rx_pop_queue,

  // Bank reads
  output wire [1:0]   bank_read,
  output wire [7:0]   bank0_row,
  output wire [7:0]   bank1_row,

  // Row buffer and bank writes
  input  wire         token_free,
  input  wire [1:0]   write_commit,
  output wire         token_take,

  // Issue register
  output reg          issue_op_valid,
  output reg          issue_op_kind,
  output reg  [2:0]   issue_op_entry,
  output reg          issue_load_a,
  output reg          issue_a_bank,
  output reg          issue_load_b,
  output reg          issue_b_scalar,
  output reg          issue_b_bank,
  output reg          issue_store,
  output reg          issue_drain,
  output reg          issue_to_queue,
  output reg          issue_out_queue,
  output reg          issue_load_word,
  output reg          issue_load_last,
  output reg  [8:0]   issue_write_row,
  output reg  [31:0]  issue_word,

  // Status
  input  wire         tx_empty,
  output reg          stall_interlock,
  output reg          stall_bank,
  output reg          stall_credit,
  output reg          stall_queue,
  output reg          ins_idle
);

  // ===========================================================================
  // State
  // ===========================================================================

  // Next instruction, decoded, with the indices of its descriptors
  reg         next_valid;
  reg         next_macs;
  reg         next_macv;
  reg         next_drain;
  reg         next_load;
  reg         next_store;
  reg  [7:0]  next_mask;
  reg  [2:0]  next_first;
  reg  [2:0]  next_db;
  reg  [2:0]  next_dd;

  // Current instruction
  reg         current_valid;
  reg         current_macs;
  reg         current_macv;
  reg         current_drain;
  reg         current_load;
  reg         current_store;
  reg  [7:0]  current_mask;
  reg  [1:0]  current_queue;
  reg  [3:0]  current_queue_select;
  reg         current_out_queue;
  reg         current_to_queue;

  // Step state
  reg         second_read;
  reg  [3:0]  word_index;
  reg  [2:0]  entry;
  reg  [1:0]  mac_gap;
  reg  [3:0]  pending_count0;
  reg  [3:0]  pending_count1;
  reg  [1:0]  write_pending;
  reg  [3:0]  busy;

  // ===========================================================================
  // Ready decision
  // ===========================================================================

  // Every term is a register or a short select of registers, so the step
  // signal is a few gates deep before it fans out. The current queue is kept
  // once more, one-hot, for the queue term alone.
  wire a_bank;
  wire b_bank;
  wire d_bank;
  wire same_bank;
  wire queue_ready;
  wire a_clear;
  wire both_clear;
  wire interlock_clear;
  wire word_first;
  wire word_last;
  wire step;

  assign a_bank          = a_row[8];
  assign b_bank          = b_row[8];
  assign d_bank          = d_row[8];
  assign same_bank       = (a_bank == b_bank);
  assign queue_ready     = |(rx_not_empty & current_queue_select);
  assign a_clear         = ~write_pending[a_bank];
  assign both_clear      = ~write_pending[0] & ~write_pending[1];
  assign interlock_clear = (mac_gap == 2'd0);
  assign word_first      = (word_index == 4'd0);
  assign word_last       = (word_index == 4'd15);

  assign step = (current_macs & queue_ready & a_clear)
              | (current_macv & (same_bank ? a_clear : both_clear))
              | (current_drain & interlock_clear & (~current_to_queue | token_free))
              | (current_load & queue_ready & (~word_first | token_free))
              | (current_store & token_free & a_clear);

  // ===========================================================================
  // Step outputs
  // ===========================================================================

  // A MACV with both rows in one bank reads A in a first step and B in a
  // second, and the tiles see one operation after the second.
  wire first_read;
  wire fetch_a;
  wire fetch_b;
  wire mac_issue;
  wire tile_op;
  wire write_issue;
  wire current_done;

  assign first_read  = current_macv & same_bank & ~second_read;
  assign fetch_a     = step & (current_macs | current_store | (current_macv & ~(same_bank & second_read)));
  assign fetch_b     = step & current_macv & (~same_bank | second_read);
  assign mac_issue   = step & (current_macs | (current_macv & ~first_read));
  assign tile_op     = mac_issue | (step & current_drain);
  assign write_issue = step & ((current_drain & ~current_to_queue) | (current_load & word_first));

  assign advance_a = step & (current_macs | current_store | (current_macv & ~first_read));
  assign advance_b = step & current_macv & ~first_read;
  assign advance_d = step & (current_drain | (current_load & word_last));

  // last_step is known from registers, so the end of an instruction is one
  // gate behind step.
  wire last_step;

  assign last_step    = ((current_macs | current_store | (current_macv & ~first_read)) & a_last)
                      | ((current_drain | (current_load & word_last)) & d_last);
  assign current_done = step & last_step;

  assign rx_pop       = step & (current_macs | current_load);
  assign rx_pop_queue = current_queue;
  assign token_take   = step & (current_store | (current_drain & current_to_queue) | (current_load & word_first));

  // ===========================================================================
  // Bank read requests
  // ===========================================================================

  wire bank0_b;
  wire bank1_b;

  assign bank0_b = current_macv & (same_bank ? second_read : ~b_bank);
  assign bank1_b = current_macv & (same_bank ? second_read : b_bank);

  assign bank_read[0] = (fetch_a & ~a_bank) | (fetch_b & ~b_bank);
  assign bank_read[1] = (fetch_a & a_bank) | (fetch_b & b_bank);
  assign bank0_row    = bank0_b ? b_row[7:0] : a_row[7:0];
  assign bank1_row    = bank1_b ? b_row[7:0] : a_row[7:0];

  // ===========================================================================
  // Instruction head
  // ===========================================================================

  wire       head_a_rows;
  wire       head_op;
  wire [7:0] head_mask;
  wire       setdesc_blocked;
  wire       next_take;
  wire       next_fill;

  assign head_a_rows = head_macs | head_macv | head_store;
  assign head_op     = head_a_rows | head_drain | head_load;

  assign head_mask = ({8{head_a_rows}} & (8'd1 << head_da))
                   | ({8{head_macs | head_macv | head_load}} & (8'd1 << head_db))
                   | ({8{head_drain | head_load | head_store}} & (8'd1 << head_dd));

  // A SETDESC waits while the current or the next instruction names its
  // index. The next instruction reads its descriptors only when it becomes
  // current, so it must not see a later SETDESC.
  assign setdesc_blocked = (current_valid & current_mask[head_da]) | (next_valid & next_mask[head_da]);

  assign next_take  = next_valid & (~current_valid | current_done);
  assign next_fill  = head_valid & head_op & (~next_valid | next_take);
  assign desc_write = head_valid & head_setdesc & ~setdesc_blocked;
  assign head_pop   = next_fill | desc_write | (head_valid & ~head_setdesc & ~head_op);

  // ===========================================================================
  // Next instruction
  // ===========================================================================

  wire next_clk;

  txe_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_fill),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  // The first stream is A for MACS, MACV and STORE, and D for DRAIN and
  // LOAD, so the A and D generators share one read port.
  always @(posedge next_clk) begin
    next_macs  <= head_macs;
    next_macv  <= head_macv;
    next_drain <= head_drain;
    next_load  <= head_load;
    next_store <= head_store;
    next_mask  <= head_mask;
    next_first <= head_a_rows ? head_da : head_dd;
    next_db    <= head_db;
    next_dd    <= head_dd;
  end

  always @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_fill | (next_valid & ~next_take);
    end
  end

  // An instruction of length 0 becomes an empty current slot
  wire next_empty;

  assign first_index = next_first;
  assign b_index     = next_db;
  assign d_index     = next_dd;
  assign next_count  = next_drain ? 16'd8 : first_length;
  assign next_empty  = ~next_drain & (first_length == 16'd0);

  assign load_a = next_take & (next_macs | next_macv | next_store);
  assign load_b = next_take & next_macv;
  assign load_d = next_take & (next_drain | next_load);

  // ===========================================================================
  // Current instruction
  // ===========================================================================

  wire current_clk;

  txe_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (next_take),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always @(posedge current_clk) begin
    current_mask         <= next_mask;
    current_queue        <= b_queue;
    current_queue_select <= 4'd1 << b_queue;
    current_out_queue    <= d_target[0];
    current_to_queue     <= (d_target[2:1] == 2'b01);
  end

  always @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_macs  <= 1'b0;
      current_macv  <= 1'b0;
      current_drain <= 1'b0;
      current_load  <= 1'b0;
      current_store <= 1'b0;
    end else if (next_take) begin
      current_valid <= next_drain | ~next_empty;
      current_macs  <= next_macs & ~next_empty;
      current_macv  <= next_macv & ~next_empty;
      current_drain <= next_drain;
      current_load  <= next_load & ~next_empty;
      current_store <= next_store & ~next_empty;
    end else if (current_done) begin
      current_valid <= 1'b0;
      current_macs  <= 1'b0;
      current_macv  <= 1'b0;
      current_drain <= 1'b0;
      current_load  <= 1'b0;
      current_store <= 1'b0;
    end
  end

  // ===========================================================================
  // Step counters
  // ===========================================================================

  // The entry counter p runs on across instructions and is cleared when a
  // DRAIN starts, so the DRAIN reads entries 0 to 7 and leaves p at zero.
  always @(posedge clk) begin
    if (rst) begin
      second_read <= 1'b0;
      word_index  <= 4'd0;
      entry       <= 3'd0;
      mac_gap     <= 2'd0;
    end else begin
      if (step & current_macv) begin
        second_read <= first_read;
      end
      if (step & current_load) begin
        word_index <= word_index + 4'd1;
      end
      if (next_take & next_drain) begin
        entry <= 3'd0;
      end else if (tile_op) begin
        entry <= entry + 3'd1;
      end
      if (mac_issue) begin
        mac_gap <= 2'd2;
      end else if (mac_gap != 2'd0) begin
        mac_gap <= mac_gap - 2'd1;
      end
    end
  end

  // ===========================================================================
  // Pending bank writes
  // ===========================================================================

  // A write counts from its issue until it enters the bank's write
  // registers, and the SRAM takes it at the next edge. A read that sees no
  // pending write therefore reaches the SRAM at least one cycle later.
  wire [3:0] pending_next0;
  wire [3:0] pending_next1;

  assign pending_next0 = pending_count0 + {3'd0, write_issue & ~d_bank} - {3'd0, write_commit[0]};
  assign pending_next1 = pending_count1 + {3'd0, write_issue & d_bank} - {3'd0, write_commit[1]};

  always @(posedge clk) begin
    if (rst) begin
      pending_count0 <= 4'd0;
      pending_count1 <= 4'd0;
      write_pending  <= 2'b00;
    end else begin
      pending_count0 <= pending_next0;
      pending_count1 <= pending_next1;
      write_pending  <= {pending_next1 != 4'd0, pending_next0 != 4'd0};
    end
  end

  // ===========================================================================
  // Issue register
  // ===========================================================================

  always @(posedge clk) begin
    if (rst) begin
      issue_op_valid  <= 1'b0;
      issue_load_a    <= 1'b0;
      issue_load_b    <= 1'b0;
      issue_store     <= 1'b0;
      issue_drain     <= 1'b0;
      issue_load_word <= 1'b0;
      issue_load_last <= 1'b0;
    end else begin
      issue_op_valid  <= tile_op;
      issue_load_a    <= fetch_a & ~current_store;
      issue_load_b    <= mac_issue;
      issue_store     <= step & current_store;
      issue_drain     <= step & current_drain;
      issue_load_word <= step & current_load;
      issue_load_last <= advance_d & current_load;
    end
  end

  always @(posedge clk) begin
    issue_op_kind   <= current_drain;
    issue_op_entry  <= entry;
    issue_a_bank    <= a_bank;
    issue_b_scalar  <= current_macs;
    issue_b_bank    <= b_bank;
    issue_to_queue  <= current_to_queue;
    issue_out_queue <= current_out_queue;
    issue_write_row <= d_row;
  end

  // The popped word is the MACS scalar or a LOAD word
  wire word_clk;

  txe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rx_pop),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    issue_word <= rx_head_data[32*current_queue +: 32];
  end

  // ===========================================================================
  // Stall causes
  // ===========================================================================

  // One cause a cycle, in the order interlock, bank, output credit, queue.
  // The second step of a split MACV counts as a bank stall.
  wire second_step;
  wire wait_interlock;
  wire wait_bank;
  wire wait_token;
  wire stalled;

  assign second_step    = current_macv & same_bank & second_read;
  assign wait_interlock = current_drain & ~interlock_clear;
  assign wait_bank      = ((current_macs | current_store) & ~a_clear)
                        | (current_macv & (same_bank ? (~a_clear | second_read) : ~both_clear));
  assign wait_token     = ~token_free & (current_store | (current_drain & current_to_queue) | (current_load & word_first));
  assign stalled        = current_valid & (~step | second_step);

  always @(posedge clk) begin
    if (rst) begin
      stall_interlock <= 1'b0;
      stall_bank      <= 1'b0;
      stall_credit    <= 1'b0;
      stall_queue     <= 1'b0;
    end else begin
      stall_interlock <= stalled & wait_interlock;
      stall_bank      <= stalled & ~wait_interlock & wait_bank;
      stall_credit    <= stalled & ~wait_interlock & ~wait_bank & wait_token;
      stall_queue     <= stalled & ~wait_interlock & ~wait_bank & ~wait_token;
    end
  end

  // ===========================================================================
  // Idle
  // ===========================================================================

  // busy covers a tile operation up to its accumulator write, 8 edges after
  // issue. A drained row's SRAM write comes one edge after its pending count
  // clears, and ins_idle is registered, so it rises after that write.
  always @(posedge clk) begin
    if (rst) begin
      busy     <= 4'd0;
      ins_idle <= 1'b0;
    end else begin
      if (tile_op) begin
        busy <= 4'd8;
      end else if (busy != 4'd0) begin
        busy <= busy - 4'd1;
      end
      ins_idle <= ~ins_accept & ins_empty & ~next_valid & ~current_valid & (busy == 4'd0)
                  & (write_pending == 2'b00) & token_free & tx_empty;
    end
  end

endmodule
