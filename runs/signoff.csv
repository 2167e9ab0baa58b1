name,figure,value
hlt,bench_cycles,7771
hlt,bench_dram_gbps,34.88
hlt,cell_area_um2,7492.08
hlt,core_area_um2,41280.4
hlt,die_area_um2,43161.1
hlt,excepted_endpoints,772
hlt,exceptions,10
hlt,hold_slack_ns,0.004473
hlt,max_delays_ns,0.909
hlt,period_ns,0.909
hlt,power_mw,109.936
hlt,setup_slack_ns,0.012027
hlt,synth_cells,35007
hlt,timed_endpoints,48834
hlt,wire_length_um,540751
