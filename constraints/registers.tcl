# REGISTERS BY RTL NAME
# Synthesis names a flop after its RTL register with a suffix for the kind
# of flop ($_DFF_P_ and the like), and the ASAP7 flops that the flow keeps
# have only QN. The scan swap keeps the instance name.
proc register_cells {name} {
  set found {}
  foreach cell [get_cells -quiet "${name}*"] {
    set base [lindex [split [get_full_name $cell] "\$"] 0]
    regsub {(_reg)?(\[[0-9]+\])?$} $base {} base
    if {$base ne $name} {
      continue
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 1 && [get_property $outputs name] in {Q QN}} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no flop of the register $name"
  }
  return $found
}

# Holds a register at a value by case analysis on its flops' outputs.
proc hold_register {name value} {
  foreach cell [register_cells $name] {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    # The QN pin of a flop that holds the value shows its complement.
    set_case_analysis [expr {[get_property $pin name] eq "QN" ? !$value : $value}] $pin
  }
}

# Data and control pins of every SRAM, clocks aside.
proc sram_inputs {} {
  set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
  if {![llength $macros]} {
    error "no SRAM macro in the design"
  }
  return [get_pins -of_objects $macros -filter "direction == input && name =~ *_in*"]
}

# PORT REFERENCE BY CORNER
# With several corners loaded, as in the layout, at_mean_arrival takes a
# register between the corners' means, so input and output hold at FF reads
# several ps better than in a session with FF alone. The layout therefore
# counts the maximum delays from the register nearest the SS mean and the
# minimum delays from the one nearest the FF mean. With one corner loaded
# both are the register that at_mean_arrival takes.
proc at_corner_mean {clock side} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    return [at_mean_arrival $clock]
  }
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] < 2} {
    return [at_mean_arrival $clock]
  }
  set wanted [expr {$side eq "max" ? "slow" : "fast"}]
  set corner [lsearch -inline -regexp [dict keys $found] "(^|_)$wanted\$"]
  if {$corner eq ""} {
    error "at_corner_mean: no $wanted corner among [dict keys $found]"
  }
  set pins [dict get $found $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}
