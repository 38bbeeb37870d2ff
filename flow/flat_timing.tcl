set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set sdc_file  $::env(SDC_FILE)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

source $::env(FLOW_DIR)/report.tcl
set_thread_count $::env(NUM_THREADS)

# INPUTS
# Every file is looked for before any is read, so that a level that is not
# routed yet stops the session before anything is timed.
set levels [concat $level $::env(PARTITIONS)]
set inputs [list $sdc_file]
foreach name $levels {
  lappend inputs $build_dir/../$name/final.v $build_dir/../$name/final.spef
}
foreach file $inputs {
  if {![file exists $file]} {
    error "missing file: $file"
  }
}

# CELLS
# One corner a session, so that no corner's clock latencies reach another's
# port budgets. The SRAMs have a typical view only, which every corner reads.
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
# The partitions' routed netlists define their modules, so that every copy
# is timed cell by cell rather than through its abstract.
foreach name $levels {
  read_verilog $build_dir/../$name/final.v
}
if {![link_design -hier -no_black_boxes $level]} {
  error "$level does not link from the levels' netlists"
}

set instances {}
foreach name $::env(PARTITIONS) {
  set copies [get_cells -quiet -filter "ref_name == $name" *]
  if {![llength $copies]} {
    error "no instance of $name in $level"
  }
  foreach instance $copies {
    lappend instances [get_full_name $instance]
  }
}
set boundary [get_pins [lmap instance $instances {string cat $instance /*}]]

# PARASITICS
# Each partition's extracted wires go onto every copy of it. A driver with
# loads but no wires means a SPEF that belongs to another netlist. Outputs
# that drive nothing, such as unused carries of adders, have no wires,
# nor have input ports that nothing reads.
foreach instance $instances {
  read_spef -path $instance $build_dir/../[get_property [get_cells $instance] ref_name]/final.spef
}
read_spef $build_dir/../$level/final.spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers.*Found (\d+) partially} $annotation -> partial]} {
  error "no parasitics report"
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # An input port that nothing reads has no wires in OpenROAD's
    # extraction; any other port without them is a fault.
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      continue
    }
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] + $partial > 0} {
  error "drivers without parasitics: [llength $bare] whole, $partial in part ([lrange $bare 0 9])"
}

# LEVELS
# A cell or pin belongs to the partition copy whose name it starts with,
# and otherwise to the top.
proc level_of {object} {
  set first [lindex [split [get_full_name $object] /] 0]
  if {$first in $::instances} {
    return $first
  }
  return top
}
set level_names [concat top $instances]

# CONSTRAINTS
# The top's constraints of the mode, on the routed clock trees of every
# level. The top's port budgets count from the mean clock arrival of its
# own registers, as in its own sign-off, where the partitions are blocks.
# The helper that the constraints source finds the registers with
# all_registers, so a command of that name in its namespace keeps the
# top's own flops and leaves the partitions' out.
namespace eval ::clock_arrival {}
proc ::clock_arrival::all_registers {args} {
  set own {}
  foreach object [::all_registers {*}$args] {
    if {[level_of $object] eq "top"} {
      lappend own $object
    }
  }
  return $own
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The registers that the helper counts are checked again, so that a change
# in the helper cannot bring the partitions' flops back unseen.
if {[info commands ::clock_arrival::sinks] ne ""} {
  set counted [::clock_arrival::sinks clk]
  if {![dict size $counted]} {
    error "the port budgets count from no register"
  }
  dict for {analysis pins} $counted {
    set foreign [lmap pin [dict keys $pins] {expr {[level_of $pin] eq "top" ? [continue] : [get_full_name $pin]}}]
    if {[llength $foreign]} {
      error "the port budgets count from [llength $foreign] flops of the partitions ([lrange $foreign 0 4])"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    puts "port budgets count from the top's own [dict size $pins] registers, mean [format %.1f $mean] ps"
  }
}

# INSIDE THE PARTITIONS
# The top's constraints see the partitions as blocks, so what each
# partition's own constraints set inside it is set again here. Every SRAM
# gets the wider derate of a typical-only view, and each partition's BIST
# select register is held or given its ten cycles as in the partition's
# mode.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]
foreach instance $instances {
  switch $mode {
    func {
      hold_register $instance/bist_en_q 0
    }
    bist {
      hold_register $instance/bist_en_q 1
    }
    select {
      current_instance $instance
      set srams [sram_inputs]
      current_instance
      set select [register_cells $instance/bist_en_q]
      set_multicycle_path -setup 10 -from $select -to $srams
      set_multicycle_path -hold 9 -from $select -to $srams
    }
  }
}

# The top cuts the scan links at the partitions' scan_in pins, which end no
# path once the partitions are flat, so the cut is made through them.
if {$mode ne "shift"} {
  set_false_path -through [get_pins -quiet [lmap instance $instances {string cat $instance /scan_in*}]]
}

# CLOCK ARRIVAL BY LEVEL
# Every rising-edge flop of clk, midway between the early and late arrival
# of the rising edge of clk itself, as the port budgets count it. Macros
# and clock gates are left out, and so are flops that clk does not reach
# in the mode, such as the register port's outside the test modes.
foreach name $level_names {
  set clock_arrivals($name) {}
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
    continue
  }
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    lappend clock_arrivals([level_of $pin]) [expr {($early + $late) / 2}]
  }
}
foreach name $level_names {
  if {![llength $clock_arrivals($name)]} {
    error "no flop of clk in $name"
  }
}

# PATH DETAILS
# Slack, the clock arrival at the launching and capturing register as the
# check takes it, their difference, the pessimism removed on their common
# tree, and the levels and names of both ends. The launch counts from its
# own edge, so a latch that opens at half period launches at its latency.
proc path_row {end side} {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set clock_figures {- - - -}
  if {![get_property $start is_port] && ![get_property $stop is_port]} {
    regexp {(\S+) ([v^]) crpr_pin} [[lindex [get_property $end points] 0] tag] -> launch_clock mark
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set edge_time [sta::time_sta_ui [[sta::find_clock $launch_clock] time $edge]]
    set clock_pins [lmap pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] \
                      {expr {[sta::is_clock $pin] ? $pin : [continue]}}]
    set launch [expr {[get_property [lindex $clock_pins 0] arrival_${side}_$edge] - $edge_time}]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set crpr [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
    set clock_figures [lmap value [list $launch $capture [expr {$capture - $launch}] $crpr] {format %.1f $value}]
  }
  return [list [format %.1f [get_property $end slack]] {*}$clock_figures \
            [level_of $start] [level_of $stop] [get_full_name $start] [get_full_name $stop]]
}

# PATHS BETWEEN LEVELS
# Every path between levels passes a partition pin, and every partition pin
# is registered, so the paths out of a copy all start in it and the paths
# into it all end in it. Each endpoint keeps its worst path, and each pair
# of levels keeps its worst endpoint.
proc boundary_pins {instance direction} {
  set found {}
  foreach pin [get_pins -filter "direction == $direction" $instance/*] {
    set clocked 0
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {![get_property $other is_hierarchical] && [sta::is_clock $other]} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend found $pin
    }
  }
  return $found
}

set crossing_groups {}
set crossing_endpoints {}
set boundary {}
foreach instance $instances {
  foreach {direction way} {input in output out} {
    set pins [boundary_pins $instance $direction]
    if {![llength $pins]} {
      error "no $direction pin on $instance"
    }
    set copy_pins($instance,$way) $pins
    lappend boundary {*}$pins
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $ends]} {
        error "no $side path $way of $instance"
      }
      set crossing($instance,$way,$side) [path_row [lindex $ends 0] $side]
      foreach end $ends {
        set row [path_row $end $side]
        set key [list $side {*}[lrange $row 5 6]]
        dict set crossing_endpoints $key [lindex $row 8] 1
        if {![dict exists $crossing_groups $key] || [lindex $row 0] < [lindex [dict get $crossing_groups $key] 0]} {
          dict set crossing_groups $key $row
        }
      }
    }
  }
}

foreach side {max min} {
  set worst {}
  dict for {key row} $crossing_groups {
    if {[lindex $key 0] eq $side && ($worst eq "" || [lindex $row 0] < $worst)} {
      set worst [lindex $row 0]
    }
  }
  set crossing_wns($side) $worst
}

# PATHS INSIDE EACH LEVEL
# Paths that start and end in one level, the top's ports included. A level
# without such a path writes no figure for it.
set top_cells [get_cells -filter "is_hierarchical == false" *]
foreach name $level_names {
  if {$name eq "top"} {
    set from [concat $top_cells [all_inputs]]
    set to [concat $top_cells [all_outputs]]
  } else {
    set from [get_cells $name/*]
    set to $from
  }
  foreach side {max min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $ends]} {
      set inside($name,$side) [path_row [lindex $ends 0] $side]
    }
  }
}

# PARTITION PINS
# The worst slack through each pin, for the budgets of its port group.
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || abs($slack) > 1e20} {
    return -
  }
  format %.1f $slack
}

# LEVELS REPORT
# The files read are listed with their size and date, since the levels can
# be rebuilt between sessions.
set levels_file [open $build_dir/${mode}_${corner}_levels.rpt w]
set utc {-format %Y-%m-%dT%H:%M:%SZ -gmt 1}
puts $levels_file "RUN"
puts $levels_file "timed [clock format [clock seconds] {*}$utc]"
foreach file $inputs {
  puts $levels_file "read $file [file size $file] [clock format [file mtime $file] {*}$utc]"
}
puts $levels_file ""

puts $levels_file "CLOCK"
puts $levels_file [format "%-12s %9s %9s %9s %9s" level registers min_ps max_ps mean_ps]
foreach name $level_names {
  set times $clock_arrivals($name)
  set clock_summary($name) [list [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] \
                              [format %.1f [tcl::mathfunc::max {*}$times]] \
                              [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]]
  puts $levels_file [format "%-12s %9s %9s %9s %9s" $name {*}$clock_summary($name)]
}
puts $levels_file ""

set columns "%-4s %-12s %-12s %9s %9s %9s %9s %9s %9s  %-60s %s"
puts $levels_file "CROSSINGS"
puts $levels_file [format $columns side from to endpoints slack_ps launch_ps capture_ps skew_ps crpr_ps startpoint endpoint]
foreach key [lsort [dict keys $crossing_groups]] {
  lassign [dict get $crossing_groups $key] slack launch capture skew crpr from to start stop
  puts $levels_file [format $columns {*}$key [dict size [dict get $crossing_endpoints $key]] \
                       $slack $launch $capture $skew $crpr $start $stop]
}
puts $levels_file ""

set columns "%-4s %-12s %9s %9s %9s %9s %9s  %-60s %s"
puts $levels_file "INSIDE"
puts $levels_file [format $columns side level slack_ps launch_ps capture_ps skew_ps crpr_ps startpoint endpoint]
foreach name $level_names {
  foreach side {max min} {
    if {[info exists inside($name,$side)]} {
      lassign $inside($name,$side) slack launch capture skew crpr from to start stop
      puts $levels_file [format $columns $side $name $slack $launch $capture $skew $crpr $start $stop]
    }
  }
}
puts $levels_file ""

puts $levels_file "PINS"
puts $levels_file [format "%-12s %-4s %-32s %9s %9s" copy way pin setup_ps hold_ps]
foreach instance $instances {
  foreach way {in out} {
    foreach pin $copy_pins($instance,$way) {
      puts $levels_file [format "%-12s %-4s %-32s %9s %9s" $instance $way [get_property $pin name] \
                           [pin_slack $pin max] [pin_slack $pin min]]
    }
  }
}
close $levels_file

# PATHS REPORT
# The worst ten between levels and anywhere, each at its own endpoint, then
# the worst between levels in full.
set columns "%-7s %10s  %-12s %-12s %-60s %s"
foreach side {max min} {
  set path_ends($side) [lrange [find_timing_paths -through $boundary -path_delay $side -sort_by_slack \
                                  -group_path_count 10 -endpoint_path_count 1] 0 9]
  set path_ends(all_$side) [lrange [find_timing_paths -path_delay $side -sort_by_slack \
                                      -group_path_count 10 -endpoint_path_count 1] 0 9]
}
set paths_file [open $build_dir/${mode}_${corner}_paths.rpt w]
foreach label {max min all_max all_min} {
  puts $paths_file [format $columns $label slack from to startpoint endpoint]
  foreach end $path_ends($label) {
    lassign [path_row $end [lindex [split $label _] end]] slack launch capture skew crpr from to start stop
    puts $paths_file [format $columns $label $slack $from $to $start $stop]
  }
  puts $paths_file ""
}
close $paths_file

sta::redirect_file_append_begin $build_dir/${mode}_${corner}_paths.rpt
foreach side {max min} {
  sta::report_path_ends $path_ends($side)
}
sta::redirect_file_end

# FIGURES
set scene ${mode}_$corner
open_report $build_dir/$scene.rpt
put_figure period_${scene}_ps [format %.1f [get_property [get_clocks clk] period]]
put_figure setup_wns_${scene}_ps [format %.1f [sta::worst_slack -max]]
put_figure setup_tns_${scene}_ps [format %.1f [sta::total_negative_slack -max]]
put_figure setup_failing_$scene [sta::endpoint_violation_count max]
put_figure hold_wns_${scene}_ps [format %.1f [sta::worst_slack -min]]
put_figure hold_tns_${scene}_ps [format %.1f [sta::total_negative_slack -min]]
put_figure hold_failing_$scene [sta::endpoint_violation_count min]
put_figure crossing_setup_wns_${scene}_ps $crossing_wns(max)
put_figure crossing_hold_wns_${scene}_ps $crossing_wns(min)
foreach name $level_names {
  lassign $clock_summary($name) count low high mean
  put_figure clock_registers_${name}_$scene $count
  put_figure clock_min_${name}_${scene}_ps $low
  put_figure clock_max_${name}_${scene}_ps $high
  put_figure clock_mean_${name}_${scene}_ps $mean
}
foreach instance $instances {
  foreach way {in out} {
    foreach {side check} {max setup min hold} {
      put_figure crossing_${way}_${check}_${instance}_${scene}_ps [lindex $crossing($instance,$way,$side) 0]
    }
  }
}
foreach name $level_names {
  foreach {side check} {max setup min hold} {
    if {[info exists inside($name,$side)]} {
      put_figure inside_${check}_${name}_${scene}_ps [lindex $inside($name,$side) 0]
    }
  }
}
close_report
