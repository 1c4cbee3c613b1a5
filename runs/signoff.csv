name,figure,value
anhinga_dsm,bench_cycles,17420
anhinga_dsm,bench_records_lost,0
anhinga_dsm,bench_records_per_st_cycle,0.311
anhinga_dsm,cell_area_um2,19655
anhinga_dsm,core_area_um2,77339.6
anhinga_dsm,die_area_um2,78545.7
anhinga_dsm,excepted_endpoints,65433
anhinga_dsm,exceptions,69
anhinga_dsm,hold_slack_ns,0.003999
anhinga_dsm,max_delays_ns,22.1328
anhinga_dsm,period_ns,1
anhinga_dsm,power_mw,86.7979
anhinga_dsm,setup_slack_ns,0.018257
anhinga_dsm,synth_cells,119039
anhinga_dsm,timed_endpoints,133910
anhinga_dsm,wire_length_um,830704
