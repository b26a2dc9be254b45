name,figure,value
dirchk_port,bench_verdicts_per_kcycle,1000
dirchk_port,cell_area_um2,5131.85
dirchk_port,core_area_um2,7932.57
dirchk_port,die_area_um2,8384.43
dirchk_port,excepted_endpoints,1002
dirchk_port,exceptions,25
dirchk_port,hold_slack_ns,0.006083
dirchk_port,max_delays_ns,1.9
dirchk_port,period_ns,1
dirchk_port,power_mw,5.52966
dirchk_port,setup_slack_ns,0.010276
dirchk_port,synth_cells,25700
dirchk_port,timed_endpoints,41980
dirchk_port,wire_length_um,186482
dirchk_top,bench_verdicts_per_kcycle,1000
dirchk_top,cell_area_um2,4351.94
dirchk_top,core_area_um2,114218
dirchk_top,die_area_um2,114732
dirchk_top,excepted_endpoints,136
dirchk_top,exceptions,12
dirchk_top,hold_slack_ns,-0.197008
dirchk_top,max_delays_ns,1
dirchk_top,multicycles,5
dirchk_top,period_ns,1
dirchk_top,power_mw,99.1003
dirchk_top,setup_slack_ns,0.013265
dirchk_top,synth_cells,25421
dirchk_top,timed_endpoints,25524
dirchk_top,wire_length_um,404144
