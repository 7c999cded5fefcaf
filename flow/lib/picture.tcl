# ==============================================================================
# picture.tcl : layout picture from a DEF
# ==============================================================================

set kit_lef $::env(PLATFORM_DIR)/lef
read_lef $kit_lef/asap7_tech_1x_201209.lef
read_lef $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(PICTURE_DEF)

save_image -resolution 0.08 $::env(PICTURE)
