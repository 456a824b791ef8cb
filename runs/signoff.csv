name,figure,value
txdfe_tile,bench_chain_output_msps,3200
txdfe_tile,bench_latency_cycles,17
txdfe_tile,bench_latency_spread_cycles,0
txdfe_tile,cell_area_um2,5617.27
txdfe_tile,core_area_um2,9291.03
txdfe_tile,die_area_um2,9712.1
txdfe_tile,excepted_endpoints,0
txdfe_tile,exceptions,1
txdfe_tile,hold_slack_ns,0.009871
txdfe_tile,period_ns,0.9375
txdfe_tile,power_mw,14.9761
txdfe_tile,setup_slack_ns,0.006246
txdfe_tile,synth_cells,38473
txdfe_tile,timed_endpoints,17056
txdfe_tile,wire_length_um,143957
txdfe_tile_leakage,bench_chain_output_msps,3200
txdfe_tile_leakage,bench_latency_cycles,17
txdfe_tile_leakage,bench_latency_spread_cycles,0
txdfe_tile_leakage,cell_area_um2,5617.27
txdfe_tile_leakage,core_area_um2,9291.03
txdfe_tile_leakage,die_area_um2,9712.1
txdfe_tile_leakage,excepted_endpoints,0
txdfe_tile_leakage,exceptions,1
txdfe_tile_leakage,hold_slack_ns,0.009871
txdfe_tile_leakage,period_ns,0.9375
txdfe_tile_leakage,power_mw,14.7215
txdfe_tile_leakage,setup_slack_ns,0.006246
txdfe_tile_leakage,synth_cells,38473
txdfe_tile_leakage,timed_endpoints,17056
txdfe_tile_leakage,wire_length_um,143957
txdfe_top,bench_chain_output_msps,3200
txdfe_top,bench_latency_cycles,17
txdfe_top,bench_latency_spread_cycles,0
txdfe_top,cell_area_um2,3462.59
txdfe_top,core_area_um2,212196
txdfe_top,die_area_um2,214705
txdfe_top,excepted_endpoints,2918
txdfe_top,exceptions,12
txdfe_top,hold_slack_ns,0.006565
txdfe_top,max_delays_ns,5.9375
txdfe_top,multicycles,3
txdfe_top,period_ns,0.9375
txdfe_top,power_mw,272.003
txdfe_top,setup_slack_ns,0.009999
txdfe_top,synth_cells,12905
txdfe_top,timed_endpoints,23134
txdfe_top,wire_length_um,634065
txdfe_top_leakage,bench_chain_output_msps,3200
txdfe_top_leakage,bench_latency_cycles,17
txdfe_top_leakage,bench_latency_spread_cycles,0
txdfe_top_leakage,cell_area_um2,3462.59
txdfe_top_leakage,core_area_um2,212196
txdfe_top_leakage,die_area_um2,214705
txdfe_top_leakage,excepted_endpoints,2918
txdfe_top_leakage,exceptions,12
txdfe_top_leakage,hold_slack_ns,0.010211
txdfe_top_leakage,max_delays_ns,5.9375
txdfe_top_leakage,multicycles,3
txdfe_top_leakage,period_ns,0.9375
txdfe_top_leakage,power_mw,267.849
txdfe_top_leakage,setup_slack_ns,0.009999
txdfe_top_leakage,synth_cells,12905
txdfe_top_leakage,timed_endpoints,23134
txdfe_top_leakage,wire_length_um,634065
