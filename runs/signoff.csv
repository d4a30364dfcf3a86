name,figure,value
mic_quad,bench_accesses_per_cycle,16
mic_quad,bench_dma_bytes_per_ns,9.514
mic_quad,bench_load_latency_cycles,10
mic_quad,cell_area_um2,5140.47
mic_quad,core_area_um2,12644.4
mic_quad,die_area_um2,13186.2
mic_quad,excepted_endpoints,8
mic_quad,exceptions,4
mic_quad,hold_slack_ns,0.005311
mic_quad,period_ns,0.714
mic_quad,power_mw,60.5513
mic_quad,setup_slack_ns,0.005616
mic_quad,synth_cells,27711
mic_quad,timed_endpoints,28224
mic_quad,wire_length_um,313248
