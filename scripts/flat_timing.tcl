# ==============================================================================
# flat_timing.tcl : top timing with the tile netlists linked in
# ==============================================================================

set mode      $::env(MODE)
set report    $::env(REPORT)
set failures  {}
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 595.0}]
set skew_limit      [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

proc note {text} {
    set file [open $::report a]
    puts $file $text
    close $file
    puts $text
}

proc judge {passed text} {
    if {$passed} {
        note "PASS $text"
    } else {
        note "FAIL $text"
        lappend ::failures $text
    }
}

close [open $report w]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Every threshold is read, so that a cell of any threshold links. The SRAM has
# a typical view only, which serves every corner with the SDC's 10% derate.
set corners [string tolower $::env(CORNERS)]
if {"ss" ni $corners || "ff" ni $corners} {
    error "CORNERS must hold SS and FF, not $::env(CORNERS)"
}
set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
set sram_macro [expr {[info exists ::env(TXE_SRAM_MACRO)] ? $::env(TXE_SRAM_MACRO) : "fakeram_256x128"}]
define_corners {*}$corners
foreach corner $corners {
    set name [string toupper $corner]
    foreach vt {LVT SLVT RVT} {
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    }
    read_liberty -corner $corner $kit_lib/$sram_macro.lib
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# Both levels come from sign-off's own export and extraction, so the timer
# sees the netlists and wires that sign-off timed. No timing view of the tile
# is read, and every tile instance links to the tile's netlist.
set tile_signoff $::env(TILE_SIGNOFF)
set top_signoff  $::env(TOP_SIGNOFF)
read_verilog $tile_signoff/layout/final.v
read_verilog $top_signoff/layout/final.v
link_design txe_top

set tiles [get_cells -filter "ref_name == txe_tile" *]
judge [expr {[llength $tiles] == 8}] "tile instances linked as netlists ([llength $tiles] found)"

foreach corner $corners {
    set name [string toupper $corner]
    read_spef -corner $corner $top_signoff/parasitics/$name.spef
    foreach tile $tiles {
        read_spef -corner $corner -path [get_full_name $tile] $tile_signoff/parasitics/$name.spef
    }
}
note "parasitics of [join [string toupper $corners] {, }] from $top_signoff and $tile_signoff"

# Drivers whose net has no load (unused instruction bits, the spare carry of
# a full adder) have nothing to annotate and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted [regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} \
    $annotation -> unannotated partial]
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {!$counted} {
    judge 0 "parasitic annotation not read from the timer's report"
} else {
    judge [expr {$partial == 0 && [llength $missing] == 0}] \
        [string trim "every driver with a load has parasitics ([llength $missing] without, $partial in part) [lrange $missing 0 2]"]
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Before the tree is built the clk port drives every register directly. A
# built tree leaves the port and each tile's clock pin with a few buffers, so
# more than 64 loads on either means no tree. The constraints then keep ideal
# clocks, and insertion delay is not measured.
set port_loads [llength [get_pins -of_objects [get_nets clk] -filter "is_hierarchical == 0"]]
set tile_loads 0
foreach tile $tiles {
    set loads [llength [get_pins -of_objects [get_nets [get_full_name $tile]/clk] -filter "is_hierarchical == 0"]]
    set tile_loads [expr {max($tile_loads, $loads)}]
}
set ::clock_tree_built [expr {$port_loads <= 64 && $tile_loads <= 64}]
note "clk drives $port_loads cells at the top and at most $tile_loads in a tile"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
note "mode $mode, constraints $::env(SDC), clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# Input ports that drive nothing (the instruction bits that no operation
# reads) are listed as unconstrained once the clocks propagate. They end no
# path, so they are left out.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set open_endpoints {}
foreach line [split $unconstrained \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        continue
    }
    lappend open_endpoints $name
}
judge [expr {[llength $open_endpoints] == 0}] \
    [string trim "every endpoint is constrained ([llength $open_endpoints] not) [lrange $open_endpoints 0 4]"]

# ------------------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------------------
note ""
note [format "%-6s %-7s %-6s %10s %12s" mode corner check "WNS (ps)" "TNS (ps)"]
set slacks {}
foreach corner $corners {
    foreach check {setup hold} {
        set side [expr {$check eq "setup" ? "-max" : "-min"}]
        set wns [worst_slack $side -corner $corner]
        set tns [total_negative_slack $side -corner $corner]
        note [format "%-6s %-7s %-6s %10.1f %12.1f" $mode $corner $check $wns $tns]
        lappend slacks $corner $check $wns
    }
}
note ""
foreach {corner check wns} $slacks {
    judge [expr {$wns >= 0}] [format "%s %s slack at %s %.1f ps" $mode $check $corner $wns]
}
note ""

foreach {corner path_delay} {ss max ff min} {
    with_output_to_variable paths {
        report_checks -path_delay $path_delay -scenes $corner -group_path_count 5 -format end -digits 1
    }
    note "== $mode, $corner, [expr {$path_delay eq {max} ? {setup} : {hold}}], worst endpoints"
    note [string trim $paths]
    note ""
}

# ------------------------------------------------------------------------------
# Paths across the tile boundary
# ------------------------------------------------------------------------------
set into_tiles {}
set out_of_tiles {}
foreach pin [get_pins -of_objects $tiles] {
    if {[get_name $pin] eq "clk"} {
        continue
    }
    if {[get_property $pin direction] eq "input"} {
        lappend into_tiles $pin
    } else {
        lappend out_of_tiles $pin
    }
}
foreach {corner path_delay} {ss max ff min} {
    foreach {direction pins} [list "into the tiles" $into_tiles "out of the tiles" $out_of_tiles] {
        with_output_to_variable paths {
            report_checks -through $pins -path_delay $path_delay -scenes $corner \
                -group_path_count 10 -format end -digits 1
        }
        note "== $mode, $corner, [expr {$path_delay eq {max} ? {setup} : {hold}}], worst paths $direction"
        note [string trim $paths]
        with_output_to_variable paths {
            report_checks -through $pins -path_delay $path_delay -scenes $corner -digits 1
        }
        note [string trim $paths]
        note ""
    }
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------
# Latency is the mean of the early and late arrival of the rising clk edge, so
# the 5% derates cancel, less the arrival at the clk port. Every register and
# SRAM clock pin on clk counts, the tiles' included. Clock gates are not sinks.
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

if {$mode eq "func"} {
    set sinks {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set group [expr {[string match u_tile* [get_full_name $cell]] ? "tiles" : "top"}]
        dict set sinks [get_full_name $pin] [list $pin $group]
    }
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_macro"] -filter "name == clk"] {
        dict set sinks [get_full_name $pin] [list $pin SRAMs]
    }
    note "clock sinks on clk: [dict size $sinks] register and SRAM clock pins"

    if {!$::clock_tree_built} {
        judge 0 "insertion delay and skew not measured: no clock tree in this netlist"
    } else {
        note [format "%-7s %-7s %7s %9s %9s %9s" corner sinks count "min (ps)" "mean (ps)" "max (ps)"]
        foreach corner $corners {
            set source [rise_arrival [get_ports clk] $corner]
            set latencies {}
            dict for {name sink} $sinks {
                lassign $sink pin group
                set latency [expr {[rise_arrival $pin $corner] - $source}]
                dict lappend latencies $group $latency
                dict lappend latencies all $latency
            }
            foreach group {tiles top SRAMs all} {
                set values [lsort -real [dict get $latencies $group]]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                note [format "%-7s %-7s %7d %9.1f %9.1f %9.1f" $corner $group [llength $values] \
                    [lindex $values 0] $mean [lindex $values end]]
            }
            set values [lsort -real [dict get $latencies all]]
            set highest [lindex $values end]
            set lowest [lindex $values 0]
            judge [expr {$highest <= $insertion_limit}] \
                [format "insertion delay at %s %.1f ps, limit %.0f ps" $corner $highest $insertion_limit]
            judge [expr {$highest - $lowest <= $skew_limit}] \
                [format "skew at %s %.1f ps, limit %.0f ps" $corner [expr {$highest - $lowest}] $skew_limit]
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
    note "FLAT TIMING FAIL ($mode): [llength $failures] failures"
    exit 1
}
note "FLAT TIMING PASS ($mode)"
exit 0
