name,figure,value
mctf,bench_cycles_per_block,834
mctf,cell_area_um2,14502.7
mctf,core_area_um2,43356.5
mctf,die_area_um2,45181.7
mctf,excepted_endpoints,1682
mctf,exceptions,16
mctf,hold_slack_ns,-0.009485
mctf,max_delays_ns,0.941
mctf,period_ns,0.941
mctf,power_mw,60.8875
mctf,setup_slack_ns,-0.007213
mctf,synth_cells,98463
mctf,timed_endpoints,56680
mctf,wire_length_um,678364
