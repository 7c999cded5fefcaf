# ==============================================================================
# cts.tcl : lane tile clock tree and timing repair
# ==============================================================================

source flow/txe_tile/setup.tcl
source flow/lib/report.tcl

load_stage 5_place $func_sdc
use_cells $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree is routed on M4 and M5, so its wires are estimated as M5 (19 ohm/um)
# and not at the platform's 51 ohm/um, which would overbuild it. The skew
# bound keeps the tree builder from spending skew on timing, and keeps the
# port registers near the mean arrival. The sink slew aim at SS leaves the
# clock pins well under the 60 ps limit at TT.
set_wire_rc -clock -layer M5

build_clock_tree BUFx12_ASAP7_75t_L {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} 20 50
connect_supplies

# ------------------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------------------
# Reading the constraints again moves every port budget onto the mean register
# arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

set clock_report  $build/reports/6_cts_clock.txt
set timing_report $build/reports/6_cts_timing.txt
report_clock_summary $clock_report "tree built"
report_stage_timing $timing_report "before repair"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# scan_en is free in these constraints, so the chain's hops are timed as core
# paths and their hold is repaired here for the shift mode too. The hold
# margin covers the few ps that hold loses when the tile is timed flat in the
# top, and no more, since every ps of it pads some hundred chain hops.
repair_setup -setup_margin 10
repair_timing -hold -hold_margin 5
connect_supplies

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $timing_report "after repair" -append
report_clock_summary $clock_report "after repair" -append
report_design_area

save_stage 6_cts
