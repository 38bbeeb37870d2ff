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
# that drive nothing, such as unused carries of adders, have no wires.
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

# CONSTRAINTS
# The top's constraints of the mode, on the routed clock trees of every
# level. The port budgets count from the mean clock arrival that the trees
# give.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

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

# PATHS BETWEEN LEVELS
# Every such path passes a partition pin. The worst ten of each side, each
# at its own endpoint, are listed with the levels where they start and end.
proc level_of {pin} {
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {$first in $::instances} {
    return $first
  }
  return top
}

set paths_file [open $build_dir/${mode}_${corner}_paths.rpt w]
foreach side {max min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -sort_by_slack \
              -group_path_count 10 -endpoint_path_count 1]
  set ends [lrange $ends 0 9]
  if {![llength $ends]} {
    error "no $side path between levels"
  }
  set crossing_wns($side) [get_property [lindex $ends 0] slack]
  puts $paths_file [format "%-6s %10s  %-12s %-12s %-60s %s" $side slack from to startpoint endpoint]
  foreach end $ends {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    puts $paths_file [format "%-6s %10.1f  %-12s %-12s %-60s %s" $side [get_property $end slack] \
                        [level_of $start] [level_of $stop] [get_full_name $start] [get_full_name $stop]]
  }
  puts $paths_file ""
  set path_ends($side) $ends
}

# WORST PATHS
# The worst ten of each side anywhere, for the misses inside a level.
foreach side {max min} {
  puts $paths_file [format "%-6s %10s  %-12s %-12s %-60s %s" "all_$side" slack from to startpoint endpoint]
  foreach end [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 \
                         -endpoint_path_count 1] 0 9] {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    puts $paths_file [format "%-6s %10.1f  %-12s %-12s %-60s %s" "all_$side" [get_property $end slack] \
                        [level_of $start] [level_of $stop] [get_full_name $start] [get_full_name $stop]]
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
put_figure setup_wns_${scene}_ps [format %.1f [sta::worst_slack -max]]
put_figure setup_tns_${scene}_ps [format %.1f [sta::total_negative_slack -max]]
put_figure setup_failing_$scene [sta::endpoint_violation_count max]
put_figure hold_wns_${scene}_ps [format %.1f [sta::worst_slack -min]]
put_figure hold_tns_${scene}_ps [format %.1f [sta::total_negative_slack -min]]
put_figure hold_failing_$scene [sta::endpoint_violation_count min]
put_figure crossing_setup_wns_${scene}_ps [format %.1f $crossing_wns(max)]
put_figure crossing_hold_wns_${scene}_ps [format %.1f $crossing_wns(min)]
close_report
