name,figure,value
bigfork_ilf,bench_bist_cycles,5139
bigfork_ilf,bench_workload_cycles,96623
bigfork_ilf,bench_workload_units,3840
bigfork_ilf,cell_area_um2,14615.6
bigfork_ilf,core_area_um2,80792.3
bigfork_ilf,cycles_per_unit,25.1622
bigfork_ilf,die_area_um2,83416.3
bigfork_ilf,excepted_endpoints,0
bigfork_ilf,exceptions,6
bigfork_ilf,hold_slack_ns,0.007391
bigfork_ilf,logic_power_1_2_mw,20.1233
bigfork_ilf,logic_power_mw,20.1233
bigfork_ilf,period_ns,1
bigfork_ilf,power_mw,118.449
bigfork_ilf,setup_slack_ns,0.054832
bigfork_ilf,synth_cells,66011
bigfork_ilf,timed_endpoints,161401
bigfork_ilf,wire_length_um,1.41031e+06
bigfork_ilf_eco1,bench_bist_cycles,5139
bigfork_ilf_eco1,bench_workload_cycles,96623
bigfork_ilf_eco1,bench_workload_units,3840
bigfork_ilf_eco1,cell_area_um2,14615.6
bigfork_ilf_eco1,core_area_um2,80792.3
bigfork_ilf_eco1,cycles_per_unit,25.1622
bigfork_ilf_eco1,die_area_um2,83416.3
bigfork_ilf_eco1,excepted_endpoints,0
bigfork_ilf_eco1,exceptions,6
bigfork_ilf_eco1,hold_slack_ns,0.006777
bigfork_ilf_eco1,period_ns,1
bigfork_ilf_eco1,power_mw,118.45
bigfork_ilf_eco1,setup_slack_ns,0.054372
bigfork_ilf_eco1,synth_cells,68824
bigfork_ilf_eco1,timed_endpoints,161415
bigfork_ilf_eco1,wire_length_um,1.41094e+06
