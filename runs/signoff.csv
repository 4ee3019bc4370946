name,figure,value
nowra_qp,bench_iteration_cycles,1333
nowra_qp,cell_area_um2,1.71462e+06
nowra_qp,core_area_um2,4.03395e+06
nowra_qp,die_area_um2,7.3984e+06
nowra_qp,excepted_endpoints,8696
nowra_qp,exceptions,20
nowra_qp,hold_slack_ns,-1.57702
nowra_qp,max_delays_ns,46.42
nowra_qp,period_ns,7.14
nowra_qp,setup_slack_ns,-5.15848
nowra_qp,synth_cells,96751
nowra_qp,timed_endpoints,80158
nowra_qp,wire_length_um,8.29133e+06
