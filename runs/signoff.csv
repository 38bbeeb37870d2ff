name,figure,value
ats_lane,bench_bist_cycles,3549
ats_lane,bench_dep16_cycles,318
ats_lane,bench_dep8_cycles,140
ats_lane,cell_area_um2,9433.04
ats_lane,core_area_um2,15695.1
ats_lane,die_area_um2,16241
ats_lane,excepted_endpoints,816
ats_lane,exceptions,13
ats_lane,hold_slack_ns,0.010503
ats_lane,multicycles,19
ats_lane,period_ns,0.709
ats_lane,power_mw,58.3765
ats_lane,setup_slack_ns,0.005189
ats_lane,synth_cells,58439
ats_lane,timed_endpoints,75612
ats_lane,wire_length_um,318602
ats_template,bench_bist_cycles,3549
ats_template,bench_dep16_cycles,318
ats_template,bench_dep8_cycles,140
ats_template,cell_area_um2,17436.2
ats_template,core_area_um2,37370.8
ats_template,die_area_um2,38216.2
ats_template,excepted_endpoints,2056
ats_template,exceptions,13
ats_template,hold_slack_ns,0.006351
ats_template,multicycles,19
ats_template,period_ns,0.709
ats_template,power_mw,100.319
ats_template,setup_slack_ns,0.013591
ats_template,synth_cells,92712
ats_template,timed_endpoints,180951
ats_template,wire_length_um,910625
ats_top,bench_bist_cycles,3549
ats_top,bench_dep16_cycles,318
ats_top,bench_dep8_cycles,140
ats_top,cell_area_um2,3764.75
ats_top,core_area_um2,143201
ats_top,die_area_um2,144941
ats_top,excepted_endpoints,1820
ats_top,exceptions,25
ats_top,hold_slack_ns,0.012385
ats_top,max_delays_ns,5.709
ats_top,multicycles,19
ats_top,period_ns,0.709
ats_top,power_mw,421.395
ats_top,setup_slack_ns,0.001976
ats_top,synth_cells,16220
ats_top,timed_endpoints,45926
ats_top,wire_length_um,387875
