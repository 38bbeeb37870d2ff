# Figures of a stage, written as "name value" lines for the run table.

proc open_report {path} {
  global stage_report
  set stage_report [open $path w]
}

proc put_figure {name value} {
  global stage_report
  puts $stage_report "$name $value"
  puts "figure $name $value"
}

proc close_report {} {
  global stage_report
  close $stage_report
}

# SLACK
# Worst setup and its total over every mode and corner, then setup and hold
# of each, in ps. The functional scenes are named by their corner alone.
proc put_slack_figures {} {
  put_figure setup_wns_ps [format %.1f [sta::worst_slack -max]]
  put_figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    put_figure setup_wns_${scene}_ps [format %.1f [sta::worst_slack -max -scene $scene]]
    put_figure hold_wns_${scene}_ps [format %.1f [sta::worst_slack -min -scene $scene]]
  }
}

# CLOCK ARRIVALS
# Latency of every rising-edge register at each corner, midway between the
# early and late arrival, as the port budgets count it. Macros and the
# partitions are left out, since their internal latency is not in the tree.
proc put_clock_figures {clock} {
  foreach {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    put_figure ${clock}_latency_${corner}_ps [format %.1f $mean]
    put_figure ${clock}_spread_${corner}_ps [format %.1f [expr {$high - $low}]]
    put_figure ${clock}_registers_${corner} [llength $times]
  }
}

# Worst transition at the clock pins of registers and macros.
proc put_clock_slew {clock} {
  set worst 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach side {max} {
      set slew [get_property $pin slew_$side]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  put_figure ${clock}_slew_ps [format %.1f $worst]
}

# CELLS AND AREA
# Cells leave out taps, fillers and macros. At the top the area and
# utilization also count over the core that the partitions leave.
proc put_cell_figures {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set partition_area 0.0
  set cells 0
  set slvt 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $inst_area}]
    if {$name in $::env(PARTITIONS)} {
      set partition_area [expr {$partition_area + $inst_area}]
    }
    if {![$master isBlock] && ![string match TAPCELL* $name]} {
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  put_figure cells $cells
  put_figure slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
  put_figure area_um2 [format %.1f $area]
  put_figure utilization_pct [format %.2f [expr {100.0 * $area / $core_area}]]
  if {$partition_area > 0} {
    put_figure outside_partitions_pct \
      [format %.2f [expr {100.0 * ($area - $partition_area) / ($core_area - $partition_area)}]]
  }
}

# INTEGRITY
# Endpoints that no mode constrains, signal nets of two pins or more with
# no wire, supply pins on no net, and instances left unplaced. A level's
# settings may name endpoints that are unconstrained by design.
proc put_integrity_figures {} {
  global modes
  set expected {}
  if {[info exists ::unconstrained_expected]} {
    set expected $::unconstrained_expected
  }
  set common {}
  foreach mode $modes {
    set_mode $mode
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^  (\S+)$} $line -> pin] && ($mode eq [lindex $modes 0] || [dict exists $common $pin])} {
        dict set pins $pin 1
      }
    }
    set common $pins
  }
  set_mode [lindex $modes 0]
  set unexpected {}
  set allowed 0
  foreach pin [dict keys $common] {
    set match 0
    foreach pattern $expected {
      if {[string match $pattern $pin]} {
        set match 1
      }
    }
    if {$match} {
      incr allowed
    } else {
      lappend unexpected $pin
    }
  }
  put_figure unconstrained_endpoints [llength $unexpected]
  put_figure unconstrained_by_design $allowed
  foreach pin [lrange $unexpected 0 19] {
    puts "unconstrained in every mode: $pin"
  }

  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      puts "unrouted net: [$net getName]"
    }
  }
  put_figure unrouted_nets $unrouted

  set unconnected 0
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
      puts "unplaced instance: [$inst getName]"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  put_figure unconnected_supply_pins $unconnected
  put_figure unplaced_instances $unplaced
}
