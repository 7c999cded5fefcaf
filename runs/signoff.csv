name,figure,value
txe_tile,cell_area_um2,1327.23
txe_tile,core_area_um2,2298.16
txe_tile,die_area_um2,2408.15
txe_tile,excepted_endpoints,0
txe_tile,exceptions,1
txe_tile,hold_slack_ns,0.004942
txe_tile,period_ns,1.0667
txe_tile,setup_slack_ns,0.049815
txe_tile,synth_cells,6738
txe_tile,timed_endpoints,9275
txe_tile,wire_length_um,37189.4
