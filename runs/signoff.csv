name,figure,value
vtx_fitter,bench_fit_latency_cycles,1600
vtx_fitter,cell_area_um2,604796
vtx_fitter,core_area_um2,1.42391e+07
vtx_fitter,die_area_um2,1.44033e+07
vtx_fitter,excepted_endpoints,11170
vtx_fitter,exceptions,22
vtx_fitter,hold_slack_ns,0.068768
vtx_fitter,max_delays_ns,89.583
vtx_fitter,multicycles,3
vtx_fitter,period_ns,8.333
vtx_fitter,power_mw,237.514
vtx_fitter,setup_slack_ns,0.250396
vtx_fitter,synth_cells,20372
vtx_fitter,timed_endpoints,31088
vtx_fitter,wire_length_um,4.85663e+06
vtx_lane,bench_fit_latency_cycles,1600
vtx_lane,cell_area_um2,941679
vtx_lane,core_area_um2,2.47269e+06
vtx_lane,die_area_um2,2.54454e+06
vtx_lane,excepted_endpoints,13954
vtx_lane,exceptions,10
vtx_lane,hold_slack_ns,0.079601
vtx_lane,max_delays_ns,58.333
vtx_lane,multicycles,3
vtx_lane,period_ns,8.333
vtx_lane,power_mw,51.3217
vtx_lane,setup_slack_ns,0.332311
vtx_lane,synth_cells,89943
vtx_lane,timed_endpoints,42709
vtx_lane,wire_length_um,3.36799e+06
