name,figure,value
helicon_grf,bench_hit_cycles_per_kilotriangle,3000
helicon_grf,bench_hit_cycles_per_kilotriangle_l2_24,3000
helicon_grf,cell_area_um2,9238.84
helicon_grf,core_area_um2,29171.3
helicon_grf,die_area_um2,29948.5
helicon_grf,excepted_endpoints,1732
helicon_grf,exceptions,16
helicon_grf,hold_slack_ns,-0.007636
helicon_grf,max_delays_ns,3.611
helicon_grf,period_ns,1.111
helicon_grf,power_mw,73.6305
helicon_grf,setup_slack_ns,-0.105842
helicon_grf,synth_cells,51624
helicon_grf,timed_endpoints,47416
helicon_grf,wire_length_um,752056
