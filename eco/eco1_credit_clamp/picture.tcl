# ==============================================================================
# picture.tcl : the area of the clamp's gates in the ECO's top
# ==============================================================================

set kit_lef $::env(PLATFORM_DIR)/lef
read_lef $kit_lef/asap7_tech_1x_201209.lef
read_lef $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit_lef/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# The area holds every new gate with a margin of 4 um
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {4 * $units}]
set box {}
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} continue
    set bbox [$inst getBBox]
    if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
                      [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
    }
}
if {$box eq ""} {
    error "no gate of the ECO in $::env(PICTURE_DEF)"
}
lassign $box x1 y1 x2 y2
set area [list [expr {double($x1 - $margin) / $units}] [expr {double($y1 - $margin) / $units}] \
               [expr {double($x2 + $margin) / $units}] [expr {double($y2 + $margin) / $units}]]
puts "picture area $area um"

# Routing is hidden and the base's cells stay as outlines, so that the new
# gates, highlighted and named, stand out.
gui::show [subst -nocommands {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name eco1_* -highlight 0
    gui::set_display_controls "Misc/Instances/Names" visible true
    save_image -area {$area} -resolution 0.02 $::env(PICTURE)
}] false
