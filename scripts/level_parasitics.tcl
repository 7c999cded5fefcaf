# ==============================================================================
# level_parasitics.tcl : SPEF of one level at one stage
# ==============================================================================

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# The Liberty sets the session's units, without which the SPEF is written in
# the wrong scale. One library of each kind is enough for that.
set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $kit_lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_db $::env(DB)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# A routed stage is extracted with the kit's rules. A placed stage has no
# wires, so its nets are estimated from the placement and the layer RC.
switch $::env(PARASITICS) {
    extract {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(SPEF)
    }
    estimate {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement -spef_file $::env(SPEF)
    }
    default {
        error "PARASITICS must be extract or estimate, not $::env(PARASITICS)"
    }
}
