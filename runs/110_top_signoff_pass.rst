==========================================
110 Top signed off
==========================================

``signoff run signoff/txe_top.toml`` was run whole twice on the database of
run 109 (receive leaves 25 ps after the mean), after the tile's own run had
passed (run 010). The first run failed only the record check, because
``runs/signoff.csv`` held no figure of the top. The second run, with
``--record``, wrote the top's 35 figures and gave the verdict below. The
project's own checks were run on the same databases (``make own-checks``).

Result
======

The verdict and the checks of the second run, as the command printed them::

    SIGNOFF PASS txe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  crossings    8 of 8 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  slack        42 of 42 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 781 s
    PASS  ir           2 of 2 items passed, 1089 s
    PASS  drc          3 of 3 items passed, 2312 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared

The first run printed the same for every check but the last::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for txe_top: run once with --record, and commit it

The worst setup and hold items, identical in both runs::

    setup/func/SS pass 0.014708 ns (at least 0), rtr_rx_data[33] to u_rxq.g_queue[1].write_select[3]$_SDFF_PP0_/D
    hold/func/FF  pass 0.003188 ns (at least 0), u_bank1.write_data_q[368]$_DFF_P_/QN to u_bank1.sram[2].u_sram.u_ram/wd_in[112]
    port_skew/func/SS/clk pass 0.024856 ns (at most 0.053335), u_txq.rtr_tx_valid_q$_SDFF_PP0_/CLK at 0.3255, mean 0.3007

The slack of each mode and corner is given in the following table, in ps.

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    SS      +14.7     +11.0
func    TT      +113.0    +7.0
func    FF      +163.1    +3.2
shift   SS      +4,292.6  +11.0
shift   TT      +4,486.3  +7.0
shift   FF      +4,597.4  +3.2
======  ======  ========  ========

The main figures are compared with run 107 in the following table.

===================================  ==============  ==============
Figure                               Run 107         This run
===================================  ==============  ==============
Setup at SS, func (ps)               -2.7            +14.7
Hold at FF, func (ps)                +5.6            +3.2
Clock latency, top registers (ps)    301             300.7
Clock skew, top registers (ps)       41              42.2
Port register skew at SS (ps)        25.3            24.9
Clock pin slew at TT (ps)            29.0            26.3
Static drop VDD, VSS (%)             1.19, 1.14      1.19, 1.14
Power, workload at TT (mW)           81.75           81.62
Placed cells, cell area (um2)        23,619, 3,972   22,440, 3,880
Router violations, DRC beyond stock  0, 0            0, 0
Checks passed                        25              29
===================================  ==============  ==============

Over every register, SRAM clock pin and tile register the flow measures
326.4 ps of insertion delay and 85.9 ps of skew at SS.

The own checks gave the results in the following table.

==============  ======  =====================================================
Check           Result  Figure
==============  ======  =====================================================
scan-chains     pass    the tile's chain and the top's nine chains, tiles
                        included, shift without error
xprop           pass    RTL and synthesized netlists
flat-timing     fail    func setup at SS -7.6 ps; hold +13.4 ps at SS and
                        +4.0 ps at FF; shift passes; insertion 326.4 ps,
                        skew 86.0 ps at SS
compare-models  pass    every boundary path within 10 ps at SS, TT and FF,
                        worst +2.68 ps (top) and -0.47 ps (tile)
utilization     pass    top 52.3%, tile 58.5%
slvt-share      pass    0.0% at both levels
edge-pins       pass    20 west and east pairs
==============  ======  =====================================================

The flat timing miss lies inside the tiles, on the exponent sum of lane 3
(``c4_b[50]`` to ``c5_product_exponent[8]``) in all eight of them. The same
path reads +47.0 ps in the tile's own session on its extracted wires and
-7.6 ps in that session with the parasitics file of the flat check, which
keeps the coupling capacitances. The router's timer takes that file 54 ps
slower on the path, with equal clock terms. Sign-off, which extracts with
couplings too, reads the tile at +49.8 ps (run 010).

Not checked
===========

The record check compared nothing in the passing run, because that run wrote
the figures. The SRAM figures rest on its typical-only view and are estimates.
DRC ran on 107 of the die's 532 windows, as the command draws them.
