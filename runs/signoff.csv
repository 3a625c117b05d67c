name,figure,value
mysid_gc,bench_page_cycles,538
mysid_gc,cell_area_um2,8079.93
mysid_gc,core_area_um2,38817.8
mysid_gc,die_area_um2,40553.4
mysid_gc,excepted_endpoints,146
mysid_gc,exceptions,11
mysid_gc,hold_slack_ns,0.012974
mysid_gc,max_delays_ns,16.641
mysid_gc,period_ns,0.941
mysid_gc,power_mw,97.5166
mysid_gc,setup_slack_ns,0.092502
mysid_gc,synth_cells,36779
mysid_gc,timed_endpoints,81784
mysid_gc,wire_length_um,558819
mysid_gc_1200,bench_page_cycles,538
mysid_gc_1200,cell_area_um2,8079.93
mysid_gc_1200,core_area_um2,38817.8
mysid_gc_1200,die_area_um2,40553.4
mysid_gc_1200,excepted_endpoints,146
mysid_gc_1200,exceptions,11
mysid_gc_1200,hold_slack_ns,0.012974
mysid_gc_1200,max_delays_ns,16.533
mysid_gc_1200,period_ns,0.833
mysid_gc_1200,power_mw,110.001
mysid_gc_1200,setup_slack_ns,0.032325
mysid_gc_1200,synth_cells,36779
mysid_gc_1200,timed_endpoints,81784
mysid_gc_1200,wire_length_um,558819
