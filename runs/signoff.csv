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
rxfe,setup_slack_ns,0.035539
rxfe,synth_cells,59918
rxfe,timed_endpoints,51513
rxfe,wire_length_um,327520
