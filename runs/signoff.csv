name,figure,value
bonny_jta,bench_dac_msps,640
bonny_jta,bench_frame_start_error_ps,762
bonny_jta,bench_tone_interval_cycles,2
bonny_jta,bench_update_latency_cycles,407
bonny_jta,cell_area_um2,15335.9
bonny_jta,core_area_um2,49565.4
bonny_jta,die_area_um2,51524.2
bonny_jta,excepted_endpoints,270
bonny_jta,exceptions,14
bonny_jta,hold_slack_ns,0.006709
bonny_jta,max_delays_ns,1.1425
bonny_jta,period_ns,1
bonny_jta,power_mw,73.7389
bonny_jta,setup_slack_ns,0.027243
bonny_jta,synth_cells,108051
bonny_jta,timed_endpoints,54010
bonny_jta,wire_length_um,600544
bonny_jta-eco1,bench_dac_msps,640
bonny_jta-eco1,bench_frame_start_error_ps,762
bonny_jta-eco1,bench_tone_interval_cycles,2
bonny_jta-eco1,bench_update_latency_cycles,407
bonny_jta-eco1,cell_area_um2,15290.7
bonny_jta-eco1,core_area_um2,49565.4
bonny_jta-eco1,die_area_um2,51524.2
bonny_jta-eco1,excepted_endpoints,270
bonny_jta-eco1,exceptions,14
bonny_jta-eco1,hold_slack_ns,0.004456
bonny_jta-eco1,max_delays_ns,1.1425
bonny_jta-eco1,period_ns,1
bonny_jta-eco1,power_mw,73.7086
bonny_jta-eco1,setup_slack_ns,0.029166
bonny_jta-eco1,synth_cells,107625
bonny_jta-eco1,timed_endpoints,53919
bonny_jta-eco1,wire_length_um,623607
