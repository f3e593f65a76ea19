name,figure,value
visalia_icc,bench_cycles,10429
visalia_icc,bench_fill_crypto_cycles,80
visalia_icc,bench_hit_burst_cycles,68
visalia_icc,bench_hit_latency_cycles,5
visalia_icc,bench_mix_end_ns,14898
visalia_icc,bench_mix_start_ns,5053
visalia_icc,cell_area_um2,10396
visalia_icc,core_area_um2,52041.7
visalia_icc,die_area_um2,54086.2
visalia_icc,excepted_endpoints,0
visalia_icc,exceptions,2
visalia_icc,hold_slack_ns,0.010017
visalia_icc,period_ns,0.9434
visalia_icc,power_mw,105.934
visalia_icc,setup_slack_ns,0.002293
visalia_icc,synth_cells,68725
visalia_icc,timed_endpoints,56260
visalia_icc,wire_length_um,838851
visalia_icc_compact,bench_cycles,10429
visalia_icc_compact,bench_fill_crypto_cycles,80
visalia_icc_compact,bench_hit_burst_cycles,68
visalia_icc_compact,bench_hit_latency_cycles,5
visalia_icc_compact,bench_mix_end_ns,14898
visalia_icc_compact,bench_mix_start_ns,5053
visalia_icc_compact,cell_area_um2,10482.1
visalia_icc_compact,core_area_um2,41420.2
visalia_icc_compact,die_area_um2,43245.9
visalia_icc_compact,excepted_endpoints,0
visalia_icc_compact,exceptions,2
visalia_icc_compact,hold_slack_ns,0.00353
visalia_icc_compact,period_ns,0.9434
visalia_icc_compact,power_mw,105.629
visalia_icc_compact,setup_slack_ns,0.002936
visalia_icc_compact,synth_cells,68725
visalia_icc_compact,timed_endpoints,56260
visalia_icc_compact,wire_length_um,881567
visalia_icc_eco,bench_cycles,10429
visalia_icc_eco,bench_fill_crypto_cycles,80
visalia_icc_eco,bench_hit_burst_cycles,68
visalia_icc_eco,bench_hit_latency_cycles,5
visalia_icc_eco,bench_mix_end_ns,14898
visalia_icc_eco,bench_mix_start_ns,5053
visalia_icc_eco,cell_area_um2,10396
visalia_icc_eco,core_area_um2,52041.7
visalia_icc_eco,die_area_um2,54086.2
visalia_icc_eco,excepted_endpoints,0
visalia_icc_eco,exceptions,2
visalia_icc_eco,hold_slack_ns,0.010017
visalia_icc_eco,period_ns,0.9091
visalia_icc_eco,power_mw,108.086
visalia_icc_eco,setup_slack_ns,0.006188
visalia_icc_eco,synth_cells,78089
visalia_icc_eco,timed_endpoints,56260
visalia_icc_eco,wire_length_um,838851
visalia_icc_eco115,bench_cycles,10429
visalia_icc_eco115,bench_fill_crypto_cycles,80
visalia_icc_eco115,bench_hit_burst_cycles,68
visalia_icc_eco115,bench_hit_latency_cycles,5
visalia_icc_eco115,bench_mix_end_ns,14898
visalia_icc_eco115,bench_mix_start_ns,5053
visalia_icc_eco115,cell_area_um2,10396
visalia_icc_eco115,core_area_um2,52041.7
visalia_icc_eco115,die_area_um2,54086.2
visalia_icc_eco115,excepted_endpoints,0
visalia_icc_eco115,exceptions,2
visalia_icc_eco115,hold_slack_ns,0.010017
visalia_icc_eco115,period_ns,0.8695
visalia_icc_eco115,power_mw,110.8
visalia_icc_eco115,setup_slack_ns,0.005041
visalia_icc_eco115,synth_cells,78089
visalia_icc_eco115,timed_endpoints,56260
visalia_icc_eco115,wire_length_um,838851
