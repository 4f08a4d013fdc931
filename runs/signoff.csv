name,figure,value
vsp_tile,bench_cycles_per_vertex,20.36
vsp_tile,cell_area_um2,686779
vsp_tile,core_area_um2,1.13224e+06
vsp_tile,die_area_um2,1.1411e+06
vsp_tile,excepted_endpoints,0
vsp_tile,exceptions,2
vsp_tile,hold_slack_ns,0.051873
vsp_tile,period_ns,7.5
vsp_tile,power_mw,15.584
vsp_tile,setup_slack_ns,-0.493149
vsp_tile,synth_cells,47804
vsp_tile,timed_endpoints,32977
vsp_tile,wire_length_um,2.89849e+06
vsp_top,bench_cycles_per_vertex,20.36
vsp_top,cell_area_um2,281642
vsp_top,core_area_um2,6.61243e+06
vsp_top,die_area_um2,6.61782e+06
vsp_top,excepted_endpoints,8270
vsp_top,exceptions,10
vsp_top,hold_slack_ns,-0.002609
vsp_top,max_delays_ns,7.5
vsp_top,period_ns,7.5
vsp_top,setup_slack_ns,-0.383887
vsp_top,synth_cells,8589
vsp_top,timed_endpoints,21128
vsp_top,wire_length_um,3.28991e+06
