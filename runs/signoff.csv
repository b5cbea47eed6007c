name,figure,value
bagnoli_venc,bench_cycles,13183
bagnoli_venc,bench_mac_stream_occupancy,0.5413
bagnoli_venc,bench_pixels_per_cycle,1.9787
bagnoli_venc,cell_area_um2,953203
bagnoli_venc,core_area_um2,6.41295e+06
bagnoli_venc,die_area_um2,6.52658e+06
bagnoli_venc,excepted_endpoints,1018
bagnoli_venc,exceptions,15
bagnoli_venc,hold_slack_ns,0.058334
bagnoli_venc,max_delays_ns,6.4
bagnoli_venc,period_ns,12.8
bagnoli_venc,power_mw,132.721
bagnoli_venc,setup_slack_ns,0.002176
bagnoli_venc,synth_cells,110689
bagnoli_venc,timed_endpoints,55935
bagnoli_venc,wire_length_um,6.42866e+06
