# Mutants of the clamp in the patched txe_txq.v, one a line: name, then the
# text that it replaces and the text that it puts in, separated by " => ".
# Every mutant must fail the excess_credit run, the queue tests or the
# workload. The map_load term of accepted is left out: the counter loads its
# start value in that cycle whatever accepted is, so dropping the term
# changes no register. It is there for the ready term's sake.
clamp_removed      (credit != {1'b0, start}) => 1'b1
clamp_inverted     (credit != {1'b0, start}) => (credit == {1'b0, start})
clamp_top_bit      (credit != {1'b0, start}) => (credit != {1'b1, start})
accepted_stuck_0   wire accepted = returned[queue] => wire accepted = 1'b0
ready_map_load     (returned[queue] & ~map_load & (start != 3'd0)) => (returned[queue] & (start != 3'd0))
ready_start_zero   (returned[queue] & ~map_load & (start != 3'd0)) => (returned[queue] & ~map_load)
ready_start_equal  (start != 3'd0) => (start == 3'd0)
ready_term_stuck_0 (returned[queue] & ~map_load & (start != 3'd0)) => 1'b0
released_update    credit + {3'd0, accepted} => credit + {3'd0, returned[queue]}
