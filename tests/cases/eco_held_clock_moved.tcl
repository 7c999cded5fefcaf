# ==============================================================================
# eco_held_clock_moved.tcl : ECO hooks that alter one held clock wire
# ==============================================================================

source tools/eco_hooks.tcl
rename wire_as_special_wires copy_wire_shapes

# The first clock net to be held gets a 1 um stub at the first point of its
# wire once its shapes are copied. The router sees the shapes as they were,
# and the wire put back after the route differs from its record.
proc wire_as_special_wires {net} {
    set special [copy_wire_shapes $net]
    if {[info exists ::altered_clock_net]} {
        return $special
    }
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_POINT} {
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            error "clock net [$net getName] has no point on its wire"
        }
    }
    lassign [$decoder getPoint] x y
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [$decoder getJunctionId] ROUTED
    $encoder addPoint [expr {$x + [[ord::get_db_block] getDbUnitsPerMicron]}] $y
    $encoder end
    set ::altered_clock_net [$net getName]
    puts "held clock wire altered: $::altered_clock_net"
    return $special
}
