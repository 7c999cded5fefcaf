# ==============================================================================
# synth.tcl : gatesyn synthesis of one level to ASAP7 cells
# ==============================================================================

set top      $::env(DESIGN)
set reports  $::env(REPORTS_DIR)
set kit_lib  $::env(PLATFORM_DIR)/lib/NLDM
set kit_lef  $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries at the slow corner
# ------------------------------------------------------------------------------
# LVT is read first, so it sets the units and is the main threshold.
read_liberty $kit_lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit_lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $kit_lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $kit_lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $kit_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}

read_lef $kit_lef/asap7_tech_1x_201209.lef
read_lef $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# ------------------------------------------------------------------------------
# Cells not to use
# ------------------------------------------------------------------------------
# Fractional drives have poor pin access. Scan flops come in at the scan step,
# so every flop must have a scan twin: DFFHQx4 and DFFLQx4 have none. Clock
# gates are instantiated in the RTL and never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $top $::env(RTL_FILES)

# Registers keep their names and stay one to one with the RTL, so that the
# sign-off register checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The clock gates stay as instantiated, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# ------------------------------------------------------------------------------
# Synthesis and results
# ------------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(STAGES_DIR)

write_netlist $::env(NETLIST)
report_results                   > $reports/synth_results.txt
report_cell_usage                > $reports/synth_cells.txt
report_estimate -path_count 4    > $reports/synth_estimate.txt
report_checks -path_count 20     > $reports/synth_paths.txt
report_self_check                > $reports/synth_self_check.txt
