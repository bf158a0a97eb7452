name,figure,value
porphyry_fac,bench_trial_cycles,2062
porphyry_fac,cell_area_um2,5243.93
porphyry_fac,core_area_um2,20252
porphyry_fac,die_area_um2,22046.4
porphyry_fac,excepted_endpoints,40
porphyry_fac,exceptions,11
porphyry_fac,hold_slack_ns,0.01144
porphyry_fac,max_delays_ns,1
porphyry_fac,period_ns,1
porphyry_fac,power_mw,59.5424
porphyry_fac,setup_slack_ns,0.045491
porphyry_fac,synth_cells,25991
porphyry_fac,timed_endpoints,35569
porphyry_fac,wire_length_um,352892
porphyry_fac_eco1,bench_trial_cycles,2062
porphyry_fac_eco1,cell_area_um2,5244.56
porphyry_fac_eco1,core_area_um2,20252
porphyry_fac_eco1,die_area_um2,22046.4
porphyry_fac_eco1,excepted_endpoints,40
porphyry_fac_eco1,exceptions,11
porphyry_fac_eco1,hold_slack_ns,0.01144
porphyry_fac_eco1,max_delays_ns,1
porphyry_fac_eco1,period_ns,1
porphyry_fac_eco1,power_mw,59.5437
porphyry_fac_eco1,setup_slack_ns,0.045491
porphyry_fac_eco1,synth_cells,25885
porphyry_fac_eco1,timed_endpoints,35569
porphyry_fac_eco1,wire_length_um,352946
