name,figure,value
keila_dnp,bench_cycles,156588
keila_dnp,bench_cycles_per_kilopixel,3014
keila_dnp,bench_idle_end_ns,147662
keila_dnp,bench_idle_start_ns,142662
keila_dnp,bench_load_end_ns,140265
keila_dnp,bench_load_start_ns,47134
keila_dnp,cell_area_um2,15995.5
keila_dnp,core_area_um2,41412.8
keila_dnp,die_area_um2,43214.6
keila_dnp,excepted_endpoints,332
keila_dnp,exceptions,7
keila_dnp,hold_slack_ns,0.014129
keila_dnp,max_delays_ns,10.943
keila_dnp,period_ns,0.943
keila_dnp,power_mw,102.346
keila_dnp,setup_slack_ns,0.025301
keila_dnp,synth_cells,74004
keila_dnp,timed_endpoints,79264
keila_dnp,wire_length_um,484533
