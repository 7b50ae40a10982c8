name,figure,value
csi_tile,bench_complex_multipliers,1
csi_tile,bench_power_end_ns,43083
csi_tile,bench_power_start_ns,211
csi_tile,bench_report_cycles,41614
csi_tile,bench_subband_cycles,19889
csi_tile,cell_area_um2,5598.31
csi_tile,core_area_um2,9202.68
csi_tile,die_area_um2,9630.28
csi_tile,excepted_endpoints,0
csi_tile,exceptions,2
csi_tile,hold_slack_ns,0.006451
csi_tile,period_ns,1
csi_tile,power_mw,10.7479
csi_tile,setup_slack_ns,0.009214
csi_tile,subband_cycles_at_two_multipliers,9944.5
csi_tile,synth_cells,40430
csi_tile,timed_endpoints,17308
csi_tile,wire_length_um,171882
csi_top,bench_complex_multipliers,1
csi_top,bench_power_end_ns,43083
csi_top,bench_power_start_ns,211
csi_top,bench_report_cycles,41614
csi_top,bench_subband_cycles,19889
csi_top,cell_area_um2,4104.37
csi_top,core_area_um2,128493
csi_top,die_area_um2,132459
csi_top,excepted_endpoints,0
csi_top,exceptions,2
csi_top,hold_slack_ns,0.007311
csi_top,period_ns,1
csi_top,power_mw,180.834
csi_top,report_cycles_at_two_multipliers,20807
csi_top,setup_slack_ns,0.000624
csi_top,synth_cells,21860
csi_top,timed_endpoints,24128
csi_top,wire_length_um,401828
