# ==============================================================================
# views.tcl : top timing view of one mode and corner
# ==============================================================================

source flow/txe_top/setup.tcl

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
# Only this corner's Liberty is loaded, the tile's view of the same corner
# and mode among it. With two corners in one session the fast view takes the
# slow clock-to-output, which hides hold at the next level.
set corner $::env(CORNER)
define_corners $corner
foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
}
read_db $build/9_final.odb

# ------------------------------------------------------------------------------
# Constraints without port drivers
# ------------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# view. The view is written from a copy of the mode's constraints without
# set_driving_cell.
set mode  [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set source [open [dict get [dict create func $func_sdc shift $shift_sdc] $mode]]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
file mkdir $build/views
set view_sdc $build/views/${design}_view.sdc
if {$mode ne "func"} {
    set view_sdc $build/views/${design}_${mode}_view.sdc
}
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_mode_constraints $mode $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics and view
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners share their
# resistance and capacitance, and differ in the cells only. The shift view
# reads the SPEF that the functional view of its corner wrote from the same
# database, so both views and the comparison with flat timing share it.
set spef $build/views/${design}_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef -corner $corner $spef

set view_lib $build/views/${design}_$scene.lib
write_timing_model -scene $corner -library_name ${design}_$scene $view_lib

# ------------------------------------------------------------------------------
# Minimum period of the tiles
# ------------------------------------------------------------------------------
# The written model gives clk the minimum period of the top's own register
# paths only. The check on each tile's clock pin is left out, although the
# tile's paths need 20 to 24 ps longer (runs/119), so the model's clk takes
# the tile's value where it is larger, as flat timing gives it.
proc clock_minimum_period {text} {
    set pin [string first {pin("clk") } $text]
    set check [string first {timing_type : minimum_period;} $text $pin]
    set next [string first {timing()} $text $check]
    if {$pin < 0 || $check < 0 || $next < 0
        || ![regexp -start $check {values\("([0-9.]+)"\)} $text -> period]} {
        error "no minimum period on pin clk"
    }
    return [list $check $next $period]
}

set file [open [dict get $tile_lib $corner]]
set tile_text [read $file]
close $file
set file [open $view_lib]
set view_text [read $file]
close $file

set tile_period [lindex [clock_minimum_period $tile_text] 2]
lassign [clock_minimum_period $view_text] check next view_period
puts "clk minimum period: $view_period ps of the top's paths, $tile_period ps of the tile's"
if {$tile_period > $view_period} {
    set group [string range $view_text $check [expr {$next - 1}]]
    set group [string map [list "values(\"$view_period\")" "values(\"$tile_period\")"] $group]
    set file [open $view_lib w]
    puts -nonewline $file [string replace $view_text $check [expr {$next - 1}] $group]
    close $file
}

report_clock_tree $build/reports/9_final_clock_$scene.txt "final, extracted, [string map {_ " "} $scene], no port driver" \
    [list $corner] $tile_lib
