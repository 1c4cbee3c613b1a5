name,figure,value
anhinga_dsm,bench_cycles,17420
anhinga_dsm,bench_records_lost,0
anhinga_dsm,bench_records_per_st_cycle,0.311
anhinga_dsm,cell_area_um2,19736
anhinga_dsm,core_area_um2,77339.6
anhinga_dsm,die_area_um2,78545.7
anhinga_dsm,excepted_endpoints,118738
anhinga_dsm,exceptions,89
anhinga_dsm,hold_slack_ns,0.002161
anhinga_dsm,max_delays_ns,48.8828
anhinga_dsm,period_ns,1
anhinga_dsm,power_mw,87.4072
anhinga_dsm,setup_slack_ns,0.03414
anhinga_dsm,synth_cells,119874
anhinga_dsm,timed_endpoints,188405
anhinga_dsm,wire_length_um,839916
