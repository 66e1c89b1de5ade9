name,figure,value
txdfe,bench_latency_cycles,14
txdfe,bench_samples_per_cycle,8
txdfe,cell_area_um2,2547.45
txdfe,core_area_um2,93035.7
txdfe,die_area_um2,94564.5
txdfe,excepted_endpoints,403
txdfe,exceptions,17
txdfe,hold_slack_ns,0.008363
txdfe,max_delays_ns,12.4892
txdfe,period_ns,1.111
txdfe,power_mw,79.0548
txdfe,setup_slack_ns,0.004855
txdfe,synth_cells,8148
txdfe,timed_endpoints,13459
txdfe,wire_length_um,300481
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
