# ==============================================================================
# scan_enable.tcl : the scan enable's loads off its feedthrough
# ==============================================================================
# scan_en reaches the scan flops, the clock gates' test enables and the
# tiles, and passes to scan_en_out through buffers alone. The shift mode holds
# scan_en at 1 on every load off that feedthrough and times the feedthrough
# itself between the two ports.
#
# scan_enable_side_loads walks back from scan_en_out to scan_en through the
# buffers that drive it, or through an instance of the element's own timing
# view, and returns every load of the nets on that walk that is not on it.
# A walk that meets any other cell, or does not reach scan_en, is an error.

proc scan_enable_side_loads {} {
    set net [get_nets scan_en_out]
    set walk {}
    set side {}
    while {1} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_full_name $load] ni $walk} {
                lappend side $load
            }
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        if {[llength $driver] != 1} {
            error "net [get_full_name $net] of the scan enable has [llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
        } else {
            set input [get_pins -quiet [get_full_name $cell]/scan_en]
        }
        if {[llength $input] != 1} {
            error "scan_en_out is driven through [get_full_name $cell] ([get_property $cell ref_name]),\
                   which is neither a buffer nor an element"
        }
        if {[llength $walk] >= 100} {
            error "scan_en_out is not reached from scan_en within 100 cells"
        }
        lappend walk [get_full_name $input]
        set net [get_nets -of_objects $input]
    }
    if {[get_full_name $net] ne "scan_en"} {
        error "scan_en_out is driven from net [get_full_name $net], not from scan_en"
    }
    return $side
}
