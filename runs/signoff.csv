name,figure,value
tgen,bench_cycles,1828
tgen,bench_output_bits_per_cycle,256
tgen,bench_records_per_cycle,1
tgen,cell_area_um2,18055.5
tgen,core_area_um2,43299
tgen,die_area_um2,45732.8
tgen,excepted_endpoints,512
tgen,exceptions,6
tgen,hold_slack_ns,0.003136
tgen,multicycles,-1
tgen,output_gbps,288
tgen,period_ns,0.8889
tgen,power_mw,93.2788
tgen,setup_slack_ns,0.004177
tgen,synth_cells,119063
tgen,timed_endpoints,78542
tgen,wire_length_um,775357
