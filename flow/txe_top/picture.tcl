# ==============================================================================
# picture.tcl : top layout picture from its DEF
# ==============================================================================

set kit_lef $::env(PLATFORM_DIR)/lef
read_lef $kit_lef/asap7_tech_1x_201209.lef
read_lef $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit_lef/$::env(TXE_SRAM_MACRO).lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# Display controls only work once the layout viewer runs, so the drawing is
# handed to it. Supplies are hidden, so that cells, macros, pins and, where
# asked, the signal wires show.
set routing [expr {$::env(PICTURE_ROUTING) ? "true" : "false"}]
gui::show [subst -nocommands {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible $routing
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}] false
