name,figure,value
harbinger_enc,bench_cycles_per_pixel,2
harbinger_enc,bench_ring_response_cycles,6
harbinger_enc,cell_area_um2,18220.8
harbinger_enc,core_area_um2,49622.2
harbinger_enc,die_area_um2,51537.1
harbinger_enc,excepted_endpoints,344
harbinger_enc,exceptions,8
harbinger_enc,hold_slack_ns,-0.00211
harbinger_enc,max_delays_ns,1
harbinger_enc,period_ns,1
harbinger_enc,power_mw,98.9545
harbinger_enc,setup_slack_ns,0.014881
harbinger_enc,synth_cells,125609
harbinger_enc,timed_endpoints,80690
harbinger_enc,wire_length_um,670428
