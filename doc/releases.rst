..
   ============================================================================
   releases.rst  Sparrow-TXE release notes
   ============================================================================

#########################
Sparrow-TXE Release Notes
#########################

================
1 Configurations
================

1.1 Builds
----------

Every release of Sparrow-TXE is built from one checkout. Release 1.0.1 at
937.5 MHz is the default, and make variables select the other releases, each
in build folders of its own. The variables and the folders are given in the
following table.

====================  ===========================================  ==============================
Variables             Release                                      Build folders
====================  ===========================================  ==============================
none                  1.0.1 at 937.5 MHz                           ``build/txe_tile``,
                                                                   ``build/txe_top``,
                                                                   ``build/handoff``
``GRADE=1ghz``        1.1, the 1.0 GHz grade                       ``build/txe_tile_1ghz``,
                                                                   ``build/txe_top_1ghz``,
                                                                   ``build/handoff_1ghz``
``ECO=eco1``          1.2, the credit clamp ECO on either grade    the grade's top and check
                                                                   folders, with ``_eco1``
``REV=b``             1.3, revision B with spare cells             ``build/txe_tile_revb``,
                                                                   ``build/txe_top_revb``
``REV=b ECO=eco2``    1.3, the metal-only clamp on revision B      ``build/txe_top_revb_eco2``
``MEM=wide``          1.4, the wide-memory derivative on           ``build/txe_tile_revb``,
                      revision B                                   ``build/txe_top_wide``,
                                                                   ``build/handoff_wide``
====================  ===========================================  ==============================

``make eco`` and ``make signoff-eco`` set ``ECO`` themselves, to eco1, or to
eco2 with ``REV=b``. The 1.0 GHz grade stays on revision A. ``MEM=wide`` sets
``REV=b`` and takes neither ``GRADE`` nor ``ECO``.

1.2 Checks
----------

CI runs ``make ci`` on every landing, and ``make signoff`` rebuilds release
1.0.1 from a clean checkout outside CI. For the other releases CI runs the
first checks and leaves the rest to their own sign-off targets, as follows.

* 1.0 GHz grade. CI runs the lock and design checks of both grade
  configurations and takes the grade's tile through placement with early
  sign-off. ``make signoff GRADE=1ghz`` does the rest: its routing, its top,
  its bench, coverage and mutants at 1.000 ns, and every own check.
* Credit clamp ECO. CI applies the patches, runs the patched bench in full
  with the ECO's configuration and each excess credit case alone on the
  released RTL (each must fail) and on the patched RTL, passes the lock and
  design checks of both ECO configurations, and sees the ECO's checks fail on
  their bad inputs. ``make signoff-eco`` does the rest: the layout ECO on each
  grade's routed top, its sign-off with the [frozen] table and goals,
  coverage, mutants and gate-level runs of the patched design, and every own
  check on the ECO databases.
* Revision B. CI passes the lock and design checks of txe_tile_revb,
  txe_top_revb and txe_top_revb_eco2, and takes revision B's tile through
  placement with its spare groups, the spare figures check and early
  sign-off. ``make signoff REV=b`` does the rest of revision B (routing, the
  top, sign-off of both levels and every own check with the spare figures),
  and ``make signoff-eco REV=b`` the metal-only clamp (the ECO on revision B's
  routed top, its sign-off with the base_layers table, and its own checks).
* Wide-memory derivative. CI runs the lock and design checks of
  txe_top_wide, the memory test and its mutants, and takes the derivative's
  top through placement with its floorplan checks and early sign-off.
  ``make signoff MEM=wide`` does the rest (section 6.4).

========================
2 Releases 1.0 and 1.0.1
========================

2.1 Release 1.0
---------------

Release 1.0 closes the RTL freeze. It holds the fixed outlines with their
goals, the bench's directed tests for the weaknesses that a run can cover
(all 234 branches of the RTL reached), the proofs of the two mutants that no
port shows, the further DRC draws, the self-contained hand-off constraints
with the hand-off check, and the Sparrow-TXE Integration Datasheet. It leaves
open and listed the estimates that rest on the SRAM's typical-only view, the
349 windows of the top that no DRC draw has covered (runs/115), and the bench
weaknesses of Testbench, section 7. Run 117 built and checked the release
from a clean checkout of its commit, and every routed view came out identical
by SHA-256 to those of the release candidate (runs/116) and of the outline
freeze (runs/114).

The RTL is frozen at commit 2cf72cd. A later change of the RTL needs a reason
from a report, a review or a failing test, named in its commit message and in
the run record that shows its effect. The outline of each level is a fixed
figure of its floorplan script, and its locked limits hold it as a goal on
die_area_um2.

2.2 Release 1.0.1
-----------------

Release 1.0.1 keeps the layout of 1.0. Every DEF, netlist, LEF and SPEF came
out identical by SHA-256 to those of run 117, and each GDS too once the dates
in its header records are set aside (``scripts/gds_digest.py``, runs/121).
The release adds Liberty models of the scan shift mode for both levels,
compares the clock tree path, minimum pulse width and minimum period arcs of
all twelve models with flat timing, and gives the top's models the tiles'
minimum period of clk, which the timing tool had left out (runs/119). That
one value is the only change in the functional models. Sign-off's DRC drew
417 of the top's 532 windows over 24 draws, and the kit's deck checked the
other 115 in a run of the project's own (runs/118), which stay open in
``signoff/pending``. The bench checks a core reset cutting a LOAD at every
cycle, the output queue turn, which the interface now gives in full, and the
interlock counter's saturation in ``make bench-long`` (runs/120). The
weaknesses that remain are listed in Testbench, section 7.

``make signoff`` in a clean checkout gave SIGNOFF PASS at both levels, and
every one of the project's own checks passed (runs/121). The release bars
(``signoff run --release``) pass at both levels. Its figures come from commit
3c0fa10 and are given beside the grade's in section 3.3.

2.3 Caveats
-----------

The tile's plan was corrected at the RTL freeze to 16,300 cells, twice the
measured 8,133, because four lanes is the largest tile that the 32-element
vector allows and the first estimate of 26,500 was high. Nothing was added to
reach a size. The cell limits are the sign-off size check's, 1.5 times each
level's locked count (16,300 for the tile, and 36,000 for the top, twice its
plan).

The SRAM has a typical-only timing view, so every figure that rests on it is
an estimate. The sign-off command adds the locked power of each SRAM at full
rate (4 mW, and 4.3 mW for the grade) to the SRAM's own Liberty power
(2.7 mW), so the power and IR-drop figures are pessimistic.

Two mutant survivors, each with its proof, and the cases that no run drives
are listed in Testbench, section 7, with the grade's single ring-clock phase.

======================================
3 Speed grade of 1.0 GHz (release 1.1)
======================================

3.1 Design
----------

Release 1.1 adds the 1.0 GHz grade for arrays whose serial lanes run
32 Gb/s. One make variable picks the grade, the constraints take the period
from it, and every budget of the core clock keeps its share of the cycle
(Sparrow-TXE Design Specification, section 13). The grade keeps release
1.0.1's RTL, outline, floorplan, pins and supply straps, and its abstract
equals release 1.0.1's shape for shape, so it drops into the same array.
Synthesis at 1,000 ps and SLVT from setup repair alone closed it, on 1.6% of
the tile's cells and 2.5% of the top's, with the RTL of release 1.0.1
(runs/122, runs/123). Its hand-off views are built by ``make handoff
GRADE=1ghz``.

3.2 Sign-off
------------

On a clean checkout ``make signoff GRADE=1ghz`` gave SIGNOFF PASS at
txe_tile_1ghz and txe_top_1ghz, every own check passed, and the release bars
pass at both levels. ``make signoff`` of release 1.0.1 on the same checkout
rebuilt its views identical to run 121 with SIGNOFF PASS (runs/124). The
grade's figures come from run 124 on a clean checkout of commit e6ab956. The
later commits change documents, run records, pictures and the Makefile's
help text, which no build step reads.

At 1.000 ns the bench's ring clock keeps one phase to clk, so the grade's
sign-off runs see each crossing at one phase only (Testbench, section 7). The
make target that runs the crossing tests at a walking phase is given in the
following table.

====================================  =================================================
Target                                Result
====================================  =================================================
``make bench-phase``                  the crossing tests at a core period whose phase
                                      to the ring clock walks
====================================  =================================================

3.3 Figures
-----------

The targets of the requirements against the measured results of both grades
are given in the following table. Each figure names the run under ``runs/``
that made it, in parentheses. The figures of release 1.0.1 come from commit
3c0fa10, those of the grade from commit e6ab956.

=================================  ===================  ======================  ======================
Target                             Specification        Release 1.0.1,          Grade, 1.000 ns
                                                        1.0667 ns
=================================  ===================  ======================  ======================
Core clock, setup at SS, tile      period, 5% OCV       +49.8 ps (121)          +77.0 ps (124)
Hold at FF, tile                   8 ps uncertainty     +4.9 ps (121)           +4.6 ps (124)
Core clock, setup at SS, top       period, 5% OCV       +25.7 ps (121)          +22.4 ps (124)
Hold, top, worst corner            8 ps uncertainty     +3.5 ps (121)           +4.2 ps (124)
Flat timing across the levels      no negative slack    +29.3 ps setup at SS,   +21.7 ps setup at SS,
                                                        +4.1 ps hold at FF      +4.2 ps hold at FF
                                                        (121)                   (124)
Router and instruction budgets     693 and 480 ps;      met (121)               met (124)
                                   650 and 450 ps
Sustained workload                 0.95 vectors/cycle   0.980 (121)             0.980 (124)
Clock insertion delay, flat        595 ps at most       333.3 ps at SS (121)    315.6 ps at SS (124)
Clock skew, flat                   100 ps at most       81.7 ps at SS (121)     84.5 ps at SS (124)
Outline and pins                   1.5:1, east-west;    270.54 x 180.36 um      release 1.0.1's
                                   the grade as 1.0.1   (114)                   abstract, 225 pin
                                                                                shapes equal (124)
Die area goal, top                 48,500 to 48,800     48,794.6 um2 (121)      48,794.6 um2 (124)
                                   um2
Die area goal, tile                2,380 to 2,420 um2   2,408.15 um2 (121)      2,408.15 um2 (124)
Utilization, top                   52%                  52.4% routed (121)      52.9% routed (124)
Utilization, tile                  58%                  58.5% (121)             58.6% (124)
Channels between tiles             12 um at most        8.1 um (100)            the same floorplan
SLVT share                         28% at most          0% at both levels       1.6% tile, 2.5% top
                                                        (121)                   (124)
Static IR drop, tile share         1.0% of the rail     0.14% (121)             0.13% (124)
Static IR drop, top share          1.5% of the rail     1.19% (VDD) (121)       1.26% (VDD) (124)
Static IR drop, both levels        2.5% per rail        1.33% (VDD) (121)       1.39% (VDD) (124)
Ring and scan pins, abutted pair   hold and setup met   3.9 ns early to 5.1 ns  4.2 ns early to 5.1 ns
                                                        late tolerated (121)    late tolerated (124)
Power, workload at TT              none                 81.7 mW, leakage 1.3%   87.1 mW, leakage 1.2%
                                                        (121)                   (124)
Liberty models against flat        10 ps at SS/TT/FF    0.5 ps tile, 2.3 top,   0.5 ps tile, 3.4 top,
                                                        both modes, clock arcs  both modes, clock arcs
                                                        (121)                   (124)
DRC, top                           no marker            none in 417 of 532      none in 406 of 532
                                                        windows, 24 draws; the  windows, 24 draws; the
                                                        kit's deck alone on     kit's deck alone on
                                                        the other 115 (118)     the other 126 (125)
Tile cells, plan 16,300 (first     24,450 at most       8,133 placed (121)      8,098 placed (124)
estimate 26,500)
Top cells, plan 18,000             54,000 at most       15,469 synthesized      15,754 synthesized
                                                        (121)                   (124)
=================================  ===================  ======================  ======================

================================
4 Credit clamp ECO (release 1.2)
================================

4.1 Design
----------

Release 1.2 clamps each output queue's credit counter at its credit start
value, so that a router that returns credits it does not owe can neither
overrun the router's buffer nor stop the queue (Sparrow-TXE Interface
Specification, section 9.4). Both grades' layouts were signed off, so the
change is an ECO on each grade's routed top (``make eco``). The RTL and bench
changes are patches in ``eco/eco1_credit_clamp/``, applied to copies under
``build/``, and a script adds 15 gates on filler sites beside the output
queues and routes the 32 touched nets again (Sparrow-TXE Design
Specification, section 14). The bases' RTL, constraints, scripts and views
are unchanged.

The ECO's make targets are given in the following table.

====================================  =================================================
Target                                Result
====================================  =================================================
``make eco``                          the credit clamp ECO on the grade's routed top,
                                      in ``build/txe_top_eco1`` (or ``_1ghz_eco1``)
``make signoff-eco``                  the ECO made again, its sign-off and every own
                                      check on it
``make handoff ECO=eco1``             the ECO's hand-off views and their check
``make eco-cases``, ``eco-mutants``   the excess credit cases alone, the clamp's
                                      mutants
====================================  =================================================

4.2 Sign-off
------------

On a clean checkout ``make signoff-eco`` gave SIGNOFF PASS at txe_top_eco1
and txe_top_1ghz_eco1, and every own check passed but the DRC of the changed
windows, in two of which, on the 1.0 GHz ECO, the latch-up rule was not
settled. ``make signoff`` of both bases on the same checkout gave SIGNOFF PASS
with views identical to runs 121 and 124 (runs/128). The release bars pass at
both ECO configurations. The two windows were settled later by the project's
latch-up script, which found no marker (runs/132).

The ECO's figures come from run 128 on a clean checkout, whose bases ran at
commit 6ad4f2a and whose ECOs at commit 6e772b7. Between the two only the
ECO's make include, documents and run records changed, and the later commits
change documents, run records and the pending list alone. The excess credit
cases fail alone on the released RTL and on both bases' netlists and pass on
the patched RTL and on both ECO netlists.

4.3 Figures
-----------

The credit clamp ECO's figures against its base's are given in the following
table, with the run that made each. Both ECOs' routed databases came out the
same in the working checkout (runs/126, runs/127) and in the clean checkout of
run 128, DEF for DEF.

=================================  ==============  ==============  ==============  ==============
Figure                             Release 1.0.1   ECO on 1.0.1    Release 1.1     ECO on 1.1
=================================  ==============  ==============  ==============  ==============
Sign-off                           PASS (128)      PASS (128)      PASS (128)      PASS (128)
Setup at SS, top                   +25.7 ps        +25.7 ps        +22.4 ps        +23.1 ps
Hold at FF, top                    +3.5 ps         +3.6 ps         +4.2 ps         +4.2 ps
Flat setup at SS, hold at FF       +29.3, +4.1 ps  +29.3, +4.1 ps  +21.7, +4.2 ps  +21.7, +4.2 ps
Cells added, removed, moved        none            15, 0, 0        none            15, 0, 0
Nets rerouted (goal 40)            none            36              none            38
Top abstract                       reference       the base's      equal to 1.0.1  the base's
Insertion delay, skew at SS        333.3, 81.7 ps  the base's      315.6, 84.5 ps  the base's
Power at TT, workload              81.66 mW        81.66 mW        87.09 mW        87.09 mW
IR drop of VDD, both levels        1.33%           1.33%           1.39%           1.39%
Utilization, top                   52.4%           52.5%           52.9%           52.9%
Top models against flat: data      2.22, 1.90 ps   2.21, 1.90 ps   3.38, 0.33 ps   3.38, 0.33 ps
and clock arcs (10 ps allowed)
excess_credit cases alone          each fails      each passes     each fails      each passes
Throughput                         0.980           0.980           0.980           0.980
Changed DRC windows, drawn         none            4 of 10         none            12 of 19
Others: clean, latch-up open       none            6, 0            none            5, 2
=================================  ==============  ==============  ==============  ==============

===========================================
5 Revision B with spare cells (release 1.3)
===========================================

5.1 Design
----------

Release 1.3 makes revision B of the 937.5 MHz grade, release 1.0.1 with
groups of spare cells at both levels, so that a later change can be made in
the wiring alone, and makes the credit clamp of release 1.2 on it that way.
Revision B keeps release 1.0.1's RTL, constraints, outline, floorplan, pins,
supply straps and budgets, and both abstracts are release 1.0.1's byte for
byte. It holds 14 groups of spare cells in each tile and 122 at the top,
placed after global placement by a cover of the free rows to a reach of
10 um, the channels between the tiles included, and every spare kind lies
within 12.53 um of every cell (Sparrow-TXE Design Specification,
section 15.2).

The clamp connects 21 spares of seven groups, cuts only the ties of the pins
that it uses, and routes its 48 nets again with the clock wires held. No cell
is added, removed, resized or moved, and only M1 to M7 and V1 to V6 change,
so the base layers, M8, M9 and their vias stay unchanged (Sparrow-TXE Design
Specification, section 15.4).

The make targets of revision B and its clamp are given in the following table.

====================================  =================================================
Target                                Result
====================================  =================================================
``make signoff REV=b``                revision B rebuilt, signed off and checked, with
                                      the spare figures
``make spare-figures REV=b``          groups and the reach of every spare kind at
                                      both levels; ``test-spare-figures`` on bad input
``make picture-spares REV=b``         both levels with the spare groups highlighted
``make signoff-eco REV=b``            the metal-only clamp made again on revision B,
                                      its sign-off and every own check on it
====================================  =================================================

5.2 Sign-off
------------

On a clean checkout ``make signoff REV=b`` gave SIGNOFF PASS at txe_tile_revb
and, once its power record was taken again, at txe_top_revb, with every own
check. ``make signoff-eco REV=b`` gave SIGNOFF PASS at txe_top_revb_eco2 with
its [frozen] table (base_layers kept) and goals, and every own check, two of
them after a fix and a second run. ``make signoff`` rebuilt release 1.0.1
with SIGNOFF PASS and views identical to run 121 (runs/132). The release bars
pass at all three configurations.

The figures come from run 132 on clean checkouts. Revision B and the clamp
ran from commit 9b50038, pulled forward to 692eec7 while they ran, and the
commits between change the sign-off record, the DRC stand-in and its latch-up
script, the spare figures on an ECO's top and documents. Release 1.0.1's
``make signoff`` ran at commit d6ad633, after which no commit changes a file
that its stages read. The later commits change documents, run records and the
pending list alone.

5.3 Figures
-----------

Revision B and its metal-only clamp against release 1.0.1 and its ECO are
given in the following table, with the run that made each figure. Sign-off
figures are sign-off's, flat figures the flat timing check's. Revision B's
and the clamp's routed databases came out the same in the working checkout
(runs/129 to 131) and in the clean checkout of run 132, DEF for DEF.

=================================  ==============  ==============  ==============  ==============
Figure                             Release 1.0.1   ECO on 1.0.1    Revision B      Clamp on B
=================================  ==============  ==============  ==============  ==============
Sign-off                           PASS (132)      PASS (128)      PASS (132)      PASS (132)
Setup at SS, top                   +25.7 ps        +25.7 ps        +22.8 ps        +23.8 ps
Hold at FF, top                    +3.5 ps         +3.6 ps         +4.5 ps         +4.5 ps
Setup at SS, hold at FF, tile      +49.8, +4.9 ps  the base's      +46.2, +5.4 ps  the base's
Flat setup at SS, hold at FF       +29.3, +4.1 ps  +29.3, +4.1 ps  +17.4, +4.5 ps  +17.3, +4.5 ps
Spare groups, tile and top         none            none            14, 122         21 spares used
Farthest spare of a kind           none            none            12.53 um tile,  the base's
(13 um allowed)                                                    12.00 um top
Cells added, removed, moved        none            15, 0, 0        none            0, 0, 0
Nets rerouted (goal)               none            36 (40)         none            48 (48)
Layers changed                     none            M1 to M7, V1    none            M1 to M7, V1
                                                   to V6 and the                   to V6 (13
                                                   cells' layers                   masks)
Top abstract                       reference       the base's      equal to 1.0.1  the base's
Insertion delay, skew at SS, flat  333.3, 81.7 ps  the base's      324.0, 75.6 ps  324.0, 75.6 ps
Power at TT, workload              81.66 mW        81.66 mW        82.26 mW        82.26 mW
IR drop of VDD, both levels        1.33%           1.33%           1.34%           1.34%
Utilization, top and tile          52.4%, 58.5%    52.5%, 58.5%    53.1%, 58.8%    53.1%, 58.8%
Top models against flat, worst     2.22 ps         2.21 ps         4.62 ps         4.62 ps
data arc (10 ps allowed)
excess_credit cases alone          each fails      each passes     each fails      each passes
Throughput                         0.980           0.980           0.980           0.980
=================================  ==============  ==============  ==============  ==============

======================================
6 Wide-memory derivative (release 1.4)
======================================

6.1 Design
----------

Release 1.4 holds the wide-memory derivative, txe_top_wide, for arrays whose
operand memory is built from the kit's fakeram7_256x256. Each bank holds two
wide SRAMs in place of four fakeram_256x128, back to back on the memory
column's centre line with their pins facing the quads, and the read and write
registers of each SRAM stand in a pin channel on its outer side. The
derivative is built on revision B and takes the credit clamp of release 1.2
into its RTL through a copy of txe_txq patched by the clamp's patch. Its tile
is revision B's txe_tile, unchanged, and its outline, pins, supply straps,
budgets and abstract are release 1.0.1's (Sparrow-TXE Design Specification,
section 16). The released RTL, constraints, bench and model do not change:
the derivative has its own bank module, SRAM wrapper, SRAM model, design
file, constraints, floorplan script and bench copy.

The make targets of the derivative are given in the following table.

====================================  =================================================
Target                                Result
====================================  =================================================
``make signoff MEM=wide``             revision B's tile and the derivative's top rebuilt,
                                      signed off and checked, with the memory test
``make memory-test MEM=wide``         the directed memory test on the RTL and the final
                                      netlists; ``test-bench-memory`` on its mutants
``make trial-route MEM=wide``         global and detailed route of the placed top, with
                                      overflow and markers by region
``make path-groups MEM=wide``         worst slack of each path group, with the SRAMs'
                                      own groups
``make memory-column MEM=wide``       register places and M5 straps over the SRAMs
``make ir-column MEM=wide``           the memory column's drop map beside revision B's
``make handoff MEM=wide``             the views in ``build/handoff_wide``, checked
``make release-views``,               every earlier release rebuilt, and compared file
``release-compare``                   for file with a reference build
====================================  =================================================

6.2 Sign-off
------------

On a clean checkout ``make signoff MEM=wide`` gave SIGNOFF PASS at
txe_tile_revb and txe_top_wide, and every own check of the derivative
passed, flat timing, the model comparison, the spare figures and the memory
test on the final netlists included. The release bars pass at both levels.
The first such run failed flat timing by 0.5 ps of hold at FF on the
instruction port's inputs, which sign-off had passed with 5.3 ps, because
flat timing counts the tiles' registers in the port budgets' mean clock
arrival. The derivative's ECO stage now repairs those inputs to 10 ps more
hold, and the second run passed (runs/133, runs/134).

On the same checkout ``make signoff`` rebuilt release 1.0.1 with SIGNOFF
PASS at both levels and every own check, and ``make release-views`` rebuilt
the views and hand-off of releases 1.0.1, 1.1, both ECO tops of 1.2,
revision B and the metal-only clamp, each the same file for file as a build
of release 1.3's commit 692eec7 in another clean clone (runs/134). The
builds of the releases' own runs were lost with an earlier machine, so the
reference is that rebuild, which runs 124, 128 and 132 had each found equal
to the release runs.

The figures come from run 134. The derivative ran from commit ccb836f,
pulled forward to 1bfcaf1, which adds its sign-off record, while the top's
sign-off ran, and release 1.0.1's ``make signoff`` at commit 391ae64. The
later commits change documents, run records and the pending list alone.

6.3 Figures
-----------

The derivative against revision B is given in the following table, with the
run that made each figure. Path groups are those of scripts/path_groups.tcl
on each final layout, setup at SS and hold at FF.

=================================  ========================  ========================
Figure                             Revision B                Derivative
=================================  ========================  ========================
Sign-off                           PASS (132)                PASS (134)
Setup at SS, hold at FF, top       +22.8, +4.5 ps (132)      +11.8, +3.5 ps (134)
Ready decision, setup and hold     +113.5, +8.2 ps (133)     +148.8, +10.3 ps (133)
Receive path, setup and hold       +15.7, +9.7 ps (133)      +7.5, +8.9 ps (133)
Into SRAMs, setup and hold         +597.8, +7.7 ps (133)     +541.8, +5.4 ps (133)
Row buffer to write, setup         +120.5 ps (133)           +427.6 ps (133)
Read data to row, setup            +667.2 ps (133)           +686.1 ps (133)
Insertion delay, skew at SS,       300.7, 74.9 ps (130)      309.1, 69.5 ps (133)
ideal edge
Top cells, cell area               24,671, 4,090.8 um2       23,632, 3,992.6 um2
                                   (130)                     (133)
Utilization, top                   53.1% (130)               52.4% (133)
Global route overflow              27 tracks (130)           6 tracks (133)
Wire, sign-off                     388.6 mm (132)            377.8 mm (134)
Power at TT, workload              82.26 mW (132)            71.36 mW (134)
Static drop of VDD, top            1.217% (132)              1.216% (134)
Largest drop in the memory column  7.13 mV (134)             7.21 mV (134)
M5 VDD straps over the column      93: 46 over SRAMs, 47     93: 46 over SRAMs, 47
                                   over rows (134)           over rows (134)
Spare groups, farthest kind        122, 12.00 um (130)       122, 12.27 um (133)
Throughput                         0.980 (132)               0.980 (134)
=================================  ========================  ========================

The SRAMs' power is the locked figure of each macro at full rate (4.0 mW for
a narrow SRAM, 8.0 mW for a wide one), so both totals are estimates. Timing
into and out of the SRAMs rests on their typical-only views, derated by 10%,
and is an estimate too.

6.4 Checks
----------

CI runs the lock and design checks of txe_top_wide, the memory test on the
derivative's RTL and on each of its five address mutants, and takes
txe_top_wide through placement on revision B's routed tile, with the
floorplan check on the placed top and on two faulty copies, and early
sign-off on the placed DEF. ``make signoff MEM=wide`` does the rest: routing,
sign-off of both levels with the bench, coverage, mutants, gate-level runs
and planted faults, and every own check, the memory test on the final
netlists included.

The mutation check of the derivative leaves the two survivors of the
releases, fetch_a stuck at 1 in the sequencer and the inverted clock of one
accumulator entry's gate. make mutant-proofs MEM=wide proved both equal to the
derivative's RTL at its ports, and make test-mutant-proofs MEM=wide saw each
proof fail on a mutant that a port can show (runs/134).

6.5 Open items
--------------

Sign-off's DRC drew 107 of the derivative's 532 windows without a marker.
The kit's deck in the project's stand-in reached 397 of the other 425, and
found no marker beyond the stock rules in 324 and only the latch-up rule in
68, which the latch-up script cleared in the 44 outside the tiles. 28
windows inside the tiles were not reached, and 24 inside them keep the
latch-up marker unjudged. The tile is revision B's, which sign-off checks
whole, so what these leave unchecked is the top's own metal over the tiles.
The nine undrawn windows that the final ECO stage changed are clean in the
stand-in (runs/135). The windows stay open in the pending row
drc-windows-wide.

The stand-in draws each SRAM's LEF pin shapes by the inverse of its
placement (scripts/drc_stand_in.py takes a parent instance's transformation,
which is the child's inverse), so on most pin edges it draws none and on
bank 1's mirrored edge it draws them 1.152 um low. The markers that it gave
on revision B's windows (15, 0), (15, 2), (15, 4) and (15, 5), left open by
release 1.3, come from that drawing and from the abstract itself: the LEF
puts each pin square 24 nm from the macro's own supply stripe, under the
40 nm of M4.S.2. Sign-off's draws reached (15, 0), (15, 4) and (15, 5) with
the shapes in place and passed them. The wide macro's pins, twice as dense,
add no other rule, and no routed wire breaks an M4 rule against the macros'
shapes in the pin-edge windows cut with the shapes at their own placement.
That cut was made by a study script kept outside the repository, so it does
not rebuild from committed files, and the stand-in was not changed: taking
the child's own placement would give M4.S.2 on every pin-edge window from
the LEF alone, which the stand-in would then have to tell from the routed
metal (runs/135).

The other items of this release that are estimates or unchecked are those
of revision B (section 5): the SRAMs' timing and power rest on their
typical-only view and the locked figure, and the spare flops are in no scan
chain.

==============================
7 DRC windows and pending rows
==============================

Sign-off's DRC checks the tile whole but draws only 107 of the top's 532
windows a run, mostly where the top has many cells. For release 1.0.1 its
draws over 24 runs reached 417 windows with no marker, and the kit's deck
alone checked the 115 others (``make drc-stand-in``, runs/118). It found no
marker beyond the stock rules in 91 of them and only the 30 um latch-up rule,
which its clip cannot judge, in 24. The grade's top went through the same
draws and stand-in (runs/125).

``signoff/pending`` holds the project's own rows only, each a 'tool:' row
because sign-off's DRC draws only 107 of a top's 532 windows a run. They list
the windows of each top that its draws did not reach, 115 for release 1.0.1,
126 for the grade, 264 for revision B and 425 for the wide-memory
derivative, which only the kit's deck in the project's stand-in has checked
(runs/118, runs/125, runs/132, runs/135), and the windows
that each ECO changed and sign-off's draw missed (eco-drc, runs/128,
runs/132). The deck's 3 um wider clip cannot judge the 30 um latch-up rule,
which the project's latch-up script judges on a 31 um wider clip.

The make targets of the DRC draws, the stand-in and the latch-up rule are
given in the following table.

====================================  =================================================
Target                                Result
====================================  =================================================
``make drc-draws``                    the top's drc check on the seed list, three side
                                      by side, and the count of the windows drawn
``make drc-stand-in``                 the kit's deck on the windows no draw reached
``make drc-latchup``                  the latch-up rule on 31 um wider clips of listed
                                      windows; ``test-latchup`` on a bad input
====================================  =================================================

===========================
8 Scan enable feedthrough
===========================

The shift constraints of every top hold scan_en at 1 on its loads off the
feedthrough to scan_en_out, and time the feedthrough between the ports with
the scan ports' 4 ns in and 4 ns out (Integration Datasheet, section 6.3).
The functional constraints hold scan_en at 0 at the port. The derivative's
constraints, which are its own, do the same. Every top's shift Liberty
models carry the feedthrough's arc and its hand-off shift constraints time
it, so these views differ from those handed off with releases 1.0.1 to 1.4.

The layout stages read the shift constraints with scan_en held at the port
(Design Specification, section 8.7), so the layouts of releases 1.0.1, 1.2
at 937.5 MHz and 1.3 are those released: their netlist, DEF, GDS, LEF,
functional Liberty models and SPEF rebuild byte for byte (runs/136). A port
that switches must drive buffers alone, so where the scan enable's tree left
a tile pin (release 1.1) or a flop (release 1.4) on the scan_en port's net,
the ECO stage puts a buffer beside the pin in front of it. The layouts of
releases 1.1 and 1.4 and of the 1.0 GHz ECO of release 1.2, which is built
on release 1.1's routed top, therefore hold one buffer more than those
released. Their LEF abstracts are the same.

Sign-off ran again at every released level at commit 9355347, and flat
timing, the abutment check and the comparison of the shift models with flat
timing at every top (runs/136). The results are given in the following
table, setup at SS and hold at FF, and the feedthrough's latest delay at SS
with its slack against the 2 ns.

=================  =======  ========  ==============  ===============  ==================
Top                Release  Sign-off  Setup, hold     Feedthrough,     Layout against
                                      (ps)            slack (ps)       the release
=================  =======  ========  ==============  ===============  ==================
txe_top            1.0.1    PASS      +25.7, +3.5     953, +1,015      identical
txe_top_1ghz       1.1      PASS      +22.4, +4.2     920, +1,048      port buffer added
txe_top_eco1       1.2      PASS      +25.7, +3.6     953, +1,015      identical
txe_top_1ghz_eco1  1.2      PASS      +23.1, +4.2     920, +1,048      port buffer added
txe_top_revb       1.3      PASS      +22.8, +4.5     1,037, +931      identical
txe_top_revb_eco2  1.3      PASS      +23.8, +4.5     1,037, +931      identical
txe_top_wide       1.4      PASS      +11.8, +3.5     692, +1,276      port buffer added
=================  =======  ========  ==============  ===============  ==================

The release bars (signoff run --release) pass at every top. The three
tiles, unchanged, passed sign-off again. Every slack and sign-off
figure of the tops is the release's, but for one more timed endpoint, and,
where the buffer was added, 0.10 um2 of cell area and up to 17 um of wire.
The shift models' new arc agreed with flat timing within 2.0 ps at SS, TT and
FF on every top. Sign-off's DRC did not draw 10 of the 35 windows that the
buffer and the repairs after it changed on the 1.0 GHz top and its ECO, nor
11 of the 41 on the derivative; make release-drc ran the kit's deck on them,
with no marker beyond the stock rules and no latch-up marker on the wider
clip. On the three tops with the buffer every own check ran again and passed:
make own-checks GRADE=1ghz and MEM=wide (scan chains, four-state runs, flat
timing, summed IR drop, abutment, both levels' models in both modes against
flat timing, utilization, threshold share, edge and LEF pins, the long
bench, and the derivative's spare figures and memory test) and make
eco-own-checks GRADE=1ghz ECO=eco1, whose eco-drc found the clamp's 7
undrawn windows clean. The other four tops' layouts are unchanged, so only
the checks that read the shift constraints ran again there.
