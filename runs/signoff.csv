name,figure,value
vtx_fitter,bench_fit_latency_cycles,1200
vtx_fitter,cell_area_um2,575803
vtx_fitter,core_area_um2,1.47548e+07
vtx_fitter,die_area_um2,1.49219e+07
vtx_fitter,excepted_endpoints,9325
vtx_fitter,exceptions,20
vtx_fitter,hold_slack_ns,0.010317
vtx_fitter,max_delays_ns,89.583
vtx_fitter,multicycles,3
vtx_fitter,period_ns,8.333
vtx_fitter,power_mw,48.818
vtx_fitter,setup_slack_ns,-1.62279
vtx_fitter,synth_cells,20162
vtx_fitter,timed_endpoints,30862
vtx_fitter,wire_length_um,5.04718e+06
vtx_lane,bench_fit_latency_cycles,1200
vtx_lane,cell_area_um2,1.06586e+06
vtx_lane,core_area_um2,2.56871e+06
vtx_lane,die_area_um2,2.64193e+06
vtx_lane,hold_slack_ns,0.044014
vtx_lane,period_ns,8.333
vtx_lane,power_mw,72.7469
vtx_lane,setup_slack_ns,-0.024889
vtx_lane,synth_cells,100803
vtx_lane,wire_length_um,3.66118e+06
