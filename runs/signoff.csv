name,figure,value
vsp_tile,bench_cycles_per_vertex,20.36
vsp_tile,cell_area_um2,712742
vsp_tile,core_area_um2,1.37972e+06
vsp_tile,die_area_um2,1.38916e+06
vsp_tile,excepted_endpoints,0
vsp_tile,exceptions,2
vsp_tile,hold_slack_ns,0.01509
vsp_tile,period_ns,7.5
vsp_tile,power_mw,15.3394
vsp_tile,setup_slack_ns,0.262006
vsp_tile,synth_cells,49048
vsp_tile,timed_endpoints,32977
vsp_tile,wire_length_um,2.74122e+06
vsp_top,bench_cycles_per_vertex,20.36
vsp_top,cell_area_um2,286131
vsp_top,core_area_um2,8.39613e+06
vsp_top,die_area_um2,8.40153e+06
vsp_top,excepted_endpoints,7174
vsp_top,exceptions,11
vsp_top,hold_slack_ns,0.027897
vsp_top,max_delays_ns,47.5
vsp_top,period_ns,7.5
vsp_top,power_mw,91.0228
vsp_top,setup_slack_ns,0.076151
vsp_top,synth_cells,8614
vsp_top,timed_endpoints,21186
vsp_top,wire_length_um,3.23705e+06
