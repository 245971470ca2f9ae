name,figure,value
rxfe,bench_cca_latency_ns,3309
rxfe,bench_sustained_msps,640
rxfe,cell_area_um2,10510.3
rxfe,core_area_um2,25112.1
rxfe,die_area_um2,26537.9
rxfe,excepted_endpoints,276
rxfe,exceptions,20
rxfe,hold_slack_ns,0.006472
rxfe,max_delays_ns,10.941
rxfe,period_ns,0.941
rxfe,power_mw,39.546
rxfe,setup_slack_ns,0.03554
rxfe,synth_cells,59922
rxfe,timed_endpoints,51513
rxfe,wire_length_um,327551
rxfe_spin,bench_cca_latency_ns,3309
rxfe_spin,bench_sustained_msps,640
rxfe_spin,cell_area_um2,10502.5
rxfe_spin,core_area_um2,25112.1
rxfe_spin,die_area_um2,26537.9
rxfe_spin,excepted_endpoints,280
rxfe_spin,exceptions,20
rxfe_spin,hold_slack_ns,0.009255
rxfe_spin,max_delays_ns,10.941
rxfe_spin,period_ns,0.941
rxfe_spin,power_mw,39.8458
rxfe_spin,setup_slack_ns,0.03979
rxfe_spin,synth_cells,59922
rxfe_spin,timed_endpoints,51517
rxfe_spin,wire_length_um,319475
