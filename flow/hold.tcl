source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# HOLD ECO
# The top's input ports from the entropy coder reach the packer's registers
# through two or three gates, and the packer's leaves take the clock up to
# 60 ps after the reference register of the port budgets at FF, derates
# counted. The repair of the earlier stages buffers at the drivers, whose
# other loads start the long paths of the same registers, and gives up.
# Each hold path here is mended instead at the input pin on it that has
# the most setup slack (a side input of the last gate, as a rule), with
# delay cells that drive that pin alone. An SLVT delay cell costs about
# 1.9 ps of setup at SS for every ps of hold at FF, derates counted (an
# RVT one 2.4 ps), so a pin needs that much setup slack and more to take
# one.
# Each round: ps of hold slack to reach at every corner, and ps of setup
# slack that a mended pin keeps. Without via resistance in the wires this
# stage read these paths' hold 4 ps better than sign-off (+1.9 against
# -2.1 ps on the worst), from the clock's insertion and the choice of the
# registers that the port budgets count from; with it, the stage's start
# reads as sign-off's extraction does. The second round aims past the
# first, with no setup in hand; the third mends what the second round's
# wires left short with the finer steps of the ladder and, where the data
# side has no room, on the clock side (below); the fourth mends what the
# third's wires left, on the data side.
#
# The template partition takes the stage for its data inputs from the
# lanes. Its hold repair before routing counted them from the register
# chosen on unloaded clock wires; sign-off's register comes later at FF,
# and on route_16 sign-off read lvl_data[30] at +0.1 ps and the route
# check at -0.4 ps, with the path's delay cells already at RVT. Its inside
# paths hold over 4 ps, so the aims below reach only the inputs: the first
# round aims at 4 ps and keeps 6 ps of setup for the new wires, the second
# aims at 3 ps with 4 ps kept. An input whose setup can't pay for the
# smallest delay cell is left as it is.
set rounds_of {
  ats_top      {10.0 10.0  12.0 0.0  3.0 1.0  3.0 1.0}
  ats_template {4.0 6.0  3.0 4.0}
}
set rounds [dict get $rounds_of $level]
set added          {}
set least_gain     10.5   ;# ps of hold at FF that the smallest delay cell gives
set setup_per_hold 2.0    ;# ps of setup at SS that a delay cell costs for each ps of hold at FF
set most_cells     10     ;# delay cells, or steps of one, for one register input
# The delay cells in the order of their delay at FF (0.7 fF, 10 ps slew):
# each step of the ladder adds 1.5 to 4 ps, where the four sizes of one
# threshold voltage alone step by about 5 to 7 ps and left inputs a few ps
# short whose pins had the setup for a finer step. The slower threshold
# voltages cost more setup for each ps of hold; a step is kept only where
# the pin keeps its setup slack.
set delay_cells    {HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
                    HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
                    HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL
                    HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}

# EXTRACTION WITH VIA RESISTANCE
# Every extraction of this stage is made with the kit's via resistances
# (flow/extract.tcl): without them the wires of the earlier stages read the
# hold of these paths about 4 ps better than sign-off does.
source $flow_dir/extract.tcl

# PORT BUDGETS ON EXTRACTED WIRES
# The constraints were read before any parasitics, so their reference
# registers were chosen on unloaded clock wires. They are read again with
# the routed wires in place, vias included, as sign-off chooses them.
extract_with_vias hold_extract $build_dir/hold_start.spef
read_constraints
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts [format "hold eco: start %s setup %.1f hold %.1f" $scene \
          [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use $delay_cells

proc hold_of {pin}  { get_property [lindex $pin 0] slack_min }
proc setup_of {pin} { get_property [lindex $pin 0] slack_max }

# The input pins of a hold path, as candidates for a delay cell.
# The clock pins of the registers are never candidates.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
proc path_inputs {endpoint} {
  global clock_pins
  set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"
        || [dict exists $clock_pins [get_full_name $pin]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# The candidate that can take the most hold, up to what it needs, while it
# keeps its setup slack: (setup slack - keep) / cost. A pin can take a new
# delay cell (the smallest at least), or, at the input of a delay cell of
# this stage, the next cell of the ladder (1.5 to 4 ps more at FF). On near
# ties the pin nearer the start of the path wins, since it serves more
# registers. Returns the pin, the action (insert or grow) and the gain.
set grow_gain 1.5
set maxed {}
proc best_pin {endpoint} {
  global hold_target setup_keep setup_per_hold least_gain grow_gain delay_cells maxed
  set best {}
  set best_action {}
  set best_gain 0.0
  foreach pin [path_inputs $endpoint] {
    set need [expr {$hold_target - [hold_of $pin]}]
    set room [expr {([setup_of $pin] - $setup_keep) / $setup_per_hold}]
    if {$need <= 0} {
      continue
    }
    set cell [lindex [get_cells -of_objects $pin] 0]
    set master [get_property $cell ref_name]
    set size [lsearch -exact $delay_cells $master]
    if {[string match hold_eco_* [get_full_name $cell]] && $size >= 0} {
      if {$size + 1 >= [llength $delay_cells] || [dict exists $maxed [get_full_name $cell]]
          || $room < $grow_gain} {
        continue
      }
      set action grow
      set gain [expr {min($need, $room, $grow_gain)}]
    } else {
      if {$room < $least_gain} {
        continue
      }
      set action insert
      set gain [expr {min($need, $room)}]
    }
    if {$gain > 0.0 && ($best eq "" || $gain > $best_gain + 2.0)} {
      set best $pin
      set best_action $action
      set best_gain $gain
    }
  }
  return [list $best $best_action $best_gain]
}

set count 0
proc insert_delay {pin cell} {
  global count inserted touched_nets
  incr count
  set old_net [get_full_name [get_nets -of_objects $pin]]
  set result [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -buffer_name hold_eco_$count -net_name hold_eco_net_$count]
  # The new instance comes back as a timing or a database object.
  if {[catch {get_full_name $result} name] && [catch {$result getName} name]} {
    set name $result
  }
  set buffer [lindex [get_cells $name] 0]
  lappend inserted $buffer
  lappend touched_nets $old_net [get_full_name [get_nets -of_objects $pin]]
  return $buffer
}

# Mends one endpoint, one hold path at a time: a delay cell before the
# best pin of its worst path, grown through the delay cells while hold
# through that pin is short and the pin keeps its setup slack, or the next
# size of a delay cell already there. The worst path is then found again,
# since a register input often has several short paths side by side.
proc grow {buffer pin} {
  global delay_cells setup_keep maxed inserted touched_nets
  set size [lsearch -exact $delay_cells [get_property $buffer ref_name]]
  replace_cell $buffer [lindex $delay_cells [expr {$size + 1}]]
  if {[setup_of $pin] < $setup_keep} {
    replace_cell $buffer [lindex $delay_cells $size]
    dict set maxed [get_full_name $buffer] 1
    return 0
  }
  if {[lsearch -exact [lmap cell $inserted {get_full_name $cell}] [get_full_name $buffer]] < 0} {
    lappend inserted $buffer
    foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
      lappend touched_nets [get_full_name $net]
    }
  }
  return 1
}

# Where no pin of the worst path can take a delay cell, even the smallest
# costs more setup than any pin has: a gate of the path then takes the
# next slower threshold voltage of its own cell (SLVT to LVT, LVT to RVT),
# a step of 1 to 4 ps at FF. The cells of one footprint share their pins,
# so no wire changes. A swap is kept where the gate's output keeps its
# setup slack and the register's hold improves; the gates nearest the
# register are tried first, since they serve the fewest other paths.
set slower {_SL _L _L _R}
set swapped {}
proc slow_down {endpoint} {
  global slower setup_keep swapped
  set before [hold_of $endpoint]
  set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [lindex [get_cells -of_objects $pin] 0]
    set master [get_property $cell ref_name]
    if {[string match input* [get_full_name $cell]] || [string match *DFF* $master]
        || [string match *SDF* $master] || [string match hold_eco_* [get_full_name $cell]]} {
      continue
    }
    set cells [linsert $cells 0 [list $cell $pin $master]]
  }
  foreach item $cells {
    lassign $item cell pin master
    foreach {from to} $slower {
      if {[string match *_ASAP7_75t$from $master]} {
        set new [string range $master 0 end-[string length $from]]$to
        replace_cell $cell $new
        if {[setup_of $pin] < $setup_keep || [hold_of $endpoint] < $before + 0.3} {
          replace_cell $cell $master
        } else {
          lappend swapped [get_full_name $cell]
          puts [format "  %s: slow %s from %s to %s, hold %.1f at the register, setup %.1f at its output" \
                  [get_full_name $endpoint] [get_full_name $cell] $master $new [hold_of $endpoint] \
                  [setup_of $pin]]
          return 1
        }
        break
      }
    }
  }
  return 0
}

proc mend {endpoint} {
  global hold_target most_cells delay_cells unmended
  for {set cells 0} {$cells < $most_cells && [hold_of $endpoint] < $hold_target} {incr cells} {
    lassign [best_pin $endpoint] pin action gain
    if {$pin eq "" && [slow_down $endpoint]} {
      continue
    }
    if {$pin eq ""} {
      puts [format "  %s: hold %.1f, no pin on its worst path takes a delay cell:%s" \
              [get_full_name $endpoint] [hold_of $endpoint] \
              [join [lmap pin [path_inputs $endpoint] {format " %s %.1f/%.1f" [get_full_name $pin] \
                                                         [hold_of $pin] [setup_of $pin]}] ""]]
      break
    }
    set pin_name [get_full_name $pin]
    if {$action eq "grow"} {
      set buffer [lindex [get_cells -of_objects $pin] 0]
    } else {
      set buffer [insert_delay $pin [lindex $delay_cells 0]]
      set pin [lindex [get_pins $pin_name] 0]
    }
    while {[hold_of $pin] < $hold_target
           && [lsearch -exact $delay_cells [get_property $buffer ref_name]] + 1 < [llength $delay_cells]} {
      if {![grow $buffer $pin]} {
        break
      }
      if {$action eq "grow"} {
        break
      }
    }
    puts [format "  %s: %s %s before %s, hold %.1f there, %.1f at the register, setup %.1f" \
            [get_full_name $endpoint] $action [get_property $buffer ref_name] $pin_name \
            [hold_of $pin] [hold_of $endpoint] [setup_of $pin]]
  }
  if {[hold_of $endpoint] < $hold_target} {
    lappend unmended [list [get_full_name $endpoint] [format %.1f [hold_of $endpoint]]]
  }
}

# CLOCK SIDE
# The packer's leaves hang on long wires at the east edge, whose delay is
# the same at every corner, while the mean of the top's registers, from
# which the port budgets count, is mostly cell delay: their clock comes
# 64 ps after the mean at FF and 80 ps before it at SS. Where a register
# input still misses hold once the data side has no pin left, the register
# takes its clock from its leaf buffer's input net through a delay cell of
# its own: cell delay in place of the leaf's wire, so the clock comes
# earlier at FF and no earlier at SS, which mends hold and keeps setup at
# both the input and the output. Of the candidates, the one that leaves the
# most slack of the four (hold and setup at D and at the output, against
# the round's aims) is kept; none is kept that loses the input's setup,
# the output's, or hold.
set clock_cells  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_R
                  HB2xp67_ASAP7_75t_R}
set clock_rounds {3}
set clocked {}
unset_dont_use $clock_cells
proc clock_mend {endpoint} {
  global clock_cells hold_target setup_keep inserted touched_nets clocked count
  set register [lindex [get_cells -of_objects $endpoint] 0]
  set name [get_full_name $register]
  set clock_pin [lindex [get_pins $name/CLK] 0]
  set output [lindex [get_pins -of_objects $register -filter "direction == output"] 0]
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  set leaf_driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] \
                                                    -filter "direction == output"]] 0]
  set parent [get_full_name [get_nets -of_objects [get_pins [get_full_name $leaf_driver]/A]]]
  set base [list [hold_of $endpoint] [setup_of $endpoint] [hold_of $output] [setup_of $output]]
  incr count
  set result [insert_buffer -buffer_cell [lindex $clock_cells 0] -load_pins [list $clock_pin] \
                -buffer_name clock_eco_$count -net_name clock_eco_net_$count]
  if {[catch {get_full_name $result} cell_name] && [catch {$result getName} cell_name]} {
    set cell_name $result
  }
  disconnect_pin $leaf $cell_name/A
  connect_pin $parent $cell_name/A
  set best {}
  set best_score -1e9
  foreach master $clock_cells {
    replace_cell [get_cells $cell_name] $master
    set hold_d [hold_of $endpoint]
    set setup_d [setup_of $endpoint]
    set hold_q [hold_of $output]
    set setup_q [setup_of $output]
    set score [expr {min($hold_d - $hold_target, $setup_d - $setup_keep,
                         $hold_q - $hold_target, $setup_q - $setup_keep)}]
    puts [format "  %s: clock through %s, D hold %.1f setup %.1f, output hold %.1f setup %.1f" \
            $name $master $hold_d $setup_d $hold_q $setup_q]
    if {$hold_d > [lindex $base 0] && $setup_d >= $setup_keep && $setup_q >= $setup_keep
        && $hold_q >= 0.0 && $score > $best_score} {
      set best $master
      set best_score $score
    }
  }
  if {$best eq ""} {
    disconnect_pin [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
    connect_pin $leaf [get_full_name $clock_pin]
    delete_instance [get_cells $cell_name]
    puts [format "  %s: no clock cell mends it (hold %.1f, setup %.1f)" $name {*}[lrange $base 0 1]]
    return 0
  }
  replace_cell [get_cells $cell_name] $best
  set buffer [lindex [get_cells $cell_name] 0]
  lappend inserted $buffer
  lappend clocked $cell_name
  lappend touched_nets $leaf $parent [get_full_name [get_nets -of_objects $clock_pin]]
  puts [format "  %s: clock through %s from %s, hold %.1f, setup %.1f" $name $best $parent \
          [hold_of $endpoint] [setup_of $endpoint]]
  return 1
}

proc mend_all {} {
  global hold_target inserted unmended clock_rounds round
  set short {}
  foreach pin [all_registers -data_pins] {
    set slack [hold_of $pin]
    if {$slack ne "" && $slack < $hold_target} {
      lappend short [list $slack $pin]
    }
  }
  puts "hold eco: [llength $short] register inputs under $hold_target ps"
  foreach item [lsort -real -index 0 $short] {
    set endpoint [lindex $item 1]
    if {[hold_of $endpoint] < $hold_target} {
      mend $endpoint
    }
  }
  if {$round in $clock_rounds} {
    set left {}
    foreach item $unmended {
      set endpoint [lindex [get_pins [lindex $item 0]] 0]
      if {[hold_of $endpoint] < 0.0 && ![clock_mend $endpoint]} {
        lappend left [list [get_full_name $endpoint] [format %.1f [hold_of $endpoint]]]
      }
    }
    set unmended $left
  }
  puts "hold eco: [llength $inserted] delay cells, [llength $unmended] inputs left short"
  foreach item $unmended {
    puts "  left short: $item"
  }
}

# PLACEMENT
# Only the new cells move: every other cell is locked while they are made
# legal.
proc place_new {} {
  global inserted
  set block [ord::get_db_block]
  set new_names [lmap buffer $inserted {get_full_name $buffer}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# The wires of every net whose pins changed are taken out and routed again.
# Returns the violations that the router leaves.
proc route_changes {drc_file} {
  global touched_nets signal_layers
  set block [ord::get_db_block]
  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $drc_file \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set report [open $drc_file]
  set found [regexp -all -line {^violation type} [read $report]]
  close $report
  return $found
}

# ROUNDS
# The first round times the new cells without their wires, and the wires
# cost setup: its pins keep more setup slack. The second round starts from
# the routed and extracted first, and mends what is left; so does the third.
set violations 0
set round 0
foreach {hold_target setup_keep} $rounds {
  incr round
  set inserted {}
  set touched_nets {}
  set unmended {}
  set maxed {}
  global_route -start_incremental -allow_congestion
  mend_all
  if {[llength $inserted] == 0 && [llength $touched_nets] == 0} {
    global_route -end_incremental
    puts "hold eco: round $round changes nothing"
    lappend added 0
    continue
  }
  place_new
  set violations [expr {$violations + [route_changes $build_dir/hold_drc_$round.rpt]}]
  extract_with_vias hold_extract $build_dir/hold_round_$round.spef
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts [format "hold eco: round %d %s setup %.1f hold %.1f" $round $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  lappend added [llength $inserted]
}

filler_placement $filler_cells
global_connect
check_placement -verbose

# REPORT
extract_with_vias hold_extract $build_dir/hold.spef
open_report $build_dir/hold.rpt
put_figure router_violations $violations
put_figure hold_cells_added [tcl::mathop::+ {*}$added]
put_figure hold_cells_slowed [llength [lsort -unique $swapped]]
put_figure hold_clock_cells [llength $clocked]
put_figure hold_inputs_left_short [llength $unmended]
put_slack_figures
put_clock_figures clk
put_cell_figures
close_report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db  $build_dir/hold.odb
write_def $build_dir/hold.def
if {$violations > 0} {
  error "$violations routing violations are left"
}
