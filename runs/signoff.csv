name,figure,value
issoire_l2c,bench_bank_mbyte_per_s,2700
issoire_l2c,bench_hit_latency_cycles,16
issoire_l2c,bench_miss_accept_interval_cycles,2
issoire_l2c,bench_port_mbyte_per_s,2336
issoire_l2c,bench_stopped_hit_latency_cycles,16
issoire_l2c,cell_area_um2,1.72576e+06
issoire_l2c,core_area_um2,1.06928e+07
issoire_l2c,die_area_um2,1.0849e+07
issoire_l2c,excepted_endpoints,890
issoire_l2c,exceptions,10
issoire_l2c,hold_slack_ns,0.037901
issoire_l2c,max_delays_ns,5.714
issoire_l2c,period_ns,5.714
issoire_l2c,power_mw,350.141
issoire_l2c,setup_slack_ns,0.080041
issoire_l2c,synth_cells,132233
issoire_l2c,timed_endpoints,82953
issoire_l2c,wire_length_um,6.57146e+06
l2c_bank,cell_area_um2,469777
l2c_bank,core_area_um2,1.97407e+06
l2c_bank,die_area_um2,2.0186e+06
l2c_bank,excepted_endpoints,8
l2c_bank,exceptions,6
l2c_bank,hold_slack_ns,0.031644
l2c_bank,max_delays_ns,5.714
l2c_bank,period_ns,11.428
l2c_bank,power_mw,43.0856
l2c_bank,setup_slack_ns,0.080196
l2c_bank,synth_cells,20531
l2c_bank,timed_endpoints,24576
l2c_bank,wire_length_um,2.00572e+06
