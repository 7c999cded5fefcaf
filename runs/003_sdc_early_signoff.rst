=========================================
003 Constraints under early sign-off
=========================================

The four mode constraints were read by ``signoff run --early`` in both modes:
the tile's on run 001's placed DEF, and the top's on a flat trial synthesis of
all of ``rtl/`` (70,584 cells, the tiles flattened in). Both runs used a
scratch configuration in the build folder, since the levels' sign-off
configurations were not written yet. The run decided which port entries those
configurations need.

Cause
=====

The tile's ports have no locked budgets, and ``sdc`` fails on a port delay,
driver or load that no ``[[timing.port]]`` entry gives::

    fail input_delay/func: op_a[0], op_a[10], op_a[11] and 133 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.533] ns as written at SS)
    fail driver/func: clk, op_a[0], op_a[10] and 134 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver

The top's locked limits give the router and instruction budgets in func only,
and the scan budgets in shift only. The top's shift constraints keep the
functional budgets on the router and instruction ports::

    fail input_delay/shift: ins_data[19], ins_data[20], ins_data[21] and 42 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.48] ns as written at SS)

Fix
===

The constraints stay as written. The configurations need these entries,
besides the locked ones:

* tile, every mode: ``op_*``, ``rst_n``, ``scan_en`` and ``scan_in`` at
  ``[0.0, 0.533]`` in, and ``dr_*`` and ``scan_out`` at ``[0.0, 0.533]`` out,
  one entry for both modes since the shift constraints' 5 ns lies above it,
* tile, every mode: driver ``BUFx4_ASAP7_75t_L`` and 5 fF on every port,
* top, func: ``scan_in*`` and ``scan_out*`` at ``[0.0, 0.533]``,
* top, shift: ``rtr_*`` at ``[0.0, 0.693]`` and ``ins_*`` at ``[0.0, 0.480]``.

With these entries in the scratch configurations both levels passed. The
tile's run ended as follows::

    PASS  exceptions   3 of 3 items passed, 44 s
    PASS  constrained  19 of 19 items passed, 45 s
    PASS  sdc          20 of 20 items passed, 45 s
    SIGNOFF PARTIAL txe_tile (not signed off): 5 passed

Results
=======

The items that passed are given in the following table.

==========  ======================  ===================  ==============
Level       Configuration           sdc                  constrained
==========  ======================  ===================  ==============
txe_tile    locked limits only      12 of 20             19 of 19
txe_tile    with port entries       20 of 20             19 of 19
txe_top     with scan func entries  19 of 21             19 of 19
txe_top     with all entries        21 of 21             19 of 19
==========  ======================  ===================  ==============

Not checked
===========

The top was checked on a flat netlist, so its taps and macro placement were
not judged, and the tiles were timed as flattened logic rather than by their
views.
