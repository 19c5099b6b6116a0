run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,commit
place_01_first full adders allowed,3_place,-0.154,-0.763,-0.000,0.099,,,,uncommitted
place_01_first full adders barred,3_place,0.128,0.000,-0.008,0.099,,,,uncommitted
place_02_channels partial blockages,3_place,-0.165,-4.797,-0.002,0.099,,6507,38.5,uncommitted
place_02_channels no blockages,3_place,0.143,0.000,-0.000,0.099,,6531,38.6,uncommitted
place_03_outline halo 1 um,3_place,0.133,0.000,-0.008,0.100,,6461,44.0,uncommitted
place_03_outline no halo,3_place,0.077,0.000,-0.004,0.100,,6502,44.2,uncommitted
place_03_outline latest,3_3_place_gp,-0.145,-262.420,-0.007,0.099,,6685,45.5,uncommitted
place_03_outline latest,3_place,0.130,0.000,-0.007,0.099,,6548,44.5,uncommitted
place_04_outline_seg40 old outline,3_place,0.143,0.000,-0.010,,,7173,48.8,uncommitted
place_04_outline_seg40 98.01 um,3_3_place_gp,-0.059,,0.003,,,7078,42.2,uncommitted
place_04_outline_seg40 98.01 um,3_place,0.112,0.000,0.006,,,7013,41.8,uncommitted
signoff_01_first_whole,6_final,0.141,0.000,0.011,20,4,7735,46.1,362072e
cts_01_scan_order first tree,4_cts,0.126,0.000,0.008,,,8030,,uncommitted
cts_01_scan_order chains regrouped,4_cts,0.085,0.000,0.015,,,7518,,uncommitted
grt_01_layers 25% reserve,5_1_grt,0.105,0.000,0.015,2040,,,,uncommitted
grt_01_layers M4 20% M6 10%,5_1_grt,0.122,0.000,0.015,20,16,,,uncommitted
route_01_sram_clock rerouted final,6_final,0.139,0.000,0.014,8,16,7910,47.1,uncommitted
route_02_outline trial 100.44 um row rounded down,6_final,0.179,0.000,0.011,13,0,,,uncommitted
route_02_outline trial 100.44 um row rounded up,6_final,0.137,0.000,0.008,6,0,7643,42.9,db5e551
route_02_outline trial M4 reserve 15%,6_final,0.137,0.000,0.007,24,0,,,uncommitted
signoff_02_frozen trial outline whole run,6_final,0.147,0.000,0.008,6,0,7643,42.9,db5e551
route_02_outline frozen 99.09 um,6_final,0.156,0.000,0.014,22,0,7637,44.3,02a9504
signoff_02_frozen whole run,6_final,0.174,0.000,0.014,22,0,7637,44.3,02a9504
signoff_02_frozen make signoff on a clean clone,6_final,0.174,0.000,0.014,22,0,7637,44.3,53296e6
signoff_02_frozen third run with the new testbench,6_final,0.174,0.000,0.014,22,0,7637,44.3,7537a70
grt_02_reserve_edges straps side by side,3_place,0.154,0.000,0.005,,,,,140e7db
grt_02_reserve_edges straps side by side,5_1_grt,0.105,0.000,0.015,22,,,,140e7db
grt_02_reserve_edges straps side by side,5_route,0.156,0.000,0.014,22,0,,,140e7db
grt_02_reserve_edges first route only base placement straps side by side,5_1_grt,,,,46,,,,140e7db
grt_02_reserve_edges first route only base placement straps 2.7 um apart,5_1_grt,,,,32,,,,uncommitted
grt_02_reserve_edges first route only new placement straps side by side,5_1_grt,,,,42,,,,uncommitted
grt_02_reserve_edges first route only new placement straps 2.7 um apart,5_1_grt,,,,1,,,,8c60274
grt_02_reserve_edges straps 2.7 um apart,3_place,0.146,0.000,0.005,,,,,8c60274
grt_02_reserve_edges straps 2.7 um apart,5_1_grt,0.124,0.000,0.015,2,,,,8c60274
grt_02_reserve_edges straps 2.7 um apart,6_final,0.172,0.000,0.014,2,0,7668,44.4,8c60274
signoff_03_grid,signoff,0.176,0.000,0.014,2,0,7668,44.4,a54db49
final_01_route,6_final,0.099,0.000,0.011,9,0,7791,45.2,c0456b6
signoff_04_final,signoff,0.113,0.000,0.010,9,0,7792,45.2,a33e45b
release_1_0 base,signoff,0.176,0.000,0.014,2,0,7668,44.4,46c2e96
release_1_0 final,signoff,0.113,0.000,0.010,9,0,7792,45.2,46c2e96
signoff_05_clean_clone base,signoff,0.176,0.000,0.014,2,0,7668,44.4,5d91fdd
signoff_05_clean_clone final,signoff,0.113,0.000,0.010,9,0,7791,45.2,5d91fdd
route_03_outline_359 base 367 rows again,5_1_grt,0.124,0.000,0.015,2,,,,46c2e96
route_03_outline_359 final 367 rows again,5_1_grt,0.070,0.000,0.015,9,,,,46c2e96
route_03_outline_359 final 359 rows,5_1_grt,0.082,0.000,0.015,17,,,,4ba2547
route_03_outline_359 base 359 rows,5_1_grt,0.081,0.000,0.015,20,,,,4ba2547
route_03_outline_359 final 359 rows,6_final,0.124,0.000,0.010,17,0,7868,48.2,4ba2547
route_03_outline_359 base 359 rows,6_final,0.130,0.000,0.011,20,0,7649,46.9,4ba2547
signoff_06_outline_359 base,signoff,0.137,0.000,0.010,20,0,7649,46.9,4ba2547
signoff_06_outline_359 final,signoff,0.128,0.000,0.010,17,0,7868,48.2,4ba2547
release_1_1 base,signoff,0.137,0.000,0.010,20,0,7649,46.9,2ae3558
release_1_1 final,signoff,0.128,0.000,0.010,17,0,7868,48.2,2ae3558
release_1_1 clean clone base,signoff,0.137,0.000,0.010,20,0,7649,46.9,2ae3558
release_1_1 clean clone final,signoff,0.128,0.000,0.010,17,0,7868,48.2,2ae3558
spares_01 base,signoff,0.157,0.000,0.013,50,0,7645,46.8,e7f3815
spares_01 final,signoff,0.164,0.000,0.013,72,0,7926,48.6,e7f3815
release_1_2 base,signoff,0.157,0.000,0.013,50,0,7645,46.8,bf84c88
release_1_2 final,signoff,0.164,0.000,0.013,72,0,7926,48.6,bf84c88
release_1_2 clean clone base,signoff,0.157,0.000,0.013,50,0,7645,46.8,bf84c88
release_1_2 clean clone final,signoff,0.164,0.000,0.013,72,0,7926,48.6,bf84c88
eco1_01 ECO revision,signoff,0.164,0.000,0.012,,0,7926,48.6,6c3a2ff
release_1_3 base,signoff,0.157,0.000,0.013,50,0,7645,46.8,e763c15
release_1_3 final,signoff,0.164,0.000,0.013,72,0,7926,48.6,e763c15
release_1_3 ECO revision,signoff,0.164,0.000,0.012,,0,7926,48.6,e763c15
release_1_3 clean clone base,signoff,0.157,0.000,0.013,50,0,7645,46.8,e763c15
release_1_3 clean clone final,signoff,0.164,0.000,0.013,72,0,7926,48.6,e763c15
release_1_3 clean clone ECO revision,signoff,0.164,0.000,0.012,,0,7926,48.6,e763c15
ghz_01_first_layout speed grade ideal clocks,3_place,0.055,0.000,,,,,,2f1ba5a
ghz_01_first_layout speed grade,5_1_grt,-0.049,-0.963,0.015,57,,,,2f1ba5a
ghz_01_first_layout speed grade,6_final,0.007,0.000,0.012,57,0,8020,49.1,2f1ba5a
ghz_01_first_layout speed grade sign-off slack only,signoff,0.008,0.000,0.011,57,0,8020,49.1,2f1ba5a
ghz_02_area branch floor 150 ps,6_final,0.014,0.000,0.009,,0,8011,49.1,uncommitted
ghz_02_area slack for area,6_final,0.003,0.000,0.012,,0,7950,48.7,uncommitted
ghz_02_area untimed tree,6_final,0.020,0.000,0.012,7,0,7927,48.6,e9927cb
ghz_03_signoff speed grade,signoff,0.021,0.000,0.012,7,0,7927,48.6,e9927cb
ghz_04_release_attempt speed grade,signoff,0.021,0.000,0.012,7,0,7927,48.6,6328b3a
ghz_06_signoff_again speed grade,signoff,0.021,0.000,0.012,7,0,7927,48.6,19ddc9e
tb_01_maint_stream speed grade with 1024 hits,signoff,0.021,0.000,0.012,7,0,7927,48.6,e102ea8
release_1_4 speed grade clean clone,signoff,0.021,0.000,0.012,7,0,7927,48.6,ee719c8
w256_01_first_placement timing-driven,3_place,0.079,,-0.006,,,8444,45.5,uncommitted
w256_01_first_placement timing-driven,5_1_grt,,,,16337,,,,uncommitted
w256_01_first_placement timing mode off,3_place,0.096,,-0.005,,,,,uncommitted
w256_01_first_placement timing mode off,5_1_grt,,,,8528,,,,uncommitted
w256_02_capture_registers held,3_place,0.095,,,,,8672,46.8,uncommitted
w256_02_capture_registers held,5_1_grt,,,,18658,,,,uncommitted
w256_02_capture_registers 18 um channels trial,3_place,0.095,,,,,8708,47.0,uncommitted
w256_02_capture_registers 18 um channels trial,5_1_grt,,,,15262,,,,uncommitted
w256_03_vertical_reserve M5 and M7 at 5%,5_1_grt,,,,12256,,,,uncommitted
w256_04_outline 381 rows,3_place,0.116,,,,,8615,45.3,uncommitted
w256_04_outline 381 rows,5_1_grt,,,,9928,,,,uncommitted
w256_04_outline 389 rows trial,3_place,0.143,,,,,,,uncommitted
w256_04_outline 389 rows trial,5_1_grt,,,,9048,,,,uncommitted
w256_05_way_select one way-select tree,3_place,0.102,0.000,-0.008,,,8382,44.1,uncommitted
w256_05_way_select one way-select tree,4_cts,0.051,0.000,0.015,,,8831,46.5,uncommitted
w256_05_way_select one way-select tree,5_1_grt,,,,24293,,,,uncommitted
w256_05_way_select halves kept trial,3_place,0.133,0.000,-0.004,,,8169,43.0,uncommitted
w256_05_way_select halves kept trial,4_cts,0.080,0.000,0.015,,,8505,44.7,uncommitted
w256_05_way_select halves kept trial,5_1_grt,0.093,0.000,0.015,129,,8692,45.7,uncommitted
w256_06_first_full_pass 374 rows,signoff,0.147,0.000,0.009,210,0,8646,47.5,981577b
w256_07_rtl_freeze 373 rows,signoff,0.156,0.000,0.007,183,0,8685,48.0,e6af26f
repair_01_base maintenance spare cluster 6.3 um,signoff,0.127,0.000,0.012,17,0,7719,47.3,6c2d4f0
repair_01_base repaired,signoff,0.170,0.000,0.012,17,0,7708,47.2,992206d
repair_01_final repaired,signoff,0.116,0.000,0.012,18,0,7970,48.8,6c2d4f0
repair_01_speed grade repaired,signoff,0.001,0.000,0.009,101,0,7911,48.5,6c2d4f0
repair_01_derivative repaired,signoff,0.081,0.000,0.010,332,0,8709,48.2,2ad2939
