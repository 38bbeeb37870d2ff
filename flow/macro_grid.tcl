# M5 STRAP GRID
# VDD straps are centred m5_offset into the core and VSS half a pitch later.
set m5_pitch  5.4
set m5_width  0.12
set m5_offset 0.3
set rail_inset 0.096                ;# M4 supply rails of every fakeram end this far inside the outline

proc straps_cross {left width} {
  global core_margin m5_pitch m5_width m5_offset rail_inset
  set low  [expr {$left + $rail_inset + 0.05}]
  set high [expr {$left + $width - $rail_inset - 0.05}]
  foreach start [list $m5_offset [expr {$m5_offset + $m5_pitch / 2}]] {
    set first [expr {$core_margin + $start - $m5_width / 2}]
    set k [expr {int(ceil(($low - $first) / $m5_pitch))}]
    set strap [expr {$first + $k * $m5_pitch}]
    if {$strap + $m5_width > $high} {
      return 0
    }
  }
  return 1
}

# Places a macro with its lower left corner near (x, y) in microns: at the
# first M4 track step at or above y, and shifted by whole sites until both
# nets' M5 straps cross its rails. Returns where the next macro of a stack
# may start.
#
# Every fakeram pin is an M4 stub of 24 nm at the pin edge, centred 12 nm
# above a multiple of 48 nm from the macro's origin, as the M4 tracks are
# from the die's. The origin therefore goes on a multiple of 48 nm, and only
# R0 and MY keep the pins there; on rows of 270 nm the pins miss their
# tracks and the router finds no access to them. A macro stacked on another
# keeps a gap that clears the spacing of their M4 supply rails.
set m4_pitch 0.048
set stack_gap 0.1

proc place_on_straps {inst x y orient} {
  global core_margin core_height site_width m4_pitch stack_gap
  if {$orient ni {R0 MY}} {
    error "[$inst getName]: $orient takes the pins off the M4 tracks"
  }
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set low    [expr {int(ceil($core_margin / $m4_pitch - 1e-6))}]
  set high   [expr {int(floor(($core_margin + $core_height - $height) / $m4_pitch + 1e-6))}]
  set step   [expr {int(ceil($y / $m4_pitch - 1e-6))}]
  set y [expr {max($low, min($step, $high)) * $m4_pitch}]
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set left [expr {$x + $step * $site_width}]
    if {[straps_cross $left $width]} {
      place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      reserve_hold_room $inst $left $y $width $height $orient
      return [expr {$y + $height + $stack_gap}]
    }
  }
  error "no place on the strap grid for [$inst getName] near $x"
}

# HOLD ROOM
# Every fakeram input needs about 50 ps of hold at every corner, some five
# delay cells. A strip along the pin edge is held to half density in global
# placement, which leaves them room beside the read registers.
set hold_strip 4.0
set hold_strip_density 50.0

proc reserve_hold_room {inst left bottom width height orient} {
  global hold_strip hold_strip_density
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$orient in {R0 MX}} {
    set x1 [expr {$left - $hold_strip}]
  } else {
    set x1 [expr {$left + $width}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
                  [expr {round($x1 * $dbu)}] [expr {round($bottom * $dbu)}] \
                  [expr {round(($x1 + $hold_strip) * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]]
  $blockage setMaxDensity $hold_strip_density
}

# Width and height of an instance in microns.
proc size_of {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macros whose names, read without the escapes of the database, match a
# regular expression.
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
