name,figure,value
ulysses_mcr,bench_decisions_per_cycle,1
ulysses_mcr,bench_r1_write_gbps,465.5
ulysses_mcr,bench_r2_read_beats_per_cycle,1
ulysses_mcr,bench_r4_decisions_per_cycle,1
ulysses_mcr,bench_read_beats_per_cycle,1
ulysses_mcr,bench_write_gbps,334.3
ulysses_mcr,cell_area_um2,9586.36
ulysses_mcr,core_area_um2,40646.7
ulysses_mcr,die_area_um2,43147.5
ulysses_mcr,excepted_endpoints,0
ulysses_mcr,exceptions,1
ulysses_mcr,hold_slack_ns,0.00484
ulysses_mcr,period_ns,0.943
ulysses_mcr,power_mw,99.9181
ulysses_mcr,setup_slack_ns,0.020582
ulysses_mcr,synth_cells,56477
ulysses_mcr,timed_endpoints,69467
ulysses_mcr,wire_length_um,698034
ulysses_mcr_eco,bench_decisions_per_cycle,1
ulysses_mcr_eco,bench_r1_write_gbps,465.5
ulysses_mcr_eco,bench_r2_read_beats_per_cycle,1
ulysses_mcr_eco,bench_r4_decisions_per_cycle,1
ulysses_mcr_eco,bench_read_beats_per_cycle,1
ulysses_mcr_eco,bench_write_gbps,334.3
ulysses_mcr_eco,cell_area_um2,9612.54
ulysses_mcr_eco,cells_moved_or_resized,42
ulysses_mcr_eco,core_area_um2,40646.7
ulysses_mcr_eco,die_area_um2,43147.5
ulysses_mcr_eco,excepted_endpoints,0
ulysses_mcr_eco,exceptions,1
ulysses_mcr_eco,hold_slack_ns,0.004556
ulysses_mcr_eco,period_ns,0.943
ulysses_mcr_eco,power_mw,99.9434
ulysses_mcr_eco,setup_slack_ns,0.004043
ulysses_mcr_eco,synth_cells,57576
ulysses_mcr_eco,timed_endpoints,69472
ulysses_mcr_eco,wire_length_um,701897
