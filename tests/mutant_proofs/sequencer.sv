  // ===========================================================================
  // sequencer.sv : pending bank writes and instruction slot invariants
  // ===========================================================================

  // Rows on their way to bank k: drained rows in the issue register and the
  // row delay line, and the LOAD row from its first word to its commit
  function automatic [3:0] in_flight(input bank);
    begin
      in_flight = 4'd0;
      if (design__u_seq_issue_drain && !design__u_seq_issue_to_queue && design__u_seq_issue_write_row[8] == bank)
        in_flight = in_flight + 4'd1;
      if (design__u_row_to_memory_line[0] && design__u_row_row_line_2_[8] == bank) in_flight = in_flight + 4'd1;
      if (design__u_row_to_memory_line[1] && design__u_row_row_line_3_[8] == bank) in_flight = in_flight + 4'd1;
      if (design__u_row_to_memory_line[2] && design__u_row_row_line_4_[8] == bank) in_flight = in_flight + 4'd1;
      if (design__u_row_to_memory_line[3] && design__u_row_row_line_5_[8] == bank) in_flight = in_flight + 4'd1;
      if (design__u_row_to_memory_line[4] && design__u_row_row_line_6_[8] == bank) in_flight = in_flight + 4'd1;
      if (design__u_row_to_memory_line[5] && design__u_row_row_line_7_[8] == bank) in_flight = in_flight + 4'd1;
      if (design__u_row_to_memory_line[6] && design__u_row_row_line_8_[8] == bank) in_flight = in_flight + 4'd1;
      if (design__u_row_to_memory_line[7] && design__u_row_row_line_9_[8] == bank) in_flight = in_flight + 4'd1;
      if (design__u_row_to_memory_line[8] && design__u_row_row_line_10_[8] == bank) in_flight = in_flight + 4'd1;
      if (design__u_seq_current_load && design__u_seq_word_index != 4'd0 && design__d_row[8] == bank)
        in_flight = in_flight + 4'd1;
      if (design__u_seq_issue_load_last && design__u_seq_issue_write_row[8] == bank)
        in_flight = in_flight + 4'd1;
      if (design__u_row_load_commit && design__u_row_load_row[8] == bank)
        in_flight = in_flight + 4'd1;
    end
  endfunction

  // A drained row and a LOAD row never commit in one cycle
  function automatic drains_ahead_of_load;
    integer stage;
    begin
      drains_ahead_of_load = 1'b1;
      for (stage = 0; stage < 9; stage = stage + 1)
        if (design__u_row_to_memory_line[stage] && design__u_seq_current_load && design__u_seq_word_index > stage + 1)
          drains_ahead_of_load = 1'b0;
    end
  endfunction

  function automatic at_most_one(input [5:0] code);
    at_most_one = (code & (code - 6'd1)) == 6'd0;
  endfunction

  // Decoded operations in the queue and the two slots
  wire [5:0] next_kinds    = {1'b0, design__u_seq_next_macs, design__u_seq_next_macv, design__u_seq_next_drain,
                              design__u_seq_next_load, design__u_seq_next_store};
  wire [5:0] current_kinds = {1'b0, design__u_seq_current_macs, design__u_seq_current_macv, design__u_seq_current_drain,
                              design__u_seq_current_load, design__u_seq_current_store};

  always @* begin
    assert (!(design__bank_read[0] && design__bank_write[0]));
    assert (!(design__bank_read[1] && design__bank_write[1]));

    assert (design__u_seq_pending_count0 == in_flight(1'b0));
    assert (design__u_seq_pending_count1 == in_flight(1'b1));
    assert (design__u_seq_write_pending[0] == (design__u_seq_pending_count0 != 4'd0));
    assert (design__u_seq_write_pending[1] == (design__u_seq_pending_count1 != 4'd0));
    assert (drains_ahead_of_load());
    assert (!design__u_seq_issue_load_last || (design__u_row_to_memory_line == 9'd0 && !design__u_seq_issue_drain));
    assert (!design__u_row_load_commit || design__u_row_to_memory_line == 9'd0);

    assert (at_most_one(design__u_ins_skid_op));
    assert (at_most_one(design__u_ins_queue_slot_0__entry_q[45:40]));
    assert (at_most_one(design__u_ins_queue_slot_1__entry_q[45:40]));
    assert (at_most_one(design__u_ins_queue_slot_2__entry_q[45:40]));
    assert (at_most_one(design__u_ins_queue_slot_3__entry_q[45:40]));
    assert (at_most_one(next_kinds));
    assert (at_most_one(current_kinds));
    assert (design__u_seq_word_index == 4'd0 || design__u_seq_current_load);
    assert (current_kinds == 6'd0 || design__u_seq_current_valid);
  end
