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
hlt_1200,bench_cycles,8060
hlt_1200,bench_dram_gbps,37.6
hlt_1200,cell_area_um2,7590.44
hlt_1200,core_area_um2,41280.4
hlt_1200,die_area_um2,43161.1
hlt_1200,excepted_endpoints,836
hlt_1200,exceptions,10
hlt_1200,hold_slack_ns,0.006373
hlt_1200,max_delays_ns,0.833
hlt_1200,period_ns,0.833
hlt_1200,power_mw,118.927
hlt_1200,setup_slack_ns,0.018069
hlt_1200,synth_cells,35637
hlt_1200,timed_endpoints,48902
hlt_1200,wire_length_um,548380
hlt_1200_ring_hold,bench_cycles,8060
hlt_1200_ring_hold,bench_dram_gbps,37.6
hlt_1200_ring_hold,cell_area_um2,7590.44
hlt_1200_ring_hold,core_area_um2,41280.4
hlt_1200_ring_hold,die_area_um2,43161.1
hlt_1200_ring_hold,excepted_endpoints,836
hlt_1200_ring_hold,exceptions,10
hlt_1200_ring_hold,hold_slack_ns,0.006372
hlt_1200_ring_hold,max_delays_ns,0.833
hlt_1200_ring_hold,period_ns,0.833
hlt_1200_ring_hold,power_mw,118.927
hlt_1200_ring_hold,setup_slack_ns,0.017629
hlt_1200_ring_hold,synth_cells,35430
hlt_1200_ring_hold,timed_endpoints,48902
hlt_1200_ring_hold,wire_length_um,548379
hlt_link_restarts,bench_cycles,7980
hlt_link_restarts,bench_dram_gbps,34.88
hlt_link_restarts,cell_area_um2,7509.18
hlt_link_restarts,core_area_um2,41280.4
hlt_link_restarts,die_area_um2,43161.1
hlt_link_restarts,excepted_endpoints,836
hlt_link_restarts,exceptions,10
hlt_link_restarts,hold_slack_ns,0.003836
hlt_link_restarts,max_delays_ns,0.909
hlt_link_restarts,period_ns,0.909
hlt_link_restarts,power_mw,109.646
hlt_link_restarts,setup_slack_ns,0.012086
hlt_link_restarts,synth_cells,35161
hlt_link_restarts,timed_endpoints,48902
hlt_link_restarts,wire_length_um,542437
hlt_r128,bench_cycles,7980
hlt_r128,bench_dram_gbps,34.88
hlt_r128,bench_link_gbps_binding,57.03
hlt_r128,bench_link_gbps_no_wait,60.2
hlt_r128,cell_area_um2,7538.52
hlt_r128,core_area_um2,36115
hlt_r128,die_area_um2,37877.2
hlt_r128,excepted_endpoints,836
hlt_r128,exceptions,10
hlt_r128,hold_slack_ns,0.002514
hlt_r128,max_delays_ns,0.909
hlt_r128,period_ns,0.909
hlt_r128,power_mw,118.296
hlt_r128,setup_slack_ns,0.02232
hlt_r128,synth_cells,35408
hlt_r128,timed_endpoints,48970
hlt_r128,wire_length_um,531305
hlt_r128_ring_hold,bench_cycles,7980
hlt_r128_ring_hold,bench_dram_gbps,34.88
hlt_r128_ring_hold,bench_link_gbps_binding,57.03
hlt_r128_ring_hold,bench_link_gbps_no_wait,60.2
hlt_r128_ring_hold,cell_area_um2,7538.52
hlt_r128_ring_hold,core_area_um2,36115
hlt_r128_ring_hold,die_area_um2,37877.2
hlt_r128_ring_hold,excepted_endpoints,836
hlt_r128_ring_hold,exceptions,10
hlt_r128_ring_hold,hold_slack_ns,0.002518
hlt_r128_ring_hold,max_delays_ns,0.909
hlt_r128_ring_hold,period_ns,0.909
hlt_r128_ring_hold,power_mw,118.296
hlt_r128_ring_hold,setup_slack_ns,0.02232
hlt_r128_ring_hold,synth_cells,35238
hlt_r128_ring_hold,timed_endpoints,48970
hlt_r128_ring_hold,wire_length_um,531296
hlt_ring_hold,bench_cycles,7980
hlt_ring_hold,bench_dram_gbps,34.88
hlt_ring_hold,cell_area_um2,7716.36
hlt_ring_hold,core_area_um2,41280.4
hlt_ring_hold,die_area_um2,43161.1
hlt_ring_hold,excepted_endpoints,836
hlt_ring_hold,exceptions,10
hlt_ring_hold,hold_slack_ns,0.003125
hlt_ring_hold,max_delays_ns,0.909
hlt_ring_hold,period_ns,0.909
hlt_ring_hold,power_mw,110.358
hlt_ring_hold,setup_slack_ns,0.01734
hlt_ring_hold,synth_cells,35310
hlt_ring_hold,timed_endpoints,48906
hlt_ring_hold,wire_length_um,554549
hlt_spares,bench_cycles,7980
hlt_spares,bench_dram_gbps,34.88
hlt_spares,cell_area_um2,7716.36
hlt_spares,core_area_um2,41280.4
hlt_spares,die_area_um2,43161.1
hlt_spares,excepted_endpoints,836
hlt_spares,exceptions,10
hlt_spares,hold_slack_ns,0.003094
hlt_spares,max_delays_ns,0.909
hlt_spares,period_ns,0.909
hlt_spares,power_mw,110.357
hlt_spares,setup_slack_ns,0.017114
hlt_spares,synth_cells,35161
hlt_spares,timed_endpoints,48902
hlt_spares,wire_length_um,553585
hlt_timer_off,bench_cycles,7980
hlt_timer_off,bench_dram_gbps,34.88
hlt_timer_off,cell_area_um2,7716.36
hlt_timer_off,core_area_um2,41280.4
hlt_timer_off,die_area_um2,43161.1
hlt_timer_off,excepted_endpoints,836
hlt_timer_off,exceptions,10
hlt_timer_off,hold_slack_ns,0.003126
hlt_timer_off,max_delays_ns,0.909
hlt_timer_off,period_ns,0.909
hlt_timer_off,power_mw,110.358
hlt_timer_off,setup_slack_ns,0.01734
hlt_timer_off,synth_cells,35117
hlt_timer_off,timed_endpoints,48906
hlt_timer_off,wire_length_um,554547
