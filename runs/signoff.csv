name,figure,value
porphyry_fac,bench_trial_cycles,2062
porphyry_fac,cell_area_um2,5023.87
porphyry_fac,cell_power_mw,12.4524
porphyry_fac,core_area_um2,20252
porphyry_fac,die_area_um2,22046.4
porphyry_fac,excepted_endpoints,40
porphyry_fac,exceptions,11
porphyry_fac,hold_slack_ns,0.011275
porphyry_fac,max_delays_ns,0.8
porphyry_fac,period_ns,0.8
porphyry_fac,power_mw,71.1991
porphyry_fac,setup_slack_ns,0.012847
porphyry_fac,synth_cells,26307
porphyry_fac,timed_endpoints,30802
porphyry_fac,wire_length_um,353865
porphyry_fac_compact,bench_trial_cycles,2062
porphyry_fac_compact,cell_area_um2,5008.84
porphyry_fac_compact,cell_power_mw,12.4609
porphyry_fac_compact,core_area_um2,17507.2
porphyry_fac_compact,die_area_um2,19094.4
porphyry_fac_compact,excepted_endpoints,40
porphyry_fac_compact,exceptions,11
porphyry_fac_compact,hold_slack_ns,0.007216
porphyry_fac_compact,max_delays_ns,0.8
porphyry_fac_compact,period_ns,0.8
porphyry_fac_compact,power_mw,71.2076
porphyry_fac_compact,setup_slack_ns,0.01255
porphyry_fac_compact,synth_cells,26307
porphyry_fac_compact,timed_endpoints,30802
porphyry_fac_compact,wire_length_um,305732
porphyry_fac_eco2,bench_trial_cycles,2062
porphyry_fac_eco2,cell_area_um2,5280.61
porphyry_fac_eco2,core_area_um2,20252
porphyry_fac_eco2,die_area_um2,22046.4
porphyry_fac_eco2,excepted_endpoints,40
porphyry_fac_eco2,exceptions,11
porphyry_fac_eco2,hold_slack_ns,0.011906
porphyry_fac_eco2,max_delays_ns,1
porphyry_fac_eco2,period_ns,1
porphyry_fac_eco2,power_mw,59.7393
porphyry_fac_eco2,setup_slack_ns,0.063026
porphyry_fac_eco2,synth_cells,26140
porphyry_fac_eco2,timed_endpoints,35700
porphyry_fac_eco2,wire_length_um,358423
