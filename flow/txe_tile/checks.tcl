# ==============================================================================
# checks.tcl : lane tile constraint, macro and supply checks
# ==============================================================================

source flow/txe_tile/setup.tcl

# Reading the stage already fails on any constraint that matches nothing.
set mode $::env(MODE)
load_stage 5_place constraints/${design}_${mode}.sdc

set faults 0
set report [open $build/reports/5_place_checks_$mode.txt w]
puts $report "mode: $mode"

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
tee -variable gaps -quiet {
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
        -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
    puts $report $gaps
    incr faults
}
puts $report "constraints: [expr {[string trim $gaps] eq "" ? "clean" : "gaps"}]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Every block instance is placed, lies inside the core and overlaps no other.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts $report "illegal macro: [$macro getName]"
        incr faults
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
            && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            puts $report "overlapping macros: [$macro getName] [$other getName]"
            incr faults
        }
    }
}
puts $report "macros: [llength $macros]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts $report "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins} {
    incr faults
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $report "$net: $message"
        incr faults
    }
}
puts $report "unconnected supply pins: $open_pins"

close $report
if {$faults} {
    error "[file tail $build]: $faults check faults in mode $mode, see reports/5_place_checks_$mode.txt"
}
