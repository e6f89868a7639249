name,figure,value
chirp_acq,bench_load_pct,45.58
chirp_acq,bench_report_latency_cycles,12
chirp_acq,bench_spectrum_cycles,3421
chirp_acq,cell_area_um2,962906
chirp_acq,core_area_um2,3.08565e+06
chirp_acq,die_area_um2,3.2432e+06
chirp_acq,excepted_endpoints,2926
chirp_acq,exceptions,12
chirp_acq,hold_slack_ns,0.065125
chirp_acq,max_delays_ns,28.6956
chirp_acq,period_ns,8.6956
chirp_acq,power_mw,31.9972
chirp_acq,setup_slack_ns,0.016263
chirp_acq,synth_cells,49748
chirp_acq,timed_endpoints,26271
chirp_acq,wire_length_um,3.33565e+06
chirp_acq_eco,bench_load_pct,45.58
chirp_acq_eco,bench_report_latency_cycles,12
chirp_acq_eco,bench_spectrum_cycles,3421
chirp_acq_eco,cell_area_um2,962933
chirp_acq_eco,core_area_um2,3.08565e+06
chirp_acq_eco,die_area_um2,3.2432e+06
chirp_acq_eco,excepted_endpoints,2926
chirp_acq_eco,exceptions,12
chirp_acq_eco,hold_slack_ns,0.050411
chirp_acq_eco,max_delays_ns,28.6956
chirp_acq_eco,period_ns,8.6956
chirp_acq_eco,power_mw,31.9693
chirp_acq_eco,setup_slack_ns,0.057435
chirp_acq_eco,synth_cells,49748
chirp_acq_eco,timed_endpoints,26271
chirp_acq_eco,wire_length_um,3.33758e+06
chirp_acq_feco,bench_load_pct,45.58
chirp_acq_feco,bench_report_latency_cycles,12
chirp_acq_feco,bench_spectrum_cycles,3421
chirp_acq_feco,cell_area_um2,962942
chirp_acq_feco,core_area_um2,3.08565e+06
chirp_acq_feco,die_area_um2,3.2432e+06
chirp_acq_feco,excepted_endpoints,2928
chirp_acq_feco,exceptions,12
chirp_acq_feco,hold_slack_ns,0.050411
chirp_acq_feco,max_delays_ns,28.6956
chirp_acq_feco,period_ns,8.6956
chirp_acq_feco,power_mw,31.9693
chirp_acq_feco,setup_slack_ns,0.057435
chirp_acq_feco,synth_cells,49536
chirp_acq_feco,timed_endpoints,26271
chirp_acq_feco,wire_length_um,3.33774e+06
