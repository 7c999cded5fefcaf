# ==============================================================================
# setup.tcl : top level settings shared by every stage
# ==============================================================================

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source $::env(PNR_HOOKS)

set design   txe_top
set build    $::env(BUILD_DIR)
set func_sdc  constraints/txe_top_func.sdc
set shift_sdc constraints/txe_top_shift.sdc
if {[info exists ::env(TXE_TOP_CONSTRAINTS)]} {
    set func_sdc  constraints/$::env(TXE_TOP_CONSTRAINTS)_func.sdc
    set shift_sdc constraints/$::env(TXE_TOP_CONSTRAINTS)_shift.sdc
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# As in synthesis: no fractional drives, no flop without a scan twin, and the
# instantiated clock gates stay as they are.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_R}
set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
}
# Where the grade allows SLVT, the filler also needs SLVT fillers for the gaps
# beside SLVT cells.
if {"SLVT" in [flow_thresholds]} {
    lappend fill_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
        DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The SRAM has a typical view only, which serves both corners. Every release
# has the 256x128 macro, and the wide-memory derivative the 256x256 one.
set sram_macro fakeram_256x128
if {[info exists ::env(TXE_SRAM_MACRO)]} {
    set sram_macro $::env(TXE_SRAM_MACRO)
}
set sram_lef $::env(PLATFORM_DIR)/lef/$sram_macro.lef
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/$sram_macro.lib
set tile_lef $::env(TILE_LEF)
set tile_lib [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]
if {[info exists ::env(TILE_LIB_TT)]} {
    dict set tile_lib tt $::env(TILE_LIB_TT)
}

proc read_macro_views {} {
    foreach corner {ss ff} {
        read_liberty -corner $corner $::sram_lib
        if {[file exists [dict get $::tile_lib $corner]]} {
            read_liberty -corner $corner [dict get $::tile_lib $corner]
        }
    }
}

proc load_top_stage {stage sdc} {
    read_corners
    read_macro_views
    read_db $::build/$stage.odb
    read_constraints $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Both modes in one session: func times scenes ss and ff, shift the scenes
# shift_ss and shift_ff, so that every repair sees the scan shift paths too.
proc corner_libraries {corner} {
    set name [string toupper $corner]
    return [concat [flow_libraries $name] \
        $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_${name}_nldm_220123.lib \
        $::sram_lib [dict get $::tile_lib $corner]]
}

proc read_mode_constraints {mode sdc} {
    tee -variable messages -quiet [list read_sdc -mode $mode $sdc]
    set faults {}
    foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR)[^\]]*\].*$} $messages] {
        if {![expected_constraint_note $line]} {
            lappend faults $line
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "$sdc: [llength $faults] constraint messages"
    }
}

# The shift scenes' figures follow those of func.
proc report_top_timing {file title {append ""}} {
    report_stage_timing $file $title $append
    set out [open $file a]
    puts $out "== $title, shift mode"
    foreach scene {shift_ss shift_ff} {
        puts $out [format "%-26s %8.1f ps" "setup wns $scene" [worst_slack -max -scene $scene]]
        puts $out [format "%-26s %8.1f ps" "hold wns $scene" [worst_slack -min -scene $scene]]
        puts $out [format "%-26s %8.1f ps" "hold tns $scene" [total_negative_slack -min -scene $scene]]
    }
    close $out
    tee -file $file -append -quiet {report_checks -path_delay min -scenes shift_ff -group_path_count 5 -format end}
}

# Sign-off wants a buffer at every port that switches, and setup repair takes
# out a buffer that does not pay, so the port buffers are kept from the clock
# tree on. The clock ports' nets are the trees' roots and stay free.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    return $kept
}

# The layout stages of every released top were run with scan_en held at 1 at
# its port in the shift mode, which leaves its feedthrough to scan_en_out
# untimed. They keep those constraints, so that each routed database rebuilds
# as released: any change to the shift constraints, even port delays on the
# held ports, changes the repairs after the clock tree (runs/136). Their copy
# of the shift constraints holds scan_en at the port and leaves out the
# feedthrough's port delays. The final timing, the views, the hand-off
# constraints, the own checks and sign-off read the shift constraints
# themselves, which time the feedthrough.
proc layout_shift_constraints {} {
    set source [open $::shift_sdc]
    set text [read $source]
    close $source
    set changes [list \
        {\nset_case_analysis 1 \[scan_enable_side_loads\]\n} \
        "\nset_case_analysis 1 \[get_ports scan_en\]\n" \
        {\n(?:#[^\n]*\n)*set_input_delay  \{\*\}\$core -max 4000 \[get_ports scan_en\]\n[^\n]*\n[^\n]*\n[^\n]*scan_en_out\]\n} \
        ""]
    foreach {pattern replacement} $changes {
        if {[regsub $pattern $text $replacement text] != 1} {
            error "layout_shift_constraints: no single match in $::shift_sdc for $pattern"
        }
    }
    set copy_sdc $::build/layout_shift.sdc
    set copy [open $copy_sdc w]
    puts -nonewline $copy $text
    close $copy
    return $copy_sdc
}

proc read_modes {} {
    read_mode_constraints func  $::func_sdc
    read_mode_constraints shift [layout_shift_constraints]
}

proc load_top_modes {stage} {
    read_corners
    read_macro_views
    read_db $::build/$stage.odb
    read_mode_constraints func $::func_sdc
    set_mode shift
    define_scene shift_ss -mode shift -liberty [corner_libraries ss]
    define_scene shift_ff -mode shift -liberty [corner_libraries ff]
    read_mode_constraints shift [layout_shift_constraints]
    set_mode func
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The top owns M1 to M7 for signals and M8 and M9 for supplies only. M1 carries
# the cells' pins and rails, so signals route on M2 to M7. The clock stays on
# M4 to M7.
set signal_layers M2-M7
set clock_layers  M4-M7

# Share of each layer's tracks that global routing keeps back for pin access
# and the detailed router. The congestion map puts all overflow on horizontal
# edges in the channels between the tile rows (M2, M4 and M6), where every
# tile pin's net runs, while the vertical layers and M7 stay under 26% used,
# so the horizontal layers keep back less.
array set route_adjustment {
    M2 0.20
    M3 0.20
    M4 0.10
    M5 0.10
    M6 0.05
    M7 0.10
}

# Global routing stops a run whose timing has not converged. The router
# receive path is known to miss by about 50 ps at SS behind the input queues'
# clock gates and waits for an RTL change. Hold misses of a few ps are left to
# the ECO stage.
set route_setup_floor -60
set route_hold_floor  -10

# Hold repair on the global routes aims 1 ps below zero. At zero it also pads
# every end that meets hold narrowly, which took 2,255 cells for 94 failing
# ends, against 330 this way.
set route_hold_margin -1
set route_time_limit  3600

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree runs from the clk pin at the north edge down the memory column and
# along the channel between the tile rows. Strong buffers keep the insertion
# delay short, and the skew bound leaves room for the SRAM lead within the
# 100 ps of the whole tree. The SRAM clock pins are left out of the tree and
# hung on it afterwards, sram_lead ahead of the registers that drive them at
# FF, which covers the SRAM's hold, and no more than sram_skew ahead of the
# latest register at SS. Routing moved the SRAM pins up to 20 ps further
# ahead than the tree's estimate, so sram_skew keeps that much of the 100 ps.
set clock_root     BUFx16f_ASAP7_75t_L
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 50
set sram_lead      30
set sram_skew      80
set sram_driver    BUFx12f_ASAP7_75t_L

# The router port's inputs count their 693 ps from the late clock arrival of
# the reference register, and the receive registers capture on their early
# arrival, so 5% OCV on both sides of some 300 ps of tree takes about 40 ps
# of the receive path. The ECO stage clocks each leaf net whose registers
# capture a receive path with less than receive_slack of setup slack through
# a buffer of its own. The buffer is chosen so that the leaf arrives nearest
# receive_skew after the mean arrival at SS, and never more than
# receive_bound from the mean at any corner, inside the 30 ps within which
# registers on port paths must stand.
set receive_slack   15
set receive_skew    25
set receive_bound   28
set receive_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup margin in ps over the estimates, for the routed and extracted wires.
# At the clock tree only hold misses beyond 10 ps are repaired, because the
# clock nets' routes move the small ones by more than that, and hold is
# repaired in full on the global routes.
set setup_margin 15
set hold_margin  -10

# The ECO stage repairs setup on extracted wires up to eco_setup_margin, so
# that the sign-off timer, which reads the same paths a few ps faster, keeps
# that much in hand.
set eco_setup_margin 10

# Hold repair in the ECO stage mends only the ends that miss eco_hold_margin.
# Without that restriction it pads every end that meets hold narrowly, some
# 770 cells for three failing ends. The margin covers the SRAM write data
# inputs, which the sign-off timer reads up to 2 ps worse than the router.
set eco_hold_margin 5

# Hold repair may use the kit's delay cells, which give two to three times a
# small buffer's delay in the same area. Scan shift hops across clock branches
# need one each at FF.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
