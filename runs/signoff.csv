name,figure,value
sukhona_zgw,bench_ahb_counter_access_hclk,17
sukhona_zgw,bench_ahb_counter_idle_hclk,10
sukhona_zgw,bench_ahb_error_fewest_wait_states,1
sukhona_zgw,bench_ahb_fewest_wait_states,5
sukhona_zgw,bench_eth_bb_16b_words_per_cycle,1
sukhona_zgw,bench_eth_bb_words_per_cycle,1
sukhona_zgw,bench_eth_loc_16b_words_per_cycle,1
sukhona_zgw,bench_eth_loc_words_per_cycle,1
sukhona_zgw,bench_full_end_ns,83545.6
sukhona_zgw,bench_full_start_ns,31116.8
sukhona_zgw,bench_idle_end_ns,128678
sukhona_zgw,bench_idle_start_ns,96678.4
sukhona_zgw,bench_short_sw_in_words_per_cycle,0.4585
sukhona_zgw,bench_sw_in_16b_words_per_cycle,1
sukhona_zgw,bench_sw_in_words_per_cycle,1
sukhona_zgw,bench_verify_latency_can_cycles,15
sukhona_zgw,bench_verify_latency_cycles,15
sukhona_zgw,bench_verify_latency_sw_cycles,13
sukhona_zgw,cell_area_um2,1.10313e+06
sukhona_zgw,core_area_um2,6.78253e+06
sukhona_zgw,die_area_um2,6.91518e+06
sukhona_zgw,excepted_endpoints,6076
sukhona_zgw,exceptions,29
sukhona_zgw,hold_slack_ns,0.042693
sukhona_zgw,max_delays_ns,77.8
sukhona_zgw,period_ns,12.8
sukhona_zgw,power_mw,234.783
sukhona_zgw,setup_slack_ns,-4.23929
sukhona_zgw,synth_cells,104362
sukhona_zgw,timed_endpoints,57632
sukhona_zgw,wire_length_um,8.90561e+06
