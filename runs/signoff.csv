name,figure,value
proj_tile,cell_area_um2,3436.93
proj_tile,core_area_um2,6135.06
proj_tile,die_area_um2,6478.1
proj_tile,excepted_endpoints,0
proj_tile,exceptions,2
proj_tile,hold_slack_ns,0.012713
proj_tile,period_ns,0.941
proj_tile,power_mw,9.72887
proj_tile,setup_slack_ns,0.01211
proj_tile,synth_cells,25261
proj_tile,timed_endpoints,11812
proj_tile,wire_length_um,131320
