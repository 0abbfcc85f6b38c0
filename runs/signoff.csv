name,figure,value
conwy_bpu,bench_blocks_per_kcycle,496
conwy_bpu,bench_cycles,18606
conwy_bpu,bench_override_latency_max,3
conwy_bpu,bench_redirect_latency_max,3
conwy_bpu,bench_sustained_blocks_per_kcycle,1000
conwy_bpu,cell_area_um2,5959.15
conwy_bpu,core_area_um2,20995.2
conwy_bpu,die_area_um2,22273.6
conwy_bpu,excepted_endpoints,480
conwy_bpu,exceptions,28
conwy_bpu,hold_slack_ns,0.001968
conwy_bpu,max_delays_ns,1
conwy_bpu,period_ns,1.0667
conwy_bpu,power_mw,148.99
conwy_bpu,setup_slack_ns,0.048775
conwy_bpu,synth_cells,28624
conwy_bpu,timed_endpoints,40380
conwy_bpu,wire_length_um,278880
conwy_bpu_1067,bench_blocks_per_kcycle,496
conwy_bpu_1067,bench_cycles,18671
conwy_bpu_1067,bench_override_latency_max,3
conwy_bpu_1067,bench_redirect_latency_max,3
conwy_bpu_1067,bench_sustained_blocks_per_kcycle,1000
conwy_bpu_1067,cell_area_um2,5988.18
conwy_bpu_1067,core_area_um2,20995.2
conwy_bpu_1067,die_area_um2,22273.6
conwy_bpu_1067,excepted_endpoints,480
conwy_bpu_1067,exceptions,28
conwy_bpu_1067,hold_slack_ns,0.009086
conwy_bpu_1067,max_delays_ns,1
conwy_bpu_1067,period_ns,0.9375
conwy_bpu_1067,power_mw,158.426
conwy_bpu_1067,setup_slack_ns,0.058811
conwy_bpu_1067,synth_cells,29023
conwy_bpu_1067,timed_endpoints,40380
conwy_bpu_1067,wire_length_um,287056
conwy_bpu_dense,bench_blocks_per_kcycle,496
conwy_bpu_dense,bench_cycles,18606
conwy_bpu_dense,bench_override_latency_max,3
conwy_bpu_dense,bench_redirect_latency_max,3
conwy_bpu_dense,bench_sustained_blocks_per_kcycle,1000
conwy_bpu_dense,cell_area_um2,5933.39
conwy_bpu_dense,core_area_um2,16382.1
conwy_bpu_dense,die_area_um2,17513.5
conwy_bpu_dense,excepted_endpoints,480
conwy_bpu_dense,exceptions,28
conwy_bpu_dense,hold_slack_ns,0.006776
conwy_bpu_dense,max_delays_ns,1
conwy_bpu_dense,period_ns,1.0667
conwy_bpu_dense,power_mw,148.684
conwy_bpu_dense,setup_slack_ns,0.051668
conwy_bpu_dense,synth_cells,28624
conwy_bpu_dense,timed_endpoints,40380
conwy_bpu_dense,wire_length_um,272418
conwy_bpu_eco,bench_blocks_per_kcycle,496
conwy_bpu_eco,bench_cycles,18629
conwy_bpu_eco,bench_override_latency_max,3
conwy_bpu_eco,bench_redirect_latency_max,3
conwy_bpu_eco,bench_sustained_blocks_per_kcycle,1000
conwy_bpu_eco,cell_area_um2,5959.15
conwy_bpu_eco,core_area_um2,20995.2
conwy_bpu_eco,die_area_um2,22273.6
conwy_bpu_eco,eco_changed_pct,0
conwy_bpu_eco,excepted_endpoints,480
conwy_bpu_eco,exceptions,28
conwy_bpu_eco,hold_slack_ns,0.000347
conwy_bpu_eco,max_delays_ns,1
conwy_bpu_eco,period_ns,1.0256
conwy_bpu_eco,power_mw,151.707
conwy_bpu_eco,setup_slack_ns,0.021817
conwy_bpu_eco,synth_cells,28624
conwy_bpu_eco,timed_endpoints,40380
conwy_bpu_eco,wire_length_um,278850
