# ==============================================================================
# path_groups.tcl : worst slack of each path group at one corner
# ==============================================================================
# A report, not a check. One level's stage is loaded with its functional
# constraints at one corner, the only one in the session, and the worst setup
# and hold slack is given for each path group:
#   register to register    flops to flops
#   into clock gates        enables of the clock gates
#   input to register       ports to flops
#   register to output      flops to ports
#   input to output         ports to ports
#   into macros, from macros  SRAM and tile pins at the top
#   ready decision          from the sequencer's registers and the input
#                           queues' occupancy to the address generators,
#                           queues and banks (top only)
#   receive path            from the router port's receive inputs (top only)
#   output queues           into the output queues' registers and clock
#                           gates, where the credit counters and every
#                           register fed by send stand (top only)
#   credit counters         into the output queues' credit counters (top only)
#   returned credit         from the returned credit registers, through the
#                           queues' ready terms and credit updates (top only)
# A placed stage is timed with its ideal clock and placement parasitics, as
# the flow's placement report, with the SRAMs' 40-ps lead of that step. A
# later stage is timed with its built tree on extracted wires.
#
# Environment: LEVEL (tile or top), STAGE, CORNER (ss, tt or ff), BUILD_DIR,
# REPORT, and TXE_CLK_PERIOD_PS and TXE_FLOW_VTS from make.

set level  $::env(LEVEL)
set stage  $::env(STAGE)
set corner $::env(CORNER)
set sram_macro [expr {[info exists ::env(TXE_SRAM_MACRO)] ? $::env(TXE_SRAM_MACRO) : "fakeram_256x128"}]
source flow/txe_$level/setup.tcl

define_corners $corner
set name [string toupper $corner]
if {$level eq "top"} {
    set libraries [corner_libraries $corner]
} else {
    set libraries [concat [flow_libraries $name] \
        $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_${name}_nldm_220123.lib]
}
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_db $build/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set placed [expr {$stage in {4_scan 5_place}}]
if {$placed} {
    estimate_parasitics -placement
} else {
    extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
    set ::clock_tree_built 1
}
if {$level eq "top"} {
    read_mode_constraints func $func_sdc
} else {
    read_constraints $func_sdc
}
if {$placed && $level eq "top"} {
    set_clock_latency -40 [get_pins -of_objects [get_cells -filter "ref_name == $sram_macro" *] -filter "name == clk"]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
set flops   [all_registers -edge_triggered]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
if {$level eq "top"} {
    set macros [get_cells -filter "ref_name == $sram_macro || ref_name == txe_tile" *]
}

set gates [get_cells -filter "ref_name =~ ICG*" *]
if {$level eq "top"} {
    set decision_terms [get_cells {u_seq.* u_rxq.g_queue*.occupied* u_rxq.g_queue*.count*} -filter "is_sequential"]
    set decision_loads [get_cells {u_agen_* u_rxq.* u_bank*.*} -filter "is_sequential"]
}
set groups [list \
    "register to register" [list -from $flops -to $flops] \
    "into clock gates"     [list -to $gates] \
    "input to register"    [list -from $inputs -to $flops] \
    "register to output"   [list -from $flops -to $outputs] \
    "input to output"      [list -from $inputs -to $outputs]]
if {$level eq "top"} {
    lappend groups \
        "into macros"    [list -to $macros] \
        "from macros"    [list -from $macros] \
        "ready decision" [list -from $decision_terms -to $decision_loads] \
        "receive path"   [list -from [get_ports {rtr_rx_valid rtr_rx_data[*]}]] \
        "output queues"  [list -to [get_cells u_txq.* -filter "is_sequential"]] \
        "credit counters" [list -to [get_cells u_txq.g_queue*.credit* -filter "is_sequential"]] \
        "returned credit" [list -from [get_cells u_txq.credit_return* -filter "is_sequential"]]

    # The SRAMs' own paths, and the row paths that the wide-memory
    # derivative's outer pin channels lengthen or shorten.
    set srams      [get_cells -filter "ref_name == $sram_macro" *]
    set read_data  [get_cells u_bank*.read_data* -filter "is_sequential"]
    set write_data [get_cells u_bank*.write_data_q* -filter "is_sequential"]
    set row_buffer [get_cells u_row.* -filter "is_sequential"]
    lappend groups \
        "into SRAMs"             [list -to $srams] \
        "from SRAMs"             [list -from $srams] \
        "row buffer to write"    [list -from $row_buffer -to $write_data] \
        "read data to row"       [list -from $read_data -to $row_buffer] \
        "read data to slices"    [list -from $read_data -to [get_cells u_dist.* -filter "is_sequential"]]
}

proc worst {kind arguments} {
    set paths [find_timing_paths {*}$arguments -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(REPORT) w]
puts $out "level $level, stage $stage, corner $corner, clk period $::env(TXE_CLK_PERIOD_PS) ps, thresholds [flow_thresholds]"
puts $out [format "%-22s %9s %9s  %s" group "setup ps" "hold ps" "worst setup path"]
foreach {group arguments} $groups {
    lassign [worst max $arguments] setup from to
    lassign [worst min $arguments] hold
    set setup_text [expr {$setup eq "" ? "none" : [format %.1f $setup]}]
    set hold_text  [expr {$hold eq "" ? "none" : [format %.1f $hold]}]
    puts $out [format "%-22s %9s %9s  %s" $group $setup_text $hold_text \
        [expr {$setup eq "" ? "" : "$from -> $to"}]]
}
puts $out [format "%-22s %9.1f %9.1f" "all" [worst_slack -max] [worst_slack -min]]
close $out
puts "PATH GROUPS written to $::env(REPORT)"
