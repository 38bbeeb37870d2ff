source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers that their read data reach. Their clock pins
# are taken off the clock before the tree is built and joined to the
# register tree after it.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(PARTITIONS)} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_pins $name/[[$iterm getMTerm] getName]]} {
      lappend sram_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins set aside"

# TREE
# RVT buffers only, so that polarity holds on every branch and an SRAM pin
# can join any leaf. The skew limit keeps the port registers near the mean
# arrival, which the port budgets count from.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr root_only \
  {*}[run_hook clock_tree_options]

# A leaf is a net of the tree that drives register clock pins. Each SRAM
# clock pin gets a buffer of its own beside the driver of the nearest leaf
# of its former net, fed from the same parent, so that it is clocked with
# the registers at its pins. A fakeram clock pin loads as much as some 50
# flops, which would slow a shared leaf. No leaf behind a clock gate is
# taken, and a net that drives clock gates is no leaf: its buffers stand
# near the root, and an SRAM hung there was clocked 260 ps early.
proc tree_leaves {net} {
  set leaves {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } else {
      set direct 1
    }
  }
  if {$direct} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set count 0
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 1e30
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  # The new buffer stands just outside the pin edge, on the side of the
  # logic; detailed placement makes it legal.
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$count"]
  set leaf [odb::dbNet_create $block "clknet_sram_$count"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {round(2.0 * $dbu)}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$sram_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on %s beside %s" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$leaf getName] [$best getName]]
  incr count
}

# BUFFERS BESIDE MACROS
# A row that ends at a macro's edge is fed by the M5 straps on one side
# only, and a BUFx24 of the tree at such an end dropped 1.01% of VDD in
# the template partition. Tree buffers that stand within the clearance of a
# macro take the next smaller size.
if {[info exists clock_macro_clearance] && $clock_macro_clearance > 0} {
  set clearance [expr {round($clock_macro_clearance * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set resized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_R" || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $boxes {
      if {[$box xMax] > [$macro xMin] - $clearance && [$box xMin] < [$macro xMax] + $clearance &&
          [$box yMax] > [$macro yMin] - $clearance && [$box yMin] < [$macro yMax] + $clearance} {
        replace_cell [get_cells [$inst getName]] BUFx16f_ASAP7_75t_R
        incr resized
        break
      }
    }
  }
  puts "clock tree: $resized buffers beside macros made BUFx16f"
}

global_connect
detailed_placement

# TIMING WITH THE TREE
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean arrival, and the clocks propagate.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ROOT DELAY
# The template's tree is the deeper one, and the lane's registers must see
# the clock within 20 ps of the template's for the paths across the top.
# The lane therefore takes the template's mean latency at SS from its
# clock tree report, and buffers go between its clock port and the root,
# one at a time, until its own mean latency is within half a buffer of it.
# They stand at the port.
set clock_port_net [get_full_name [get_nets -of_objects [get_ports clk]]]
set port_box [[$block findBTerm clk] getBBox]
set port_location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu)}]]
set latency [mean_clock_arrival clk slow]
set stages 0
if {$clock_latency_of ne ""} {
  set source [open $build_dir/../$clock_latency_of/clock_tree.rpt]
  regexp -line {^clk_latency_slow_ps (\S+)} [read $source] -> target
  close $source
  set step 0.0
  while {$target - $latency > $step / 2 && $stages < 12} {
    insert_buffer -net $clock_port_net -buffer_cell $clock_delay_buffer -location $port_location \
      -buffer_name clock_delay_$stages -net_name clock_delay_$stages
    incr stages
    estimate_parasitics -placement
    set previous $latency
    set latency [mean_clock_arrival clk slow]
    set step [expr {$latency - $previous}]
  }
  detailed_placement
  puts [format "clock tree: %d buffers at the root, mean latency %.1f ps against %.1f ps of %s" \
          $stages $latency $target $clock_latency_of]
}

# THRESHOLDS
# Unless the level allows them, repair behind the placement takes no SLVT
# cells. Left free in the lane, it swapped thousands of cells on paths that
# met, and the share reached the limit of 28% at global route.
if {!$repair_slvt} {
  set_dont_use {*_ASAP7_75t_SL}
}

# SETUP, THEN HOLD
# Hold is repaired at both corners with a margin for the flat timing of the
# whole design, which reads a few ps worse inside a partition than its own
# run. The delay cells are freed for hold alone.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
run_hook after_clock_tree

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
open_report $build_dir/clock_tree.rpt
put_slack_figures
put_clock_figures clk
put_clock_slew clk
put_cell_figures
close_report
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db  $build_dir/clock_tree.odb
write_def $build_dir/clock_tree.def
