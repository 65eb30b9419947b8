name,figure,value
hcal_tpg,bench_cycles_per_crossing,3
hcal_tpg,bench_latency_cycles,25
hcal_tpg,cell_area_um2,396096
hcal_tpg,core_area_um2,7.50535e+06
hcal_tpg,die_area_um2,7.54961e+06
hcal_tpg,die_aspect,2.00774
hcal_tpg,excepted_endpoints,1176
hcal_tpg,exceptions,10
hcal_tpg,hold_slack_ns,0.066872
hcal_tpg,latency_spread_cycles,0
hcal_tpg,max_delays_ns,8.3167
hcal_tpg,period_ns,8.316
hcal_tpg,power_mw,113.955
hcal_tpg,setup_slack_ns,1.01124
hcal_tpg,synth_cells,19291
hcal_tpg,timed_endpoints,13270
hcal_tpg,wire_length_um,2.2126e+06
tpg_tower,bench_cycles_per_crossing,3
tpg_tower,bench_latency_cycles,25
tpg_tower,cell_area_um2,360421
tpg_tower,core_area_um2,1.20023e+06
tpg_tower,die_area_um2,1.22565e+06
tpg_tower,excepted_endpoints,0
tpg_tower,exceptions,4
tpg_tower,hold_slack_ns,0.059265
tpg_tower,period_ns,8.316
tpg_tower,power_mw,22.3524
tpg_tower,setup_slack_ns,0.593248
tpg_tower,synth_cells,23116
tpg_tower,timed_endpoints,9744
tpg_tower,wire_length_um,1.41931e+06
