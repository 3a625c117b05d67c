name,figure,value
mysid_gc,bench_page_cycles,538
mysid_gc,cell_area_um2,8055.2
mysid_gc,core_area_um2,38817.8
mysid_gc,die_area_um2,40553.4
mysid_gc,excepted_endpoints,140
mysid_gc,exceptions,11
mysid_gc,hold_slack_ns,0.007946
mysid_gc,max_delays_ns,16.641
mysid_gc,period_ns,0.941
mysid_gc,power_mw,98.8594
mysid_gc,setup_slack_ns,0.064107
mysid_gc,synth_cells,36374
mysid_gc,timed_endpoints,81820
mysid_gc,wire_length_um,545372
mysid_gc_eco,bench_page_cycles,538
mysid_gc_eco,cell_area_um2,8058.02
mysid_gc_eco,core_area_um2,38817.8
mysid_gc_eco,die_area_um2,40553.4
mysid_gc_eco,excepted_endpoints,140
mysid_gc_eco,exceptions,11
mysid_gc_eco,hold_slack_ns,0.007948
mysid_gc_eco,max_delays_ns,16.641
mysid_gc_eco,period_ns,0.941
mysid_gc_eco,power_mw,98.8618
mysid_gc_eco,setup_slack_ns,0.064107
mysid_gc_eco,synth_cells,36396
mysid_gc_eco,timed_endpoints,81820
mysid_gc_eco,wire_length_um,545699
