name,figure,value
lavalier_hcl,bench_clusters_per_kcycle,285.6
lavalier_hcl,cell_area_um2,1.29513e+06
lavalier_hcl,core_area_um2,5.84197e+06
lavalier_hcl,die_area_um2,5.95651e+06
lavalier_hcl,excepted_endpoints,15736
lavalier_hcl,exceptions,32
lavalier_hcl,hold_slack_ns,-0.127291
lavalier_hcl,max_delays_ns,102
lavalier_hcl,period_ns,12
lavalier_hcl,power_mw,173.495
lavalier_hcl,setup_slack_ns,-0.687105
lavalier_hcl,synth_cells,80933
lavalier_hcl,timed_endpoints,146145
lavalier_hcl,wire_length_um,7.12392e+06
