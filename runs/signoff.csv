name,figure,value
santee_pcd-a,bench_cycles,22451
santee_pcd-a,bench_events_per_cycle,1
santee_pcd-a,cell_area_um2,549481
santee_pcd-a,core_area_um2,6.65701e+06
santee_pcd-a,die_area_um2,6.76975e+06
santee_pcd-a,excepted_endpoints,14800
santee_pcd-a,exceptions,12
santee_pcd-a,hold_slack_ns,0.126037
santee_pcd-a,max_delays_ns,12.2
santee_pcd-a,period_ns,12.2
santee_pcd-a,power_mw,79.8521
santee_pcd-a,setup_slack_ns,1.48328
santee_pcd-a,synth_cells,28118
santee_pcd-a,timed_endpoints,66805
santee_pcd-a,wire_length_um,2.87342e+06
santee_pcd-b,bench_cycles,22451
santee_pcd-b,bench_events_per_cycle,1
santee_pcd-b,cell_area_um2,540377
santee_pcd-b,core_area_um2,5.96468e+06
santee_pcd-b,die_area_um2,6.07312e+06
santee_pcd-b,excepted_endpoints,14800
santee_pcd-b,exceptions,12
santee_pcd-b,hold_slack_ns,0.130469
santee_pcd-b,max_delays_ns,12.2
santee_pcd-b,period_ns,12.2
santee_pcd-b,power_mw,80.1667
santee_pcd-b,setup_slack_ns,0.917803
santee_pcd-b,synth_cells,41812
santee_pcd-b,timed_endpoints,66793
santee_pcd-b,wire_length_um,2.78791e+06
santee_pcd-eco,bench_cycles,22451
santee_pcd-eco,bench_events_per_cycle,1
santee_pcd-eco,cell_area_um2,549015
santee_pcd-eco,core_area_um2,6.65701e+06
santee_pcd-eco,die_area_um2,6.76975e+06
santee_pcd-eco,excepted_endpoints,14798
santee_pcd-eco,exceptions,12
santee_pcd-eco,hold_slack_ns,0.123406
santee_pcd-eco,max_delays_ns,12.2
santee_pcd-eco,period_ns,12.2
santee_pcd-eco,power_mw,79.9489
santee_pcd-eco,setup_slack_ns,1.44878
santee_pcd-eco,synth_cells,28082
santee_pcd-eco,timed_endpoints,66678
santee_pcd-eco,wire_length_um,2.87179e+06
