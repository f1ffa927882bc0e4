name,figure,value
flurries_rerank,bench_reload_cycles,1088
flurries_rerank,bench_rerank_cycles,32
flurries_rerank,bench_scan_candidates,32
flurries_rerank,bench_scan_cycles,4096
flurries_rerank,cell_area_um2,3206.1
flurries_rerank,core_area_um2,18015.3
flurries_rerank,die_area_um2,18072.2
flurries_rerank,excepted_endpoints,0
flurries_rerank,exceptions,2
flurries_rerank,hold_slack_ns,0.012805
flurries_rerank,period_ns,0.9375
flurries_rerank,power_mw,40.8817
flurries_rerank,setup_slack_ns,0.055436
flurries_rerank,synth_cells,18783
flurries_rerank,timed_endpoints,20709
flurries_rerank,wire_length_um,158515
flurries_slice,bench_reload_cycles,1088
flurries_slice,bench_rerank_cycles,32
flurries_slice,bench_scan_candidates,32
flurries_slice,bench_scan_cycles,4096
flurries_slice,cell_area_um2,4638.99
flurries_slice,core_area_um2,26117.3
flurries_slice,die_area_um2,26211.1
flurries_slice,excepted_endpoints,0
flurries_slice,exceptions,2
flurries_slice,hold_slack_ns,0.013371
flurries_slice,period_ns,0.9375
flurries_slice,power_mw,61.0457
flurries_slice,setup_slack_ns,0.008371
flurries_slice,synth_cells,30067
flurries_slice,timed_endpoints,32625
flurries_slice,wire_length_um,283630
flurries_top,bench_reload_cycles,1088
flurries_top,bench_rerank_cycles,32
flurries_top,bench_scan_candidates,32
flurries_top,bench_scan_cycles,4096
flurries_top,cell_area_um2,4798.41
flurries_top,core_area_um2,139835
flurries_top,die_area_um2,139835
flurries_top,excepted_endpoints,6717
flurries_top,exceptions,18
flurries_top,hold_slack_ns,0.012761
flurries_top,max_delays_ns,0.9375
flurries_top,period_ns,1
flurries_top,power_mw,352.638
flurries_top,setup_slack_ns,0.009059
flurries_top,synth_cells,25654
flurries_top,timed_endpoints,35145
flurries_top,wire_length_um,413654
