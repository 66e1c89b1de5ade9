name,figure,value
txdfe,bench_latency_cycles,14
txdfe,bench_samples_per_cycle,8
txdfe,cell_area_um2,2574.73
txdfe,core_area_um2,93035.7
txdfe,die_area_um2,94564.5
txdfe,excepted_endpoints,361
txdfe,exceptions,17
txdfe,hold_slack_ns,0.006914
txdfe,max_delays_ns,12.5181
txdfe,period_ns,1.111
txdfe,power_mw,79.1461
txdfe,setup_slack_ns,0.046127
txdfe,synth_cells,8037
txdfe,timed_endpoints,13463
txdfe,wire_length_um,302205
txdfe_tile,bench_latency_cycles,14
txdfe_tile,bench_samples_per_cycle,8
txdfe_tile,cell_area_um2,4050.13
txdfe_tile,core_area_um2,7139.72
txdfe_tile,die_area_um2,7534.67
txdfe_tile,excepted_endpoints,0
txdfe_tile,exceptions,4
txdfe_tile,hold_slack_ns,0.004222
txdfe_tile,period_ns,1.111
txdfe_tile,power_mw,2.97222
txdfe_tile,setup_slack_ns,0.161293
txdfe_tile,synth_cells,25182
txdfe_tile,timed_endpoints,15936
txdfe_tile,wire_length_um,147527
