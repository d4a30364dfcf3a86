name,figure,value
cattail_mic,bench_accesses_per_cycle,16
cattail_mic,bench_dma_bytes_per_ns,9.514
cattail_mic,bench_load_latency_cycles,10
cattail_mic,cell_area_um2,9190.3
cattail_mic,core_area_um2,86147.3
cattail_mic,die_area_um2,87525.4
cattail_mic,excepted_endpoints,1826
cattail_mic,exceptions,16
cattail_mic,hold_slack_ns,0.009328
cattail_mic,load_latency_spread,0
cattail_mic,max_delays_ns,0.714
cattail_mic,period_ns,0.714
cattail_mic,power_mw,270.684
cattail_mic,setup_slack_ns,0.02282
cattail_mic,synth_cells,39052
cattail_mic,timed_endpoints,53736
cattail_mic,wire_length_um,1.18772e+06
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
