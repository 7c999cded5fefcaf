# ==============================================================================
# layout_copy.tcl : the layout stages' copy of the shift constraints
# ==============================================================================
# Takes layout_shift_constraints from the file PROCS, runs it on the shift
# constraints SHIFT_SDC into the folder WORK, and checks that the copy holds
# scan_en at its port and no longer names the feedthrough's loads or its
# output port. Ends with COPY PASS or COPY FAIL.

source $::env(PROCS)
set ::shift_sdc $::env(SHIFT_SDC)
set ::build $::env(WORK)
if {[catch {layout_shift_constraints} copy_sdc]} {
    puts "copy error: $copy_sdc"
    puts "COPY FAIL"
    exit 1
}
set source [open $copy_sdc]
set text [read $source]
close $source
set failures 0
foreach {pattern count} {
    {\nset_case_analysis 1 \[get_ports scan_en\]\n} 1
    {scan_enable_side_loads}                        0
    {get_ports scan_en_out}                         0
} {
    set found [regexp -all $pattern $text]
    if {$found != $count} {
        puts "FAIL $pattern found $found times, not $count"
        incr failures
    }
}
if {$failures} {
    puts "COPY FAIL"
    exit 1
}
puts "COPY PASS ($copy_sdc)"
exit 0
