name,figure,value
hcal_tpg,bench_cycles_per_crossing,3
hcal_tpg,bench_latency_cycles,25
hcal_tpg,cell_area_um2,385103
hcal_tpg,core_area_um2,7.50535e+06
hcal_tpg,die_area_um2,7.54961e+06
hcal_tpg,die_aspect,2.00774
hcal_tpg,excepted_endpoints,1170
hcal_tpg,exceptions,10
hcal_tpg,hold_slack_ns,0.03163
hcal_tpg,latency_spread_cycles,0
hcal_tpg,max_delays_ns,8.3167
hcal_tpg,period_ns,8.316
hcal_tpg,power_mw,82.7739
hcal_tpg,setup_slack_ns,1.2026
hcal_tpg,synth_cells,19281
hcal_tpg,timed_endpoints,13256
hcal_tpg,wire_length_um,2.31354e+06
hcal_tpg_d4,bench_cycles_per_crossing,3
hcal_tpg_d4,bench_latency_cycles,25
hcal_tpg_d4,cell_area_um2,411324
hcal_tpg_d4,core_area_um2,9.37704e+06
hcal_tpg_d4,die_area_um2,9.42652e+06
hcal_tpg_d4,die_aspect,2.00936
hcal_tpg_d4,excepted_endpoints,1170
hcal_tpg_d4,exceptions,10
hcal_tpg_d4,hold_slack_ns,0.026051
hcal_tpg_d4,latency_spread_cycles,0
hcal_tpg_d4,max_delays_ns,8.3167
hcal_tpg_d4,period_ns,8.316
hcal_tpg_d4,power_mw,106.084
hcal_tpg_d4,setup_slack_ns,0.980075
hcal_tpg_d4,synth_cells,20254
hcal_tpg_d4,timed_endpoints,13976
hcal_tpg_d4,wire_length_um,2.55713e+06
hcal_tpg_d4_eco,bench_cycles_per_crossing,3
hcal_tpg_d4_eco,bench_latency_cycles,25
hcal_tpg_d4_eco,cell_area_um2,411553
hcal_tpg_d4_eco,core_area_um2,9.37704e+06
hcal_tpg_d4_eco,die_area_um2,9.42652e+06
hcal_tpg_d4_eco,die_aspect,2.00936
hcal_tpg_d4_eco,excepted_endpoints,1170
hcal_tpg_d4_eco,exceptions,10
hcal_tpg_d4_eco,hold_slack_ns,0.05565
hcal_tpg_d4_eco,latency_spread_cycles,0
hcal_tpg_d4_eco,max_delays_ns,8.3167
hcal_tpg_d4_eco,period_ns,8.316
hcal_tpg_d4_eco,power_mw,105.382
hcal_tpg_d4_eco,setup_slack_ns,1.03645
hcal_tpg_d4_eco,synth_cells,20249
hcal_tpg_d4_eco,timed_endpoints,14060
hcal_tpg_d4_eco,wire_length_um,2.48132e+06
hcal_tpg_d4_eco2,bench_cycles_per_crossing,3
hcal_tpg_d4_eco2,bench_latency_cycles,25
hcal_tpg_d4_eco2,cell_area_um2,411553
hcal_tpg_d4_eco2,core_area_um2,9.37704e+06
hcal_tpg_d4_eco2,die_area_um2,9.42652e+06
hcal_tpg_d4_eco2,die_aspect,2.00936
hcal_tpg_d4_eco2,excepted_endpoints,1170
hcal_tpg_d4_eco2,exceptions,10
hcal_tpg_d4_eco2,hold_slack_ns,0.05565
hcal_tpg_d4_eco2,latency_spread_cycles,0
hcal_tpg_d4_eco2,max_delays_ns,8.3167
hcal_tpg_d4_eco2,period_ns,8.316
hcal_tpg_d4_eco2,power_mw,105.388
hcal_tpg_d4_eco2,setup_slack_ns,1.03645
hcal_tpg_d4_eco2,synth_cells,20254
hcal_tpg_d4_eco2,timed_endpoints,13976
hcal_tpg_d4_eco2,wire_length_um,2.48307e+06
hcal_tpg_eco,bench_cycles_per_crossing,3
hcal_tpg_eco,bench_latency_cycles,25
hcal_tpg_eco,cell_area_um2,387255
hcal_tpg_eco,core_area_um2,7.50535e+06
hcal_tpg_eco,die_area_um2,7.54961e+06
hcal_tpg_eco,die_aspect,2.00774
hcal_tpg_eco,excepted_endpoints,1170
hcal_tpg_eco,exceptions,10
hcal_tpg_eco,hold_slack_ns,0.066548
hcal_tpg_eco,latency_spread_cycles,0
hcal_tpg_eco,max_delays_ns,8.3167
hcal_tpg_eco,period_ns,8.316
hcal_tpg_eco,power_mw,83.6493
hcal_tpg_eco,setup_slack_ns,0.942067
hcal_tpg_eco,synth_cells,19261
hcal_tpg_eco,timed_endpoints,13340
hcal_tpg_eco,wire_length_um,2.26696e+06
hcal_tpg_eco2,bench_cycles_per_crossing,3
hcal_tpg_eco2,bench_latency_cycles,25
hcal_tpg_eco2,cell_area_um2,387255
hcal_tpg_eco2,core_area_um2,7.50535e+06
hcal_tpg_eco2,die_area_um2,7.54961e+06
hcal_tpg_eco2,die_aspect,2.00774
hcal_tpg_eco2,excepted_endpoints,1170
hcal_tpg_eco2,exceptions,10
hcal_tpg_eco2,hold_slack_ns,0.066548
hcal_tpg_eco2,latency_spread_cycles,0
hcal_tpg_eco2,max_delays_ns,8.3167
hcal_tpg_eco2,period_ns,8.316
hcal_tpg_eco2,power_mw,83.6553
hcal_tpg_eco2,setup_slack_ns,0.942067
hcal_tpg_eco2,synth_cells,19281
hcal_tpg_eco2,timed_endpoints,13256
hcal_tpg_eco2,wire_length_um,2.26875e+06
tpg_tower,bench_cycles_per_crossing,3
tpg_tower,bench_latency_cycles,25
tpg_tower,cell_area_um2,355392
tpg_tower,core_area_um2,1.20023e+06
tpg_tower,die_area_um2,1.22565e+06
tpg_tower,excepted_endpoints,0
tpg_tower,exceptions,4
tpg_tower,hold_slack_ns,0.049531
tpg_tower,period_ns,8.316
tpg_tower,power_mw,17.1859
tpg_tower,setup_slack_ns,0.634257
tpg_tower,synth_cells,22977
tpg_tower,timed_endpoints,9863
tpg_tower,wire_length_um,1.4476e+06
tpg_tower_d4,bench_cycles_per_crossing,3
tpg_tower_d4,bench_latency_cycles,25
tpg_tower_d4,cell_area_um2,469374
tpg_tower_d4,core_area_um2,1.58158e+06
tpg_tower_d4,die_area_um2,1.61101e+06
tpg_tower_d4,excepted_endpoints,0
tpg_tower_d4,exceptions,4
tpg_tower_d4,hold_slack_ns,0.068154
tpg_tower_d4,period_ns,8.316
tpg_tower_d4,power_mw,22.6094
tpg_tower_d4,setup_slack_ns,0.602567
tpg_tower_d4,synth_cells,30575
tpg_tower_d4,timed_endpoints,12764
tpg_tower_d4,wire_length_um,1.978e+06
tpg_tower_d4_eco,bench_cycles_per_crossing,3
tpg_tower_d4_eco,bench_latency_cycles,25
tpg_tower_d4_eco,cell_area_um2,468380
tpg_tower_d4_eco,core_area_um2,1.58158e+06
tpg_tower_d4_eco,die_area_um2,1.61101e+06
tpg_tower_d4_eco,excepted_endpoints,0
tpg_tower_d4_eco,exceptions,4
tpg_tower_d4_eco,hold_slack_ns,0.094947
tpg_tower_d4_eco,period_ns,8.316
tpg_tower_d4_eco,power_mw,22.6652
tpg_tower_d4_eco,setup_slack_ns,0.683765
tpg_tower_d4_eco,synth_cells,30452
tpg_tower_d4_eco,timed_endpoints,13024
tpg_tower_d4_eco,wire_length_um,1.97058e+06
tpg_tower_d4_eco2,bench_cycles_per_crossing,3
tpg_tower_d4_eco2,bench_latency_cycles,25
tpg_tower_d4_eco2,cell_area_um2,468380
tpg_tower_d4_eco2,core_area_um2,1.58158e+06
tpg_tower_d4_eco2,die_area_um2,1.61101e+06
tpg_tower_d4_eco2,excepted_endpoints,0
tpg_tower_d4_eco2,exceptions,4
tpg_tower_d4_eco2,hold_slack_ns,0.095384
tpg_tower_d4_eco2,period_ns,8.316
tpg_tower_d4_eco2,power_mw,22.6664
tpg_tower_d4_eco2,setup_slack_ns,0.683566
tpg_tower_d4_eco2,synth_cells,30456
tpg_tower_d4_eco2,timed_endpoints,12764
tpg_tower_d4_eco2,wire_length_um,1.97466e+06
tpg_tower_eco,bench_cycles_per_crossing,3
tpg_tower_eco,bench_latency_cycles,25
tpg_tower_eco,cell_area_um2,354808
tpg_tower_eco,core_area_um2,1.20023e+06
tpg_tower_eco,die_area_um2,1.22565e+06
tpg_tower_eco,excepted_endpoints,0
tpg_tower_eco,exceptions,4
tpg_tower_eco,hold_slack_ns,0.073503
tpg_tower_eco,period_ns,8.316
tpg_tower_eco,power_mw,17.4225
tpg_tower_eco,setup_slack_ns,0.625673
tpg_tower_eco,synth_cells,22811
tpg_tower_eco,timed_endpoints,10058
tpg_tower_eco,wire_length_um,1.43211e+06
tpg_tower_eco2,bench_cycles_per_crossing,3
tpg_tower_eco2,bench_latency_cycles,25
tpg_tower_eco2,cell_area_um2,354808
tpg_tower_eco2,core_area_um2,1.20023e+06
tpg_tower_eco2,die_area_um2,1.22565e+06
tpg_tower_eco2,excepted_endpoints,0
tpg_tower_eco2,exceptions,4
tpg_tower_eco2,hold_slack_ns,0.081793
tpg_tower_eco2,period_ns,8.316
tpg_tower_eco2,power_mw,17.4235
tpg_tower_eco2,setup_slack_ns,0.62562
tpg_tower_eco2,synth_cells,22814
tpg_tower_eco2,timed_endpoints,9863
tpg_tower_eco2,wire_length_um,1.43492e+06
