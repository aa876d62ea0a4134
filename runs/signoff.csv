name,figure,value
helicon_grf,bench_hit_cycles_per_kilotriangle,3000
helicon_grf,bench_hit_cycles_per_kilotriangle_l2_24,3000
helicon_grf,cell_area_um2,8795.95
helicon_grf,core_area_um2,29171.3
helicon_grf,die_area_um2,29948.5
helicon_grf,die_aspect_ratio,1.5
helicon_grf,excepted_endpoints,1733
helicon_grf,exceptions,17
helicon_grf,hold_slack_ns,0.010108
helicon_grf,max_delays_ns,10.611
helicon_grf,period_ns,1.111
helicon_grf,power_mw,69.6746
helicon_grf,setup_slack_ns,0.023411
helicon_grf,synth_cells,51401
helicon_grf,timed_endpoints,47570
helicon_grf,wire_length_um,610560
