name,figure,value
nowra_qp,bench_cycles,83782
nowra_qp,bench_iteration_cycles,1354
nowra_qp,cell_area_um2,1.78285e+06
nowra_qp,core_area_um2,4.40458e+06
nowra_qp,die_area_um2,7.8961e+06
nowra_qp,excepted_endpoints,12867
nowra_qp,exceptions,21
nowra_qp,hold_slack_ns,0.080022
nowra_qp,max_delays_ns,96.42
nowra_qp,period_ns,7.14
nowra_qp,power_mw,150.592
nowra_qp,setup_slack_ns,0.064319
nowra_qp,synth_cells,108775
nowra_qp,timed_endpoints,89866
nowra_qp,wire_length_um,8.3699e+06
