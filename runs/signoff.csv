name,figure,value
hutia_uwd,bench_cycles,35643
hutia_uwd,bench_sustained_pct,100
hutia_uwd,cell_area_um2,938615
hutia_uwd,core_area_um2,7.03324e+06
hutia_uwd,die_area_um2,7.15101e+06
hutia_uwd,excepted_endpoints,18240
hutia_uwd,exceptions,19
hutia_uwd,hold_slack_ns,0.072701
hutia_uwd,max_delays_ns,7.5
hutia_uwd,period_ns,7.5
hutia_uwd,power_mw,58.3042
hutia_uwd,setup_slack_ns,0.23754
hutia_uwd,synth_cells,28278
hutia_uwd,timed_endpoints,56324
hutia_uwd,wire_length_um,3.46693e+06
hutia_uwd-eco1,bench_cycles,35643
hutia_uwd-eco1,bench_sustained_pct,100
hutia_uwd-eco1,cell_area_um2,955026
hutia_uwd-eco1,core_area_um2,7.03324e+06
hutia_uwd-eco1,die_area_um2,7.15101e+06
hutia_uwd-eco1,excepted_endpoints,18936
hutia_uwd-eco1,exceptions,19
hutia_uwd-eco1,hold_slack_ns,0.07304
hutia_uwd-eco1,max_delays_ns,7.5
hutia_uwd-eco1,period_ns,7.5
hutia_uwd-eco1,power_mw,58.4632
hutia_uwd-eco1,setup_slack_ns,0.237506
hutia_uwd-eco1,synth_cells,28697
hutia_uwd-eco1,timed_endpoints,57422
hutia_uwd-eco1,wire_length_um,3.55932e+06
hutia_uwd-eco2,bench_cycles,35643
hutia_uwd-eco2,bench_sustained_pct,100
hutia_uwd-eco2,cell_area_um2,977323
hutia_uwd-eco2,core_area_um2,7.03324e+06
hutia_uwd-eco2,die_area_um2,7.15101e+06
hutia_uwd-eco2,excepted_endpoints,18936
hutia_uwd-eco2,exceptions,19
hutia_uwd-eco2,hold_slack_ns,0.073036
hutia_uwd-eco2,max_delays_ns,7.5
hutia_uwd-eco2,period_ns,7.5
hutia_uwd-eco2,power_mw,58.4767
hutia_uwd-eco2,setup_slack_ns,0.235799
hutia_uwd-eco2,synth_cells,28697
hutia_uwd-eco2,timed_endpoints,57422
hutia_uwd-eco2,wire_length_um,3.57277e+06
hutia_uwd-eco3,bench_cycles,35643
hutia_uwd-eco3,bench_sustained_pct,100
hutia_uwd-eco3,cell_area_um2,977323
hutia_uwd-eco3,core_area_um2,7.03324e+06
hutia_uwd-eco3,die_area_um2,7.15101e+06
hutia_uwd-eco3,excepted_endpoints,18944
hutia_uwd-eco3,exceptions,19
hutia_uwd-eco3,hold_slack_ns,0.073055
hutia_uwd-eco3,max_delays_ns,7.5
hutia_uwd-eco3,period_ns,7.5
hutia_uwd-eco3,power_mw,58.4989
hutia_uwd-eco3,setup_slack_ns,0.235794
hutia_uwd-eco3,synth_cells,28796
hutia_uwd-eco3,timed_endpoints,57434
hutia_uwd-eco3,wire_length_um,3.57639e+06
hutia_uwd-eco4,bench_cycles,35643
hutia_uwd-eco4,bench_sustained_pct,100
hutia_uwd-eco4,cell_area_um2,977323
hutia_uwd-eco4,core_area_um2,7.03324e+06
hutia_uwd-eco4,die_area_um2,7.15101e+06
hutia_uwd-eco4,excepted_endpoints,18882
hutia_uwd-eco4,exceptions,19
hutia_uwd-eco4,hold_slack_ns,0.073072
hutia_uwd-eco4,max_delays_ns,7.5
hutia_uwd-eco4,period_ns,7.5
hutia_uwd-eco4,power_mw,58.4986
hutia_uwd-eco4,setup_slack_ns,0.235827
hutia_uwd-eco4,synth_cells,28819
hutia_uwd-eco4,timed_endpoints,57371
hutia_uwd-eco4,wire_length_um,3.57719e+06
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
uwd_tile-eco2,bench_cycles,35643
uwd_tile-eco2,bench_sustained_pct,100
uwd_tile-eco2,cell_area_um2,272777
uwd_tile-eco2,core_area_um2,531490
uwd_tile-eco2,die_area_um2,540374
uwd_tile-eco2,excepted_endpoints,0
uwd_tile-eco2,exceptions,4
uwd_tile-eco2,hold_slack_ns,0.056948
uwd_tile-eco2,period_ns,7.5
uwd_tile-eco2,power_mw,9.71899
uwd_tile-eco2,setup_slack_ns,1.39346
uwd_tile-eco2,synth_cells,14724
uwd_tile-eco2,timed_endpoints,7790
uwd_tile-eco2,wire_length_um,727732
uwd_tile-eco4,bench_cycles,35643
uwd_tile-eco4,bench_sustained_pct,100
uwd_tile-eco4,cell_area_um2,272777
uwd_tile-eco4,core_area_um2,531490
uwd_tile-eco4,die_area_um2,540374
uwd_tile-eco4,excepted_endpoints,0
uwd_tile-eco4,exceptions,4
uwd_tile-eco4,hold_slack_ns,0.056948
uwd_tile-eco4,period_ns,7.5
uwd_tile-eco4,power_mw,9.71899
uwd_tile-eco4,setup_slack_ns,1.39346
uwd_tile-eco4,synth_cells,14724
uwd_tile-eco4,timed_endpoints,7790
uwd_tile-eco4,wire_length_um,727732
