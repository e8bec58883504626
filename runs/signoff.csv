name,figure,value
simrx,bench_soft_kbps,2000
simrx,cell_area_um2,1.3093e+06
simrx,core_area_um2,2.88614e+06
simrx,die_area_um2,6.22092e+06
simrx,excepted_endpoints,1520
simrx,exceptions,19
simrx,hold_slack_ns,0.015479
simrx,max_delays_ns,45.714
simrx,period_ns,7.1428
simrx,power_mw,73.6248
simrx,setup_slack_ns,0.059407
simrx,synth_cells,71405
simrx,timed_endpoints,92711
simrx,wire_length_um,3.66569e+06
