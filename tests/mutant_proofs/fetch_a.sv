  // ===========================================================================
  // fetch_a.sv : bank 1 read data taken only after a true read
  // ===========================================================================

  // Reads of bank 1 that feed the tiles' operand registers or the row buffer,
  // in the issue register and in the two stages behind it
  wire bank1_issue  = (design__issue_load_a && design__issue_a_bank)
                   || (design__issue_load_b && !design__issue_b_scalar && design__issue_b_bank)
                   || (design__issue_store && design__issue_a_bank);
  wire bank1_second = (design__u_dist_load_a_c2 && design__u_dist_a_bank_c2)
                   || (design__u_dist_load_b_c2 && !design__u_dist_b_scalar_c2 && design__u_dist_b_bank_c2)
                   || (design__u_row_store_c2 && design__u_row_store_bank_c2);
  wire bank1_third  = (design__u_dist_load_a_c3 && design__u_dist_a_bank_c3)
                   || (design__u_dist_load_b_c3 && !design__u_dist_b_scalar_c3 && design__u_dist_b_bank_c3)
                   || (design__u_row_store_c3 && design__u_row_store_bank_c3);

  always @* begin
    assert (!design__u_bank1_enable_q || mutant__u_bank1_enable_q);
    assert (!bank1_issue || (design__u_bank1_enable_q && !design__u_bank1_write_q));
    assert (!bank1_second || (design__u_bank1_read_valid && mutant__u_bank1_read_valid));
    assert (!bank1_third || design__bank1_data == mutant__bank1_data);
  end
