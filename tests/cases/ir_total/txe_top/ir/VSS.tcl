# ==============================================================================
# VSS.tcl : VSS supply and instance power, top case
# ==============================================================================

set ::so::net "VSS"
set ::so::volts "0.7"
set ::so::watts [list "_101_" "4.9e-09" "u_tile0" "0.0025" "u_tile1" "0.0025" "u_bank0.sram\[0\].u_sram.u_ram" "0.0067" "u_bank1.sram\[0\].u_sram.u_ram" "0.0067"]
