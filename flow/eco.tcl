source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# TIMING ECO
# Sign-off read the routed top 6.8 ps slower than the layout did on lane
# 2's level outputs into the level mux (-6.2 ps against +0.6 ps), from the
# lane's timing view and its own extraction. The routed top is therefore
# repaired once more against a setup margin, with the fillers taken out
# so that new and larger cells find room, and the changed nets routed
# again. Hold keeps the margin of the earlier stages.
set eco_setup_margin 10
source [file join [file dirname $::env(LAYOUT_HOOKS)] eco_hooks.tcl]
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers

# A level that frees its hold cells here lets the repair size the delay
# cells that earlier stages put on a path, both ways.
if {[info exists eco_free_hold_cells] && $eco_free_hold_cells} {
  unset_dont_use $hold_cells
}
run_hook eco $eco_setup_margin $hold_margin
filler_placement $filler_cells
global_connect
check_placement -verbose

# REPORT
set drc_report [open $build_dir/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
open_report $build_dir/eco.rpt
put_figure router_violations $violations
put_slack_figures
put_clock_figures clk
put_cell_figures
close_report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db  $build_dir/eco.odb
write_def $build_dir/eco.def
if {$violations > 0} {
  error "$violations routing violations are left"
}
