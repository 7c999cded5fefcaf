===============================================
112 Top signed off after the second plan review
===============================================

The top of run 111 was given to the sign-off command whole, with ``--record``,
after the tile's own run had passed on the extended bench (run 011). The
record was rewritten because the design changed (lock-up latches, reset
synchronizers, the bench's new runs) and its figures with it. The project's
own checks were then run one by one on the same databases (scan-chains,
xprop, flat-timing, ir-total, abutment-timing, compare-models, utilization,
slvt-share and edge-pins).

Result
======

The verdict and the checks that changed most, as the command printed them::

    SIGNOFF PASS txe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  crossings    8 of 8 items passed, 246 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  bench        16 of 16 items passed, 469 s
    PASS  gatesim      24 of 24 items passed, 652 s
    PASS  ir           2 of 2 items passed, 813 s
    PASS  mutants      2 of 2 items passed, 1369 s
            note: survivor 1 (all): rtl/txe_ring.v:294: u_ring.g_counter[1].value[14] stuck at 0
            note: survivor 10 (all): rtl/txe_clock_gate.v:12: ... clk inverted at pin CLK of ...u_icg
            note: survivor 29 (all): rtl/txe_seq.v:214: u_seq.fetch_a stuck at 1 in 'fetch_a & a_bank'
    PASS  drc          3 of 3 items passed, 1410 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       38 figures were written to runs/signoff.csv, not compared

The worst items::

    setup/func/SS        pass 0.025711 ns, rtr_rx_data[35] to u_rxq.g_queue[2].count[0]$_SDFF_PP0_/D
    output_setup/func/SS pass 0.084662 ns, u_core_reset.second_stage$_DFF_P_/QN to rtr_tx_valid
    hold/func/FF         pass 0.003537 ns
    port_skew/func/SS/clk pass 0.026643 ns (at most 0.053335), 0 of 665 port registers over
    drop/VDD             pass 1.1914 % (at most 1.5), 8.34 mV at u_tile6

The slack of each mode and corner is given in the following table, in ps.

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    SS      +25.7     +16.5
func    TT      +117.6    +9.2
func    FF      +167.2    +3.5
shift   SS      +748.6    +16.5
shift   TT      +811.4    +9.2
shift   FF      +846.1    +3.5
======  ======  ========  ========

Shift setup fell from over 4.2 ns because each scan output now leaves at the
falling edge with 4 ns of outside delay (run 111). The main figures are
compared with run 110 in the following table.

===================================  ==============  ==============
Figure                               Run 110         This run
===================================  ==============  ==============
Setup at SS, func (ps)               +14.7           +25.7
Hold at FF, func (ps)                +3.2            +3.5
Clock latency, top registers (ps)    300.7           306.8
Clock skew, top registers (ps)       42.2            43.0
Port register skew at SS (ps)        24.9            26.6
Clock pin slew at TT (ps)            26.3            28.7
Static drop VDD (%)                  1.19            1.19
Power, workload at TT (mW)           81.62           81.66
Synthesized cells                    15,417          15,469
Placed cells, cell area (um2)        22,440, 3,880   22,672, 3,911
Mutants caught, all and control      27/30, 19/20    27/30, 20/20
Checks passed                        29              29
===================================  ==============  ==============

Own checks
==========

The own checks gave the results in the following table.

================  ======  =====================================================
Check             Result  Figure
================  ======  =====================================================
scan-chains       pass    nine chains of 325 to 2,588 flops and the tile's
                          chain shift without error through their lock-up
                          latches, 0 changes of scan_out with the clock high
xprop             pass    RTL and synthesized netlists
flat-timing       pass    func setup +29.3 ps at SS, +118.5 at TT, +166.4 at
                          FF; hold +4.1 ps at FF; insertion 333.3 ps and skew
                          81.7 ps at SS over 20,699 sinks
ir-total          pass    1.327% VDD, 1.266% VSS summed over both levels
abutment-timing   pass    east clock tolerated 3.9 ns early (ring command at
                          SS) to 5.1 ns late (scan at FF)
compare-models    pass    every boundary arc within 0.5 ps (tile) and 2.3 ps
                          (top) of flat extracted timing at SS, TT and FF
utilization       pass    tile 58.5%, top 52.4%
slvt-share        pass    0.0% at both levels
edge-pins         pass    20 pairs on M6 at one offset each
================  ======  =====================================================

Flat timing now reads sign-off's final netlists and extracted parasitics of
both levels. With them the lane exponent path inside the tiles, which read
-7.6 ps on the flat check's own parasitics in run 110, reads the same as in
the tile's own sign-off, and the worst flat path is the router receive path.
The pending row of run 110 was removed, and nothing stands pending.

The tile's TT view had not been rewritten when the tile was rebuilt, because
the top reads only its SS and FF views, and the model comparison refused it as
older than the tile's netlist. make views-tile wrote it again with the same
content by SHA-256, and the tile's TT comparison was run again on it; the
other five comparisons are from the first try. make test-own-checks then showed
every own check failing on its bad input.

What was not run: the DRC deck drew 107 of 532 windows, as the command does,
and the SRAM figures rest on its typical-only view and are estimates.
