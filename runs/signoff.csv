name,figure,value
rxfe,bench_cca_latency_ns,3309
rxfe,bench_sustained_msps,640
rxfe,cell_area_um2,10525.4
rxfe,core_area_um2,25112.1
rxfe,die_area_um2,26537.9
rxfe,excepted_endpoints,278
rxfe,exceptions,20
rxfe,hold_slack_ns,0.009141
rxfe,max_delays_ns,10.941
rxfe,period_ns,0.941
rxfe,power_mw,51.8007
rxfe,setup_slack_ns,0.038071
rxfe,synth_cells,59958
rxfe,timed_endpoints,51493
rxfe,wire_length_um,337895
