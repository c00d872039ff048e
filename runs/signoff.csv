name,figure,value
santee_pcd-a,bench_cycles,22451
santee_pcd-a,bench_events_per_cycle,1
santee_pcd-a,cell_area_um2,530549
santee_pcd-a,core_area_um2,6.65701e+06
santee_pcd-a,die_area_um2,6.76975e+06
santee_pcd-a,excepted_endpoints,15256
santee_pcd-a,exceptions,16
santee_pcd-a,hold_slack_ns,0.141886
santee_pcd-a,max_delays_ns,12.2
santee_pcd-a,period_ns,12.2
santee_pcd-a,power_mw,98.5633
santee_pcd-a,setup_slack_ns,1.90131
santee_pcd-a,synth_cells,30243
santee_pcd-a,timed_endpoints,53136
santee_pcd-a,wire_length_um,2.90206e+06
