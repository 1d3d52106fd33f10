name,figure,value
uwd_tile,bench_cycles,35643
uwd_tile,bench_sustained_pct,100
uwd_tile,cell_area_um2,267370
uwd_tile,core_area_um2,531490
uwd_tile,die_area_um2,540374
uwd_tile,excepted_endpoints,0
uwd_tile,exceptions,4
uwd_tile,hold_slack_ns,0.056882
uwd_tile,period_ns,7.5
uwd_tile,power_mw,9.71648
uwd_tile,setup_slack_ns,1.39368
uwd_tile,synth_cells,14724
uwd_tile,timed_endpoints,7790
uwd_tile,wire_length_um,724139
