name,figure,value
cerredo_dprx,bench_checked_mbps,80000
cerredo_dprx,bench_checked_mbps_hbr,32401
cerredo_dprx,cell_area_um2,8022.98
cerredo_dprx,core_area_um2,21463.5
cerredo_dprx,die_area_um2,22753.5
cerredo_dprx,excepted_endpoints,1144
cerredo_dprx,exceptions,27
cerredo_dprx,hold_slack_ns,0.013253
cerredo_dprx,max_delays_ns,1
cerredo_dprx,period_ns,1
cerredo_dprx,power_mw,94.0091
cerredo_dprx,setup_slack_ns,0.072763
cerredo_dprx,synth_cells,51402
cerredo_dprx,timed_endpoints,65644
cerredo_dprx,wire_length_um,289375
cerredo_dprx-trigger,bench_checked_mbps,80000
cerredo_dprx-trigger,bench_checked_mbps_hbr,32401
cerredo_dprx-trigger,cell_area_um2,7967.75
cerredo_dprx-trigger,core_area_um2,21463.5
cerredo_dprx-trigger,die_area_um2,22753.5
cerredo_dprx-trigger,excepted_endpoints,1144
cerredo_dprx-trigger,exceptions,27
cerredo_dprx-trigger,hold_slack_ns,0.012292
cerredo_dprx-trigger,max_delays_ns,1
cerredo_dprx-trigger,period_ns,1
cerredo_dprx-trigger,power_mw,93.6538
cerredo_dprx-trigger,setup_slack_ns,0.108682
cerredo_dprx-trigger,synth_cells,50973
cerredo_dprx-trigger,timed_endpoints,65392
cerredo_dprx-trigger,wire_length_um,287490
