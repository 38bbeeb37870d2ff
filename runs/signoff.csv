name,figure,value
ats_lane,bench_bist_cycles,3549
ats_lane,bench_dep16_cycles,350
ats_lane,bench_dep8_cycles,140
ats_lane,cell_area_um2,9444.21
ats_lane,core_area_um2,15695.1
ats_lane,die_area_um2,16241
ats_lane,excepted_endpoints,816
ats_lane,exceptions,13
ats_lane,hold_slack_ns,0.010684
ats_lane,multicycles,19
ats_lane,period_ns,0.709
ats_lane,power_mw,58.0723
ats_lane,setup_slack_ns,0.004037
ats_lane,synth_cells,57083
ats_lane,timed_endpoints,75612
ats_lane,wire_length_um,317867
ats_template,bench_bist_cycles,3549
ats_template,bench_dep16_cycles,350
ats_template,bench_dep8_cycles,140
ats_template,cell_area_um2,17501.2
ats_template,core_area_um2,37370.8
ats_template,die_area_um2,38216.2
ats_template,excepted_endpoints,2056
ats_template,exceptions,13
ats_template,hold_slack_ns,0.001973
ats_template,multicycles,19
ats_template,period_ns,0.709
ats_template,power_mw,104.677
ats_template,setup_slack_ns,0.003528
ats_template,synth_cells,93178
ats_template,timed_endpoints,180996
ats_template,wire_length_um,879616
ats_top,bench_bist_cycles,3549
ats_top,bench_dep16_cycles,350
ats_top,bench_dep8_cycles,140
ats_top,cell_area_um2,3792.68
ats_top,core_area_um2,143201
ats_top,die_area_um2,144941
ats_top,excepted_endpoints,1916
ats_top,exceptions,25
ats_top,hold_slack_ns,0.009558
ats_top,max_delays_ns,5.709
ats_top,multicycles,19
ats_top,period_ns,0.709
ats_top,power_mw,424.605
ats_top,setup_slack_ns,0.009017
ats_top,synth_cells,16215
ats_top,timed_endpoints,45935
ats_top,wire_length_um,390757
