name,figure,value
pipit_engine,bench_cycles_per_codeword,150
pipit_engine,bench_mean_iterations,6.673
pipit_engine,cell_area_um2,6747.73
pipit_engine,core_area_um2,28455.5
pipit_engine,die_area_um2,29959.7
pipit_engine,excepted_endpoints,0
pipit_engine,exceptions,1
pipit_engine,hold_slack_ns,0.010303
pipit_engine,period_ns,1.25
pipit_engine,power_mw,169.147
pipit_engine,setup_slack_ns,0.023611
pipit_engine,synth_cells,36412
pipit_engine,timed_endpoints,36924
pipit_engine,wire_length_um,554028
pipit_engine_b,bench_cycles_per_codeword,150
pipit_engine_b,bench_mean_iterations,6.673
pipit_engine_b,cell_area_um2,6747.73
pipit_engine_b,core_area_um2,28455.5
pipit_engine_b,die_area_um2,29959.7
pipit_engine_b,excepted_endpoints,0
pipit_engine_b,exceptions,1
pipit_engine_b,hold_slack_ns,0.010537
pipit_engine_b,period_ns,1.25
pipit_engine_b,power_mw,169.149
pipit_engine_b,setup_slack_ns,0.021742
pipit_engine_b,synth_cells,36710
pipit_engine_b,timed_endpoints,36928
pipit_engine_b,wire_length_um,554628
pipit_top,bench_cycles_per_codeword,150
pipit_top,bench_mean_iterations,6.673
pipit_top,cell_area_um2,5527.06
pipit_top,core_area_um2,329686
pipit_top,die_area_um2,329888
pipit_top,excepted_endpoints,324
pipit_top,exceptions,9
pipit_top,hold_slack_ns,-0.015823
pipit_top,max_delays_ns,1.25
pipit_top,period_ns,1.25
pipit_top,power_mw,1374.9
pipit_top,setup_slack_ns,-0.071223
pipit_top,synth_cells,15800
pipit_top,timed_endpoints,29621
pipit_top,wire_length_um,764065
