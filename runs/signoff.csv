name,figure,value
cattail_mic,bench_accesses_per_cycle,16
cattail_mic,bench_dma_bytes_per_ns,9.514
cattail_mic,bench_dma_read_bytes_per_ns_half_busy,15.876
cattail_mic,bench_dma_read_bytes_per_ns_idle,15.876
cattail_mic,bench_dma_read_bytes_per_ns_series_half_busy,15.876
cattail_mic,bench_dma_read_bytes_per_ns_series_idle,15.876
cattail_mic,bench_dma_read_bytes_per_ns_shared0_half_busy,6.244
cattail_mic,bench_dma_read_bytes_per_ns_shared0_idle,6.321
cattail_mic,bench_dma_read_bytes_per_ns_shared4_half_busy,9.974
cattail_mic,bench_dma_read_bytes_per_ns_shared4_idle,10.449
cattail_mic,bench_dma_rvalid_gaps_half_busy,2
cattail_mic,bench_dma_rvalid_gaps_idle,2
cattail_mic,bench_dma_rvalid_gaps_series_half_busy,2
cattail_mic,bench_dma_rvalid_gaps_series_idle,2
cattail_mic,bench_dma_wready_gaps_half_busy,0
cattail_mic,bench_dma_wready_gaps_idle,0
cattail_mic,bench_dma_write_bytes_per_ns_half_busy,16
cattail_mic,bench_dma_write_bytes_per_ns_idle,16
cattail_mic,bench_dma_write_bytes_per_ns_series_half_busy,8.904
cattail_mic,bench_dma_write_bytes_per_ns_series_idle,9.163
cattail_mic,bench_dma_write_bytes_per_ns_shared0_half_busy,10.164
cattail_mic,bench_dma_write_bytes_per_ns_shared0_idle,10.291
cattail_mic,bench_dma_write_bytes_per_ns_shared4_half_busy,13.213
cattail_mic,bench_dma_write_bytes_per_ns_shared4_idle,13.563
cattail_mic,bench_load_latency_cycles,10
cattail_mic,cell_area_um2,9510.04
cattail_mic,core_area_um2,86147.3
cattail_mic,die_area_um2,87525.4
cattail_mic,excepted_endpoints,1838
cattail_mic,exceptions,16
cattail_mic,hold_slack_ns,0.006794
cattail_mic,load_latency_spread,0
cattail_mic,max_delays_ns,0.714
cattail_mic,period_ns,0.714
cattail_mic,power_mw,271.519
cattail_mic,setup_slack_ns,0.006288
cattail_mic,synth_cells,41129
cattail_mic,timed_endpoints,54412
cattail_mic,wire_length_um,1.1969e+06
cattail_mic_eco,bench_accesses_per_cycle,16
cattail_mic_eco,bench_dma_bytes_per_ns,9.514
cattail_mic_eco,bench_dma_read_bytes_per_ns_half_busy,15.876
cattail_mic_eco,bench_dma_read_bytes_per_ns_idle,15.876
cattail_mic_eco,bench_dma_read_bytes_per_ns_series_half_busy,15.876
cattail_mic_eco,bench_dma_read_bytes_per_ns_series_idle,15.876
cattail_mic_eco,bench_dma_read_bytes_per_ns_shared0_half_busy,6.244
cattail_mic_eco,bench_dma_read_bytes_per_ns_shared0_idle,6.321
cattail_mic_eco,bench_dma_read_bytes_per_ns_shared4_half_busy,9.974
cattail_mic_eco,bench_dma_read_bytes_per_ns_shared4_idle,10.449
cattail_mic_eco,bench_dma_rvalid_gaps_half_busy,2
cattail_mic_eco,bench_dma_rvalid_gaps_idle,2
cattail_mic_eco,bench_dma_rvalid_gaps_series_half_busy,2
cattail_mic_eco,bench_dma_rvalid_gaps_series_idle,2
cattail_mic_eco,bench_dma_wready_gaps_half_busy,0
cattail_mic_eco,bench_dma_wready_gaps_idle,0
cattail_mic_eco,bench_dma_write_bytes_per_ns_half_busy,16
cattail_mic_eco,bench_dma_write_bytes_per_ns_idle,16
cattail_mic_eco,bench_dma_write_bytes_per_ns_series_half_busy,8.904
cattail_mic_eco,bench_dma_write_bytes_per_ns_series_idle,9.163
cattail_mic_eco,bench_dma_write_bytes_per_ns_shared0_half_busy,10.164
cattail_mic_eco,bench_dma_write_bytes_per_ns_shared0_idle,10.291
cattail_mic_eco,bench_dma_write_bytes_per_ns_shared4_half_busy,13.213
cattail_mic_eco,bench_dma_write_bytes_per_ns_shared4_idle,13.563
cattail_mic_eco,bench_load_latency_cycles,10
cattail_mic_eco,cell_area_um2,9461.03
cattail_mic_eco,core_area_um2,86147.3
cattail_mic_eco,die_area_um2,87525.4
cattail_mic_eco,excepted_endpoints,1838
cattail_mic_eco,exceptions,16
cattail_mic_eco,hold_slack_ns,0.008858
cattail_mic_eco,load_latency_spread,0
cattail_mic_eco,max_delays_ns,0.714
cattail_mic_eco,period_ns,0.714
cattail_mic_eco,power_mw,271.34
cattail_mic_eco,setup_slack_ns,0.007572
cattail_mic_eco,synth_cells,41888
cattail_mic_eco,timed_endpoints,54412
cattail_mic_eco,wire_length_um,1.20584e+06
mic_quad,bench_accesses_per_cycle,16
mic_quad,bench_dma_bytes_per_ns,9.514
mic_quad,bench_load_latency_cycles,10
mic_quad,cell_area_um2,5114.77
mic_quad,core_area_um2,12644.4
mic_quad,die_area_um2,13186.2
mic_quad,excepted_endpoints,8
mic_quad,exceptions,4
mic_quad,hold_slack_ns,0.0022
mic_quad,period_ns,0.714
mic_quad,power_mw,60.316
mic_quad,setup_slack_ns,0.005064
mic_quad,synth_cells,27711
mic_quad,timed_endpoints,28224
mic_quad,wire_length_um,313350
