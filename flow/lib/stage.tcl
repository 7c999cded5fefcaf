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

# The thresholds that the layout may use, from the grade (TXE_FLOW_VTS, set
# by make): LVT, the main threshold, first, then SLVT where the grade allows
# it, so that timing repair can swap a cell on a failing path to SLVT.
proc flow_thresholds {} {
    if {![info exists ::env(TXE_FLOW_VTS)] || [lindex $::env(TXE_FLOW_VTS) 0] ne "LVT"} {
        error "TXE_FLOW_VTS must be set by make and start with LVT"
    }
    return $::env(TXE_FLOW_VTS)
}

proc flow_libraries {corner} {
    set libraries {}
    foreach vt [flow_thresholds] {
        set libraries [concat $libraries [kit_libraries $vt $corner]]
    }
    return $libraries
}

# SS sets up, FF holds. The RVT sequential library is read so that an RVT
# clock gate in the netlist is known.
proc read_corners {} {
    define_corners ss ff
    foreach corner {ss ff} {
        set name [string toupper $corner]
        foreach library [flow_libraries $name] {
            read_liberty -corner $corner $library
        }
        read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_${name}_nldm_220123.lib
    }
}

# Cells that the layout may not use: the level's list, and SLVT cells outside
# setup repair. Where the grade allows SLVT, only repair_setup may take it, so
# that SLVT lands on the cells of failing paths alone and electrical repair,
# hold repair and the clock tree stay on LVT.
proc use_cells {dont_use} {
    set_dont_use $dont_use
    if {"SLVT" in [flow_thresholds]} {
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    }
}

# Setup repair, with SLVT free where the grade allows it (lever 1 of the
# grade's closure). Without SLVT it is repair_timing -setup as it stands.
proc repair_setup {args} {
    if {"SLVT" ni [flow_thresholds]} {
        return [repair_timing -setup {*}$args]
    }
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::dont_use
    catch {repair_timing -setup {*}$args} result options
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    return -options $options $result
}

proc read_kit_lefs {} {
    set kit_lef $::env(PLATFORM_DIR)/lef
    read_lef $kit_lef/asap7_tech_1x_201209.lef
    read_lef $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef
    if {"SLVT" in [flow_thresholds]} {
        read_lef $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }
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
