# ==============================================================================
# picture_spares.tcl : layout picture with the spare groups highlighted
# ==============================================================================

set kit_lef $::env(PLATFORM_DIR)/lef
read_lef $kit_lef/asap7_tech_1x_201209.lef
read_lef $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Wires are hidden, so that the highlighted groups stand out among the cells
# and macros.
gui::show [subst -nocommands {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name spare_* -highlight 0
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}] false
