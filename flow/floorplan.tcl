source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# AREA OF THE NETLIST
# Flops count at the size of the scan flops that replace them.
proc placed_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_R$} [$master getName] -> drive]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_R]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [placed_area $inst]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: %d instances, cells %.1f um2, macros %.1f um2" \
        [llength [$block getInsts]] $cell_area $macro_area]

# OUTLINE
# A partition's core follows from its utilization target, taps taking about
# 0.6% of a core at a 25 um spacing; the top sizes its own from the
# partitions.
if {[file exists $flow_dir/$level/outline.tcl]} {
  source $flow_dir/$level/outline.tcl
} else {
  set core_area  [expr {($cell_area + $macro_area) / ($core_utilization - 0.006)}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set core_height [expr {$core_area / $core_width}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
set rows  [expr {int(ceil($core_height / $row_height))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
        $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS AND PINS
set pin_excludes {}
source $flow_dir/macro_grid.tcl
source $flow_dir/$level/floorplan.tcl

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

# POWER GRID
source $flow_dir/pdn.tcl

# PINS
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks \
  {*}$pin_excludes

# REPORT
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [placed_area $inst]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set report [open $build_dir/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $utilization]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $report [format "macro %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
}
close $report
puts [format "utilization %.2f%% (cells after the scan swap, taps and macros over the core)" $utilization]

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
