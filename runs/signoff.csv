name,figure,value
vtx_fitter,bench_fit_latency_cycles,1600
vtx_fitter,cell_area_um2,596876
vtx_fitter,core_area_um2,1.37341e+07
vtx_fitter,die_area_um2,1.38954e+07
vtx_fitter,excepted_endpoints,10889
vtx_fitter,exceptions,22
vtx_fitter,hold_slack_ns,0.048289
vtx_fitter,max_delays_ns,89.583
vtx_fitter,multicycles,3
vtx_fitter,period_ns,8.333
vtx_fitter,power_mw,289.357
vtx_fitter,setup_slack_ns,0.094516
vtx_fitter,synth_cells,20510
vtx_fitter,timed_endpoints,30936
vtx_fitter,wire_length_um,4.99929e+06
vtx_lane,bench_fit_latency_cycles,1600
vtx_lane,cell_area_um2,999684
vtx_lane,core_area_um2,2.3785e+06
vtx_lane,die_area_um2,2.44897e+06
vtx_lane,excepted_endpoints,13964
vtx_lane,exceptions,10
vtx_lane,hold_slack_ns,0.049798
vtx_lane,max_delays_ns,58.333
vtx_lane,multicycles,3
vtx_lane,period_ns,8.333
vtx_lane,power_mw,60.1668
vtx_lane,setup_slack_ns,0.071458
vtx_lane,synth_cells,89943
vtx_lane,timed_endpoints,42714
vtx_lane,wire_length_um,3.37695e+06
