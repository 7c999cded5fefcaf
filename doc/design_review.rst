..
   ============================================================================
   design_review.rst  Sparrow-TXE design review findings
   ============================================================================

##########################
Sparrow-TXE Design Review
##########################

==========
1 Findings
==========

The plan of Sparrow-TXE was reviewed before any design work on it, by reviewers
who had no part in it and who were given only the requirements and the plan.
They worked concrete cases through it step by step for ordinary operation, for
limits, errors and mode changes, and for the budgets. They checked area and pin
counts against the floorplan, timing budgets across boundaries and corners, and
the clock and power plans, recomputed the budgets, and reported only the faults
that they could show, each with its failing case. The plan was corrected before
design work began, and the Sparrow-TXE Design Specification and the Sparrow-TXE
Interface Specification describe the corrected design. Later work that changes
the architecture is reviewed in the same way.

The findings are listed in the following table, serious ones first. A section
cited as Design or Interface is one of the Sparrow-TXE Design Specification or
the Sparrow-TXE Interface Specification. The fixes are given as they were built,
so those of findings 1, 4, 6, 9, 14 and 15 follow the RTL and the measured
floorplan rather than the first plan. A bench run is named by its test name in
the testbench and was run on the RTL, and a run of the layout or of sign-off is
named by its record in runs/. A finding is passed only when the test or run that
covers it has passed, and stays open otherwise, with the figure measured so far.
The last two rows are suspicions that the reviewers could not show.

===  =========  ====================================  ==================================  ================================  ==================================
No.  Severity   Failing case                          Fix                                 Covered by                        Status
===  =========  ====================================  ==================================  ================================  ==================================
1    serious    A DRAIN to bank 1 rows R to R+7       Each bank counts its writes         ``banks``, DRAIN to memory then   passed (bench run ``banks``)
                issues in cycles d to d+7 and row R   pending from issue until they       MACV and STORE of the same rows,
                lands near d+11, so a STORE or MACV   enter its write registers, and a    LOAD then a read of its last
                of row R issued at d+8 reads the old  read of the bank waits while one    row, bit-exact
                row. The last row of a LOAD has the   is pending. This costs about 20
                same window.                          cycles a drain and keeps the
                                                      workload near 0.98 (Design 2.2,
                                                      9.3).
2    serious    A DRAIN to an output queue puts 8     A row token is a term of the ready  ``queues``, DRAIN to an output    passed (bench run ``queues``)
                rows (128 words) into the one-row     decision, taken at issue and        queue and STORE with output
                buffer in 8 cycles while the          returned when the row is written    credits withheld, every word
                serializer sends one word a cycle,    or its last word queued (Interface  once and in order
                so 112 words are overwritten. STORE   8.2).
                overruns the same way.
3    serious    With the entry count restarting at 0  p runs on across instructions and   ``backtoback``, lengths 1, 2, 9   passed (bench runs ``backtoback``,
                in every instruction, back-to-back    only DRAIN and reset zero it, so    and 33 back to back, issue rate   1.000 vectors a cycle at every
                MAC instructions of length 1 run at   dependent updates stay 8 issues     and results, and ``workload``     length, and ``workload``, 0.980)
                0.33 vectors a cycle and of length    apart (Interface 6.2).              with mixed lengths
                33 at 0.943, below 0.95 with
                operands present.
4    serious    A SETDESC of descriptor 0 followed    A SETDESC waits while the current   ``backtoback`` and ``ops``,       passed (bench runs ``backtoback``
                at once by a MACS that names it. The  or the next instruction names its   SETDESC followed at once by its   and ``ops``)
                MACS reads the descriptor before the  index, and an instruction reads     use, and SETDESC of a descriptor
                write and streams the old rows        its descriptors only when it        in use
                without an error.                     becomes current, after every
                                                      earlier SETDESC is written, so no
                                                      forwarding is needed (Interface
                                                      8.2).
5    serious    The router holds four credits on      The core reset is shared with the   ``reset_core``, core reset alone  passed (bench run ``reset_core``)
                channel 3. A ring update maps         router's port logic, credits are    and ring update in mid-traffic,
                another queue, the element grants     granted and the mapping copied      with the router model asserting
                four more on every mapped queue, and  only when a core reset ends, and    at most four credits a channel
                eight words meet four entries, so     no queue has more than four         and no drop
                four are dropped. A core reset alone  credits out (Interface 9.3, 11.5).
                does the same.
6    serious    A ring reset alone returns the        Both crossings are request and      ``reset_ring`` and                passed. Bench runs ``reset_ring``
                update toggle to 0 and the core       acknowledge handshakes. A reset of  ``reset_core``, each domain       and ``reset_core`` pass, and
                copies the defaults. A core reset     either domain clears the ring's     reset alone during a handshake    sign-off crossings passes, 8 of 8
                alone leaves the toggle's             half of both, and a ring reset      with the mapping and counters     items on the routed top
                synchronizer disagreeing with the     also the core's, each through a     read back, and the sign-off       (runs/110).
                ring and gives a second update. A     synchronizer where it crosses       crossing check
                reload outside the synchronizer can   (Interface 11.5).
                tear a channel number.
7    serious    The kit's model of fakeram_256x128    The project's own pin-compatible    ``banks``, a row overwritten by   passed (bench run ``banks``)
                ORs a write into the old row, so a    model replaces the row and is       a value with fewer ones and read
                second DRAIN to the same rows reads   named as the macro's model (Design  back by STORE
                back old OR new and no bit-exact      3).
                check passes.
8    serious    rst_n falls 300 ps into a cycle.      ins_ready, rtr_rx_credit and        ``reset_core``, rst_n falling     passed (bench run ``reset_core``).
                ins_ready, a synchronously reset      rtr_tx_valid are gated after their  mid-cycle with ins_valid high     The routed delay of the gating
                register, stays 1 until the edge, so  registers by the synchronized       and credits due, no transfer at   path is not yet reported (Design
                the scalar core hands over an         reset, whose assertion is           that edge                         8.8).
                instruction that the edge clears,     asynchronous (Interface 12.1,
                and a credit leaves for an entry      Design 8.8).
                that the reset empties.
9    serious    Rows in the 10-um pin channels and    The floorplan script places taps    ``signoff run --early`` on the    passed. Sign-off placement on the
                the 6-um gaps are too short for the   in every row segment, at most 50    placed top (tap rule)             routed top finds every cell within
                stock tap command, so cells placed    um apart, and the empty gaps                                          22.5 um of a tap, limit 30 um
                there lie more than 30 um from a tap  between tile columns are hard                                         (runs/110).
                and the tap rule fails at the first   placement blockages (Design 4.6).
                placement.
10   serious    The budgets left out skew,            The budgets are restated net of     placed timing at SS of both       passed (tile +56.0 ps in runs/001,
                clock-path OCV, setup and the 30-ps   these terms (Design 8).             levels on the trial netlist,      top -21.2 ps in runs/101, within
                port register window. A                                                   within 5% of the period           the 53 ps allowed). The router
                register-to-register path has about                                                                         receive path takes 334.8 ps
                850 ps for logic, not 960, and a                                                                            against its 285 ps (Design 8.2).
                router port path about 285 ps, not
                326.
11   minor      Reset does not clear the              Each tile keeps a zero mark per     signoff gatesim from random and   passed (gate-level simulation of
                accumulators, so a MAC right after    entry, set by reset and by DRAIN    all-ones starts, and              the tile, runs/007, and bench run
                reset adds onto unknown values and    (Design 2.3).                       ``reset_core`` with a MAC right   ``reset_core``)
                gate-level runs from random starts                                        after reset
                fail.
12   minor      With 4 ns of outside delay on each    The constraints used 5 ns on the    signoff sdc check in both modes,  passed (sdc check in both modes,
                side, two abutted elements may each   ring and scan pins, so an abutted   and the project's pin-offset      runs/003, and identical offsets in
                take 6 ns of a 10-ns ring or scan     pair fit one cycle. Lock-up         script                            the floorplan check, runs/102)
                cycle, 12 ns in all.                  latches replaced this, with 4 ns
                                                      out and 6 ns in (section 3, case
                                                      6, Design 8.7).
13   minor      A MACV whose rows step from 0x0FF to  Two reads of one bank take two      ``banks``, MACV with both         passed (bench run ``banks``)
                0x100 puts both reads on bank 1, and  issue cycles, row A first, and the  operands in one bank
                no rule covered two reads of one      second counts as a bank stall
                bank.                                 (Interface 8.2).
14   minor      With the ready decision in the        The sequencer sits beside the       placed timing at SS of the top    passed (decision to the queues
                spine, occupancy and credit come      input queues, in the east edge                                        +89.6 ps over 132 um, runs/101)
                from the north strip and the pops go  strip of the measured floorplan,
                back there, a round trip of 184 to    with the receive pins over it
                320 um in one cycle.                  (Design 4.3, 8.5).
15   minor      SRAM hold at FF needs 55 ps with      The SRAM clock pins are clocked     signoff hold at FF on the SRAM    passed. Sign-off hold at FF is
                derate plus 8 ps of uncertainty,      ahead of the registers that drive   pins, with the count of hold      +3.2 ps, worst on an SRAM write
                against about 30 ps of clock to       them, 14 to 30 ps at FF as built,   cells recorded                    data pin, after the ECO stage
                output from a register beside the     and hold repair covers the rest                                       (runs/110).
                pins, so about 1,100 pins fail.       (Design 5.2, 8.4).
16   minor      The locked cell count was a ceiling   The locked cells are twice the      signoff size check at the first   passed. Sign-off size passes at
                at the planned size, which a LANES    planned counts, and the planned     synthesis                         both levels: tile (runs/010), top
                chosen for the nearest count would    counts stay estimates (Design 10).                                    15,405 logic cells against 54,000
                break.                                                                                                      (runs/110).
17   minor      Dropped words were counted, but no    Ring bytes 16 and 17 hold the       ``queues``, a word on an          passed (bench run ``queues``)
                ring register held the count.         count of dropped words (Interface   unmapped channel, count read
                                                      11.2).                              over the ring
18   not shown  Back-to-back MACV may need a second   None until it is shown.             placed timing at SS of the trial  passed (no address generator path
                pair of row registers in both read                                        netlist                           among the top's failing ends in
                generators.                                                                                                 runs/101, and MACV of length 1
                                                                                                                            back to back at one vector a cycle
                                                                                                                            in bench run ``backtoback``)
19   not shown  Clock insertion at SS to the          None until it is shown.             clock run, insertion delay and    passed. Flat over every register,
                farthest tile registers may come                                          skew measured flat                SRAM clock pin and tile register:
                near 595 ps.                                                                                                326.4 ps insertion and 86.0 ps
                                                                                                                            skew at SS (runs/110).
===  =========  ====================================  ==================================  ================================  ==================================

==================================================
2 Review of the changes after the first layout
==================================================

The changes made after the first layout of the top were reviewed in the same
way. The reviewers had no part in the changes and worked from the specification
alone, the Sparrow-TXE Design Specification and the Sparrow-TXE Interface
Specification as they stood with the changes. The changes were the pin and strip
floorplan, the two instruction slots with the SETDESC wait, the pending-write
count and the row token, the handshakes of the two clock domains under reset,
and the output credit counters. The reviewers reported two serious and two
minor faults and one case that the documents did not settle, which are listed
in the following table with the same columns as the table in section 1.

===  =========  ====================================  ==================================  ================================  ==================================
No.  Severity   Failing case                          Fix                                 Covered by                        Status
===  =========  ====================================  ==================================  ================================  ==================================
1    serious    A ring_rst_n pulse of 5 ns between    None needed. The fault does not     ``reset_ring``, pulses 2 to 9 ns  passed (bench run ``reset_ring``,
                two ring_clk edges, just after the    occur in the implementation,        wide between two ring_clk edges,  13 points kept the old mapping and
                ring side acknowledges the mapping    because the core sees the ring      falling at 20 points 75 ps apart  7 took the defaults, none mixed;
                request. If the core released its     reset through a synchronizer of     after the acknowledging edge,     sign-off crossings passes,
                half straight from ring_rst_n, it     the ring's own synchronized reset,  with the mapping checked by its   runs/110).
                could take that acknowledge at the    so it releases its half only after  credits, by where words land and
                ring_clk edge that resets the hold    the ring side's acknowledge has     by the credit starts
                register, load a mix of old and       been cleared at two ring_clk
                default channel bits (7 and 0 give    edges, and the mapping hold has no
                5), and grant four credits on a       reset. The Interface Specification
                channel that no queue uses.           was made precise: how each reset
                                                      is seen, what each half clears and
                                                      when, and that neither reset has a
                                                      minimum low time in clock cycles
                                                      (Interface 11.5, 12.1).
2    serious    The receive path from rtr_rx_*        The receive registers captured on   placed and routed timing of the   passed. Sign-off reads +14.7 ps of
                through the channel compare and the   an early clock leaf against a       top at SS, with slack of at       setup on this path (runs/109,
                push misses its 285 ps. Driving the   budget counted from the mean        least 0 on every endpoint         runs/110).
                slot clock-gate enables from          arrival. The ECO stage puts them    reached from rtr_rx_*
                registers removes only the            on clock leaves of their own, 25
                clock-gate endpoints, and the         ps after the mean, inside the port
                pointer, count and drop registers of  register window (Design 8.2). The
                the input queues stay behind the      RTL is unchanged.
                same path.
3    minor      MACV(A=d0, B=d1), SETDESC d0,         None in the RTL, because the wait   ``backtoback``, a SETDESC of A,   passed (bench run ``backtoback``,
                MACV(A=d2, B=d3). The SETDESC waits   costs cycles only when a program    of B and of a descriptor of the   3 cycles in all three cases)
                for the current slot, although the    rewrites a descriptor that is in    waiting instruction between MACV
                current instruction never reads d0    use. The measured 3 cycles are      streams, bit-exact, with the
                again, so the second MACV starts 4    given, and both specifications now  cycles measured
                cycles after the last step of the     say "uses" (Interface 8.1, 8.2,
                first, where Interface 8.1 allowed    Design 2.2).
                up to one cycle. The documents also
                said "names" in some places and
                "uses" in others.
4    minor      MACS(A=d0) with d0 of length 0, then  None in the RTL. An instruction     ``backtoback``, a MACS and a      passed (bench run ``backtoback``,
                MACV(A=d2, B=d3), then SETDESC d0.    with no step leaves the current     STORE of length 0 between two     2 cycles for the pair, ins_idle
                An instruction moves into the         slot at the edge after it enters,   MACV streams with a SETDESC of    back in cycle t+4)
                current slot when the one ahead of    which adds one cycle, and holds a   their descriptor behind them,
                it issues its last step, which an     SETDESC back only in the next       and ins_idle after each lone
                instruction with no step never does,  slot. SETDESC, NOP and opcodes 7    instruction with no effect
                so read literally the MACV never      to 15 enter neither slot
                starts and the SETDESC waits for      (Interface 6.3, 8.2, 10).
                ever.
5    not shown  DRAIN(D.base = 0x040) followed at     None needed. A DRAIN row carries    ``banks``, DRAIN to memory        passed (bench run ``banks``)
                once by LOAD(D.base = 0x180). The     its memory row from issue to        followed at once by a LOAD with
                LOAD reloads D at the DRAIN's last    write, and a LOAD row takes its     another D, by a DRAIN with
                step, while rows 1 to 7 are still on  row when its 16th word issues       another D and by a SETDESC of D,
                their way to the write registers,     (Interface 8.2).                    every row read back by STORE
                and the documents did not say where
                a row keeps its memory row.
===  =========  ====================================  ==================================  ================================  ==================================


===========================
3 Second review of the plan
===========================

The plan was reviewed a second time against the requirements, by reading alone,
after both levels had been signed off. The reviewers reported six cases, each
with a failing scenario. Every case was then given a directed bench run, an
assertion or a timing check and run on the design as it stood. Two of them
failed and were fixed at their cause. The other four held, because the design
had already moved past the plan at those points, and the design was left as it
was. The cases are listed in the following table with the same columns as the
table in section 1.

===  =========  ====================================  ==================================  ================================  ==================================
No.  Severity   Failing case                          Fix                                 Covered by                        Status
===  =========  ====================================  ==================================  ================================  ==================================
1    serious    Nine MAC vectors in cycles 0 to 8     None needed. The interlock counts   ``interlock``, every count of 1   passed (bench run ``interlock``,
                and a DRAIN in cycle 9. Vector 8      cycles since the last MAC vector    to 18 MAC vectors, MACV and       all 18 counts bit-exact, the
                updates entry 0 at the end of cycle   issued, not vectors since the last  MACS, followed at once by a       interlock count 2 cycles a DRAIN,
                16, and the DRAIN reads entry 0 in    DRAIN, so a DRAIN always issues at  DRAIN to memory or to an output   runs/112). Fails with the gap cut
                cycle 15, because the plan stalls a   least 3 cycles after the last MAC   queue, bit-exact                  to 1 or 2 cycles.
                DRAIN only after fewer than 3 MAC     vector, whatever the count
                vectors. The entry loses the ninth    (Interface 8.2).
                product and is spoiled after the
                drain.
2    serious    A LOAD from queue 0 to bank 0 row 5   None needed. Instructions issue     ``order``, LOAD with a slow       passed (bench run ``order``,
                waits for words, and a DRAIN to the   one at a time from the current      fabric followed at once by a      runs/112). Fails with a LOAD row
                same row issues behind it and writes  slot, and the next one enters it    DRAIN to its row, by a MACS and   written 20 cycles late or not
                first. A MACS on queue 0 pops a word  only after the LOAD's 16th word of  by a read of its row, bit-exact   counted as pending.
                of the LOAD, and two writes meet at   its last row has issued. The
                the single-port bank.                 LOAD's row then reaches the bank
                                                      within 2 cycles, and a later DRAIN
                                                      row at least 9 cycles after its
                                                      issue (Interface 6.4, 8.2).
3    serious    ring_rst_n asserted during the        None needed. The core keeps a       ``reset_map``, ring resets swept  passed (bench run ``reset_map``,
                mapping copy clears the core's        mapping-needed flag that only a     over the copy window, and a core  23 points kept the mapping and 6
                request, and the core requests only   completed copy clears, and raises   reset that ends while the ring    took the defaults, first credit
                at the end of its own reset, so no    its request again whenever it no    is held in reset, each with       within 43.7 ns of the 48.5
                credits are ever granted and MACS     longer sees a ring reset and the    credits counted and a LOAD, MACS  allowed, runs/112). Fails with the
                and LOAD hang. The same follows when  acknowledge is 0 (Interface 11.5).  and DRAIN checked                 request raised once a reset.
                the core leaves reset while the ring
                is still in reset.
4    serious    rst_n falls just before an edge       Both reset synchronizers now        ``reset_async``, rst_n falling    fixed and passed (bench runs and
                while a DRAIN writes bank 0. The      synchronize assertion as well as    at 0.1 to 0.9 of the cycle        gate-level runs, sign-off
                asynchronously asserted reset         release, so every register and the  around a DRAIN's and a LOAD's     crossings, runs/112). On the
                reaches some address registers in     port gates change at one edge.      row writes with traffic on every  previous RTL the port monitors
                time and the write enable not, and a  Transfers at the two edges before   port, rows read back; port        fail in 3 runs and ``reset_async``
                wrong row is written. ins_ready also  the reset takes effect complete     monitors in every bench run;      in 3 of its checks.
                changes at any time in the cycle.     and are then discarded, and each    sign-off crossings
                                                      reset must be low for 3 cycles of
                                                      its clock (Interface 12.1, Design
                                                      8.8).
5    serious    The top's IR-drop run has a power     None needed in the design.          own summed IR check: tile and     passed (own check ``ir-total``,
                figure only for the SRAMs, so the     Sign-off draws each txe_tile        top drop per rail within 2.5%,    1.33% on VDD and 1.27% on VSS
                tiles' current, which flows through   instance at its own run's workload  and a power entry for every tile  summed, every tile and SRAM drawn,
                the top's grid, is left out and the   power, and the project's own check  and SRAM instance of the top      runs/112). Fails on a test case
                two levels can each pass while the    adds the two levels' drops per                                        that sums 2.6% and lacks one
                total exceeds 2.5%.                   rail against the 2.5% limit                                           SRAM's entry.
                                                      (Design 7, 11).
6    minor      ring_out and scan_out drive the       ring_out and every scan_out leave   own abutment check, an element    fixed and passed (own check
                abutted neighbour's registers on a    through lock-up latches open while  timed against a copy of itself;   ``abutment-timing``, an east clock
                separate clock branch, with minimum   their clock is low, constrained to  bench monitor of ring_out; scan   3.9 ns early to 5.1 ns late
                delays of 0 on both sides, so the     4 ns of outside delay, with 6 ns    shift simulation of scan_out      tolerated, where run 110 allowed
                pair has 16 ps of guaranteed hold     on the inputs (Design 8.7).                                           157 ps late; scan shift, no change
                margin and a 40 ps clock offset                                                                             with the clock high; runs/111,
                corrupts the ring or a chain.                                                                               runs/112).
===  =========  ====================================  ==================================  ================================  ==================================

Section 2's first row says that neither reset had a minimum low time. That held
for the asynchronously asserted reset. Since the fix of case 4, each reset must
be low for at least 3 cycles of its clock.

4 Reading at the RTL freeze
===========================

The landed work was read once more at the RTL freeze, by reading alone, and
five findings were reported, each needing a test or a run. None of them
changed the design. They are listed in the following table with the same
columns as the table in section 1.

===  =========  ====================================  ==================================  ================================  ==================================
No.  Severity   Failing case                          Fix                                 Covered by                        Status
===  =========  ====================================  ==================================  ================================  ==================================
1    minor      CI gave early sign-off only the       CI runs early sign-off on the       ``ci-top-early`` in CI            passed. Both runs judged the same
                top's synthesized netlist, whose      top's placed DEF, and the netlist                                     constraint items, and the placed
                chains are unstitched and whose       run is dropped.                                                       run also the taps of all 21,093
                cells have no place, so taps were                                                                           cells and 31,104 endpoints against
                not judged at a landing.                                                                                    17,868 (runs/114).
2    minor      Five bench weaknesses that a run      None in the design. Directed tests  ``banks,saturation``,             passed (each new test failed on a
                can cover were listed instead: the    ``saturation``, ``ring_data`` with  ``ops,ring_data``,                fault planted in a copy of the
                stall counters past bit 14 and at     a ring output monitor in every      ``reset_core,reset_rows``,        RTL, Testbench 3.3; the twelve
                0xFFFF, the ring data on ring_out,    run, ``reset_rows``,                ``queues,shared_channel,          runs pass, runs/116).
                every row after a core reset during   ``shared_channel`` and              full_pop``
                a DRAIN, two queues on one channel,   ``full_pop``.
                and a push to a full queue in a pop
                cycle.
3    minor      Four mutants survived or were         None in the design. The saturation  mutation check; ``make            passed. 28 of 30 caught and 20 of
                listed as unseen: bank stall counter  test catches bit 14, and            mutant-proofs`` and ``make        20 in control logic (runs/116).
                bit 14, the inverted clock of one     ``backtoback`` catches              test-mutant-proofs``              The two survivors are proved by
                accumulator gate, fetch_a stuck at    next_mask[1]. No port shows the                                       induction to change no output, and
                1, and next_mask[1] inverted.         other two, and a proof records                                        each proof fails on a mutant that
                                                      why.                                                                  a port shows (Testbench 7.1).
4    minor      Sign-off's DRC draws a fifth of the   None needed unless a marker is      ``make drc-draws``, seeds 2 to    passed. No marker at either level.
                top's windows, so a marker in the     found.                              24 of the top, ``make             The tile is checked whole in every
                other four fifths would pass                                              drc-windows`` and ``make          draw, the top on 417 of 532
                unseen.                                                                   drc-stand-in``                    windows over 24 draws (runs/118).
                                                                                                                            The other 115, checked by the
                                                                                                                            kit's deck alone, stay open in
                                                                                                                            signoff/pending.
5    minor      The run records did not say what      Run 114 names the router receive    run record                        recorded (runs/114).
                limits the worst setup and hold       path and the SRAM write-data hold,
                paths now, nor what would be tried    and the change that would be tried
                if their margin were lost.            next for each.
===  =========  ====================================  ==================================  ================================  ==================================

5 Review of the 1.0 GHz grade
=============================

The plan of the 1.0 GHz grade (Sparrow-TXE Design Specification, section 13)
and its locked limits were reviewed in the same way before the grade was
built, by one reviewer who had no part in them and who hunted the grade
against its budgets and limits. Every value of the grade's two limit files was
recomputed from the requirements' shares of the cycle and found to match. The
findings keep the numbers that the review gave them, and are listed in the
following table with the same columns as the table in section 1.

===  =========  ====================================  ==================================  ================================  ==================================
No.  Severity   Failing case                          Fix                                 Covered by                        Status
===  =========  ====================================  ==================================  ================================  ==================================
18   serious    The plan took the top's +25.7 ps as   The grade starts with the worst     run record of the grade's first   passed. No group missed at the
                its register-to-register slack and    slack by path group at each level   placement with the table by path  grade's placement: tile +42.6 ps
                derived a 41-ps miss. That figure is  (register to register, input to     group at both levels              with LVT alone, top +150.2 ps
                the router receive path, which loses  register, register to output, the                                     register to register and +38.6 ps
                only 23.7 ps at 1.0 GHz, and the      ready decision), from the released                                    on the receive path. Release
                top's register-to-register slack was  reports and the grade's first                                         1.0.1's top had +90.2 ps register
                never stated, so the levers were      placement.                                                            to register placed and +68.5 ps
                sized on an unmeasured figure.                                                                              routed (runs/122).
19   serious    One more lane register stage is       Lever 3 is limited to what the      the utilization check and the     passed, lever 3 not used. The RTL
                about 190 scan flops (69 um2) per     fixed outline holds, never inside   locked bench on the grade's RTL,  is unchanged, and the grade's tile
                tile, and the tile has 34.5 um2 of    C6 to C8, states any latency seen   if lever 3 is used                is at 58.6% (runs/123).
                headroom to its utilization check,    at the ports, and gets this
                so it would end near 61.5% and fail.  review.
                A stage inside C6 to C8 also moves
                the accumulator write one cycle
                later, and a DRAIN after a 3-vector
                MAC then reads entry 2 before its
                write lands.
20   minor      The four-state bench fixes its core   The four-state and scan benches     make xprop and make scan-chains   passed in the grade's make
                half period at 533 ps and reads no    keep their fixed periods, since     in the grade's make signoff       signoff (runs/124).
                plusarg, so running the locked bench  their verdicts do not depend on
                at the grade's period would need an   the period.
                edit of a locked file.
21   minor      At 1.000 ns the ring clock's edges    Listed as a weakness of the         Testbench, section 7, and make    listed. make bench-phase runs the
     (not       keep one phase to clk for the whole   grade's bench.                      bench-phase                       crossing tests at 1.0013 ns, at
     shown)     bench run, so each crossing                                                                                 which the ring clock's edge walks
                handshake is simulated at one phase                                                                         through the core cycle every 77
                only.                                                                                                       ring cycles, and all four pass.
22   minor      SLVT and the late capture leaves of   Hold at FF on the receive path and  run records of the grade's        passed. Receive path hold at FF
     (not       the receive path both eat its hold    the ready decision's slack are      placement and routed sign-off     +7.2 ps placed and +6.9 ps routed,
     shown)     margin at FF, and the ready decision  followed from the first placement.  with both paths' slacks           ready decision +150.2 ps placed
                reads the late-leaf count registers                                                                         and +122.7 ps routed at SS
                with about 23 ps of placed slack                                                                            (runs/122). Sign-off's worst hold
                left at 1.0 GHz.                                                                                            at FF is +4.2 ps at the top, on
                                                                                                                            the SRAM write data, not on the
                                                                                                                            receive path (runs/124).
===  =========  ====================================  ==================================  ================================  ==================================

===================================
6 Review of the credit clamp ECO
===================================

The plan of the credit clamp ECO of release 1.2 (Sparrow-TXE Design
Specification, section 14) was given, with the requirements, the rest of the
plan and the released RTL and interface of the output queues, to one reviewer
who had no part in it. The reviewer hunted the change in ordinary operation,
at limits and mode changes, and against the budgets and the frozen-layout
rules, and found legal traffic unchanged in every cycle, tx_credit_start a
core-domain register that ring updates do not move, the router port paths and
the sequencer's one-cycle decision untouched, and the [frozen] table within
what the check accepts. The findings are listed in the following table with
the same columns as the table in section 1.

===  =========  ====================================  ==================================  ================================  ==================================
No.  Severity   Failing case                          Fix                                 Covered by                        Status
===  =========  ====================================  ==================================  ================================  ==================================
23   serious    In the map_load cycle the start       A credit in the map_load cycle is   excess_credit_map_load, which     passed. The case fails alone on
                value is already 4 while the          dropped. The ready term is written  must fail on the released RTL     the released RTL and on both
                queue's counter and channel still     as the returned credit with         and netlist                       bases' netlists, and passes on the
                hold 0. A faulty credit on channel    map_load low and a start value                                        patched RTL and on both ECO
                0 then counts as accepted, the        other than 0, which is exact while                                    netlists (runs/126, runs/127).
                waiting head word leaves tagged       the counter is 0 and keeps the
                channel 0, and the load of 4          compare off the send path.
                ignores the send, so the router
                holds 5 words against 4.
24   serious    The bench case as planned cannot      Start value 0 asserts that no word  excess_credit_zero and            passed, on the same runs as row
                pass on the patched RTL. At start     leaves and ends with a core reset.  excess_credit_shared              23. The full-rate case as planned
                value 0 the queue never sends, so a   The shared channel drives queue 0                                     could not pass either: an excess
                STORE to it never ends. With both     alone and bounds each queue by its                                    credit while words are held looks
                queues on one channel, queue 1 never  own start value.                                                      like an owed one, so its extra
                gets a credit and the channel has 8                                                                         credits come only where the
                words out against a start value of                                                                          counter is at its start value
                4 with no excess credit.                                                                                    (Testbench, section 8.4).
25   minor      16 excess credits on an idle queue    The idle case gives 16 minus the    excess_credit run on the          passed. Each of the five cases
                with start value 4 wrap the released  start value excess credits, and     released RTL and netlist, each    fails alone on the released RTL and
                counter back to 4, so that case       each case must fail on the          case alone                        on both bases' netlists (make
                cannot fail on the released RTL.      released RTL on its own.                                              eco-case-runs).
26   minor      At start value 0 with a word held     The expected failing points list    Sign-off's rtl check of the base  passed. The base netlists differ
                and a credit returned, the released   every register fed by send. The     netlist against the patched RTL,  from the patched RTL at exactly the
                ready is 1 and the patched ready is   ECO script finds the nets that it   compared with the list; equiv     60 listed registers in both grades
                0, so the base netlist differs from   cuts by their function of named     and frozen of the ECO             (make eco-base-points), and equiv,
                the patched RTL at about 60           registers, and its goals come from  configurations                    rtl and frozen pass on both ECOs.
                registers fed by send, not at the     the cones that it replaces.
                credit counters alone. ready is no
                register, and its net name does not
                survive synthesis.
===  =========  ====================================  ==================================  ================================  ==================================

=====================================================
7 Review of revision B and the metal-only clamp
=====================================================

The plan of revision B and of the credit clamp made in metal on its spares
(Sparrow-TXE Design Specification, section 15) was given, with the
requirements and the rest of the plan, to one reviewer who had no part in
it. The reviewer hunted faults in ordinary operation, at limits and mode
changes, and against the budgets and the sign-off checks. The reviewer
recomputed the change of utilization, and the clamp's setup on spares up to
30 um from its loads, which keeps more than 150 ps at SS, and found both
within their targets. The findings are listed in the following table with
the same columns as the table in section 1.

===  =========  ====================================  ==================================  ================================  ==================================
No.  Severity   Failing case                          Fix                                 Covered by                        Status
===  =========  ====================================  ==================================  ================================  ==================================
27   serious    A group is 13 cells and 1.43 um2      The count is set by the reach       spare-figures and utilization on  passed. Every kind lies within
                with its ties, not 11 cells and 1.1   alone. A greedy cover of every      revision B's final databases of   12.53 um of every cell in the tile
                um2. With every cell within 10 um of  free row to 10 um, the channels     both levels                       and 12.00 um at the top, limit 13
                a group, one group serves at most a   between the tiles and the pin                                         um, and utilization is 58.8% and
                14 um square (200 um2), so the tile   channels included, places 14                                          53.1% (runs/129, runs/130).
                needs about 15 groups, not 10, and    groups in the tile and 122 at the
                the top about 55 over the memory      top (Design 15.2).
                column's regions. The grid also left
                out the channel between the tile
                rows, whose top registers lie 66 to
                126 um from the memory column, so
                the spare reach figure would fail
                there.
28   serious    The combinational spares are          The ECO script clears dont_touch    the ECO on revision B's final     passed. The ECO ran on revision
                dont_touch in the database that the   on exactly the 21 spares that it    database (runs/131). Its change   B's final database in the working
                ECO starts from, and the database     uses, and on the 10 tie nets that   list names the 21 spares used,    and the clean checkout alike, and
                refuses to connect or disconnect a    lose a pin only while their pins    and the final database keeps      its top gave SIGNOFF PASS
                pin of a dont_touch instance, so the  change (Design 15.4).               dont_touch on the other 1,199     (runs/131, runs/132).
                ECO script stops at its first edit.                                       spares and on all 244 tie nets.
29   serious    The incremental route also moves      The clock nets are held during the  the ECO run (runs/131). It held   passed. Sign-off's frozen check
                neighbouring nets and clock trunks.   reroute, and every net's wire is    the 684 clock nets with their     kept the clock tree and the layers
                Spares in groups lie farther from     compared with its wire before the   wires unchanged and rerouted 48   V7 to V9, nets_rerouted was 48 at
                the loads than the filler sites of    change. The nets_rerouted goal of   nets, none of them a neighbour.   its bound, the clock reports equal
                release 1.2's ECO, so more            48 comes from a trial ECO route,    Then sign-off's [frozen]          revision B's within 0.1 ps, and
                neighbours move, and one more than    which moved no neighbour. The DRC   clock_tree and layers and         every one of the 22 changed windows
                the derived count fails               windows are taken from the          nets_rerouted goal, the clock     is clean by sign-off's draw or the
                nets_rerouted. A moved trunk can      difference of the two layouts       report against revision B's, and  stand-in, latch-up included
                shift the receive registers, which    (Design 15.4, 15.5).                DRC of the windows of the layout  (runs/131, runs/132).
                capture 2 to 7 ps inside the port                                         difference.
                register window, and no cell may
                change to balance the tree again.
30   minor      The mix has no three-input gate. A    Only the ties of the pins that the  the ECO run (runs/131), which     passed. Each excess_credit case
                three-input term of the clamp mapped  mapping uses are cut. The pins      cut only the used pins and left   fails alone on revision B's final
                onto an AOI22 or OAI22 leaves its     that stay tied are listed with the  B2 of spare_25_oai22_0 and        netlist and passes on the ECO's,
                fourth pin floating if every tie of   mapping, B2 of each final gate      spare_69_oai22_0 tied. Then the   the four-state run on the ECO's
                a used spare is cut, and gate-level   that is an OAI22, which its         gate-level excess_credit runs     netlist sees no unknown control
                runs see X on the credit path.        tie-low net makes an OAI21 (Design  (make eco-case-runs REV=b         output, and sign-off's LVS and
                                                      15.4).                              ECO=eco2), the four-state run on  gate-level runs pass (runs/132).
                                                                                          the ECO netlist, and LVS.
===  =========  ====================================  ==================================  ================================  ==================================

=====================================================
8 Review of the wide-memory derivative
=====================================================

The plan of the wide-memory derivative (Sparrow-TXE Design Specification,
section 16) was given, with the requirements and the rest of the plan, to
one reviewer who had no part in it. The reviewer hunted faults in ordinary
operation, at limits and mode changes, and against the budgets, read the
LEF and Liberty files of both SRAMs, and confirmed the wide macro's size,
its 523 pins at a pitch of 0.144 um, the equal timing tables and the SRAM
areas (11,172 against 11,236 um2). The findings are listed in the following
table with the same columns as the table in section 1. Two figure errors
were corrected without a row: the narrow macro's pin pitch is 0.288 um (six
M4 tracks), and the wide macro is 0.19 um narrower than two narrow ones.

===  =========  ====================================  ==================================  ================================  ==================================
No.  Severity   Failing case                          Fix                                 Covered by                        Status
===  =========  ====================================  ==================================  ================================  ==================================
31   serious    With the pin channels on the outer    Each bank's C1 address and control  The ready decision's path group   passed. The ready decision had
                sides of the banks, 78 um apart       registers stand in a placement      at placement, before the trial    +182.4 ps of setup at placement
                instead of 44, address and control    region in the spine beside the      route, and at the end, beside     against revision B's +118.0 ps,
                registers at the macros' pin corners  column's centre line, and the       revision B's, and the floorplan   and +148.8 ps with +10.3 ps of
                move bank 1's control group 8 to 17   decision's legs are restated        check of the regions on the       hold at the end against +113.5
                um farther out, so the ready          (Design 16.4).                      placed top.                       and +8.2 ps. The C1 registers lie
                decision's leg grows from about 130                                                                         50.3 and 51.3 um from the
                um to 138 to 147 um. The decision                                                                           sequencer (runs/133). The first
                can take no register.                                                                                       layout had lost its regions at
                                                                                                                            the scan stage, which the
                                                                                                                            floorplan check now fails.
32   serious    A directed test that reads each row   The memory test writes all 512      make memory-test on the RTL and   passed. The test passes on the
                back right after writing it, or       rows through LOAD first, with data  the final netlists, make          RTL and on the final netlists of
                writes one pattern or a parity        unique to each row and different    test-bench-memory on five         both levels, and fails on each of
                checkerboard everywhere, passes when  between the SRAMs of a bank, reads  address mutants of the bank       the five mutants, which drive one
                an address line of one wide macro is  every row back through STORE and    module, and sign-off's faults     address line of one SRAM from
                swapped (rows 0x00 and 0x80 alias in  repeats with the complement, on a   check with two of them planted.   another or tie it. An exchange of
                W1). Equivalence cannot see it, and   copy of the bench (Design 16.1,                                       two address lines is not among
                MAC read-back is not bit-exact for    16.8).                                                                them, since reads and writes pass
                subnormals and NaNs.                                                                                        through the same exchange and no
                                                                                                                            access at the ports can tell it.
33   minor      The derivative changes the Makefile,  The views of releases 1.0.1 and     The release run of 1.4            passed. make release-compare found
                the patch step, the file lists and    1.1, both tops of release 1.2,      (runs/134), against builds of     all nine levels the same, 151 of
                the floorplan script, which releases  revision B and the metal-only       release 1.3's commit in a clean   151 files, beside release 1.0.1's
                1.1 and 1.2 share, but only releases  clamp are rebuilt and compared      clone.                            SIGNOFF PASS. The builds of the
                1.0.1 and 1.3 were to be rebuilt.     (Design 16.8).                                                        release runs themselves were lost,
                                                                                                                            so the reference is a rebuild of
                                                                                                                            release 1.3's commit (runs/134).
34   minor      The read registers can move out by    The wire lengths are derived from   The derivative's placement and    passed. The read registers stand
                about 17 um, so the longest read      the channel positions, and the      routing records, path groups      at a median x of 94.72 and 174.47
                wire drops to about 93 um, not 75.    read-register to row-buffer group   beside revision B's.              um against 96.998 and 173.542
                STORE rows from the read registers    is compared (Design 16.5).                                            derived, so the far tile's read
                to the row buffer grow from about 20                                                                        wire is 90.1 to 91.4 um in x
                to about 40 um for 512 bits a bank,                                                                         against 92.4 derived. Read data
                like the write data, and were not                                                                           to row keeps +686.1 ps and row
                named.                                                                                                      buffer to write +427.6 ps at SS
                                                                                                                            (runs/133).
35   minor      The plan said each supply connection  The current per connection follows  The IR drop map of the memory     passed. Each wide macro carries
                of a wide macro carries twice the     from the real strap pitch, and the  column beside revision B's, and   12 (W0) or 11 (W1) M5 pairs as
                current. Its M4 stripes are twice as  drop map shows where the straps     sign-off's grid and drop checks.  derived. Over the column both tops
                long, so straps at the same pitch     land (Design 16.7).                                                   hold 93 M5 VDD straps, 46 over
                make twice the connections and each                                                                         SRAMs, 47 over rows and none in a
                carries the same current. What                                                                              halo, and the column's largest
                changes is where the straps land                                                                            drop is 7.21 mV against 7.13 mV
                after the macros move.                                                                                      (runs/134).
===  =========  ====================================  ==================================  ================================  ==================================
