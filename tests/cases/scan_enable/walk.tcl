# ==============================================================================
# walk.tcl : the shift constraints' scan enable walk on a small netlist
# ==============================================================================
# Reads the netlist NETLIST, takes the scan enable's loads off its feedthrough
# as the shift constraints do, holds them at 1 and times the feedthrough.
# Prints the loads found, whether the feedthrough is timed and whether any
# scan enable pin of a flop is timed, and ends with WALK PASS or WALK FAIL.
# The expected loads are given in EXPECT.

set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $kit_lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
read_liberty $kit_lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog $::env(NETLIST)
link_design txe_top

create_clock -name clk -period 10000 [get_ports clk]
source constraints/scan_enable.tcl
if {[catch {scan_enable_side_loads} side]} {
    puts "walk error: $side"
    puts "WALK FAIL"
    exit 1
}
set names [lsort [lmap pin $side {get_full_name $pin}]]
puts "loads off the feedthrough: $names"
set_case_analysis 1 $side
set_input_delay  -clock clk 4000 [get_ports scan_en]
set_output_delay -clock clk 4000 [get_ports scan_en_out]

set failures 0
if {$names ne [lsort $::env(EXPECT)]} {
    puts "FAIL loads found are not [lsort $::env(EXPECT)]"
    incr failures
}
set through [find_timing_paths -from [get_ports scan_en] -to [get_ports scan_en_out] -path_delay max]
if {[llength $through]} {
    puts [format "feedthrough timed: %.1f ps" [expr {[get_property [lindex $through 0] arrival] - 4000}]]
} else {
    puts "FAIL the feedthrough is not timed"
    incr failures
}
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
set timed [find_timing_paths -to $enables -path_delay max]
if {[llength $timed]} {
    puts "FAIL a scan enable pin of a flop is timed: [get_full_name [get_property [lindex $timed 0] endpoint]]"
    incr failures
}
if {$failures} {
    puts "WALK FAIL"
    exit 1
}
puts "WALK PASS"
exit 0
