==========================================================
120 Bench weaknesses: reset during a LOAD, turn, saturation
==========================================================

Three weaknesses of the testbench (Testbench, section 7) were taken up on the
frozen RTL, and the interface's rule for the order of the two output queues
was made whole.

Output queue order
==================

Section 9.4 of the interface said both that the queues alternate, queue 0
first after a core reset, and that the order between them is free. The RTL
gives the turn to the queue that did not send the last word, and a word that
one queue sends alone moves the turn too. That is now the rule, in a table,
and section 13 points to it. The turn that a core reset sets (queue 0) can
never be seen at the port, because one STORE or DRAIN row holds the row token
until all 16 of its words are in its queue, which holds four, so only one
queue holds words until the first word leaves. The both_queues test now
checks the rule in both turns, each right after 12 words that one queue sent
alone, and a third pass shows that a STORE to queue 1 behind one to queue 0,
with the ring held in reset so that both wait for the mapping copy, sends its
first word only after queue 0's twelfth.

Stray SRAM write at a core reset
================================

The reset_load test loads every row, then cuts a LOAD of one row with a core
reset at 23 successive cycles, from before its first word to after its row
write, and reads back the cut row alone and then all 512 rows. The cut row
must hold its old value or the whole new row. On the frozen RTL 18 points kept
the old row and 5 took the new one.

The reset reaches every register over an ordinary synchronous path from the
synchronizer, which sign-off times. make reset-paths timed the 1,007 paths
from the synchronizer's output flat over both levels, on sign-off's netlists
and parasitics of release 1.0, each corner in a session of its own::

    RESET func  SS setup endpoint slack   +45.1 ps  rtr_tx_valid
    RESET func  SS setup register slack  +184.3 ps  u_tile0/c5_read_select[0]$_SDFF_PP0_/D
    RESET func  SS hold  register slack   +47.2 ps  u_rxq.g_queue[2].owed[2]$_SDFFE_PP0P_/D
    RESET func  TT hold  register slack   +30.8 ps  u_rxq.g_queue[2].owed[2]$_SDFFE_PP0P_/D
    RESET func  FF hold  register slack   +20.3 ps  u_rxq.g_queue[2].owed[2]$_SDFFE_PP0P_/D

Interlock counter saturation
============================

The interlock_saturation test writes 33,000 pairs of a one-vector MACS and a
DRAIN, each adding exactly 2 interlock stalls, and reads the count at 16,000,
16,400, 0xFFFE, 0xFFFF and again 0xFFFF after 232 more DRAINs. It takes about
365,000 cycles. Added to the twelve sign-off runs, which must take at most
40 s together because the gate-level and mutant checks repeat them, it would
have left 6 to 17 s, so it runs in make bench-long, which make signoff now
runs as an own check. It took 37 s and 33 s.

Faults
======

Each new test was run on a patched copy of the RTL by make mutant-bench. The
patches stand in tests/cases/mutants/.

================================  ======================  ===============================================
Patch                             Test                    Result
================================  ======================  ===============================================
interlock_counter_wraps           interlock_saturation    fails: count 0 after 32,768 DRAINs, 464 after
                                                          33,000
bank_write_held_in_reset          reset_load              fails: the cut row is also written to row
                                                          0x100 at the point where the reset meets the
                                                          SRAM write
turn_kept_on_lone_send            both_queues             fails: queue 0 sent first right after sending
                                                          12 words alone
turn_reset_to_queue_1             every sign-off run      passes, as the rule says it must
================================  ======================  ===============================================

The sign-off bench and coverage (``signoff run signoff/txe_top.toml --only
bench,coverage -j 2``) passed with every line and branch covered, the twelve
runs taking 14.6 s together. make mutant-bench printed MUTANT BENCH PASS in
274 s.

Not run
=======

Gate-level simulation and the mutation check of sign-off were not run with the
new tests here; they run in the release's make signoff (runs/121). A DRAIN cut
at a row write other than the first, fourth and seventh is still followed by a
read-back of the neighbouring rows only. The core asking for the mapping
again and the lock-up latch on scan_out stay as listed.
