source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# PARASITICS
# One set of extraction rules serves every corner. The wires are extracted
# with the kit's via resistances (flow/extract.tcl), as sign-off extracts
# them, and this SPEF is the one that the level's timing views, the
# hand-off and flat timing read. On the release 1.0 layouts the layout
# tool's own extraction, without via resistance, read the top's worst
# setup 7 ps below sign-off's in this report and 9 ps below in flat timing,
# and the hand-off's shift paths at the top 31 ps slower; with this one the
# lane and the template partition read sign-off's slack in flat timing
# within 0.1 ps. The constraints stay as read before the wires: read again
# here, the layout tool counted the template's output budgets from the
# register nearest the FF mean at SS too (12 ps short).
# The port paths are also counted from the registers that sign-off takes
# on these wires (flow/port_reference.tcl), as the figures
# signoff_ref_setup_wns_ps and signoff_ref_hold_wns_ps.
source $flow_dir/port_reference.tcl
port_reference_read
source $flow_dir/extract.tcl
extract_with_vias final_extract $build_dir/final.spef
port_reference_wired

# REPORT
open_report $build_dir/final.rpt
put_slack_figures
put_figure signoff_ref_setup_wns_ps [format %.1f [port_reference_worst max]]
put_figure signoff_ref_hold_wns_ps [format %.1f [port_reference_worst min]]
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
