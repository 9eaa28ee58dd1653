name,figure,value
mullein_dmc,bench_idle_read_activate_cycles,6
mullein_dmc,bench_read_column_interval_cycles,2
mullein_dmc,cell_area_um2,16254.1
mullein_dmc,core_area_um2,26143.4
mullein_dmc,die_area_um2,27203.9
mullein_dmc,excepted_endpoints,60
mullein_dmc,exceptions,15
mullein_dmc,hold_slack_ns,0.010056
mullein_dmc,max_delays_ns,1.25
mullein_dmc,period_ns,1.25
mullein_dmc,power_mw,47.5172
mullein_dmc,setup_slack_ns,0.010206
mullein_dmc,synth_cells,109995
mullein_dmc,timed_endpoints,36382
mullein_dmc,wire_length_um,826198
