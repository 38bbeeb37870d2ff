source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# THRESHOLD ECO
# The last repair of the routed top, after the hold ECO. The top's
# ec_ready paths into the packer have little setup at SS and some hold at
# FF, and sign-off read one of them 0.55 ps short where this flow's final
# report read +3.6 ps (route_11). Here the wires are extracted as sign-off
# extracts them, and on every path into a register or port whose setup at
# SS is under the margin, RVT cells are swapped for their LVT twins, which
# have the same layout but for the threshold implant, so that no wire
# moves. A cell is swapped only where the hold slack through it stays over
# a floor at every corner, and the swaps go on, worst endpoint first,
# until every endpoint has the margin or no cell is left to swap. SLVT is
# not taken, so the share of SLVT cells stays as it is.
set vt_setup_margin 6.0   ;# ps of setup at SS to reach on every endpoint
set vt_hold_floor   8.0   ;# ps of hold that a swapped cell's paths keep
set vt_most_swaps   200   ;# cells, in all

# PORT REFERENCE
# Input and output paths are counted from the register that sign-off
# takes on the extracted wires (flow/port_reference.tcl).
source $flow_dir/port_reference.tcl
port_reference_read

source $flow_dir/extract.tcl
extract_with_vias vt_extract $build_dir/vt_start.spef
port_reference_wired
set vt_hold_floor [expr {$vt_hold_floor + max(0.0, -$::port_reference::delta_min)}]
puts [format "threshold eco: hold floor %.1f ps" $vt_hold_floor]

set block [ord::get_db_block]
proc worst_setup {} {
  return [port_reference_worst max]
}
proc worst_hold {} {
  return [port_reference_worst min]
}
puts [format "threshold eco: start setup %.1f ps at SS, hold %.1f ps, as sign-off counts the ports" \
        [worst_setup] [worst_hold]]

# The LVT twin of an RVT cell, or "" where there is none of the same size.
proc lvt_twin {cell} {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_R $name] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER)} $name]} {
    return ""
  }
  set twin [regsub {_R$} $name _L]
  set db [ord::get_db]
  set a [$db findMaster $name]
  set b [$db findMaster $twin]
  if {$b eq "NULL" || [$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return ""
  }
  return $twin
}

proc hold_through {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped {}
set tried {}
while {[llength $swapped] < $vt_most_swaps} {
  set reach [expr {abs($::port_reference::delta_max)}]
  set ends [find_timing_paths -path_delay max -slack_max [expr {$vt_setup_margin + $reach}] \
              -group_path_count 1000 -sort_by_slack]
  set done 0
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $tried $endpoint]} {
      continue
    }
    dict set tried $endpoint 1
    if {[port_reference_slack $end max] >= $vt_setup_margin} {
      continue
    }
    set path_swaps 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set twin [lvt_twin $cell]
      if {$twin eq "" || [hold_through $cell] < $vt_hold_floor} {
        continue
      }
      set from [get_property $cell ref_name]
      replace_cell $cell $twin
      if {[hold_through $cell] < $vt_hold_floor} {
        replace_cell $cell $from
        continue
      }
      lappend swapped [list [get_full_name $cell] $from $twin]
      incr path_swaps
    }
    if {$path_swaps > 0} {
      puts [format "threshold eco: %d cells on the path to %s" $path_swaps $endpoint]
      set done 1
      break
    }
  }
  if {!$done} {
    break
  }
}

# INPUT HOLD AT THE CLOCK LEAF
# An input path that sign-off counts under vt_input_hold at FF is mended
# at its register's clock: the buffer that drives the register's leaf
# takes the next faster threshold voltage of its own cell (RVT to LVT,
# LVT to SLVT), which has the same layout, so the leaf's registers take
# the clock a few ps earlier and no wire moves. On the template
# partition's route_16 sign-off read lvl_data[40] -0.4 ps where the flow
# read +4.4 ps, and no cell of that path had a slower twin of its own
# footprint. A swap is kept where the input's hold improves, the paths
# into the leaf's registers keep vt_leaf_setup (or their setup before,
# where that was less), won back where needed on their own gates, and the
# paths out of them keep vt_leaf_hold (or their hold before), all as
# sign-off counts the ports.
set vt_input_hold  2.0   ;# ps of hold at FF that an input path reaches
set vt_leaf_setup  3.0   ;# ps of setup at SS that paths into a leaf's registers keep
set vt_leaf_hold   4.0   ;# ps of hold that paths out of a leaf's registers keep
set vt_most_leaves 20    ;# leaf buffers, in all
proc worst_of {side args} {
  set worst 1e30
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 5000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [port_reference_slack $end $side])}]
  }
  return $worst
}
proc faster_twin {cell} {
  set name [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER)} $name]} {
    return ""
  }
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $name]} {
      set twin [string range $name 0 end-[string length $from]]$to
      set a [[ord::get_db] findMaster $name]
      set b [[ord::get_db] findMaster $twin]
      if {$b ne "NULL" && [$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]} {
        return $twin
      }
      return ""
    }
  }
  return ""
}
# The setup that a leaf's swap takes from the paths into its registers is
# won back on those paths, worst first, by the next faster threshold
# voltage of their gates (SLVT too), where hold through a gate keeps the
# floor. Returns the swaps, or "" where the paths stay short; the caller
# then undoes them.
proc recover_setup {sinks target} {
  global vt_hold_floor
  set made {}
  for {set round 0} {$round < 40} {incr round} {
    set worst 1e30
    set short_end ""
    foreach end [find_timing_paths -to $sinks -path_delay max -group_path_count 200 \
                   -endpoint_path_count 1 -sort_by_slack] {
      set slack [port_reference_slack $end max]
      if {$slack < $worst} {
        set worst $slack
        set short_end $end
      }
    }
    if {$worst >= $target} {
      return [list 1 $made]
    }
    set changed 0
    foreach point [get_property $short_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [lindex [get_cells -of_objects $pin] 0]
      set twin [faster_twin $cell]
      if {$twin eq "" || [hold_through $cell] < $vt_hold_floor} {
        continue
      }
      set from [get_property $cell ref_name]
      replace_cell $cell $twin
      if {[hold_through $cell] < $vt_hold_floor} {
        replace_cell $cell $from
        continue
      }
      lappend made [list [get_full_name $cell] $from $twin]
      set changed 1
      break
    }
    if {!$changed} {
      return [list 0 $made]
    }
  }
  return [list 0 $made]
}
proc undo {swaps} {
  foreach entry [lreverse $swaps] {
    lassign $entry name from twin
    replace_cell [get_cells $name] $from
  }
}

set leaves {}
set short_names {}
foreach end [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
               -slack_max [expr {$vt_input_hold + abs($::port_reference::delta_min)}] \
               -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [get_property $end endpoint]]
  if {$name ni $short_names} {
    lappend short_names $name
  }
}
foreach name $short_names {
  while {[llength $leaves] < $vt_most_leaves} {
    set endpoint [lindex [get_pins $name] 0]
    set hold [worst_of min -to $endpoint]
    if {$hold >= $vt_input_hold} {
      break
    }
    set register [lindex [get_cells -of_objects $endpoint] 0]
    set clock_pin [lindex [get_pins [get_full_name $register]/CLK] 0]
    set leaf_net [lindex [get_nets -of_objects $clock_pin] 0]
    set leaf [lindex [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]] 0]
    set leaf_name [get_full_name $leaf]
    set twin [faster_twin $leaf]
    if {$twin eq ""} {
      puts [format "threshold eco: %s hold %.1f ps, its leaf %s has no faster twin" $name $hold $leaf_name]
      break
    }
    set sinks [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == input"]]
    set setup_in  [worst_of max -to $sinks]
    set hold_out  [worst_of min -from $sinks]
    set from [get_property $leaf ref_name]
    replace_cell $leaf $twin
    set target [expr {min($vt_leaf_setup, $setup_in)}]
    lassign [recover_setup $sinks $target] recovered made
    set endpoint [lindex [get_pins $name] 0]
    set hold_after [worst_of min -to $endpoint]
    set setup_in_after [worst_of max -to $sinks]
    set hold_out_after [worst_of min -from $sinks]
    if {!$recovered || $hold_after < $hold + 0.3 || $setup_in_after < $target
        || $hold_out_after < min($vt_leaf_hold, $hold_out)} {
      undo $made
      replace_cell [get_cells $leaf_name] $from
      puts [format "threshold eco: %s hold %.1f ps, leaf %s to %s not kept (hold %.1f, setup in %.1f for %.1f, hold out %.1f, %d path swaps)" \
              $name $hold $leaf_name $twin $hold_after $setup_in_after $target $hold_out_after [llength $made]]
      break
    }
    lappend leaves [list $leaf_name $from $twin]
    lappend swapped [list $leaf_name $from $twin] {*}$made
    puts [format "threshold eco: %s hold %.1f to %.1f ps by leaf %s %s to %s (setup in %.1f, hold out %.1f, %d path swaps)" \
            $name $hold $hold_after $leaf_name $from $twin $setup_in_after $hold_out_after [llength $made]]
  }
}

foreach entry $swapped {
  puts "threshold eco: [lindex $entry 0] [lindex $entry 1] to [lindex $entry 2]"
}
puts [format "threshold eco: %d cells swapped (%d clock leaves), end setup %.1f ps at SS, hold %.1f ps, as sign-off counts the ports" \
        [llength $swapped] [llength $leaves] [worst_setup] [worst_hold]]

open_report $build_dir/vt.rpt
put_figure cells_swapped [llength $swapped]
put_figure clock_leaves_swapped [llength $leaves]
put_slack_figures
put_figure signoff_ref_setup_wns_ps [format %.1f [worst_setup]]
put_figure signoff_ref_hold_wns_ps [format %.1f [worst_hold]]
close_report

write_db  $build_dir/vt.odb
write_def $build_dir/vt.def
