name,figure,value
mullein_dmc,bench_idle_read_activate_cycles,6
mullein_dmc,bench_read_column_interval_cycles,2
mullein_dmc,cell_area_um2,16299.8
mullein_dmc,core_area_um2,26143.4
mullein_dmc,die_area_um2,27203.6
mullein_dmc,excepted_endpoints,56
mullein_dmc,exceptions,15
mullein_dmc,hold_slack_ns,0.01
mullein_dmc,max_delays_ns,1.25
mullein_dmc,period_ns,1.25
mullein_dmc,power_mw,47.2753
mullein_dmc,setup_slack_ns,0.001111
mullein_dmc,synth_cells,109881
mullein_dmc,timed_endpoints,36370
mullein_dmc,wire_length_um,827876
