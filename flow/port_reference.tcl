# PORT REFERENCE ON EXTRACTED WIRES
# The constraints are read before the wires, so the port budgets count
# from the register nearest the mean clock arrival on unloaded clock wires
# (the SS mean for maximum delays, the FF mean for minimum ones). Sign-off
# reads the wires first and takes the register nearest the mean on them.
# Reading the constraints again does not serve: the layout tool then
# counts the maximum delays from the minimum's register too. On the
# template partition's route_15 the two registers were 10.9 ps apart at
# SS, and sign-off read the prediction inputs 1.0 ps short where this
# flow read +9.2 ps; on route_16 the top's input budgets counted from a
# register 100 ps late.
#
# port_reference_read, before the wires are read, notes the registers in
# use; port_reference_wired, after, finds sign-off's and the difference of
# their arrivals: delta_max at SS, delta_min at FF (positive where
# sign-off's register is the later one). A path is then counted as
# sign-off counts it:
#   from an input: setup - delta_max, hold + delta_min
#   to an output:  setup + delta_max, hold - delta_min
namespace eval ::port_reference {
  variable read_max {}
  variable read_min {}
  variable delta_max 0.0
  variable delta_min 0.0
  variable inputs {}
  variable outputs {}
}

proc ::port_reference::pin_of {side} {
  return [lindex [at_corner_mean clk $side] end]
}

proc ::port_reference::arrival {pin corner} {
  set found [::clock_arrival::sinks clk]
  foreach name [lsearch -all -inline -regexp [dict keys $found] "(^|_)$corner\$"] {
    if {[dict exists $found $name $pin]} {
      return [dict get $found $name $pin]
    }
  }
  error "port reference: no $corner arrival at [get_full_name $pin]"
}

proc port_reference_read {} {
  set ::port_reference::read_max [::port_reference::pin_of max]
  set ::port_reference::read_min [::port_reference::pin_of min]
  set ::port_reference::inputs  [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set ::port_reference::outputs [lmap port [all_outputs] {get_full_name $port}]
}

proc port_reference_wired {} {
  namespace upvar ::port_reference read_max read_max read_min read_min \
    delta_max delta_max delta_min delta_min
  if {$read_max eq "" || $read_min eq ""} {
    error "port reference: port_reference_read was not called before the wires were read"
  }
  set wired_max [::port_reference::pin_of max]
  set wired_min [::port_reference::pin_of min]
  set delta_max [expr {[::port_reference::arrival $wired_max slow] - [::port_reference::arrival $read_max slow]}]
  set delta_min [expr {[::port_reference::arrival $wired_min fast] - [::port_reference::arrival $read_min fast]}]
  puts [format "port reference: maximum delays read from %s, on wires %s (%+.1f ps at SS)" \
          [get_full_name $read_max] [get_full_name $wired_max] $delta_max]
  puts [format "port reference: minimum delays read from %s, on wires %s (%+.1f ps at FF)" \
          [get_full_name $read_min] [get_full_name $wired_min] $delta_min]
}

# The slack of a path end as sign-off counts it.
proc port_reference_slack {end side} {
  namespace upvar ::port_reference delta_max delta_max delta_min delta_min inputs inputs outputs outputs
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set stop  [get_full_name [get_property $end endpoint]]
  if {$side eq "max"} {
    if {$start in $inputs} { set slack [expr {$slack - $delta_max}] }
    if {$stop in $outputs} { set slack [expr {$slack + $delta_max}] }
  } else {
    if {$start in $inputs} { set slack [expr {$slack + $delta_min}] }
    if {$stop in $outputs} { set slack [expr {$slack - $delta_min}] }
  }
  return $slack
}

# The worst slack of a side over every mode and corner, as sign-off
# counts it. Every path end within twice the largest difference
# of the session's worst is counted, two a register input; more than the
# search returns is an error, never a figure.
proc port_reference_worst {side {most 200000}} {
  namespace upvar ::port_reference delta_max delta_max delta_min delta_min
  set scenes {}
  set session_worst 1e30
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lappend scenes $scene
    set session_worst [expr {min($session_worst, [sta::worst_slack -$side -scene $scene])}]
  }
  set reach [expr {2.0 * max(abs($delta_max), abs($delta_min))}]
  set ends [find_timing_paths -path_delay $side -scenes $scenes -sort_by_slack \
              -slack_max [expr {$session_worst + $reach}] -group_path_count $most -endpoint_path_count 2]
  if {[llength $ends] >= $most} {
    error "port reference: more than $most $side paths lie within [format %.1f $reach] ps of the worst"
  }
  set worst 1e30
  foreach end $ends {
    set worst [expr {min($worst, [port_reference_slack $end $side])}]
  }
  return $worst
}
