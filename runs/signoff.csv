name,figure,value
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
