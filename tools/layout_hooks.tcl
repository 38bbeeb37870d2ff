# Options and steps of the layout tool that OpenROAD lacks. The stages call
# these through run_hook; without this file they run on OpenROAD's commands
# alone.

# CLOCK TREE
# The builder's own limits on slew at the clock pins and on skew, and a tree
# of buffers alone, so that any leaf can feed an SRAM clock pin.
proc hook_clock_tree_options {} {
  global clock_max_slew clock_max_skew
  return [list -max_slew $clock_max_slew -max_skew $clock_max_skew -no_inverters]
}

# ROUTED TIMING
# Timing is repaired on extracted wires once the design is routed: late
# long nets go again on faster layers, cells are sized and buffered, and
# the changed nets are routed again, in up to eight rounds. Every round's
# routing writes its violations to the stage's report.
proc hook_after_detail_route {} {
  global platform build_dir setup_margin hold_margin
  repair_routed_timing -all_gains -more_rounds -rounds 8 \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $build_dir/detail_route_drc.rpt]
}
