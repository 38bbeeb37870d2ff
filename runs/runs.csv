run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth_1,ats_lane,synth,4,,,,,9809,62775,first_synthesis.rst
synth_2,ats_lane,synth,9,,,,,9925,63612,first_synthesis.rst
synth_2,ats_template,synth,13,,,,,25971,138368,first_synthesis.rst
synth_2,ats_template_cost,synth,8,,,,,5737,41658,first_synthesis.rst
synth_2,ats_top,synth,-40,,,,,2853,14180,first_synthesis.rst
synth_3,ats_lane,synth,-46,,,,,9015,58439,first_synthesis.rst
synth_3,ats_template,synth,-58,,,,,19225,85305,first_synthesis.rst
synth_3,ats_template_cost,synth,,,,,,1511,9933,first_synthesis.rst
synth_3,ats_template_products,synth,,,,,,4028,30665,first_synthesis.rst
synth_3,ats_top,synth,1,,,,,2882,14834,first_synthesis.rst
place_1,ats_lane,place,13.5,0,-5.1,,,9962,61494,first_placement.rst
place_1,ats_template,place,21.1,0,3.2,,,21772,97731,first_placement.rst
place_1,ats_top,place,-69.6,-745.0,-6.3,,,,18865,first_placement.rst
place_2,ats_lane,place,13.7,0,-4.6,,,9937,61369,first_placement.rst
place_2,ats_template,place,-4.0,-8.5,-2.5,,,21766,98087,first_placement.rst
place_2,ats_top,place,-2.4,-4.2,-5.8,,,,18922,first_placement.rst
place_3,ats_lane,place,14.1,0,-4.4,,,9936,61263,first_placement.rst
place_3,ats_template,place,5.0,0,-1.2,,,21991,99927,first_placement.rst
place_3,ats_top,place,-90.6,-4317.7,-4.7,,,,18599,first_placement.rst
place_4,ats_top,place,-159.0,-5364.8,-5.0,,,,18779,first_placement.rst
place_5,ats_lane,place,14.4,0,-5.0,,,9936,61263,first_placement.rst
place_5,ats_template,place,3.8,0,-2.2,,,21991,99927,first_placement.rst
place_5,ats_top,place,-52.9,-2051.0,-5.8,,,3937,18774,first_placement.rst
place_6,ats_top,place,-131.5,-6554.7,-3.8,,,,18847,first_placement.rst
place_7,ats_top,place,-730.0,-70994.2,,,,,,first_placement.rst
place_8,ats_top,place,-420.9,-30365.4,,,,,,first_placement.rst
place_9,ats_top,place,-62.3,-3183.1,-4.5,,,4051,18545,first_placement.rst
place_10,ats_top,place,-125.6,-4462.7,-4.7,,,4127,18855,first_placement.rst
place_11,ats_top,place,-40.5,-343.7,-4.6,,,4164,19259,first_placement.rst
route_1,ats_lane,global_route,6.7,0,11.1,3,,10223,64365,first_route.rst
route_2,ats_lane,detail_route,1.4,0,5.7,,1,10241,64688,first_route.rst
route_3,ats_lane,final,7.6,0,10.3,,0,10264,64819,first_route.rst
route_4,ats_lane,final,1.2,0,7.5,,0,10541,67096,first_route.rst
route_1,ats_template,global_route,-145.2,-18902.0,0.8,779,,22871,109688,first_route.rst
route_2,ats_template,detail_route,-151.6,-165646.5,0.9,331,8,22667,109046,first_route.rst
route_3,ats_template,final,-52.2,-28819.8,-4.2,84,0,22702,107937,first_route.rst
route_5,ats_lane,final,3.8,0,6.9,,0,10480,65808,first_route.rst
route_6,ats_lane,final,2.3,0,2.1,2,0,10345,64968,first_route.rst
route_1,ats_top,detail_route,-87.6,-5337.8,8.6,3,2,105296,24759,first_route.rst
route_7,ats_lane,final,3.9,0,4.7,2,0,10400,64995,first_route.rst
route_5,ats_template,final,-19.3,-700.7,-0.9,136,0,22839,107638,first_route.rst
route_2,ats_top,final,-78.3,-5170.8,4.6,4,0,105300,25102,first_route.rst
route_8,ats_lane,final,1.3,0,7.3,1,0,10465,65901,first_signoff.rst
route_6,ats_template,final,-18.9,-3212.7,6.8,137,0,22915,109115,first_signoff.rst
route_3,ats_top,final,-204.2,-26617.3,11.5,22,0,105228,25448,first_signoff.rst
route_4,ats_top,final,-77.2,-1024.9,11.5,1,0,,25333,first_signoff.rst
route_5,ats_top,final,1.5,0,7.3,2,0,105238,24979,first_signoff.rst
route_9,ats_lane,final,0.8,0,6.8,1,0,10514,66067,second_signoff.rst
route_7,ats_template,final,-11.7,-308.7,8.4,24,0,24590,117926,second_signoff.rst
route_6,ats_top,final,8.5,0,12.6,3,0,,26506,second_signoff.rst
route_7,ats_top,final,8.9,0,9.4,41,0,107963,25240,second_signoff.rst
route_10,ats_lane,final,2.0,0,12.8,2,0,10425,65505,closing_signoff.rst
route_8,ats_template,final,9.0,0,7.3,28,0,24908,121666,closing_signoff.rst
route_8,ats_top,final,7.1,0,-24.0,46,0,107997,26261,closing_signoff.rst
route_8_t1,ats_top,eco,-16.2,-170.5,0.8,,0,,,closing_signoff.rst
route_8_t2,ats_top,eco,1.1,0,-13.9,,0,,,closing_signoff.rst
route_8_t3,ats_top,eco,-25.4,-692.5,0.9,,0,,,closing_signoff.rst
route_9,ats_top,hold,0.6,0,-2.1,46,0,108012,26452,closing_signoff.rst
route_10,ats_top,hold,-5.1,-122.6,2.1,46,0,108015.8,26510,closing_signoff.rst
route_11_t1,ats_lane,global_route,-4.4,-17.4,9,2,,10387.8,65003,routing_and_extraction.rst
route_11_t1,ats_template,global_route,-8.2,-31.7,8.6,28,,24594.6,117614,routing_and_extraction.rst
route_11_t1,ats_top,global_route,-7.6,-7.6,-70.9,46,,107980,26057,routing_and_extraction.rst
route_11_t2,ats_lane,global_route,1.2,0,8.3,1,,10333.7,64395,routing_and_extraction.rst
route_11_t2,ats_template,global_route,-17.8,-457.5,2.6,33,,24475.4,116505,routing_and_extraction.rst
route_11_t3,ats_top,global_route,0.1,0,6.9,12,,108099,26322,routing_and_extraction.rst
route_11_t4,ats_top,global_route,-54.8,-3033.2,7.9,9,,108061,26808,routing_and_extraction.rst
route_11_t5,ats_top,global_route,-13.3,-378.2,2.9,5,,108136,26731,routing_and_extraction.rst
route_11_t6,ats_top,global_route,1.5,0,-50.4,78,,108058,26944,routing_and_extraction.rst
route_11,ats_top,global_route,-33.3,-1538.7,1.3,9,,108038,26605,routing_and_extraction.rst
route_11,ats_top,route,1.8,0,8.5,,0,108050,26768,routing_and_extraction.rst
route_11,ats_top,eco,1.9,0,6.2,,0,108053,26790,routing_and_extraction.rst
route_11,ats_top,hold,-1.1,-1.1,12,,0,108053,26795,routing_and_extraction.rst
route_11,ats_top,final,3.6,0,7.2,9,0,108053,26795,routing_and_extraction.rst
route_12,ats_top,vt,6.3,0,7.2,,,108053,26795,routing_and_extraction.rst
route_12,ats_top,final,6.3,0,7.2,9,0,108053,26795,routing_and_extraction.rst
route_13_t1,ats_template,global_route,-9.0,-50.7,3.1,23,,24473.6,116513,overflow_trials.rst
route_13_t2,ats_template,global_route,-44.7,-2047.9,1.0,47,,24545.9,116890,overflow_trials.rst
route_13_t3,ats_lane,global_route,0.2,0,8.1,4,,10394.7,65195,overflow_trials.rst
route_13_t4,ats_lane,global_route,1.8,0,9.1,1,,10415.3,65360,overflow_trials.rst
route_13_t5,ats_lane,global_route,-2.3,-6.2,9.4,2,,10424.8,64994,overflow_trials.rst
route_14,ats_template,clock_tree,-36.4,-10394.3,8.0,,,23190.0,112507,dst7_layout.rst
route_14,ats_template,final,-13.5,-117.2,0.3,96,0,24612.2,118843,dst7_layout.rst
route_14,ats_lane,final,4.6,0,11.8,2,0,10332.3,64121,dst7_layout.rst
route_14_t1,ats_template,clock_tree,-33.7,-4306.0,5.7,,,,115062,dst7_layout.rst
route_15,ats_template,global_route,0.3,0,4.2,28,,24657.4,115827,dst7_layout.rst
route_15,ats_template,final,7.9,0,9.4,28,0,24802.0,117845,dst7_layout.rst
route_16,ats_lane,global_route,-6.2,-22.5,8.9,1,,10373.4,64382,dst7_layout.rst
route_16,ats_lane,final,4.0,0,10.7,1,0,10435.6,65234,dst7_layout.rst
route_16,ats_template,global_route,1.0,0,-1.8,52,,24674.5,116896,dst7_layout.rst
route_16,ats_template,final,1.8,0,4.4,52,0,24972.7,120931,dst7_layout.rst
route_16,ats_top,global_route,-44.4,-767.9,7.3,7,,107974.9,25855,dst7_layout.rst
route_16,ats_top,final,-7.0,-22.7,13.1,7,0,108003.3,26227,dst7_layout.rst
route_17,ats_template,final,1.0,0,6.2,52,0,24973.2,120939,dst7_layout.rst
route_17,ats_top,global_route,-32.8,-513.6,5.2,12,,108057.1,26657,dst7_layout.rst
route_17,ats_top,final,-0.7,-1.7,12.7,12,0,108080.9,27009,dst7_layout.rst
