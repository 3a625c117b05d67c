name,figure,value
mysid_gc,cell_area_um2,8841.21
mysid_gc,core_area_um2,39937.5
mysid_gc,die_area_um2,41701.1
mysid_gc,excepted_endpoints,416
mysid_gc,exceptions,11
mysid_gc,hold_slack_ns,0.009943
mysid_gc,max_delays_ns,16.641
mysid_gc,period_ns,0.941
mysid_gc,setup_slack_ns,0.048068
mysid_gc,synth_cells,37039
mysid_gc,timed_endpoints,83177
mysid_gc,wire_length_um,524769
