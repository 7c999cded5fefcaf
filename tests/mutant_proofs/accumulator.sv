  // ===========================================================================
  // accumulator.sv : entry 5 of lane 2 written half a cycle early
  // ===========================================================================

  // Operation sampled at the last three rising edges
  reg [3:0] sampled [0:2];

  initial begin
    sampled[0] = 4'd0;
    sampled[1] = 4'd0;
    sampled[2] = 4'd0;
  end

  always @(posedge toggle_clock) begin
    sampled[0] <= {in__op_valid, in__op_entry};
    sampled[1] <= sampled[0];
    sampled[2] <= sampled[1];
  end

  // The top never samples two operations on one entry two edges apart. The
  // copy with the inverted gate clock then differs only between the falling
  // edge at which it writes the entry and the rising edge at which the RTL
  // writes the same value.
  always @* begin
    assume (!(sampled[0][3] && sampled[2][3] && sampled[0][2:0] == sampled[2][2:0]));
    assert (design__g_lane_2__u_acc_g_entry_5__value == mutant__g_lane_2__u_acc_g_entry_5__value
            || (!toggle_clock && mutant__g_lane_2__u_acc_g_entry_5__u_clock_gate_u_icg_enable_latched
                && mutant__g_lane_2__u_acc_g_entry_5__value == design__g_lane_2__acc_write_data));
  end
