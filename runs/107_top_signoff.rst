==========================================
107 Top sign-off, two whole runs
==========================================

``signoff run signoff/txe_top.toml`` was run whole on two databases of run
106: first the one with the 80 ps SRAM bound, then the one with the scan
output buffers renamed, the port buffers kept, the denser grid and the SRAM
left empty in the GDS. The second run is the top's standing result. Neither
run was made with ``--record``.

Cause
=====

The first run failed four checks of the flow, each traced in run 106::

    fail SS: 12 of 25286 loaded nets have no or partial parasitics: _02278_, _04046_, net3643, ...
    fail port_buffers: 3 ports meet logic with no buffer or pad between: rtr_rx_data[32], [35], [36]
    error run: the parasitics do not fit the layout (instance scan_out\[7\]_driver:A not found)
    fail rule/M4.S.2: 444 of 'Min. horizontal spacing between M4 : 40nm' at (108.47, 83.58) ...

The second run passes every layout, deck and timing check but one, and the
logic checks but two that belong to the configuration::

    fail setup/func/SS: -0.002717 ns, rtr_rx_data[33] to u_rxq.g_queue[1].write_select[3]$_SDFF_PP0_/D;
         4 of 15462 endpoints miss, by 0.007203 ns in all
    fail unread_input: 20 unread inputs not listed under [[allow]]: ins_data[0], ins_data[10], ...
    fail unlisted/func: 210 crossings with no [[crossing]] entry
    fail txe_tile: build/signoff/txe_tile/report.json says FAIL
    error run: runs/signoff.csv has no row for txe_top

The setup miss is the router receive path of the RTL, nine gates from the
pins. The flow's own report of the same database reads -17.1 ps, because a
session with both modes and both corners takes one reference register for
the port budgets over all four scenes, while sign-off picks it for each
corner alone.

Fix
===

The flow's part is in run 106. The receive path, the configuration's
crossing and unread-input entries and the tile's own run are left open.

Results
=======

The checks and figures of the two runs are given in the following table.

==============================  ======================  ======================
Check or figure                 First run               Second run
==============================  ======================  ======================
Passed checks                   21                      25
parasitics, electrical          fail                    pass
power, ir                       error                   pass
drc (rule M4.S.2)               444 markers             pass, 0 beyond stock
lvs, routing, clocks, sdc       pass                    pass
equiv, rtl, gatesim, bench      pass                    pass
Setup slack at SS (ps)          +3.6                    -2.7
Hold slack at FF (ps)           +7.2                    +5.6
Clock latency, skew (ps)        -                       301, 41
Power (mW)                      -                       81.75
Static drop VDD, VSS (%)        -                       1.19, 1.14
Placed cells, cell area (um2)   23,580, 3,957           23,619, 3,972
Router violations               0                       0
==============================  ======================  ======================

The clock figures are sign-off's, over the top's own registers. Over every
register, SRAM clock pin and tile register the flow measures 326.8 ps of
insertion delay and 85.1 ps of skew at SS (309 ps and 83 ps in the timing
view without a port driver).

Not checked
===========

Flat timing across the tile boundary and the model comparison were not run
here. The SRAM figures rest on its typical-only view and are estimates.
