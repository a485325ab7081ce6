name,figure,value
lavalier_hcl,bench_clusters_per_kcycle,285.6
lavalier_hcl,cell_area_um2,1.56162e+06
lavalier_hcl,core_area_um2,5.84197e+06
lavalier_hcl,die_area_um2,5.95651e+06
lavalier_hcl,excepted_endpoints,16836
lavalier_hcl,exceptions,33
lavalier_hcl,hold_slack_ns,-0.260083
lavalier_hcl,max_delays_ns,102
lavalier_hcl,period_ns,12
lavalier_hcl,power_mw,158.104
lavalier_hcl,setup_slack_ns,-0.587015
lavalier_hcl,synth_cells,84258
lavalier_hcl,timed_endpoints,153908
lavalier_hcl,wire_length_um,8.83608e+06
