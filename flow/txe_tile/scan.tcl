# ==============================================================================
# scan.tcl : lane tile scan flops and chain
# ==============================================================================

source flow/txe_tile/setup.tcl
source flow/lib/scan.tcl

load_stage 3_pdn $func_sdc
use_cells $dont_use

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
set flops [scan_swap_flops]
connect_supplies
puts "scan flops: [llength $flops]"

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------
# A plain global placement, only to order the chain by location.
global_placement -density uniform

# ------------------------------------------------------------------------------
# Chain
# ------------------------------------------------------------------------------
# One chain through every flop of the tile, all on clk. Strips about 8 um
# wide keep the hops between neighbours short.
set core_width [expr {double([[[ord::get_db_block] getCoreArea] dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strips     [expr {max(2, 2 * round($core_width / 16.0))}]
set chain [scan_stitch [scan_order $flops $strips] scan_en scan_in scan_out BUFx2_ASAP7_75t_L]
connect_supplies
scan_write_chain $chain $build/reports/4_scan_chain.txt
puts "scan chain: [llength $chain] flops in $strips strips"

save_stage 4_scan
