name,figure,value
santee_pcd-a,bench_cycles,22451
santee_pcd-a,bench_events_per_cycle,1
santee_pcd-a,cell_area_um2,532057
santee_pcd-a,core_area_um2,6.65701e+06
santee_pcd-a,die_area_um2,6.76975e+06
santee_pcd-a,excepted_endpoints,14798
santee_pcd-a,exceptions,12
santee_pcd-a,hold_slack_ns,0.13683
santee_pcd-a,max_delays_ns,12.2
santee_pcd-a,period_ns,12.2
santee_pcd-a,power_mw,80.0804
santee_pcd-a,setup_slack_ns,1.54662
santee_pcd-a,synth_cells,28082
santee_pcd-a,timed_endpoints,66907
santee_pcd-a,wire_length_um,2.87048e+06
santee_pcd-b,bench_cycles,22451
santee_pcd-b,bench_events_per_cycle,1
santee_pcd-b,cell_area_um2,543425
santee_pcd-b,core_area_um2,5.96468e+06
santee_pcd-b,die_area_um2,6.07312e+06
santee_pcd-b,excepted_endpoints,14798
santee_pcd-b,exceptions,12
santee_pcd-b,hold_slack_ns,0.129022
santee_pcd-b,max_delays_ns,12.2
santee_pcd-b,period_ns,12.2
santee_pcd-b,power_mw,79.6618
santee_pcd-b,setup_slack_ns,1.4714
santee_pcd-b,synth_cells,41235
santee_pcd-b,timed_endpoints,66886
santee_pcd-b,wire_length_um,2.81823e+06
