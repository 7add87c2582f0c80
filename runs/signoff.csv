name,figure,value
acs_port,cell_area_um2,17728.7
acs_port,core_area_um2,32222.5
acs_port,die_area_um2,33004.5
acs_port,excepted_endpoints,32
acs_port,exceptions,4
acs_port,hold_slack_ns,0.001967
acs_port,period_ns,0.7407
acs_port,power_mw,213.492
acs_port,setup_slack_ns,-4e-05
acs_port,synth_cells,60772
acs_port,timed_endpoints,128866
acs_port,wire_length_um,759178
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
