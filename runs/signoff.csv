name,figure,value
pse,bench_superblock_cycles,342
pse,cell_area_um2,8132.23
pse,core_area_um2,25666.8
pse,die_area_um2,26366.6
pse,excepted_endpoints,184
pse,exceptions,10
pse,hold_slack_ns,0.006132
pse,max_delays_ns,10.941
pse,period_ns,0.941
pse,power_mw,101.69
pse,setup_slack_ns,0.031397
pse,synth_cells,44252
pse,timed_endpoints,37318
pse,wire_length_um,546750
pse-admit,bench_superblock_cycles,342
pse-admit,cell_area_um2,8388.44
pse-admit,core_area_um2,25666.8
pse-admit,die_area_um2,26366.6
pse-admit,excepted_endpoints,268
pse-admit,exceptions,10
pse-admit,hold_slack_ns,0.007991
pse-admit,max_delays_ns,10.941
pse-admit,period_ns,0.941
pse-admit,power_mw,57.1609
pse-admit,setup_slack_ns,0.037799
pse-admit,synth_cells,44081
pse-admit,timed_endpoints,37604
pse-admit,wire_length_um,537358
pse-fast,bench_superblock_cycles,342
pse-fast,cell_area_um2,8286.08
pse-fast,core_area_um2,25666.8
pse-fast,die_area_um2,26366.6
pse-fast,excepted_endpoints,248
pse-fast,exceptions,10
pse-fast,hold_slack_ns,0.004293
pse-fast,max_delays_ns,10.842
pse-fast,period_ns,0.842
pse-fast,power_mw,113.753
pse-fast,setup_slack_ns,0.028985
pse-fast,synth_cells,45237
pse-fast,timed_endpoints,37546
pse-fast,wire_length_um,526932
pse-fast-admit,bench_superblock_cycles,342
pse-fast-admit,cell_area_um2,8377.74
pse-fast-admit,core_area_um2,25666.8
pse-fast-admit,die_area_um2,26366.6
pse-fast-admit,excepted_endpoints,268
pse-fast-admit,exceptions,10
pse-fast-admit,hold_slack_ns,0.008003
pse-fast-admit,max_delays_ns,10.842
pse-fast-admit,period_ns,0.842
pse-fast-admit,power_mw,63.4741
pse-fast-admit,setup_slack_ns,0.021298
pse-fast-admit,synth_cells,44486
pse-fast-admit,timed_endpoints,37604
pse-fast-admit,wire_length_um,535521
pse-fast-power,bench_superblock_cycles,342
pse-fast-power,cell_area_um2,8322.86
pse-fast-power,core_area_um2,25666.8
pse-fast-power,die_area_um2,26366.6
pse-fast-power,excepted_endpoints,248
pse-fast-power,exceptions,10
pse-fast-power,hold_slack_ns,0.008454
pse-fast-power,max_delays_ns,10.842
pse-fast-power,period_ns,0.842
pse-fast-power,power_mw,62.7649
pse-fast-power,setup_slack_ns,0.024966
pse-fast-power,synth_cells,44994
pse-fast-power,timed_endpoints,37582
pse-fast-power,wire_length_um,523126
pse-fast-reg,bench_superblock_cycles,342
pse-fast-reg,cell_area_um2,8437.04
pse-fast-reg,core_area_um2,25666.8
pse-fast-reg,die_area_um2,26366.6
pse-fast-reg,excepted_endpoints,264
pse-fast-reg,exceptions,10
pse-fast-reg,hold_slack_ns,0.00794
pse-fast-reg,max_delays_ns,10.842
pse-fast-reg,period_ns,0.842
pse-fast-reg,power_mw,63.6279
pse-fast-reg,setup_slack_ns,0.040417
pse-fast-reg,synth_cells,44956
pse-fast-reg,timed_endpoints,37596
pse-fast-reg,wire_length_um,524950
pse-power,bench_superblock_cycles,342
pse-power,cell_area_um2,8235.78
pse-power,core_area_um2,25666.8
pse-power,die_area_um2,26366.6
pse-power,excepted_endpoints,248
pse-power,exceptions,10
pse-power,hold_slack_ns,0.007712
pse-power,max_delays_ns,10.941
pse-power,period_ns,0.941
pse-power,power_mw,56.5146
pse-power,setup_slack_ns,0.034771
pse-power,synth_cells,44330
pse-power,timed_endpoints,37582
pse-power,wire_length_um,527896
pse-reg,bench_superblock_cycles,342
pse-reg,cell_area_um2,8278.28
pse-reg,core_area_um2,25666.8
pse-reg,die_area_um2,26366.6
pse-reg,excepted_endpoints,264
pse-reg,exceptions,10
pse-reg,hold_slack_ns,0.006985
pse-reg,max_delays_ns,10.941
pse-reg,period_ns,0.941
pse-reg,power_mw,57.2143
pse-reg,setup_slack_ns,0.03489
pse-reg,synth_cells,43834
pse-reg,timed_endpoints,37596
pse-reg,wire_length_um,522906
pse-spares,bench_superblock_cycles,342
pse-spares,cell_area_um2,8258.02
pse-spares,core_area_um2,25666.8
pse-spares,die_area_um2,26366.6
pse-spares,excepted_endpoints,248
pse-spares,exceptions,10
pse-spares,hold_slack_ns,0.006152
pse-spares,max_delays_ns,10.941
pse-spares,period_ns,0.941
pse-spares,power_mw,101.737
pse-spares,setup_slack_ns,0.031113
pse-spares,synth_cells,44022
pse-spares,timed_endpoints,37546
pse-spares,wire_length_um,550689
pse-stall,bench_superblock_cycles,342
pse-stall,cell_area_um2,8258.02
pse-stall,core_area_um2,25666.8
pse-stall,die_area_um2,26366.6
pse-stall,excepted_endpoints,248
pse-stall,exceptions,10
pse-stall,hold_slack_ns,0.006152
pse-stall,max_delays_ns,10.941
pse-stall,period_ns,0.941
pse-stall,power_mw,101.74
pse-stall,setup_slack_ns,0.031103
pse-stall,synth_cells,44286
pse-stall,timed_endpoints,37550
pse-stall,wire_length_um,551251
pse-status,bench_superblock_cycles,342
pse-status,cell_area_um2,8161.91
pse-status,core_area_um2,25666.8
pse-status,die_area_um2,26366.6
pse-status,excepted_endpoints,248
pse-status,exceptions,10
pse-status,hold_slack_ns,0.006132
pse-status,max_delays_ns,10.941
pse-status,period_ns,0.941
pse-status,power_mw,101.72
pse-status,setup_slack_ns,0.031397
pse-status,synth_cells,44022
pse-status,timed_endpoints,37542
pse-status,wire_length_um,550135
