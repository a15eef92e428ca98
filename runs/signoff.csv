name,figure,value
spf_former,bench_pair_cycles,256
spf_former,bench_slice_cycles,322
spf_former,cell_area_um2,1.53552e+06
spf_former,core_area_um2,5.32181e+06
spf_former,die_area_um2,5.7024e+06
spf_former,excepted_endpoints,652
spf_former,exceptions,10
spf_former,hold_slack_ns,0.092607
spf_former,max_delays_ns,59.046
spf_former,period_ns,9.523
spf_former,power_mw,273.276
spf_former,setup_slack_ns,0.177888
spf_former,synth_cells,94183
spf_former,timed_endpoints,134493
spf_former,wire_length_um,7.30408e+06
