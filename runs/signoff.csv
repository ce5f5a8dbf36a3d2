name,figure,value
cdu,bench_commit_lookups_per_1000_cycles,380
cdu,bench_lookups_per_1000_cycles,2000
cdu,bench_verdict_cycles,8
cdu,bench_worst_verdict_cycles,9
cdu,cell_area_um2,7819.2
cdu,core_area_um2,96187.6
cdu,die_area_um2,97558.2
cdu,excepted_endpoints,336
cdu,exceptions,14
cdu,hold_slack_ns,0.003607
cdu,max_delays_ns,1.25
cdu,period_ns,1.25
cdu,power_mw,103.378
cdu,setup_slack_ns,0.013241
cdu,synth_cells,52039
cdu,timed_endpoints,30434
cdu,wire_length_um,593063
cdu_bank,bench_commit_lookups_per_1000_cycles,380
cdu_bank,bench_lookups_per_1000_cycles,2000
cdu_bank,bench_verdict_cycles,8
cdu_bank,bench_worst_verdict_cycles,9
cdu_bank,cell_area_um2,2110.11
cdu_bank,core_area_um2,10766.1
cdu_bank,die_area_um2,10991.4
cdu_bank,excepted_endpoints,0
cdu_bank,exceptions,2
cdu_bank,hold_slack_ns,0.004331
cdu_bank,period_ns,1.25
cdu_bank,power_mw,19.4864
cdu_bank,setup_slack_ns,0.108823
cdu_bank,synth_cells,8811
cdu_bank,timed_endpoints,13904
cdu_bank,wire_length_um,82600.1
