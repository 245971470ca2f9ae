name,figure,value
rxfe,bench_cca_latency_ns,3316
rxfe,bench_sustained_msps,640
rxfe,cell_area_um2,10743.7
rxfe,core_area_um2,25112.1
rxfe,die_area_um2,26537.9
rxfe,excepted_endpoints,274
rxfe,exceptions,20
rxfe,hold_slack_ns,0.008579
rxfe,max_delays_ns,10.833
rxfe,period_ns,0.833
rxfe,power_mw,33.0439
rxfe,setup_slack_ns,0.026941
rxfe,synth_cells,60953
rxfe,timed_endpoints,52039
rxfe,wire_length_um,340619
rxfe_eco,bench_cca_latency_ns,3316
rxfe_eco,bench_sustained_msps,640
rxfe_eco,cell_area_um2,10688
rxfe_eco,core_area_um2,25112.1
rxfe_eco,die_area_um2,26537.9
rxfe_eco,excepted_endpoints,276
rxfe_eco,exceptions,20
rxfe_eco,hold_slack_ns,0.009929
rxfe_eco,max_delays_ns,10.833
rxfe_eco,period_ns,0.833
rxfe_eco,power_mw,42.3999
rxfe_eco,setup_slack_ns,0.03131
rxfe_eco,synth_cells,60906
rxfe_eco,timed_endpoints,51961
rxfe_eco,wire_length_um,327193
rxfe_tall,bench_cca_latency_ns,3316
rxfe_tall,bench_sustained_msps,640
rxfe_tall,cell_area_um2,10742
rxfe_tall,core_area_um2,24895.6
rxfe_tall,die_area_um2,26314
rxfe_tall,excepted_endpoints,270
rxfe_tall,exceptions,20
rxfe_tall,hold_slack_ns,0.008852
rxfe_tall,max_delays_ns,10.833
rxfe_tall,period_ns,0.833
rxfe_tall,power_mw,33.2235
rxfe_tall,setup_slack_ns,0.028274
rxfe_tall,synth_cells,60953
rxfe_tall,timed_endpoints,52035
rxfe_tall,wire_length_um,324033
