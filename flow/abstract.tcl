# VIEW CONSTRAINTS
# The views are timed without the input drivers of the constraints, which
# would count the driving cell into every arc of the view; the top gives
# its own drivers. A copy of the constraints without them is read instead.
set view_constraints $::env(BUILD_DIR)/view_constraints
file mkdir $view_constraints
foreach source [glob [file dirname $::env(SDC_FILE)]/*] {
  set input [open $source]
  set output [open $view_constraints/[file tail $source] w]
  foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
set ::env(SDC_FILE) $view_constraints/[file tail $::env(SDC_FILE)]
set ::env(MODES) func

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# VIEWS
# The view of each corner is written in a session of its own, with that
# corner alone loaded, from the routed design and its extracted wires.
set corner [lindex $corners 0]
read_spef $build_dir/final.spef
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# CORNER REPORT
# The clock's latency and slew with this corner alone; the slew limit is
# judged at TT. Slack is left out, since these constraints have no input
# drivers.
open_report $build_dir/final_$corner.rpt
put_clock_figures clk
put_clock_slew clk
close_report
