=====================================
002 Lane tile, checks on bad inputs
=====================================

Each check that ``make ci-tile`` runs on the placed tile was run once on a
damaged copy of run 001's layout or netlist, to see that it fails. Every one
failed for its own fault, and passed again on the clean layout.

Constraints, macros and supplies
================================

A copy of ``5_place.odb`` had one cell's VDD pin disconnected, a
``fakeram_256x128`` placed at the die origin, and an output port ``extra_out``
added without a delay. The check script wrote these lines and stopped with
three faults::

    Warning: There is 1 output port missing set_output_delay.
      extra_out
    Warning: There is 1 unconstrained endpoint.
      extra_out
    illegal macro: stray_ram
    unconnected supply: _07009_/VDD
    unconnected supply: stray_ram/VSS
    unconnected supply: stray_ram/VDD

Note that the grid check alone did not see the open pin (``All shapes on net
VDD are connected``), which is why every cell's supply pins are also checked
one by one.

A copy of ``txe_tile_func.sdc`` with one more line on a port that does not
exist stopped the stage at reading::

    [WARNING STA-0366] port 'op_nothere' not found.
    build/txe_tile/bad/bad.sdc: 1 constraint messages

Floorplan and scan
==================

``tests/tile_floorplan_check.sh`` makes two copies of the placed DEF and
expects the floorplan check to refuse both::

    pin_moved: refused (pin scan_out is not on the north edge (top at 33.769 um, die top 67.500 um))
    chain_cut: refused (scan chain forks or stops after 10 flops (net _00980_, 0 next steps))

Equivalence
===========

One ``AND2x2`` of the placed netlist was replaced by an ``OR2x2`` and the
equivalence rule was run on it. The checker found a difference, and the rule
stopped the build::

    equivalence not proved (exit 1)

Results
=======

The outcome of each check on the damaged and the clean input is given in the
following table.

=============================  ========================  ===============
Check                          Damaged input             Clean input
=============================  ========================  ===============
SDC line matching nothing      failed                    passed
Unconstrained endpoint         failed                    passed
Illegal macro                  failed                    passed (none)
Unconnected supply             failed                    passed
Pin off the north edge         failed                    passed
Broken scan chain              failed                    passed
Netlist against RTL            failed (not equivalent)   passed
=============================  ========================  ===============

Not checked
===========

The damaged copies were made by hand in a scratch folder and are not kept,
except the two floorplan cases, which the test script makes again. The tile
has no macro of its own, so the macro check has only been seen on the
planted one.
