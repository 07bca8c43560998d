name,figure,value
pibc,bench_fill_stalls,46
pibc,bench_lanes,4
pibc,bench_sb_cycles,1536
pibc,bench_small_16x16_sb_cycles,1536
pibc,bench_small_8x8_sb_cycles,1663
pibc,bench_staging_stalls,0
pibc,cell_area_um2,17489.4
pibc,core_area_um2,60970.1
pibc,die_area_um2,63183.4
pibc,excepted_endpoints,560
pibc,exceptions,11
pibc,hold_slack_ns,-0.003937
pibc,max_delays_ns,14.941
pibc,period_ns,0.941
pibc,power_mw,130.494
pibc,setup_slack_ns,-0.28006
pibc,superblock_cycles_at_8_lanes,768
pibc,synth_cells,137150
pibc,timed_endpoints,94608
pibc,wire_length_um,798114
pibc_watermark,bench_fill_stalls,46
pibc_watermark,bench_lanes,4
pibc_watermark,bench_sb_cycles,1536
pibc_watermark,bench_small_16x16_sb_cycles,1536
pibc_watermark,bench_small_8x8_sb_cycles,1663
pibc_watermark,bench_staging_stalls,0
pibc_watermark,cell_area_um2,17637.2
pibc_watermark,core_area_um2,60970.1
pibc_watermark,die_area_um2,63183.4
pibc_watermark,excepted_endpoints,610
pibc_watermark,exceptions,12
pibc_watermark,hold_slack_ns,0.003577
pibc_watermark,max_delays_ns,14.941
pibc_watermark,period_ns,0.941
pibc_watermark,power_mw,130.351
pibc_watermark,setup_slack_ns,0.012079
pibc_watermark,superblock_cycles_at_8_lanes,768
pibc_watermark,synth_cells,137661
pibc_watermark,timed_endpoints,76506
pibc_watermark,wire_length_um,807557
