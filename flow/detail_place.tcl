source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# PORT BUFFERS AND DESIGN RULES
# Every switching port gets a buffer of its own. The functional constraints
# hold scan_en (and test_mode at the top) by case analysis, which keeps them
# out of port buffering, so repair builds their trees.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# The ports held by case analysis in the functional mode get no buffer from
# buffer_ports, so each gets one at its pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name $case_ports {
  set box [[$block findBTerm $name] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $name]]] -buffer_cell BUFx4_ASAP7_75t_R \
    -location $location -buffer_name port_buffer_$name -net_name ${name}_port
}
repair_design -slew_margin 10 -cap_margin 10 -case_ports

# SETUP
# Clocks are still ideal here, so hold waits for the clock tree.
repair_timing -setup -setup_margin 0

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# REPORT
# Slack is at SS with ideal clocks. Utilization counts cells, taps and
# macros over the core, and at the top also over the core that the
# partitions leave.
estimate_parasitics -placement
set report [open $build_dir/place.rpt w]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
set partition_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $inst_area}]
  if {[$master getName] in $::env(PARTITIONS)} {
    set partition_area [expr {$partition_area + $inst_area}]
  }
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d" $cells]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "area_um2 %.1f" $area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $area / $core_area}]]
if {$partition_area > 0} {
  puts $report [format "outside_partitions_pct %.2f" \
                  [expr {100.0 * ($area - $partition_area) / ($core_area - $partition_area)}]]
}
close $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end

write_db  $build_dir/place.odb
write_def $build_dir/place.def
