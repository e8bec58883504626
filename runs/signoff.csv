name,figure,value
simrx,bench_soft_kbps,2000
simrx,cell_area_um2,1.43096e+06
simrx,core_area_um2,2.88614e+06
simrx,die_area_um2,6.22092e+06
simrx,excepted_endpoints,1560
simrx,exceptions,22
simrx,hold_slack_ns,0.05022
simrx,max_delays_ns,45.714
simrx,period_ns,7.1428
simrx,power_mw,77.9684
simrx,setup_slack_ns,0.151267
simrx,synth_cells,75880
simrx,timed_endpoints,88069
simrx,wire_length_um,3.94507e+06
