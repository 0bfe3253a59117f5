name,figure,value
l2c_bank,cell_area_um2,422149
l2c_bank,core_area_um2,1.95373e+06
l2c_bank,die_area_um2,1.99809e+06
l2c_bank,excepted_endpoints,8
l2c_bank,exceptions,6
l2c_bank,hold_slack_ns,0.03181
l2c_bank,max_delays_ns,5.714
l2c_bank,period_ns,11.428
l2c_bank,power_mw,41.1085
l2c_bank,setup_slack_ns,-0.012959
l2c_bank,synth_cells,18245
l2c_bank,timed_endpoints,22088
l2c_bank,wire_length_um,1.86038e+06
