name,figure,value
bagnoli_venc,bench_cycles,13183
bagnoli_venc,bench_mac_stream_occupancy,0.5413
bagnoli_venc,bench_pixels_per_cycle,1.9787
bagnoli_venc,cell_area_um2,980065
bagnoli_venc,core_area_um2,6.41295e+06
bagnoli_venc,die_area_um2,6.52658e+06
bagnoli_venc,excepted_endpoints,1014
bagnoli_venc,exceptions,15
bagnoli_venc,hold_slack_ns,0.05079
bagnoli_venc,max_delays_ns,6.4
bagnoli_venc,period_ns,12.8
bagnoli_venc,power_mw,134.543
bagnoli_venc,setup_slack_ns,0.108889
bagnoli_venc,synth_cells,111585
bagnoli_venc,timed_endpoints,57134
bagnoli_venc,wire_length_um,6.53521e+06
