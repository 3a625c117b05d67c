name,figure,value
mysid_gc,bench_page_cycles,539
mysid_gc,cell_area_um2,8689.45
mysid_gc,core_area_um2,39937.5
mysid_gc,die_area_um2,41701.1
mysid_gc,excepted_endpoints,140
mysid_gc,exceptions,11
mysid_gc,hold_slack_ns,0.009705
mysid_gc,max_delays_ns,16.641
mysid_gc,period_ns,0.941
mysid_gc,power_mw,98.8919
mysid_gc,setup_slack_ns,0.042852
mysid_gc,synth_cells,36520
mysid_gc,timed_endpoints,81820
mysid_gc,wire_length_um,527244
