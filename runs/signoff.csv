name,figure,value
hcal_tpg,bench_cycles_per_crossing,3
hcal_tpg,bench_latency_cycles,25
hcal_tpg,cell_area_um2,379952
hcal_tpg,core_area_um2,7.50535e+06
hcal_tpg,die_area_um2,7.54961e+06
hcal_tpg,die_aspect,2.00774
hcal_tpg,excepted_endpoints,1170
hcal_tpg,exceptions,10
hcal_tpg,hold_slack_ns,0.059823
hcal_tpg,latency_spread_cycles,0
hcal_tpg,max_delays_ns,8.3167
hcal_tpg,period_ns,8.316
hcal_tpg,power_mw,83.5409
hcal_tpg,setup_slack_ns,0.237987
hcal_tpg,synth_cells,19358
hcal_tpg,timed_endpoints,13340
hcal_tpg,wire_length_um,2.26095e+06
tpg_tower,bench_cycles_per_crossing,3
tpg_tower,bench_latency_cycles,25
tpg_tower,cell_area_um2,348552
tpg_tower,core_area_um2,1.20023e+06
tpg_tower,die_area_um2,1.22565e+06
tpg_tower,excepted_endpoints,0
tpg_tower,exceptions,4
tpg_tower,hold_slack_ns,0.05434
tpg_tower,period_ns,8.316
tpg_tower,power_mw,17.3718
tpg_tower,setup_slack_ns,0.621216
tpg_tower,synth_cells,22811
tpg_tower,timed_endpoints,10058
tpg_tower,wire_length_um,1.42935e+06
