name,figure,value
cyllene_p2pc,bench_cycles,24118
cyllene_p2pc,bench_hit_latency_cycles,7
cyllene_p2pc,bench_slice_throughput,1.783
cyllene_p2pc,bench_sustained_end_ns,14569.8
cyllene_p2pc,bench_sustained_start_ns,13078.8
cyllene_p2pc,cell_area_um2,7819.09
cyllene_p2pc,core_area_um2,208524
cyllene_p2pc,die_area_um2,210715
cyllene_p2pc,excepted_endpoints,380
cyllene_p2pc,exceptions,15
cyllene_p2pc,hold_slack_ns,0.004647
cyllene_p2pc,max_delays_ns,2.127
cyllene_p2pc,period_ns,0.709
cyllene_p2pc,power_mw,332.522
cyllene_p2pc,setup_slack_ns,0.015033
cyllene_p2pc,synth_cells,27944
cyllene_p2pc,timed_endpoints,52694
cyllene_p2pc,wire_length_um,826452
cyllene_p2pc-a1,bench_cycles,23966
cyllene_p2pc-a1,bench_hit_latency_cycles,7
cyllene_p2pc-a1,bench_slice_throughput,1.739
cyllene_p2pc-a1,bench_sustained_end_ns,14513
cyllene_p2pc-a1,bench_sustained_start_ns,13022
cyllene_p2pc-a1,cell_area_um2,7843.24
cyllene_p2pc-a1,core_area_um2,208922
cyllene_p2pc-a1,die_area_um2,211114
cyllene_p2pc-a1,excepted_endpoints,380
cyllene_p2pc-a1,exceptions,15
cyllene_p2pc-a1,hold_slack_ns,0.004647
cyllene_p2pc-a1,max_delays_ns,2.127
cyllene_p2pc-a1,period_ns,0.709
cyllene_p2pc-a1,power_mw,331.352
cyllene_p2pc-a1,setup_slack_ns,0.015033
cyllene_p2pc-a1,synth_cells,27895
cyllene_p2pc-a1,timed_endpoints,52694
cyllene_p2pc-a1,wire_length_um,826532
p2pc_slice,bench_cycles,24118
p2pc_slice,bench_hit_latency_cycles,7
p2pc_slice,bench_slice_throughput,1.783
p2pc_slice,bench_sustained_end_ns,14569.8
p2pc_slice,bench_sustained_start_ns,13078.8
p2pc_slice,cell_area_um2,10613.6
p2pc_slice,core_area_um2,30716.1
p2pc_slice,die_area_um2,30973.4
p2pc_slice,excepted_endpoints,6
p2pc_slice,exceptions,6
p2pc_slice,hold_slack_ns,0.007143
p2pc_slice,max_delays_ns,0.709
p2pc_slice,period_ns,0.709
p2pc_slice,power_mw,69.3412
p2pc_slice,setup_slack_ns,0.026038
p2pc_slice,synth_cells,54229
p2pc_slice,timed_endpoints,57335
p2pc_slice,wire_length_um,692055
p2pc_slice-a1,bench_cycles,23966
p2pc_slice-a1,bench_hit_latency_cycles,7
p2pc_slice-a1,bench_slice_throughput,1.739
p2pc_slice-a1,bench_sustained_end_ns,14513
p2pc_slice-a1,bench_sustained_start_ns,13022
p2pc_slice-a1,cell_area_um2,10672.3
p2pc_slice-a1,core_area_um2,30776.2
p2pc_slice-a1,die_area_um2,31033.7
p2pc_slice-a1,excepted_endpoints,6
p2pc_slice-a1,exceptions,6
p2pc_slice-a1,hold_slack_ns,0.006445
p2pc_slice-a1,max_delays_ns,0.709
p2pc_slice-a1,period_ns,0.709
p2pc_slice-a1,power_mw,69.3408
p2pc_slice-a1,setup_slack_ns,0.027948
p2pc_slice-a1,synth_cells,54185
p2pc_slice-a1,timed_endpoints,57335
p2pc_slice-a1,wire_length_um,692238
