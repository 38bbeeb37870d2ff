# BUMP FEED POINTS
# Each pad of 16 um feeds its rail at points along every M9 strap of that
# rail under it: at the pad's centre line and 6 um to either side. Pads
# that would touch the keep-out are left out. The points are written for
# the sign-off's power sources.
set pad_half  8.0
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set keep_out_x [expr {$die_width - $keep_out}]
set keep_out_y [expr {$die_height - $keep_out}]

set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} first_y {25.0 50.0} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set points {}
  for {set x $pad_origin_x} {$x + $pad_half <= $die_width} {set x [expr {$x + $pad_pitch}]} {
    for {set y $first_y} {$y + $pad_half <= $die_height} {set y [expr {$y + $pad_pitch}]} {
      if {$x + $pad_half > $keep_out_x && $y + $pad_half > $keep_out_y} {
        continue
      }
      foreach strap $straps {
        lassign $strap strap_x strap_low strap_high
        if {abs($strap_x - $x) > $pad_half - 0.8} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y >= $strap_low && $point_y <= $strap_high} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "bumps: [llength $points] feed points on $net"
}
close $sources
