name,figure,value
uora_ant,bench_detect_cycles,3071
uora_ant,cell_area_um2,7658.51
uora_ant,core_area_um2,20579.5
uora_ant,die_area_um2,21226.6
uora_ant,excepted_endpoints,0
uora_ant,exceptions,4
uora_ant,hold_slack_ns,0.004094
uora_ant,period_ns,1.176
uora_ant,power_mw,35.4499
uora_ant,setup_slack_ns,0.007523
uora_ant,synth_cells,61092
uora_ant,timed_endpoints,12878
uora_ant,wire_length_um,363400
