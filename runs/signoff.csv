name,figure,value
acs_top,cell_area_um2,16897.4
acs_top,core_area_um2,115866
acs_top,die_area_um2,330551
acs_top,excepted_endpoints,400
acs_top,exceptions,16
acs_top,hold_slack_ns,0.00892
acs_top,max_delays_ns,0.7407
acs_top,period_ns,0.7407
acs_top,power_mw,1402.17
acs_top,setup_slack_ns,-0.025881
acs_top,synth_cells,52675
acs_top,timed_endpoints,102776
acs_top,wire_length_um,3.2814e+06
