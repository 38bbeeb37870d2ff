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

source $::env(FLOW_DIR)/setup.tcl

# VIEWS
# The view of each corner is written in a session of its own, with that
# corner alone loaded.
set corner [lindex $corners 0]
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
