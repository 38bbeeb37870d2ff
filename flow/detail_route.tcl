source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# DETAILED ROUTE
# The guides of the global route are in the database. Violations left at
# the end are written out; the stage fails on any.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/detail_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
run_hook after_detail_route

# FILLERS
# Every gap in the rows is filled, with plain fillers only: decap cells
# added after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# REPORT
# Slack is on extracted parasitics. The violations are those that the
# router left at its end.
set drc_report [open $build_dir/detail_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
open_report $build_dir/detail_route.rpt
put_figure router_violations $violations
put_slack_figures
put_clock_figures clk
put_cell_figures
close_report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db  $build_dir/route.odb
write_def $build_dir/route.def
if {$violations > 0} {
  error "$violations routing violations are left"
}
