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
