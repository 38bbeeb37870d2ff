source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# GLOBAL ROUTE
# The routing layers are the level's own. Routing stops with an error if
# any overflow is left, since detailed routing starts only from none.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt -verbose

# THRESHOLDS
# Unless the level allows them, repair behind the placement takes no SLVT
# cells. Left free in the lane, it swapped thousands of cells on paths that
# met, and the share reached the limit of 28% at global route.
if {!$repair_slvt} {
  set_dont_use {*_ASAP7_75t_SL}
}

# REPAIR ON ROUTED WIRES
# Setup and hold are repaired again on the wires of the routes, and the
# routes of the nets that the repair touched are made again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# THRESHOLD SHARE
# Where repair has taken SLVT past the level's share, the SLVT cells with
# the most setup slack go back to LVT, the most first, as long as their
# slack is over a margin; setup is then repaired again without SLVT. Both
# flavours share the footprint and pins, so the cells keep their places.
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set slvt [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]
set excess [expr {[llength $slvt] - int($slvt_cap / 100.0 * $cells)}]
if {$excess > 0} {
  set ranked {}
  foreach cell $slvt {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack > $slvt_swap_slack} {
      lappend ranked [list $slack $cell]
    }
  }
  set swapped 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [sta::sta_to_db_inst [lindex $entry 1]]
    set lvt [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$lvt ne "NULL"} {
      $inst swapMaster $lvt
      incr swapped
    }
  }
  puts "threshold share: $swapped of [llength $slvt] SLVT cells to LVT, $cells cells"
  set_dont_use {*_ASAP7_75t_SL}
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin
}

detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
run_hook after_global_route
check_placement -verbose

# REPORT
estimate_parasitics -global_routing
open_report $build_dir/global_route.rpt
put_slack_figures
put_clock_figures clk
put_cell_figures
close_report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db  $build_dir/global_route.odb
write_def $build_dir/global_route.def
write_guides $build_dir/global_route.guide
