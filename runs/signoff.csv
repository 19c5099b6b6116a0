name,figure,value
fantail_l1d,bench_access_rate_pct,99.98
fantail_l1d,bench_cycles,9583
fantail_l1d,bench_load_gbps,3.199
fantail_l1d,cell_area_um2,7645.18
fantail_l1d,core_area_um2,41685.3
fantail_l1d,die_area_um2,42828.3
fantail_l1d,excepted_endpoints,1280
fantail_l1d,exceptions,14
fantail_l1d,hold_slack_ns,0.013252
fantail_l1d,max_delays_ns,1.25
fantail_l1d,period_ns,1.25
fantail_l1d,power_mw,145.781
fantail_l1d,setup_slack_ns,0.156946
fantail_l1d,synth_cells,35573
fantail_l1d,timed_endpoints,49186
fantail_l1d,wire_length_um,725868
fantail_l1d_eco1,bench_access_rate_pct,99.98
fantail_l1d_eco1,bench_cycles,9583
fantail_l1d_eco1,bench_load_gbps,3.199
fantail_l1d_eco1,cell_area_um2,7708.04
fantail_l1d_eco1,core_area_um2,41685.3
fantail_l1d_eco1,die_area_um2,42828.3
fantail_l1d_eco1,excepted_endpoints,1280
fantail_l1d_eco1,exceptions,14
fantail_l1d_eco1,hold_slack_ns,0.012543
fantail_l1d_eco1,max_delays_ns,1.25
fantail_l1d_eco1,period_ns,1.25
fantail_l1d_eco1,power_mw,146.244
fantail_l1d_eco1,setup_slack_ns,0.169539
fantail_l1d_eco1,synth_cells,35639
fantail_l1d_eco1,timed_endpoints,49186
fantail_l1d_eco1,wire_length_um,742748
fantail_l1d_final,bench_access_rate_pct,99.98
fantail_l1d_final,bench_cycles,9583
fantail_l1d_final,bench_load_gbps,3.199
fantail_l1d_final,cell_area_um2,7926.26
fantail_l1d_final,core_area_um2,41685.3
fantail_l1d_final,die_area_um2,42828.3
fantail_l1d_final,excepted_endpoints,1280
fantail_l1d_final,exceptions,14
fantail_l1d_final,hold_slack_ns,0.012539
fantail_l1d_final,max_delays_ns,1.25
fantail_l1d_final,period_ns,1.25
fantail_l1d_final,power_mw,146.19
fantail_l1d_final,setup_slack_ns,0.16381
fantail_l1d_final,synth_cells,37016
fantail_l1d_final,timed_endpoints,49478
fantail_l1d_final,wire_length_um,779095
fantail_l1d_final_1ghz,bench_access_rate_pct,99.91
fantail_l1d_final_1ghz,bench_cycles,10109
fantail_l1d_final_1ghz,bench_load_gbps,3.193
fantail_l1d_final_1ghz,cell_area_um2,7926.93
fantail_l1d_final_1ghz,core_area_um2,41685.3
fantail_l1d_final_1ghz,die_area_um2,42828.3
fantail_l1d_final_1ghz,excepted_endpoints,1284
fantail_l1d_final_1ghz,exceptions,14
fantail_l1d_final_1ghz,hold_slack_ns,0.011956
fantail_l1d_final_1ghz,max_delays_ns,1
fantail_l1d_final_1ghz,period_ns,1
fantail_l1d_final_1ghz,power_mw,181.544
fantail_l1d_final_1ghz,setup_slack_ns,0.021103
fantail_l1d_final_1ghz,synth_cells,36837
fantail_l1d_final_1ghz,timed_endpoints,49482
fantail_l1d_final_1ghz,wire_length_um,774427
fantail_l1d_final_1ghz_eco1,bench_access_rate_pct,99.91
fantail_l1d_final_1ghz_eco1,bench_cycles,10109
fantail_l1d_final_1ghz_eco1,bench_load_gbps,3.193
fantail_l1d_final_1ghz_eco1,cell_area_um2,7911.25
fantail_l1d_final_1ghz_eco1,core_area_um2,41685.3
fantail_l1d_final_1ghz_eco1,die_area_um2,42828.3
fantail_l1d_final_1ghz_eco1,excepted_endpoints,1284
fantail_l1d_final_1ghz_eco1,exceptions,14
fantail_l1d_final_1ghz_eco1,hold_slack_ns,0.009163
fantail_l1d_final_1ghz_eco1,max_delays_ns,1
fantail_l1d_final_1ghz_eco1,period_ns,1
fantail_l1d_final_1ghz_eco1,power_mw,181.299
fantail_l1d_final_1ghz_eco1,setup_slack_ns,0.001165
fantail_l1d_final_1ghz_eco1,synth_cells,36773
fantail_l1d_final_1ghz_eco1,timed_endpoints,49482
fantail_l1d_final_1ghz_eco1,wire_length_um,785258
fantail_l1d_final_eco1,bench_access_rate_pct,99.98
fantail_l1d_final_eco1,bench_cycles,9743
fantail_l1d_final_eco1,bench_load_gbps,3.199
fantail_l1d_final_eco1,cell_area_um2,7926.26
fantail_l1d_final_eco1,core_area_um2,41685.3
fantail_l1d_final_eco1,die_area_um2,42828.3
fantail_l1d_final_eco1,excepted_endpoints,1284
fantail_l1d_final_eco1,exceptions,14
fantail_l1d_final_eco1,hold_slack_ns,0.012001
fantail_l1d_final_eco1,max_delays_ns,1.25
fantail_l1d_final_eco1,period_ns,1.25
fantail_l1d_final_eco1,power_mw,146.06
fantail_l1d_final_eco1,setup_slack_ns,0.163714
fantail_l1d_final_eco1,synth_cells,37028
fantail_l1d_final_eco1,timed_endpoints,49480
fantail_l1d_final_eco1,wire_length_um,779547
fantail_l1d_final_eco2,bench_access_rate_pct,99.98
fantail_l1d_final_eco2,bench_cycles,9743
fantail_l1d_final_eco2,bench_load_gbps,3.199
fantail_l1d_final_eco2,cell_area_um2,7970.4
fantail_l1d_final_eco2,core_area_um2,41685.3
fantail_l1d_final_eco2,die_area_um2,42828.3
fantail_l1d_final_eco2,excepted_endpoints,1284
fantail_l1d_final_eco2,exceptions,14
fantail_l1d_final_eco2,hold_slack_ns,0.011909
fantail_l1d_final_eco2,max_delays_ns,1.25
fantail_l1d_final_eco2,period_ns,1.25
fantail_l1d_final_eco2,power_mw,146.036
fantail_l1d_final_eco2,setup_slack_ns,0.115997
fantail_l1d_final_eco2,synth_cells,37937
fantail_l1d_final_eco2,timed_endpoints,49482
fantail_l1d_final_eco2,wire_length_um,766140
fantail_l1d_final_w256,bench_access_rate_pct,103.17
fantail_l1d_final_w256,bench_cycles,9535
fantail_l1d_final_w256,bench_load_gbps,3.345
fantail_l1d_final_w256,bench_word_access_rate_pct,99.98
fantail_l1d_final_w256,cell_area_um2,8684.88
fantail_l1d_final_w256,core_area_um2,43310.9
fantail_l1d_final_w256,die_area_um2,44462.1
fantail_l1d_final_w256,excepted_endpoints,1284
fantail_l1d_final_w256,exceptions,14
fantail_l1d_final_w256,hold_slack_ns,0.007478
fantail_l1d_final_w256,max_delays_ns,1.25
fantail_l1d_final_w256,period_ns,1.25
fantail_l1d_final_w256,power_mw,128.668
fantail_l1d_final_w256,setup_slack_ns,0.156455
fantail_l1d_final_w256,synth_cells,41181
fantail_l1d_final_w256,timed_endpoints,54464
fantail_l1d_final_w256,wire_length_um,882990
fantail_l1d_final_w256_eco1,bench_access_rate_pct,103.17
fantail_l1d_final_w256_eco1,bench_cycles,9535
fantail_l1d_final_w256_eco1,bench_load_gbps,3.345
fantail_l1d_final_w256_eco1,bench_word_access_rate_pct,99.98
fantail_l1d_final_w256_eco1,cell_area_um2,8708.59
fantail_l1d_final_w256_eco1,core_area_um2,43310.9
fantail_l1d_final_w256_eco1,die_area_um2,44462.1
fantail_l1d_final_w256_eco1,excepted_endpoints,1284
fantail_l1d_final_w256_eco1,exceptions,14
fantail_l1d_final_w256_eco1,hold_slack_ns,0.010349
fantail_l1d_final_w256_eco1,max_delays_ns,1.25
fantail_l1d_final_w256_eco1,period_ns,1.25
fantail_l1d_final_w256_eco1,power_mw,129.177
fantail_l1d_final_w256_eco1,setup_slack_ns,0.081247
fantail_l1d_final_w256_eco1,synth_cells,41107
fantail_l1d_final_w256_eco1,timed_endpoints,54464
fantail_l1d_final_w256_eco1,wire_length_um,956329
