set level    $::env(LEVEL)
set mode     $::env(MODE)
set view_dir $::env(VIEW_DIR)

# CELLS
# The kit's cells and SRAMs of one corner, and the partitions' own views
# of that corner as the driver lists them.
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}

# DESIGN
read_verilog $view_dir/$level.v
if {![link_design $level]} {
  error "$level does not link from its view and the listed Liberty"
}
read_spef $view_dir/$level.spef
read_sdc $view_dir/$level.$mode.sdc

# FIGURES
# The timer gives slack in seconds, whatever the Liberty's unit.
puts "figure setup_slack_ps [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts "figure hold_slack_ps [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts "figure clocks [llength [all_clocks]]"
