# ==============================================================================
# reset_paths.tcl : flat timing of the synchronized core reset
# ==============================================================================

set corner [string toupper $::env(CORNER)]
set mode   $::env(MODE)
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# ------------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ------------------------------------------------------------------------------
# One corner a session, on the netlists and parasitics that sign-off timed.
set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
set sram_macro [expr {[info exists ::env(TXE_SRAM_MACRO)] ? $::env(TXE_SRAM_MACRO) : "fakeram_256x128"}]
foreach vt {LVT SLVT RVT} {
    read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $kit_lib/$sram_macro.lib

set tile_signoff $::env(TILE_SIGNOFF)
set top_signoff  $::env(TOP_SIGNOFF)
read_verilog $tile_signoff/layout/final.v
read_verilog $top_signoff/layout/final.v
link_design txe_top

read_spef $top_signoff/parasitics/$corner.spef
set tiles [get_cells -filter "ref_name == txe_tile" *]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_signoff/parasitics/$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Paths from the synchronizer
# ------------------------------------------------------------------------------
# Every register of the core domain takes the reset synchronously from the
# second stage, so these are ordinary register paths of one cycle.
set source [get_cells -quiet {u_core_reset.second_stage*}]
if {[llength $source] != 1} {
    error "core reset synchronizer output register not found ([llength $source] matches)"
}
set clock_pin [get_pins [get_full_name $source]/CLK]
set output_pins [get_pins -of_objects $source -filter "direction == output"]
set endpoints [get_fanout -from $output_pins -endpoints_only -flat]

# The worst path to any endpoint, then the worst to a register alone
set register_pins [all_registers -data_pins]
foreach {type label} {max setup min hold} {
    foreach {scope targets} [list endpoint {} register $register_pins] {
        if {$scope eq "endpoint"} {
            set paths [find_timing_paths -from $clock_pin -path_delay $type -group_path_count 1]
        } else {
            set paths [find_timing_paths -from $clock_pin -to $targets -path_delay $type -group_path_count 1]
        }
        if {![llength $paths]} {
            error "no $label path from [get_full_name $source] to a $scope"
        }
        set path [lindex $paths 0]
        puts [format "RESET %-5s %-2s %-5s %-8s slack %+7.1f ps  %s" $mode $corner $label $scope \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
puts [format "RESET %-5s %-2s %d endpoints of the synchronizer" $mode $corner [llength $endpoints]]
