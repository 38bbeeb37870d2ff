source $::env(FLOW_DIR)/setup.tcl

# PORT REGISTERS
# A partition registers every data port at its pin, but the placer pulls
# each register towards its loads: the template's prediction inputs landed
# up to 150 um from their pins and spent the input's share of the period on
# wire. Each port register is held beside its pin while the rest is placed,
# and legalization takes it from there. A port that reaches logic other
# than registers is left alone.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_flop {inst} {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc registers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set more [registers_behind [$output getNet] [expr {$depth - 1}]]
          if {![llength $more]} {
            return {}
          }
          lappend found {*}$more
        }
      }
    } else {
      return {}
    }
  }
  return $found
}

proc register_ahead {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {$depth > 0 && [is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [register_ahead [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return NULL
}

set held {}
if {$port_registers_at_pins} {
  set core [$block getCoreArea]
  set die  [$block getDieArea]
  set inset [expr {round(0.5 * $dbu)}]
  set site_step [expr {round(0.054 * $dbu)}]
  set row_step  [expr {round(0.27 * $dbu)}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|reg_clk|scan_|test_mode)} $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [registers_behind $net 2]
    } else {
      set registers [list [register_ahead $net 2]]
    }
    if {![llength $registers] || "NULL" in $registers || [llength $registers] > 4} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst $registers {
      set width  [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      if {[$box xMin] <= [$die xMin]} {
        set x [expr {[$core xMin] + $inset}]
      } elseif {[$box xMax] >= [$die xMax]} {
        set x [expr {[$core xMax] - $inset - $width}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set y [expr {[$core yMin] + $inset}]
      } else {
        set y [expr {[$core yMax] - $inset - $height}]
      }
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "port registers: [llength $held] held beside their pins"
}

# GLOBAL PLACEMENT
# Timing-driven at SS with the routes in view. The padding keeps room for
# the buffers and resizes of repair beside every cell.
global_placement -timing_driven -routability_driven \
  -density $place_density -pad_left $place_padding -pad_right $place_padding

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The partial blockages that keep room at the macro pins have done their
# work. They go, since legalization takes the taps and end caps in them for
# misplaced; the keep-out's full blockage stays.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db  $build_dir/global_place.odb
write_def $build_dir/global_place.def
