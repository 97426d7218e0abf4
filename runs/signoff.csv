name,figure,value
pistachio_dru,bench_blocks_per_kcycle,2000
pistachio_dru,bench_check_lanes,16
pistachio_dru,bench_delivered_blocks_per_kcycle,1375
pistachio_dru,blocks_per_kcycle_per_8_lanes,1000
pistachio_dru,cell_area_um2,11468.3
pistachio_dru,core_area_um2,22854.8
pistachio_dru,die_area_um2,23515.3
pistachio_dru,excepted_endpoints,16
pistachio_dru,exceptions,4
pistachio_dru,hold_slack_ns,0.006607
pistachio_dru,ir_drop_at_125_pct,2.34429
pistachio_dru,max_delays_ns,0.847
pistachio_dru,period_ns,0.847
pistachio_dru,power_mw,69.3802
pistachio_dru,setup_slack_ns,0.037784
pistachio_dru,synth_cells,61743
pistachio_dru,timed_endpoints,55302
pistachio_dru,wire_length_um,708384
pistachio_dru_1250mhz,bench_blocks_per_kcycle,2000
pistachio_dru_1250mhz,bench_check_lanes,16
pistachio_dru_1250mhz,bench_delivered_blocks_per_kcycle,1375
pistachio_dru_1250mhz,blocks_per_kcycle_per_8_lanes,1000
pistachio_dru_1250mhz,cell_area_um2,11468.3
pistachio_dru_1250mhz,core_area_um2,22854.8
pistachio_dru_1250mhz,die_area_um2,23515.3
pistachio_dru_1250mhz,excepted_endpoints,16
pistachio_dru_1250mhz,exceptions,4
pistachio_dru_1250mhz,hold_slack_ns,0.006607
pistachio_dru_1250mhz,ir_drop_at_125_pct,2.48411
pistachio_dru_1250mhz,max_delays_ns,0.8
pistachio_dru_1250mhz,period_ns,0.8
pistachio_dru_1250mhz,power_mw,73.5507
pistachio_dru_1250mhz,setup_slack_ns,0.016634
pistachio_dru_1250mhz,synth_cells,61743
pistachio_dru_1250mhz,timed_endpoints,55302
pistachio_dru_1250mhz,wire_length_um,708384
pistachio_dru_8lane,bench_blocks_per_kcycle,1000
pistachio_dru_8lane,bench_check_lanes,8
pistachio_dru_8lane,bench_delivered_blocks_per_kcycle,687
pistachio_dru_8lane,blocks_per_kcycle_per_8_lanes,1000
pistachio_dru_8lane,cell_area_um2,7533.03
pistachio_dru_8lane,core_area_um2,17284.3
pistachio_dru_8lane,die_area_um2,17859.3
pistachio_dru_8lane,die_aspect,1.19912
pistachio_dru_8lane,excepted_endpoints,16
pistachio_dru_8lane,exceptions,4
pistachio_dru_8lane,hold_slack_ns,0.0062
pistachio_dru_8lane,ir_drop_at_125_pct,2.31911
pistachio_dru_8lane,max_delays_ns,0.847
pistachio_dru_8lane,period_ns,0.847
pistachio_dru_8lane,power_mw,52.1214
pistachio_dru_8lane,setup_slack_ns,0.019332
pistachio_dru_8lane,synth_cells,38945
pistachio_dru_8lane,timed_endpoints,41420
pistachio_dru_8lane,wire_length_um,440528
pistachio_dru_rev2,bench_blocks_per_kcycle,2000
pistachio_dru_rev2,bench_check_lanes,16
pistachio_dru_rev2,bench_delivered_blocks_per_kcycle,1375
pistachio_dru_rev2,blocks_per_kcycle_per_8_lanes,1000
pistachio_dru_rev2,cell_area_um2,11558.2
pistachio_dru_rev2,core_area_um2,22854.8
pistachio_dru_rev2,die_area_um2,23515.3
pistachio_dru_rev2,excepted_endpoints,16
pistachio_dru_rev2,exceptions,4
pistachio_dru_rev2,hold_slack_ns,0.007014
pistachio_dru_rev2,ir_drop_at_125_pct,2.44321
pistachio_dru_rev2,max_delays_ns,0.847
pistachio_dru_rev2,period_ns,0.847
pistachio_dru_rev2,power_mw,73.8926
pistachio_dru_rev2,setup_slack_ns,0.019092
pistachio_dru_rev2,synth_cells,60780
pistachio_dru_rev2,timed_endpoints,55302
pistachio_dru_rev2,wire_length_um,717941
