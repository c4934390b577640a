name,figure,value
tessellator_backend,bench_bist_cycles,2579
tessellator_backend,bench_triangles_per_cycle,0.9891
tessellator_backend,cell_area_um2,10802.4
tessellator_backend,core_area_um2,30581.3
tessellator_backend,die_area_um2,32207.2
tessellator_backend,excepted_endpoints,541
tessellator_backend,exceptions,29
tessellator_backend,hold_slack_ns,0.002721
tessellator_backend,max_delays_ns,10.943
tessellator_backend,period_ns,0.943
tessellator_backend,power_mw,190.912
tessellator_backend,setup_slack_ns,0.010063
tessellator_backend,synth_cells,75022
tessellator_backend,timed_endpoints,57925
tessellator_backend,wire_length_um,499647
tessellator_backend_eco_trial,bench_bist_cycles,2579
tessellator_backend_eco_trial,bench_triangles_per_cycle,0.9891
tessellator_backend_eco_trial,cell_area_um2,10802.4
tessellator_backend_eco_trial,core_area_um2,30581.3
tessellator_backend_eco_trial,die_area_um2,32207.2
tessellator_backend_eco_trial,excepted_endpoints,541
tessellator_backend_eco_trial,exceptions,29
tessellator_backend_eco_trial,hold_slack_ns,0.002721
tessellator_backend_eco_trial,max_delays_ns,10.943
tessellator_backend_eco_trial,period_ns,0.943
tessellator_backend_eco_trial,power_mw,190.912
tessellator_backend_eco_trial,setup_slack_ns,0.010063
tessellator_backend_eco_trial,synth_cells,75022
tessellator_backend_eco_trial,timed_endpoints,57925
tessellator_backend_eco_trial,wire_length_um,499672
