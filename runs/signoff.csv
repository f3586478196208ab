name,figure,value
pnc,bench_cycles,30753
pnc,bench_drain_cycles,3072
pnc,bench_lanes,4
pnc,bench_latency_cycles,60
pnc,cell_area_um2,10218.1
pnc,core_area_um2,59445.8
pnc,die_area_um2,61589.2
pnc,drain_cycles_times_lanes,12288
pnc,excepted_endpoints,0
pnc,exceptions,2
pnc,hold_slack_ns,0.008242
pnc,period_ns,0.8889
pnc,power_mw,38.5434
pnc,setup_slack_ns,0.045099
pnc,synth_cells,51858
pnc,timed_endpoints,66440
pnc,wire_length_um,355018
pnc-eco,bench_cycles,30753
pnc-eco,bench_drain_cycles,3072
pnc-eco,bench_lanes,4
pnc-eco,bench_latency_cycles,60
pnc-eco,cell_area_um2,10131
pnc-eco,core_area_um2,59445.8
pnc-eco,die_area_um2,61589.2
pnc-eco,drain_cycles_times_lanes,12288
pnc-eco,excepted_endpoints,0
pnc-eco,exceptions,2
pnc-eco,hold_slack_ns,0.007682
pnc-eco,period_ns,0.8889
pnc-eco,power_mw,38.0927
pnc-eco,setup_slack_ns,0.044439
pnc-eco,synth_cells,51105
pnc-eco,timed_endpoints,66418
pnc-eco,wire_length_um,353599
pnc_1250,bench_cycles,30753
pnc_1250,bench_drain_cycles,3072
pnc_1250,bench_lanes,4
pnc_1250,bench_latency_cycles,60
pnc_1250,cell_area_um2,10218.1
pnc_1250,core_area_um2,59445.8
pnc_1250,die_area_um2,61589.2
pnc_1250,drain_cycles_times_lanes,12288
pnc_1250,excepted_endpoints,0
pnc_1250,exceptions,2
pnc_1250,hold_slack_ns,0.008242
pnc_1250,period_ns,0.8
pnc_1250,power_mw,40.0188
pnc_1250,setup_slack_ns,0.014199
pnc_1250,synth_cells,51858
pnc_1250,timed_endpoints,66440
pnc_1250,wire_length_um,355018
pnc_1250-eco,bench_cycles,30753
pnc_1250-eco,bench_drain_cycles,3072
pnc_1250-eco,bench_lanes,4
pnc_1250-eco,bench_latency_cycles,60
pnc_1250-eco,cell_area_um2,10131
pnc_1250-eco,core_area_um2,59445.8
pnc_1250-eco,die_area_um2,61589.2
pnc_1250-eco,drain_cycles_times_lanes,12288
pnc_1250-eco,excepted_endpoints,0
pnc_1250-eco,exceptions,2
pnc_1250-eco,hold_slack_ns,0.007682
pnc_1250-eco,period_ns,0.8
pnc_1250-eco,power_mw,39.519
pnc_1250-eco,setup_slack_ns,0.013539
pnc_1250-eco,synth_cells,51105
pnc_1250-eco,timed_endpoints,66418
pnc_1250-eco,wire_length_um,353599
pnc_portrait,bench_cycles,30753
pnc_portrait,bench_drain_cycles,3072
pnc_portrait,bench_lanes,4
pnc_portrait,bench_latency_cycles,60
pnc_portrait,cell_area_um2,10179.6
pnc_portrait,core_area_um2,59411.2
pnc_portrait,die_area_um2,61553.8
pnc_portrait,drain_cycles_times_lanes,12288
pnc_portrait,excepted_endpoints,0
pnc_portrait,exceptions,2
pnc_portrait,hold_slack_ns,0.008446
pnc_portrait,period_ns,0.8889
pnc_portrait,power_mw,38.0518
pnc_portrait,setup_slack_ns,0.056541
pnc_portrait,synth_cells,51858
pnc_portrait,timed_endpoints,66440
pnc_portrait,wire_length_um,344965
pnc_portrait-eco,bench_cycles,30753
pnc_portrait-eco,bench_drain_cycles,3072
pnc_portrait-eco,bench_lanes,4
pnc_portrait-eco,bench_latency_cycles,60
pnc_portrait-eco,cell_area_um2,10114
pnc_portrait-eco,core_area_um2,59411.2
pnc_portrait-eco,die_area_um2,61553.8
pnc_portrait-eco,drain_cycles_times_lanes,12288
pnc_portrait-eco,excepted_endpoints,0
pnc_portrait-eco,exceptions,2
pnc_portrait-eco,hold_slack_ns,0.005292
pnc_portrait-eco,period_ns,0.8889
pnc_portrait-eco,power_mw,37.7048
pnc_portrait-eco,setup_slack_ns,0.052217
pnc_portrait-eco,synth_cells,51105
pnc_portrait-eco,timed_endpoints,66418
pnc_portrait-eco,wire_length_um,342354
