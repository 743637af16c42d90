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
tgen_eco1,bench_cycles,1828
tgen_eco1,bench_output_bits_per_cycle,256
tgen_eco1,bench_records_per_cycle,1
tgen_eco1,cell_area_um2,18057.4
tgen_eco1,core_area_um2,43299
tgen_eco1,die_area_um2,45732.8
tgen_eco1,excepted_endpoints,512
tgen_eco1,exceptions,6
tgen_eco1,hold_slack_ns,0.003136
tgen_eco1,multicycles,-1
tgen_eco1,output_gbps,288
tgen_eco1,period_ns,0.8889
tgen_eco1,power_mw,93.28
tgen_eco1,setup_slack_ns,0.004177
tgen_eco1,synth_cells,117203
tgen_eco1,timed_endpoints,78542
tgen_eco1,wire_length_um,775849
