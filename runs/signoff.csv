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
