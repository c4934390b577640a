name,figure,value
tessellator_backend,bench_bist_cycles,2579
tessellator_backend,bench_triangles_per_cycle,0.9891
tessellator_backend,cell_area_um2,10751.9
tessellator_backend,core_area_um2,30581.3
tessellator_backend,die_area_um2,32207.2
tessellator_backend,excepted_endpoints,541
tessellator_backend,exceptions,29
tessellator_backend,hold_slack_ns,0.000504
tessellator_backend,max_delays_ns,10.943
tessellator_backend,period_ns,0.943
tessellator_backend,power_mw,189.366
tessellator_backend,setup_slack_ns,0.010711
tessellator_backend,synth_cells,74893
tessellator_backend,timed_endpoints,57605
tessellator_backend,wire_length_um,489123
