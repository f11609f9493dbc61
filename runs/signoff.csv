name,figure,value
keila_dnp,bench_cycles,156132
keila_dnp,bench_cycles_per_kilopixel,2997
keila_dnp,bench_idle_end_ns,147232
keila_dnp,bench_idle_start_ns,142232
keila_dnp,bench_load_end_ns,139835
keila_dnp,bench_load_start_ns,47213
keila_dnp,cell_area_um2,15441.6
keila_dnp,core_area_um2,41412.8
keila_dnp,die_area_um2,43214.6
keila_dnp,excepted_endpoints,336
keila_dnp,exceptions,7
keila_dnp,hold_slack_ns,0.013997
keila_dnp,max_delays_ns,10.943
keila_dnp,period_ns,0.943
keila_dnp,power_mw,84.39
keila_dnp,setup_slack_ns,0.029437
keila_dnp,synth_cells,68994
keila_dnp,timed_endpoints,79952
keila_dnp,wire_length_um,459958
keila_dnp_13taps,bench_cycles,129662
keila_dnp_13taps,bench_cycles_per_kilopixel,2461
keila_dnp_13taps,bench_idle_end_ns,122271
keila_dnp_13taps,bench_idle_start_ns,117271
keila_dnp_13taps,bench_load_end_ns,114940
keila_dnp_13taps,bench_load_start_ns,38885
keila_dnp_13taps,cell_area_um2,17187.2
keila_dnp_13taps,core_area_um2,44054.1
keila_dnp_13taps,die_area_um2,45911.9
keila_dnp_13taps,excepted_endpoints,336
keila_dnp_13taps,exceptions,7
keila_dnp_13taps,hold_slack_ns,0.011945
keila_dnp_13taps,max_delays_ns,10.943
keila_dnp_13taps,period_ns,0.943
keila_dnp_13taps,power_mw,93.9218
keila_dnp_13taps,setup_slack_ns,0.018101
keila_dnp_13taps,synth_cells,77711
keila_dnp_13taps,timed_endpoints,87280
keila_dnp_13taps,wire_length_um,508294
