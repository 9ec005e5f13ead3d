name,figure,value
baeza_bms,bench_cycles,3813
baeza_bms,bench_latency_8x8,19
baeza_bms,bench_match_interval_16x16,32
baeza_bms,bench_match_interval_8x8,8
baeza_bms,bench_match_interval_mixed,32
baeza_bms,bench_texels_per_pass,8
baeza_bms,cell_area_um2,4374.51
baeza_bms,core_area_um2,31757.8
baeza_bms,die_area_um2,33330.1
baeza_bms,excepted_endpoints,14
baeza_bms,exceptions,8
baeza_bms,frozen_die_area,33330.1
baeza_bms,hold_slack_ns,0.00949
baeza_bms,interval_16x16_at_8_texels,32
baeza_bms,interval_8x8_at_8_texels,8
baeza_bms,max_delays_ns,2.829
baeza_bms,outline_aspect,1.30017
baeza_bms,period_ns,0.943
baeza_bms,power_mw,39.5043
baeza_bms,setup_slack_ns,0.018293
baeza_bms,synth_cells,22265
baeza_bms,timed_endpoints,28630
baeza_bms,wire_length_um,442490
baeza_bms_compact,bench_cycles,3813
baeza_bms_compact,bench_latency_8x8,19
baeza_bms_compact,bench_match_interval_16x16,32
baeza_bms_compact,bench_match_interval_8x8,8
baeza_bms_compact,bench_match_interval_mixed,32
baeza_bms_compact,bench_texels_per_pass,8
baeza_bms_compact,cell_area_um2,4364.42
baeza_bms_compact,compact_die_area,26641.6
baeza_bms_compact,core_area_um2,25208.1
baeza_bms_compact,die_area_um2,26641.6
baeza_bms_compact,excepted_endpoints,14
baeza_bms_compact,exceptions,8
baeza_bms_compact,hold_slack_ns,0.01007
baeza_bms_compact,interval_16x16_at_8_texels,32
baeza_bms_compact,interval_8x8_at_8_texels,8
baeza_bms_compact,max_delays_ns,2.829
baeza_bms_compact,outline_aspect,1.62658
baeza_bms_compact,period_ns,0.943
baeza_bms_compact,power_mw,39.5596
baeza_bms_compact,setup_slack_ns,0.027572
baeza_bms_compact,synth_cells,22265
baeza_bms_compact,timed_endpoints,28630
baeza_bms_compact,wire_length_um,443792
baeza_bms_deep,bench_cycles,3813
baeza_bms_deep,bench_latency_8x8,19
baeza_bms_deep,bench_match_interval_16x16,32
baeza_bms_deep,bench_match_interval_16x16_interleaved,32
baeza_bms_deep,bench_match_interval_8x8,8
baeza_bms_deep,bench_match_interval_8x8_interleaved,8
baeza_bms_deep,bench_match_interval_mixed,32
baeza_bms_deep,bench_texels_per_pass,8
baeza_bms_deep,cell_area_um2,5608.28
baeza_bms_deep,core_area_um2,53149.3
baeza_bms_deep,deep_die_area,55177.7
baeza_bms_deep,die_area_um2,55177.7
baeza_bms_deep,excepted_endpoints,14
baeza_bms_deep,exceptions,8
baeza_bms_deep,hold_slack_ns,0.005511
baeza_bms_deep,interleaved_16x16_at_8_texels,32
baeza_bms_deep,interleaved_8x8_at_8_texels,8
baeza_bms_deep,interval_16x16_at_8_texels,32
baeza_bms_deep,interval_8x8_at_8_texels,8
baeza_bms_deep,max_delays_ns,2.829
baeza_bms_deep,outline_aspect,1.30013
baeza_bms_deep,period_ns,0.943
baeza_bms_deep,power_mw,40.1332
baeza_bms_deep,setup_slack_ns,0.003782
baeza_bms_deep,synth_cells,26244
baeza_bms_deep,timed_endpoints,34656
baeza_bms_deep,wire_length_um,566018
baeza_bms_eco,bench_cycles,3813
baeza_bms_eco,bench_latency_8x8,19
baeza_bms_eco,bench_match_interval_16x16,32
baeza_bms_eco,bench_match_interval_8x8,8
baeza_bms_eco,bench_match_interval_mixed,32
baeza_bms_eco,bench_texels_per_pass,8
baeza_bms_eco,cell_area_um2,4374.51
baeza_bms_eco,core_area_um2,31757.8
baeza_bms_eco,die_area_um2,33330.1
baeza_bms_eco,excepted_endpoints,14
baeza_bms_eco,exceptions,8
baeza_bms_eco,frozen_die_area,33330.1
baeza_bms_eco,hold_slack_ns,0.00949
baeza_bms_eco,interval_16x16_at_8_texels,32
baeza_bms_eco,interval_8x8_at_8_texels,8
baeza_bms_eco,max_delays_ns,2.829
baeza_bms_eco,outline_aspect,1.30017
baeza_bms_eco,period_ns,0.943
baeza_bms_eco,power_mw,39.5043
baeza_bms_eco,setup_slack_ns,0.018293
baeza_bms_eco,synth_cells,22387
baeza_bms_eco,timed_endpoints,28630
baeza_bms_eco,wire_length_um,442490
baeza_bms_fast,bench_cycles,3813
baeza_bms_fast,bench_latency_8x8,19
baeza_bms_fast,bench_match_interval_16x16,32
baeza_bms_fast,bench_match_interval_8x8,8
baeza_bms_fast,bench_match_interval_mixed,32
baeza_bms_fast,bench_texels_per_pass,8
baeza_bms_fast,cell_area_um2,4374.16
baeza_bms_fast,core_area_um2,31757.8
baeza_bms_fast,die_area_um2,33330.1
baeza_bms_fast,excepted_endpoints,14
baeza_bms_fast,exceptions,8
baeza_bms_fast,frozen_die_area,33330.1
baeza_bms_fast,hold_slack_ns,0.007157
baeza_bms_fast,interval_16x16_at_8_texels,32
baeza_bms_fast,interval_8x8_at_8_texels,8
baeza_bms_fast,max_delays_ns,2.499
baeza_bms_fast,outline_aspect,1.30017
baeza_bms_fast,period_ns,0.833
baeza_bms_fast,power_mw,42.3863
baeza_bms_fast,setup_slack_ns,0.014873
baeza_bms_fast,synth_cells,22462
baeza_bms_fast,timed_endpoints,28630
baeza_bms_fast,wire_length_um,446790
