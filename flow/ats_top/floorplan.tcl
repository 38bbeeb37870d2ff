set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

proc place_partition {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Rounds down onto a pitch, so that a channel never grows past its width
# when the placer puts a partition on its tracks: sites in x, and the 48 nm
# of the M4 and M5 tracks in y.
proc floor_to {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# PARTITIONS
# The template stands in the middle, so that every lane abuts it across one
# channel. Lanes 0 and 2 stand west of it and lanes 1 and 3 east, mirrored
# so that every lane's pins face the template. The strips left at the west
# and east edges take the input buffers and the output packer.
set block [ord::get_db_block]
lassign [size_of [$block findInst u_lane0]] lane_width lane_height
lassign [size_of [$block findInst u_template]] template_width template_height
set strip [expr {($core_width - 2 * $lane_width - 2 * $channel - $template_width) / 2}]
puts [format "strips %.2f um, template %.2f x %.2f um, lanes %.2f x %.2f um" \
        $strip $template_width $template_height $lane_width $lane_height]

set west_lanes [floor_to [expr {$core_left + $strip}] $site_width]
set template_x [floor_to [expr {$west_lanes + $lane_width + $channel}] $site_width]
set east_lanes [floor_to [expr {$template_x + $template_width + $channel}] $site_width]
set north_lanes [floor_to [expr {$core_bottom + $lane_height + $channel}] 0.048]
set template_y [floor_to [expr {$core_middle - $template_height / 2}] 0.048]
place_partition u_lane0 $west_lanes $north_lanes R0
place_partition u_lane2 $west_lanes $core_bottom MX
place_partition u_template $template_x $template_y R0
place_partition u_lane1 $east_lanes $north_lanes MY
place_partition u_lane3 $east_lanes $core_bottom R180

foreach {first second} {u_lane2 u_lane0 u_lane3 u_lane1} {
  set gap [expr {double([[[$block findInst $second] getBBox] yMin] - [[[$block findInst $first] getBBox] yMax]) / $dbu}]
  if {$gap > $channel + 1e-6} {
    error "channel between $first and $second is $gap um"
  }
}
foreach {first second} {u_lane0 u_template u_template u_lane1} {
  set gap [expr {double([[[$block findInst $second] getBBox] xMin] - [[[$block findInst $first] getBBox] xMax]) / $dbu}]
  if {$gap > $channel + 1e-6} {
    error "channel between $first and $second is $gap um"
  }
}

# INPUT BUFFERS
# The eight input buffers stand in a column in the west strip, centred on
# the channel between lanes 0 and 2, mirrored to face east: the residual
# leaves them through that channel and the other streams along the
# template. Together they draw 74 mW, so the column stands under the first
# column of bump pads, 18 um in from the core's edge; at the edge their
# current reached the VSS bumps over 46 um of M8, and the drop was 7.4%.
set buffer_inset 18.0
set buffers [find_macros {^u_input\.g_(res|pred|tpl)\[[0-9]\]\.}]
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height
set buffer_low [expr {$core_middle - [llength $buffers] * $buffer_height / 2}]
set y $buffer_low
foreach buffer $buffers {
  set y [place_on_straps $buffer [expr {$core_left + $buffer_inset}] $y MY]
}

# KEEP-OUT
# The monitor's corner is closed to cells, wires and the grid on every layer.
# The routing obstructions reach 2 um further west and south, because the
# grid's straps end on an obstruction by their centre line and their ends
# stand out by half their width.
set dbu_x1 [expr {round(($core_right + $core_margin - $keep_out) * $dbu)}]
set dbu_y1 [expr {round(($core_top + $core_margin - $keep_out) * $dbu)}]
set dbu_x2 [expr {round(($core_right + $core_margin) * $dbu)}]
set dbu_y2 [expr {round(($core_top + $core_margin) * $dbu)}]
set keep_out_margin [expr {round(2.0 * $dbu)}]
odb::dbBlockage_create $block $dbu_x1 $dbu_y1 $dbu_x2 $dbu_y2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [expr {$dbu_x1 - $keep_out_margin}] \
      [expr {$dbu_y1 - $keep_out_margin}] $dbu_x2 $dbu_y2
  }
}

# Rows that reach into the keep-out end at its west edge, so that no tap
# or rail stands cut off inside it.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $dbu_y1 && [$box xMax] > $dbu_x1} {
    lappend rows $row
  }
}
foreach row $rows {
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set count [expr {($dbu_x1 - $x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}

# PINS
# The intra predictor's ports are on the west edge, the entropy coder's on
# the east edge, and the register port, test, clock and reset on the north
# edge over the template's column.
set west_pins {}
set east_pins {}
set north_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  switch -glob $name {
    ip_*    { lappend west_pins $name }
    ec_*    { lappend east_pins $name }
    default { lappend north_pins $name }
  }
}
set north_low  [expr {$west_lanes + $lane_width}]
set north_high [expr {$east_lanes}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:$north_low-$north_high
lappend pin_excludes -exclude right:[expr {$core_top + $core_margin - $keep_out - 2}]-[expr {$core_top + $core_margin}]
