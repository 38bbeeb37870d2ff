source $::env(FLOW_DIR)/setup.tcl

# GLOBAL PLACEMENT
# Timing-driven at SS with the routes in view. The padding keeps room for
# the buffers and resizes of repair beside every cell.
global_placement -timing_driven -routability_driven \
  -density $place_density -pad_left $place_padding -pad_right $place_padding

# The partial blockages that keep room at the macro pins have done their
# work. They go, since legalization takes the taps and end caps in them for
# misplaced; the keep-out's full blockage stays.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db  $build_dir/global_place.odb
write_def $build_dir/global_place.def
