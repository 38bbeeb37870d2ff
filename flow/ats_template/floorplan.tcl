set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set core_center [expr {($core_left + $core_right) / 2}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# ABOVE ROWS
# Each above row is a 256x128 and a 256x32 macro read at one address. The
# two face each other across a channel that holds their registers, so the
# 256x128 read data reach their first register within the cycle. Rows 0
# and 1 stand along the north edge and rows 2 and 3 along the south edge,
# both centred, with the cost predictor between them.
foreach row {0 1 2 3} {
  set wide($row)   [find_macros "^u_store\\.g_above\\\[$row\\\]\\.u_wide\\."]
  set narrow($row) [find_macros "^u_store\\.g_above\\\[$row\\\]\\.u_narrow\\."]
}
lassign [size_of $wide(0)] wide_width wide_height
lassign [size_of $narrow(0)] narrow_width narrow_height
set pair_width [expr {$wide_width + $pair_channel + $narrow_width}]

# The two pairs of an edge stand back to back, with a gap that keeps the
# macros' obstructions apart when the strap grid shifts them by a few sites.
foreach {row slot edge} {0 0 north 1 1 north 2 0 south 3 1 south} {
  set x [expr {$core_center - $pair_width - $pair_gap / 2 + $slot * ($pair_width + $pair_gap)}]
  if {$edge eq "north"} {
    set wide_y   [expr {$core_top - $wide_height}]
    set narrow_y [expr {$core_top - $narrow_height}]
    set wide_orient MY
    set narrow_orient R0
  } else {
    set wide_y   $core_bottom
    set narrow_y $core_bottom
    set wide_orient MY
    set narrow_orient R0
  }
  place_on_straps $wide($row) $x $wide_y $wide_orient
  place_on_straps $narrow($row) [expr {$x + $wide_width + $pair_channel}] $narrow_y $narrow_orient
}

# LEFT COLUMNS
# The four left-column macros stand in a stack flush with the east edge at
# its middle, facing west towards the ranker. In the middle of the east
# half, where they stood first, the multiplier array's wires had to pass
# round them, and global routing overflowed at the stack's corners.
set columns [find_macros {^u_store\.g_left\[[0-3]\]\.}]
lassign [size_of [lindex $columns 0]] column_width column_height
set x [expr {$core_right - $column_width}]
set column_low [expr {$core_middle - [llength $columns] * $column_height / 2}]
set y $column_low
foreach column $columns {
  set y [place_on_straps $column $x $y R0]
}
set column_high $y

# PINS
# Streams from the input buffers and the scan inputs enter from the west;
# candidates, levels, handshakes back and scan outputs use the east edge.
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(tpl_desc|tpl_qp|tpl_valid|tpl_data|tpl_start|tpl_pred|scan_in|scan_en|bist_|clk|rst_n)} $name]
      && ![string match bist_fail* $name]} {
    lappend west_pins $name
  } else {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
lappend pin_excludes -exclude right:[expr {$column_low - 2}]-[expr {$column_high + 2}]
