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
