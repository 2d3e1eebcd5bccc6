name,figure,value
harbinger_enc,bench_cycles_per_pixel,2
harbinger_enc,bench_ring_response_cycles,6
harbinger_enc,cell_area_um2,18354.7
harbinger_enc,core_area_um2,49783.9
harbinger_enc,die_area_um2,51702.7
harbinger_enc,excepted_endpoints,364
harbinger_enc,exceptions,8
harbinger_enc,hold_slack_ns,0.007365
harbinger_enc,max_delays_ns,1
harbinger_enc,period_ns,1
harbinger_enc,power_mw,64.1712
harbinger_enc,setup_slack_ns,0.007821
harbinger_enc,synth_cells,99905
harbinger_enc,timed_endpoints,82686
harbinger_enc,wire_length_um,667215
harbinger_enc_zt,bench_cycles_per_pixel,2
harbinger_enc_zt,bench_ring_response_cycles,6
harbinger_enc_zt,cell_area_um2,18359.8
harbinger_enc_zt,core_area_um2,49783.9
harbinger_enc_zt,die_area_um2,51702.7
harbinger_enc_zt,excepted_endpoints,364
harbinger_enc_zt,exceptions,8
harbinger_enc_zt,hold_slack_ns,0.007339
harbinger_enc_zt,max_delays_ns,1
harbinger_enc_zt,period_ns,1
harbinger_enc_zt,power_mw,64.5336
harbinger_enc_zt,setup_slack_ns,0.007976
harbinger_enc_zt,synth_cells,100458
harbinger_enc_zt,timed_endpoints,82686
harbinger_enc_zt,wire_length_um,667723
