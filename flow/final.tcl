source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# PARASITICS
# One set of extraction rules serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# REPORT
open_report $build_dir/final.rpt
put_slack_figures
put_clock_figures clk
put_cell_figures
put_integrity_figures
close_report
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# HAND-OFF
# The netlist leaves out the cells that have no logic.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v
write_sdc     $build_dir/final.sdc
