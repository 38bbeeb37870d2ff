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
# The constraints are read before the wires are, so the port budgets count
# from the register nearest the mean clock arrival without wires. Sign-off
# reads the wires first and takes the register nearest the mean on them.
# On the template partition's route_15 the two differed by 10.9 ps of
# arrival at SS, and sign-off read the prediction inputs 1.0 ps short
# where this flow read +9.2 ps. The register is found again on the
# extracted wires, and the input paths' setup at SS is taken that much
# worse (never better); the hold floor of every swap rises by the FF
# difference where it makes input hold worse.
proc reference_pin {side} {
  return [lindex [at_corner_mean clk $side] end]
}
proc sink_arrival {pin corner} {
  set found [::clock_arrival::sinks clk]
  set corners [lsearch -all -inline -regexp [dict keys $found] "(^|_)$corner\$"]
  set time ""
  foreach name $corners {
    if {[dict exists $found $name $pin]} {
      set time [dict get $found $name $pin]
      break
    }
  }
  if {$time eq ""} {
    error "threshold eco: no $corner arrival at [get_full_name $pin]"
  }
  return $time
}
set read_max [reference_pin max]
set read_min [reference_pin min]

source $flow_dir/extract.tcl
extract_with_vias vt_extract $build_dir/vt_start.spef

set wired_max [reference_pin max]
set wired_min [reference_pin min]
set input_shift [expr {max(0.0, [sink_arrival $wired_max slow] - [sink_arrival $read_max slow])}]
set hold_shift  [expr {max(0.0, [sink_arrival $read_min fast] - [sink_arrival $wired_min fast])}]
set vt_hold_floor [expr {$vt_hold_floor + $hold_shift}]
puts [format "threshold eco: port reference read at %s, on wires %s: input setup %.1f ps worse at SS" \
  [get_full_name $read_max] [get_full_name $wired_max] $input_shift]
puts [format "threshold eco: hold reference read at %s, on wires %s: hold floor %.1f ps" \
  [get_full_name $read_min] [get_full_name $wired_min] $vt_hold_floor]
set input_names [lmap port [all_inputs -no_clocks] {get_full_name $port}]
proc from_input {end} {
  global input_names
  return [expr {[get_full_name [get_property $end startpoint]] in $input_names}]
}

set block [ord::get_db_block]
set slow_scenes {}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  if {[string match *slow $scene] && ![string match shift_* $scene]} {
    lappend slow_scenes $scene
  }
}
proc worst_setup {} {
  global slow_scenes input_shift
  set worst 1e30
  foreach scene $slow_scenes {
    set worst [expr {min($worst, [sta::worst_slack -max -scene $scene])}]
  }
  foreach end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $end slack] - $input_shift)}]
  }
  return $worst
}
puts [format "threshold eco: start setup %.1f ps at SS, input paths counted as sign-off counts them" [worst_setup]]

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
  set ends [find_timing_paths -path_delay max -slack_max [expr {$vt_setup_margin + $input_shift}] \
              -group_path_count 1000 -sort_by_slack]
  set done 0
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $tried $endpoint]} {
      continue
    }
    dict set tried $endpoint 1
    if {![from_input $end] && [get_property $end slack] >= $vt_setup_margin} {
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

foreach entry $swapped {
  puts "threshold eco: [lindex $entry 0] [lindex $entry 1] to [lindex $entry 2]"
}
puts [format "threshold eco: %d cells swapped, end setup %.1f ps at SS" [llength $swapped] [worst_setup]]

open_report $build_dir/vt.rpt
put_figure cells_swapped [llength $swapped]
put_slack_figures
close_report

write_db  $build_dir/vt.odb
write_def $build_dir/vt.def
