==========================================
108 Router options moved into the hooks
==========================================

The flow scripts of both levels were searched for commands, options and
messages that the router has and OpenROAD has not. Each was moved into a
procedure of the tool hooks, and the tile was run again from its clock tree
to its views to show that the move changed nothing.

Cause
=====

Every command and option in ``flow/`` was compared with the usage that
OpenROAD and the router print for it (``help NAME``), and every message that a
script parses with the messages that OpenROAD's binary holds. Six uses are the
router's own, as listed in the following table.

==========================================  ==================================
Use                                         Scripts
==========================================  ==================================
``clock_tree_synthesis -max_skew``,         tile and top clock tree
``-max_sink_slew``
``detailed_route -droute_time_limit``       top route and ECO
``extract_parasitics -for_timing``          route, ECO, final of both levels,
                                            tile timing by mode
``write_timing_model -corner``              timing views of both levels
Overflow from message GRT-9038              top route, twice
Expected notes STA-1556, STA-3792,          top constraint reading
STA-3793
==========================================  ==================================

Fix
===

The hooks hold ``build_clock_tree``, ``detailed_route_within``,
``extract_for_timing``, ``global_route_overflow`` and
``expected_constraint_note``. The timing views name their corner with
``-scene``, which OpenROAD has. The tile's setup sources the hooks as the
top's does, and both levels' stage stamps now hash the hooks.

Results
=======

The tile's stages from the clock tree on and its three views were run from a
copy of its placed database with the new scripts. Every file came out with the
same MD5 sum as the files that the tile's sign-off passed on (run 010), as
given in the following table.

=======================================  ==================================
File                                     MD5, before and after
=======================================  ==================================
``6_cts.def``                            ``c69d4ab53c555842ced0ba7b0f58762a``
``9_final.def`` (and 7, 8)               ``4b77aba99d62d3562abfe741afa54a39``
``9_final.v``                            ``2ec4ad89a1b889971456ea6c9ab6be7e``
``views/txe_tile.lef``                   ``8b31f92e5fb64baaf88249d47609b819``
``views/txe_tile_ss.lib``                ``5a2162ceefaeb590f70b4169c7090716``
``views/txe_tile_tt.lib``                ``e3644989d3865a38523ffe4963c89cc7``
``views/txe_tile_ff.lib``                ``e69e849790f1f62ac6ae02dfbfdbc819``
``views/txe_tile_*.spef``                equal at all three corners
=======================================  ==================================

The tile's timing by mode (``modes.tcl``) on the final stage also read the
same figures (+44.5 ps setup at SS, +4.8 ps hold at FF).

Not checked
===========

The tile's floorplan to placement stages were not run again. Their stamps
now hash the changed setup and hooks, so the next tile build redoes them.
