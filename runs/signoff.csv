name,figure,value
fme_engine,bench_block_cycles,137.2
fme_engine,cell_area_um2,10468.3
fme_engine,core_area_um2,20710.8
fme_engine,die_area_um2,21385.2
fme_engine,excepted_endpoints,0
fme_engine,exceptions,5
fme_engine,hold_slack_ns,0.010003
fme_engine,period_ns,0.888
fme_engine,power_mw,93.9156
fme_engine,setup_slack_ns,0.001206
fme_engine,synth_cells,69801
fme_engine,timed_endpoints,65068
fme_engine,wire_length_um,500586
fme_top,bench_block_cycles,137.2
fme_top,cell_area_um2,13104.1
fme_top,core_area_um2,119791
fme_top,die_area_um2,121320
fme_top,excepted_endpoints,7406
fme_top,exceptions,33
fme_top,hold_slack_ns,0.005351
fme_top,max_delays_ns,44.888
fme_top,multicycles,3
fme_top,period_ns,0.888
fme_top,power_mw,432.662
fme_top,setup_slack_ns,0.006298
fme_top,synth_cells,80054
fme_top,timed_endpoints,102107
fme_top,wire_length_um,999035
