# ==============================================================================
# pdn.tcl : supply nets and the top power grid
# ==============================================================================

source flow/txe_top/setup.tcl
load_top_stage 2_floorplan $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 over the top's rows and SRAMs, then M6 to M9
# across the die. The M9 straps are the macro's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Static drop at SS came to 1.73% of VDD with M5 at a 5.4 um pitch and M7 at
# 21.6 um, of which M5, M6 and M7 took 0.4 to 0.6 points each. At the pitches
# below it is 0.83%, within the top's 1.5% share.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300

# One M6 pair runs along the middle of the channel between the tile rows, where
# it feeds the channel's rails. The ring and scan pins sit on either side of it.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set middle_y    [expr {[[$block getDieArea] yMax] / double($dbu) / 2.0}]
set m6_pitch    10.8
set m6_pair     [expr {2 * 0.288 + 0.096}]
set m6_offset   [expr {fmod($middle_y - $core_bottom - $m6_pair / 2.0, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset [format %.3f $m6_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 6.000

# V6 and V7 want 45 nm between cuts, V8 57 nm, wider than the generated arrays.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# A tile's supply pins are its M5 straps, which the M6 straps cross.
define_pdn_grid -name tile -macro -cells txe_tile -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tile -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# M5 straps across the SRAM's M4 stripes, kept 1 um clear of either long edge so
# that they never reach over the pin edge.
define_pdn_grid -name sram -macro -cells $sram_macro -voltage_domains CORE -halo {1.08 0.27 1.08 0.27}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 3_pdn
