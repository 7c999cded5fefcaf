# ==============================================================================
# picture.tcl : the spares and wires of the metal-only clamp
# ==============================================================================

set kit_lef $::env(PLATFORM_DIR)/lef
read_lef $kit_lef/asap7_tech_1x_201209.lef
read_lef $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit_lef/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# The clamp's nets are the new eco2_* nets. The spares used are their
# drivers, and the area holds every cell on them with a margin of 3 um.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {3 * $units}]
set spares {}
set nets {}
set box {}
foreach net [$block getNets] {
    if {![string match eco2_* [$net getName]]} continue
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend spares [$inst getName]
        }
        set bbox [$inst getBBox]
        if {$box eq ""} {
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        } else {
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
                          [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
        }
    }
}
if {![llength $spares]} {
    error "no spare drives a net of the ECO in $::env(PICTURE_DEF)"
}
lassign $box x1 y1 x2 y2
set area [list [expr {double($x1 - $margin) / $units}] [expr {double($y1 - $margin) / $units}] \
               [expr {double($x2 + $margin) / $units}] [expr {double($y2 + $margin) / $units}]]
puts "picture area $area um, [llength $spares] spares, [llength $nets] nets"

# About 1,200 pixels on the longer side
lassign $area left bottom right top
set resolution [expr {max($right - $left, $top - $bottom) / 1200.0}]

# The base's cells stay as outlines and its wiring is hidden, so that the
# spares used, highlighted and named, and the clamp's nets stand out.
set selections {}
foreach name $spares {
    append selections "select -type Inst -name {$name} -highlight 0\n"
}
foreach name $nets {
    append selections "select -type Net -name {$name} -highlight 1\n"
}
gui::show [subst -nocommands {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    $selections
    gui::set_display_controls "Misc/Instances/Names" visible true
    save_image -area {$area} -resolution $resolution $::env(PICTURE)
}] false
