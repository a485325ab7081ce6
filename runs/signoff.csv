name,figure,value
lavalier_hcl,bench_clusters_per_kcycle,285.6
lavalier_hcl,cell_area_um2,1.5122e+06
lavalier_hcl,core_area_um2,5.842e+06
lavalier_hcl,die_area_um2,5.9565e+06
lavalier_hcl,excepted_endpoints,16760
lavalier_hcl,exceptions,33
lavalier_hcl,hold_slack_ns,-0.01235
lavalier_hcl,max_delays_ns,102
lavalier_hcl,period_ns,12
lavalier_hcl,power_mw,155.46
lavalier_hcl,setup_slack_ns,-0.69568
lavalier_hcl,synth_cells,80603
lavalier_hcl,timed_endpoints,1.5131e+05
lavalier_hcl,wire_length_um,8.3562e+06
