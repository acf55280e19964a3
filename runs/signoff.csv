name,figure,value
mersey_nsd,bench_carrier_cycles,6
mersey_nsd,bench_cycles,29395
mersey_nsd,bench_traffic_from_ns,7481.2
mersey_nsd,bench_traffic_to_ns,358006
mersey_nsd,cell_area_um2,946966
mersey_nsd,core_area_um2,8.9913e+06
mersey_nsd,die_area_um2,9.1204e+06
mersey_nsd,excepted_endpoints,6812
mersey_nsd,exceptions,12
mersey_nsd,hold_slack_ns,0.065091
mersey_nsd,max_delays_ns,87.5
mersey_nsd,period_ns,12.5
mersey_nsd,power_mw,187.535
mersey_nsd,setup_slack_ns,0.088868
mersey_nsd,standard_cell_power_mw,75.5871
mersey_nsd,synth_cells,87043
mersey_nsd,timed_endpoints,45091
mersey_nsd,wire_length_um,5.20128e+06
