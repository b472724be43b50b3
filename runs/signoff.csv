name,figure,value
mmu,bench_hit_latency_cycles,7
mmu,bench_lookups_per_kcycle,2000
mmu,cell_area_um2,5279.72
mmu,core_area_um2,95442.4
mmu,die_area_um2,96893
mmu,excepted_endpoints,216
mmu,exceptions,10
mmu,hold_slack_ns,0.014637
mmu,max_delays_ns,3.333
mmu,period_ns,1.111
mmu,power_mw,139.508
mmu,setup_slack_ns,0.020378
mmu,synth_cells,32305
mmu,timed_endpoints,23490
mmu,wire_length_um,455719
mmu_bank,bench_hit_latency_cycles,7
mmu_bank,bench_lookups_per_kcycle,2000
mmu_bank,cell_area_um2,2522.33
mmu_bank,core_area_um2,15527.8
mmu_bank,die_area_um2,15840
mmu_bank,excepted_endpoints,0
mmu_bank,exceptions,4
mmu_bank,hold_slack_ns,0.00595
mmu_bank,period_ns,1.111
mmu_bank,power_mw,27.0784
mmu_bank,setup_slack_ns,0.004839
mmu_bank,synth_cells,16865
mmu_bank,timed_endpoints,12824
mmu_bank,wire_length_um,164700
mmu_walker,bench_hit_latency_cycles,7
mmu_walker,bench_lookups_per_kcycle,2000
mmu_walker,cell_area_um2,3265.29
mmu_walker,core_area_um2,12174.9
mmu_walker,die_area_um2,12432
mmu_walker,excepted_endpoints,0
mmu_walker,exceptions,4
mmu_walker,hold_slack_ns,0.007076
mmu_walker,period_ns,1.111
mmu_walker,power_mw,18.7031
mmu_walker,setup_slack_ns,0.032187
mmu_walker,synth_cells,22073
mmu_walker,timed_endpoints,14586
mmu_walker,wire_length_um,186498
