# ==============================================================================
# stage.tcl : loading and saving of flow stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
proc kit_libraries {vt corner} {
    set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
    return [list \
        $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# SS sets up, FF holds. LVT is the main threshold. The RVT sequential
# library is read so that an RVT clock gate in the netlist is known.
proc read_corners {} {
    define_corners ss ff
    foreach corner {ss ff} {
        set name [string toupper $corner]
        foreach library [kit_libraries LVT $name] {
            read_liberty -corner $corner $library
        }
        read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_${name}_nldm_220123.lib
    }
}

proc read_kit_lefs {} {
    set kit_lef $::env(PLATFORM_DIR)/lef
    read_lef $kit_lef/asap7_tech_1x_201209.lef
    read_lef $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A constraint that matches nothing is only a warning in the timer, so every
# message that reading the SDC prints is taken as an error here.
proc read_constraints {sdc} {
    tee -variable messages -quiet [list read_sdc $sdc]
    set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR)[^\]]*\].*$} $messages]
    if {[llength $faults]} {
        puts [join $faults \n]
        error "$sdc: [llength $faults] constraint messages"
    }
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
proc load_stage {stage sdc} {
    read_corners
    read_db $::build/$stage.odb
    read_constraints $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
    write_db  $::build/$stage.odb
    write_def $::build/$stage.def
}

# Every cell's supply pins join VDD and VSS, also cells added after the grid.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}
