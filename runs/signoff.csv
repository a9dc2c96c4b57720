name,figure,value
mctf,bench_cycles_per_block,834
mctf,cell_area_um2,14308.1
mctf,core_area_um2,43110.4
mctf,die_area_um2,44930.7
mctf,die_aspect,1.19888
mctf,excepted_endpoints,1682
mctf,exceptions,16
mctf,hold_slack_ns,0.000688
mctf,max_delays_ns,0.941
mctf,period_ns,0.941
mctf,power_mw,82.5899
mctf,setup_slack_ns,0.013911
mctf,synth_cells,97420
mctf,timed_endpoints,57899
mctf,wire_length_um,707629
