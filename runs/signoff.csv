name,figure,value
mic_quad,bench_accesses_per_cycle,16
mic_quad,bench_dma_bytes_per_ns,9.514
mic_quad,bench_load_latency_cycles,10
mic_quad,cell_area_um2,5107.48
mic_quad,core_area_um2,12667.5
mic_quad,die_area_um2,13209.9
mic_quad,excepted_endpoints,8
mic_quad,exceptions,4
mic_quad,hold_slack_ns,-0.001871
mic_quad,period_ns,0.714
mic_quad,power_mw,60.3573
mic_quad,setup_slack_ns,-0.004259
mic_quad,synth_cells,28157
mic_quad,timed_endpoints,28224
mic_quad,wire_length_um,313579
