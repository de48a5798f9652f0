name,figure,value
dre_stripe,bench_latency_cycles,545
dre_stripe,bench_row_cycles,959
dre_stripe,cell_area_um2,394182
dre_stripe,core_area_um2,1.58972e+06
dre_stripe,die_area_um2,1.61243e+06
dre_stripe,excepted_endpoints,0
dre_stripe,exceptions,9
dre_stripe,hold_slack_ns,0.099355
dre_stripe,period_ns,7.005
dre_stripe,power_mw,27.6353
dre_stripe,setup_slack_ns,1.15392
dre_stripe,synth_cells,11194
dre_stripe,timed_endpoints,45792
dre_stripe,wire_length_um,1.19889e+06
dre_stripe_r12,bench_latency_cycles,545
dre_stripe_r12,bench_row_cycles,959
dre_stripe_r12,cell_area_um2,401340
dre_stripe_r12,core_area_um2,1.58972e+06
dre_stripe_r12,die_area_um2,1.61243e+06
dre_stripe_r12,excepted_endpoints,0
dre_stripe_r12,exceptions,9
dre_stripe_r12,hold_slack_ns,0.094037
dre_stripe_r12,period_ns,7.005
dre_stripe_r12,power_mw,27.8548
dre_stripe_r12,setup_slack_ns,1.22178
dre_stripe_r12,synth_cells,11194
dre_stripe_r12,timed_endpoints,45792
dre_stripe_r12,wire_length_um,1.18959e+06
dre_stripe_r14,bench_latency_cycles,545
dre_stripe_r14,bench_row_cycles,959
dre_stripe_r14,cell_area_um2,407806
dre_stripe_r14,core_area_um2,1.58972e+06
dre_stripe_r14,die_area_um2,1.61243e+06
dre_stripe_r14,excepted_endpoints,0
dre_stripe_r14,exceptions,9
dre_stripe_r14,hold_slack_ns,0.091488
dre_stripe_r14,period_ns,7.005
dre_stripe_r14,power_mw,22.883
dre_stripe_r14,setup_slack_ns,0.575845
dre_stripe_r14,synth_cells,11295
dre_stripe_r14,timed_endpoints,46763
dre_stripe_r14,wire_length_um,1.24517e+06
dre_stripe_r15,bench_latency_cycles,545
dre_stripe_r15,bench_row_cycles,959
dre_stripe_r15,cell_area_um2,401340
dre_stripe_r15,core_area_um2,1.58972e+06
dre_stripe_r15,die_area_um2,1.61243e+06
dre_stripe_r15,excepted_endpoints,0
dre_stripe_r15,exceptions,9
dre_stripe_r15,hold_slack_ns,0.094037
dre_stripe_r15,period_ns,6.734
dre_stripe_r15,power_mw,28.9796
dre_stripe_r15,setup_slack_ns,0.950785
dre_stripe_r15,synth_cells,11194
dre_stripe_r15,timed_endpoints,45792
dre_stripe_r15,wire_length_um,1.18959e+06
dre_stripe_r16,bench_latency_cycles,545
dre_stripe_r16,bench_row_cycles,959
dre_stripe_r16,cell_area_um2,398836
dre_stripe_r16,core_area_um2,1.58972e+06
dre_stripe_r16,die_area_um2,1.61243e+06
dre_stripe_r16,excepted_endpoints,0
dre_stripe_r16,exceptions,9
dre_stripe_r16,hold_slack_ns,0.096898
dre_stripe_r16,period_ns,6.734
dre_stripe_r16,power_mw,28.699
dre_stripe_r16,setup_slack_ns,0.750838
dre_stripe_r16,synth_cells,11203
dre_stripe_r16,timed_endpoints,45838
dre_stripe_r16,wire_length_um,1.20836e+06
dre_top,bench_latency_cycles,549
dre_top,bench_row_cycles,959
dre_top,cell_area_um2,280621
dre_top,core_area_um2,7.65994e+06
dre_top,die_area_um2,7.78064e+06
dre_top,excepted_endpoints,526
dre_top,exceptions,24
dre_top,hold_slack_ns,0.086329
dre_top,max_delays_ns,17
dre_top,period_ns,7.005
dre_top,power_mw,127.081
dre_top,setup_slack_ns,0.842362
dre_top,synth_cells,8534
dre_top,timed_endpoints,35152
dre_top,wire_length_um,1.5053e+06
dre_top_eco,bench_latency_cycles,549
dre_top_eco,bench_row_cycles,959
dre_top_eco,cell_area_um2,287708
dre_top_eco,core_area_um2,7.65994e+06
dre_top_eco,die_area_um2,7.78064e+06
dre_top_eco,excepted_endpoints,562
dre_top_eco,exceptions,24
dre_top_eco,hold_slack_ns,0.121915
dre_top_eco,max_delays_ns,17
dre_top_eco,period_ns,7.005
dre_top_eco,power_mw,127.141
dre_top_eco,setup_slack_ns,0.463125
dre_top_eco,synth_cells,8846
dre_top_eco,timed_endpoints,36022
dre_top_eco,wire_length_um,1.54773e+06
dre_top_r12,bench_latency_cycles,549
dre_top_r12,bench_row_cycles,959
dre_top_r12,cell_area_um2,292645
dre_top_r12,core_area_um2,7.65994e+06
dre_top_r12,die_area_um2,7.78064e+06
dre_top_r12,excepted_endpoints,562
dre_top_r12,exceptions,24
dre_top_r12,hold_slack_ns,0.122226
dre_top_r12,max_delays_ns,17
dre_top_r12,period_ns,7.005
dre_top_r12,power_mw,127.895
dre_top_r12,setup_slack_ns,0.386891
dre_top_r12,synth_cells,8823
dre_top_r12,timed_endpoints,36022
dre_top_r12,wire_length_um,1.52332e+06
dre_top_r13,bench_latency_cycles,549
dre_top_r13,bench_row_cycles,959
dre_top_r13,cell_area_um2,292645
dre_top_r13,core_area_um2,7.65994e+06
dre_top_r13,die_area_um2,7.78064e+06
dre_top_r13,excepted_endpoints,570
dre_top_r13,exceptions,24
dre_top_r13,hold_slack_ns,0.122226
dre_top_r13,max_delays_ns,17
dre_top_r13,period_ns,7.005
dre_top_r13,power_mw,127.907
dre_top_r13,setup_slack_ns,0.386503
dre_top_r13,synth_cells,8814
dre_top_r13,timed_endpoints,36048
dre_top_r13,wire_length_um,1.52649e+06
dre_top_r14,bench_latency_cycles,549
dre_top_r14,bench_row_cycles,959
dre_top_r14,cell_area_um2,292645
dre_top_r14,core_area_um2,7.65994e+06
dre_top_r14,die_area_um2,7.78064e+06
dre_top_r14,excepted_endpoints,570
dre_top_r14,exceptions,24
dre_top_r14,hold_slack_ns,0.109662
dre_top_r14,max_delays_ns,17
dre_top_r14,period_ns,7.005
dre_top_r14,power_mw,108.036
dre_top_r14,setup_slack_ns,0.015743
dre_top_r14,synth_cells,8814
dre_top_r14,timed_endpoints,36048
dre_top_r14,wire_length_um,1.52649e+06
dre_top_r15,bench_latency_cycles,549
dre_top_r15,bench_row_cycles,959
dre_top_r15,cell_area_um2,292645
dre_top_r15,core_area_um2,7.65994e+06
dre_top_r15,die_area_um2,7.78064e+06
dre_top_r15,excepted_endpoints,570
dre_top_r15,exceptions,24
dre_top_r15,hold_slack_ns,0.122226
dre_top_r15,max_delays_ns,16.734
dre_top_r15,period_ns,6.734
dre_top_r15,power_mw,133.041
dre_top_r15,setup_slack_ns,0.115503
dre_top_r15,synth_cells,8814
dre_top_r15,timed_endpoints,36048
dre_top_r15,wire_length_um,1.52649e+06
dre_top_r16,bench_latency_cycles,549
dre_top_r16,bench_row_cycles,959
dre_top_r16,cell_area_um2,295214
dre_top_r16,core_area_um2,7.65994e+06
dre_top_r16,die_area_um2,7.78064e+06
dre_top_r16,excepted_endpoints,562
dre_top_r16,exceptions,24
dre_top_r16,hold_slack_ns,0.118908
dre_top_r16,max_delays_ns,16.734
dre_top_r16,period_ns,6.734
dre_top_r16,power_mw,131.708
dre_top_r16,setup_slack_ns,0.364444
dre_top_r16,synth_cells,8940
dre_top_r16,timed_endpoints,36235
dre_top_r16,wire_length_um,1.53956e+06
