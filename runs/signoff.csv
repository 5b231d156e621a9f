name,figure,value
mpic64_part,bench_line_gbd,64
mpic64_part,cell_area_um2,5708.32
mpic64_part,core_area_um2,11090.4
mpic64_part,die_area_um2,11564.2
mpic64_part,excepted_endpoints,0
mpic64_part,exceptions,1
mpic64_part,hold_slack_ns,0.010412
mpic64_part,logic_clock_power_mw,19.4471
mpic64_part,period_ns,1
mpic64_part,power_mw,70.6723
mpic64_part,setup_slack_ns,0.031987
mpic64_part,synth_cells,32287
mpic64_part,timed_endpoints,24016
mpic64_part,wire_length_um,229290
mpic64_top,bench_line_gbd,64
mpic64_top,cell_area_um2,7127.07
mpic64_top,core_area_um2,175227
mpic64_top,die_area_um2,177305
mpic64_top,excepted_endpoints,940
mpic64_top,exceptions,7
mpic64_top,hold_slack_ns,0.006536
mpic64_top,max_delays_ns,7
mpic64_top,own_power_mw,51.2002
mpic64_top,period_ns,1
mpic64_top,power_mw,350.4
mpic64_top,setup_slack_ns,0.06575
mpic64_top,synth_cells,17990
mpic64_top,timed_endpoints,37711
mpic64_top,wire_length_um,1.26781e+06
mpic_part,bench_line_gbd,48
mpic_part,cell_area_um2,4681.84
mpic_part,core_area_um2,9430.34
mpic_part,die_area_um2,9867.43
mpic_part,excepted_endpoints,0
mpic_part,exceptions,1
mpic_part,hold_slack_ns,0.013906
mpic_part,period_ns,1
mpic_part,power_mw,66.1407
mpic_part,setup_slack_ns,0.085589
mpic_part,synth_cells,25022
mpic_part,timed_endpoints,20782
mpic_part,wire_length_um,165389
mpic_part_eco,bench_line_gbd,48
mpic_part_eco,cell_area_um2,4681.92
mpic_part_eco,core_area_um2,9430.34
mpic_part_eco,die_area_um2,9867.43
mpic_part_eco,excepted_endpoints,0
mpic_part_eco,exceptions,1
mpic_part_eco,hold_slack_ns,0.008906
mpic_part_eco,period_ns,1
mpic_part_eco,power_mw,66.141
mpic_part_eco,setup_slack_ns,0.085589
mpic_part_eco,synth_cells,25022
mpic_part_eco,timed_endpoints,20782
mpic_part_eco,wire_length_um,165389
mpic_top,bench_line_gbd,48
mpic_top,cell_area_um2,5990.54
mpic_top,core_area_um2,139024
mpic_top,die_area_um2,140752
mpic_top,excepted_endpoints,808
mpic_top,exceptions,7
mpic_top,hold_slack_ns,0.01068
mpic_top,max_delays_ns,7
mpic_top,period_ns,1
mpic_top,power_mw,303.279
mpic_top,setup_slack_ns,0.105058
mpic_top,synth_cells,15841
mpic_top,timed_endpoints,32011
mpic_top,wire_length_um,900800
mpic_top_eco,bench_line_gbd,48
mpic_top_eco,cell_area_um2,6017.72
mpic_top_eco,core_area_um2,139024
mpic_top_eco,die_area_um2,140752
mpic_top_eco,excepted_endpoints,808
mpic_top_eco,exceptions,7
mpic_top_eco,hold_slack_ns,0.006349
mpic_top_eco,max_delays_ns,7
mpic_top_eco,period_ns,1
mpic_top_eco,power_mw,303.356
mpic_top_eco,setup_slack_ns,0.105058
mpic_top_eco,synth_cells,15841
mpic_top_eco,timed_endpoints,32011
mpic_top_eco,wire_length_um,901134
mpic_top_readback,bench_line_gbd,48
mpic_top_readback,cell_area_um2,6068.41
mpic_top_readback,core_area_um2,139024
mpic_top_readback,die_area_um2,140752
mpic_top_readback,excepted_endpoints,942
mpic_top_readback,exceptions,7
mpic_top_readback,hold_slack_ns,0.005086
mpic_top_readback,max_delays_ns,7
mpic_top_readback,period_ns,1
mpic_top_readback,power_mw,303.446
mpic_top_readback,readback_share_pct,0.716394
mpic_top_readback,setup_slack_ns,0.098319
mpic_top_readback,synth_cells,16128
mpic_top_readback,timed_endpoints,32336
mpic_top_readback,wire_length_um,907128
