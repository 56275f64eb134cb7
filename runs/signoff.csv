name,figure,value
epd_engine,bench_slot_cycles,1548
epd_engine,cell_area_um2,7839.27
epd_engine,core_area_um2,23542.6
epd_engine,die_area_um2,24914.3
epd_engine,excepted_endpoints,0
epd_engine,exceptions,1
epd_engine,hold_slack_ns,0.0024
epd_engine,period_ns,1.1111
epd_engine,power_mw,33.3269
epd_engine,setup_slack_ns,0.006126
epd_engine,synth_cells,53474
epd_engine,timed_endpoints,30586
epd_engine,wire_length_um,329569
epd_top,bench_subframe_latency_ns,26688
epd_top,cell_area_um2,8179.03
epd_top,core_area_um2,208328
epd_top,die_area_um2,212901
epd_top,excepted_endpoints,552
epd_top,exceptions,14
epd_top,hold_slack_ns,0.000922
epd_top,max_delays_ns,11.1111
epd_top,period_ns,1.1111
epd_top,power_mw,161.358
epd_top,setup_slack_ns,0.003403
epd_top,synth_cells,48584
epd_top,timed_endpoints,40236
epd_top,wire_length_um,555689
