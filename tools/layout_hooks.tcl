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
