# ==============================================================================
# eco_hooks.tcl : metal-only ECO steps on laypnr's own Tcl
# ==============================================================================

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------
# Copies a net's routed wire into special wires of the same shapes, which
# the detailed router leaves alone. The shapes are read with
# odb::dbWireShapeItr, which laypnr's Tcl has and the installed OpenROAD's
# does not.
proc wire_as_special_wires {net} {
    set wire    [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes  [odb::dbWireShapeItr]
    set shape   [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    return $special
}
