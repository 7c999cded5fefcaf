# ==============================================================================
# pdn.tcl : lane tile power grid
# ==============================================================================

source flow/txe_tile/setup.tcl

load_stage 2_floorplan $func_sdc

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# Rails on M1, doubled on M2 over the cells' own M1 rails, and VDD and VSS
# straps on M5 in pairs every 5.4 um. The M5 straps are the tile's supply
# pins, which the top's M6 straps cross. Between two straps a rail carries the
# current of 2.7 um of row on each side, well under the tile's 1% drop.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

pdngen

save_stage 3_pdn
