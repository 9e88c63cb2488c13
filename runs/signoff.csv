name,figure,value
atyrau_demod,bench_cycles,255459
atyrau_demod,bench_decoded_kbps,500
atyrau_demod,bench_search_periods,2
atyrau_demod,bench_switch_depth_chips,27
atyrau_demod,cell_area_um2,934590
atyrau_demod,core_area_um2,6.41135e+06
atyrau_demod,die_area_um2,6.52028e+06
atyrau_demod,excepted_endpoints,76
atyrau_demod,exceptions,6
atyrau_demod,hold_slack_ns,0.053126
atyrau_demod,max_delays_ns,12.5
atyrau_demod,period_ns,12.5
atyrau_demod,power_mw,121.733
atyrau_demod,setup_slack_ns,0.471876
atyrau_demod,synth_cells,92053
atyrau_demod,timed_endpoints,74054
atyrau_demod,wire_length_um,4.03424e+06
