  // ===========================================================================
  // spacing.sv : operations on one entry never two edges apart
  // ===========================================================================

  wire [7:0] op_valid = {design__u_tile7_op_valid, design__u_tile6_op_valid, design__u_tile5_op_valid,
                         design__u_tile4_op_valid, design__u_tile3_op_valid, design__u_tile2_op_valid,
                         design__u_tile1_op_valid, design__u_tile0_op_valid};
  wire [23:0] op_entry = {design__u_tile7_op_entry, design__u_tile6_op_entry, design__u_tile5_op_entry,
                          design__u_tile4_op_entry, design__u_tile3_op_entry, design__u_tile2_op_entry,
                          design__u_tile1_op_entry, design__u_tile0_op_entry};

  // Operations that the tiles sampled at their last three rising edges
  reg [7:0]  valid_sampled [0:2];
  reg [23:0] entry_sampled [0:2];

  initial begin
    valid_sampled[0] = 8'd0;
    valid_sampled[1] = 8'd0;
    valid_sampled[2] = 8'd0;
  end

  always @(posedge clk) begin
    valid_sampled[0] <= op_valid;
    valid_sampled[1] <= valid_sampled[0];
    valid_sampled[2] <= valid_sampled[1];
    entry_sampled[0] <= op_entry;
    entry_sampled[1] <= entry_sampled[0];
    entry_sampled[2] <= entry_sampled[1];
  end

  integer tile;

  always @* begin
    for (tile = 0; tile < 8; tile = tile + 1)
      assert (!(valid_sampled[0][tile] && valid_sampled[2][tile]
                && entry_sampled[0][3*tile +: 3] == entry_sampled[2][3*tile +: 3]));
  end

  // A DRAIN in the current slot has drained exactly p rows
  always @* begin
    assert (design__d_last == (design__u_agen_d_counter_count_q == 16'd1));
    assert (design__a_last == (design__u_agen_a_counter_count_q == 16'd1));
    assert (!design__u_seq_current_drain || design__u_agen_d_counter_count_q == 16'd8 - {13'd0, design__u_seq_entry});
  end
