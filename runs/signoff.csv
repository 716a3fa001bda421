name,figure,value
efpga_tile-shift,power_mw,7.58233
efpga_tile-virus,bench_passthrough_bits_per_cycle,128
efpga_tile-virus,bench_passthrough_end_ns,5950.52
efpga_tile-virus,bench_passthrough_start_ns,5302.8
efpga_tile-virus,bench_scan_en_changes_checked,1
efpga_tile-virus,bench_shift_end_ns,1011.25
efpga_tile-virus,bench_shift_start_ns,10
efpga_tile-virus,bench_soc_to_far_flop_cycles,3
efpga_tile-virus,bench_virus_end_ns,11949.9
efpga_tile-virus,bench_virus_start_ns,5302.8
efpga_tile-virus,cell_area_um2,4314.72
efpga_tile-virus,core_area_um2,7578.98
efpga_tile-virus,die_area_um2,7967.5
efpga_tile-virus,excepted_endpoints,18028
efpga_tile-virus,exceptions,29
efpga_tile-virus,hold_slack_ns,-0.001774
efpga_tile-virus,max_delays_ns,10.5029
efpga_tile-virus,multicycles,3
efpga_tile-virus,period_ns,1.111
efpga_tile-virus,power_mw,10.9027
efpga_tile-virus,setup_slack_ns,-0.008225
efpga_tile-virus,synth_cells,29239
efpga_tile-virus,timed_endpoints,53357
efpga_tile-virus,wire_length_um,121997
efpga_top-shift,power_mw,65.8986
efpga_top-virus,bench_passthrough_bits_per_cycle,128
efpga_top-virus,bench_passthrough_end_ns,5950.52
efpga_top-virus,bench_passthrough_start_ns,5302.8
efpga_top-virus,bench_shift_end_ns,1011.25
efpga_top-virus,bench_shift_start_ns,10
efpga_top-virus,bench_soc_to_far_flop_cycles,3
efpga_top-virus,bench_virus_end_ns,11949.9
efpga_top-virus,bench_virus_start_ns,5302.8
efpga_top-virus,cell_area_um2,3462.23
efpga_top-virus,core_area_um2,90268.1
efpga_top-virus,die_area_um2,96880.6
efpga_top-virus,excepted_endpoints,900
efpga_top-virus,exceptions,16
efpga_top-virus,hold_slack_ns,0.001084
efpga_top-virus,max_delays_ns,1.711
efpga_top-virus,period_ns,1.111
efpga_top-virus,power_mw,100.133
efpga_top-virus,setup_slack_ns,0.015574
efpga_top-virus,synth_cells,20846
efpga_top-virus,timed_endpoints,37886
efpga_top-virus,wire_length_um,300253
