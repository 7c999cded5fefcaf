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
the Sparrow-TXE Interface Specification. A bench run is named by its test name
in the testbench. A finding stays open until the test or run that covers it has
passed. The last two rows are suspicions that the reviewers could not show,
which placed timing and the clock run will settle.

===  =========  ====================================  ==================================  ================================  ======
No.  Severity   Failing case                          Fix                                 Covered by                        Status
===  =========  ====================================  ==================================  ================================  ======
1    serious    A DRAIN to bank 1 rows R to R+7       Each bank counts its writes         ``banks``, DRAIN to memory then   open
                issues in cycles d to d+7 and row R   pending from issue to landing, and  MACV and STORE of the same rows,
                lands near d+11, so a STORE or MACV   a read of the bank waits while one  LOAD then a read of its last
                of row R issued at d+8 reads the old  is pending. This costs about 21     row, bit-exact
                row. The last row of a LOAD has the   cycles a drain and keeps the
                same window.                          workload near 0.98 (Design 2.2,
                                                      9.3).
2    serious    A DRAIN to an output queue puts 8     A row token is a term of the ready  ``queues``, DRAIN to an output    open
                rows (128 words) into the one-row     decision, taken at issue and        queue and STORE with output
                buffer in 8 cycles while the          returned when the row is written    credits withheld, every word
                serializer sends one word a cycle,    or its last word queued (Interface  once and in order
                so 112 words are overwritten. STORE   8.2).
                overruns the same way.
3    serious    With the entry count restarting at 0  p runs on across instructions and   ``lengths``, lengths 1, 2, 9 and  open
                in every instruction, back-to-back    only DRAIN and reset zero it, so    33 back to back, issue rate and
                MAC instructions of length 1 run at   dependent updates stay 8 issues     results, and ``workload`` with
                0.33 vectors a cycle and of length    apart (Interface 6.2).              mixed lengths
                33 at 0.943, below 0.95 with
                operands present.
4    serious    A SETDESC of descriptor 0 followed    SETDESC is forwarded to a read of   ``ops``, SETDESC followed at      open
                at once by a MACS that names it. The  the same index in the same cycle,   once by its use, and SETDESC of
                MACS reads the descriptor before the  and waits while a started           a descriptor in use
                write and streams the old rows        instruction uses the index
                without an error.                     (Interface 8.2).
5    serious    The router holds four credits on      The core reset is shared with the   ``resets`` and ``ring``, core     open
                channel 3. A ring update maps         router's port logic, credits are    reset alone and ring update in
                another queue, the element grants     granted and the mapping copied      mid-traffic, with the router
                four more on every mapped queue, and  only when a core reset ends, and    model asserting at most four
                eight words meet four entries, so     no queue has more than four         credits a channel and no drop
                four are dropped. A core reset alone  credits out (Interface 9.3, 11.5).
                does the same.
6    serious    A ring reset alone returns the        Both crossings are request and      ``resets`` and ``ring``, each     open
                update toggle to 0 and the core       acknowledge handshakes, and each    domain reset alone during a
                copies the defaults. A core reset     domain's synchronized reset clears  handshake with the mapping and
                alone leaves the toggle's             that side's half of both            counters read back, and signoff
                synchronizer disagreeing with the     (Interface 11.5).                   crossings
                ring and gives a second update. A
                reload outside the synchronizer can
                tear a channel number.
7    serious    The kit's model of fakeram_256x128    The project's own pin-compatible    ``banks``, a row overwritten by   open
                ORs a write into the old row, so a    model replaces the row and is       a value with fewer ones and read
                second DRAIN to the same rows reads   named as the macro's model (Design  back by STORE
                back old OR new and no bit-exact      3).
                check passes.
8    serious    rst_n falls 300 ps into a cycle.      ins_ready, rtr_rx_credit and        ``resets``, rst_n falling         open
                ins_ready, a synchronously reset      rtr_tx_valid are gated after their  mid-cycle with ins_valid high
                register, stays 1 until the edge, so  registers by the synchronized       and credits due, no transfer at
                the scalar core hands over an         reset, whose assertion is           that edge
                instruction that the edge clears,     asynchronous (Interface 12.1,
                and a credit leaves for an entry      Design 8.8).
                that the reset empties.
9    serious    Rows in the 10-um pin channels and    The floorplan script places a tap   ``signoff run --early`` on the    open
                the 6-um gaps are too short for the   in every row segment that can hold  placed top (tap rule)
                stock tap command, so cells placed    a cell, and empty gaps are hard
                there lie more than 30 um from a tap  placement blockages (Design 4.6).
                and the tap rule fails at the first
                placement.
10   serious    The budgets left out skew,            The budgets are restated net of     placed timing at SS of both       open
                clock-path OCV, setup and the 30-ps   these terms (Design 8).             levels on the trial netlist,
                port register window. A                                                   within 5% of the period
                register-to-register path has about
                850 ps for logic, not 960, and a
                router port path about 285 ps, not
                326.
11   minor      Reset does not clear the              Each tile keeps a zero mark per     signoff gatesim from random and   open
                accumulators, so a MAC right after    entry, set by reset and by DRAIN    all-ones starts, and ``resets``
                reset adds onto unknown values and    (Design 2.3).                       with a MAC right after reset
                gate-level runs from random starts
                fail.
12   minor      With 4 ns of outside delay on each    The constraints use 5 ns on the     signoff sdc check in both modes,  open
                side, two abutted elements may each   ring and scan pins, tighter than    and the project's pin-offset
                take 6 ns of a 10-ns ring or scan     the limit, so an abutted pair fits  script
                cycle, 12 ns in all.                  one cycle (Design 8.7).
13   minor      A MACV whose rows step from 0x0FF to  Two reads of one bank take two      ``banks``, MACV with both         open
                0x100 puts both reads on bank 1, and  issue cycles, row A first, and the  operands in one bank
                no rule covered two reads of one      second counts as a bank stall
                bank.                                 (Interface 8.2).
14   minor      With the ready decision in the        The sequencer sits in the north     placed timing at SS of the top    open
                spine, occupancy and credit come      strip beside the queues (Design 4,
                from the north strip and the pops go  8.5).
                back there, a round trip of 184 to
                320 um in one cycle.
15   minor      SRAM hold at FF needs 55 ps with      The SRAM clock pins are clocked     signoff hold at FF on the SRAM    open
                derate plus 8 ps of uncertainty,      about 40 ps ahead of the registers  pins, with the count of hold
                against about 30 ps of clock to       that drive them (Design 5, 8.4).    cells recorded
                output from a register beside the
                pins, so about 1,100 pins fail.
16   minor      The locked cell count was a ceiling   The locked cells are twice the      signoff size check at the first   open
                at the planned size, which a LANES    planned counts, and the planned     synthesis
                chosen for the nearest count would    counts stay estimates (Design 10).
                break.
17   minor      Dropped words were counted, but no    Ring bytes 16 and 17 hold the       ``ring``, a word on an unmapped   open
                ring register held the count.         count of dropped words (Interface   channel, count read over the
                                                      11.2).                              ring
18   not shown  Back-to-back MACV may need a second   None until it is shown.             placed timing at SS of the trial  open
                pair of row registers in both read                                        netlist
                generators.
19   not shown  Clock insertion at SS to the          None until it is shown.             clock run, insertion delay and    open
                farthest tile registers may come                                          skew measured flat
                near 595 ps.
===  =========  ====================================  ==================================  ================================  ======
