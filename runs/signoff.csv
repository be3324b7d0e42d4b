name,figure,value
uora_ant,bench_detect_cycles,3077
uora_ant,cell_area_um2,7674.24
uora_ant,core_area_um2,20579.5
uora_ant,die_area_um2,21226.6
uora_ant,excepted_endpoints,12
uora_ant,exceptions,6
uora_ant,hold_slack_ns,0.007426
uora_ant,period_ns,1.176
uora_ant,power_mw,35.5747
uora_ant,setup_slack_ns,0.021941
uora_ant,synth_cells,61092
uora_ant,timed_endpoints,12866
uora_ant,wire_length_um,370096
uora_top,bench_detect_cycles,3077
uora_top,cell_area_um2,6261.6
uora_top,core_area_um2,258534
uora_top,die_area_um2,260749
uora_top,excepted_endpoints,568
uora_top,exceptions,18
uora_top,hold_slack_ns,0.00536
uora_top,max_delays_ns,1.176
uora_top,period_ns,1.176
uora_top,power_mw,297.145
uora_top,setup_slack_ns,0.003802
uora_top,synth_cells,38516
uora_top,timed_endpoints,22178
uora_top,wire_length_um,699791
