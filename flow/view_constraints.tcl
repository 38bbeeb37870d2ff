set mode     $::env(MODES)
set view_sdc $::env(VIEW_SDC)

# CONSTRAINT KEYS
# Each constraint is counted once for every object that it sets, so that
# the count does not change where the timer joins two exceptions into one
# or writes a port delay line by line. An exception counts once for each
# pair of start and end objects.
set kinds {clocks case_values input_delays output_delays exceptions}

# The timer hands the traced calls its objects as handles, and the written
# file names them, each query tagged with the kind that its handle has.
proc object_names {objects} {
  lmap object $objects {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
      string cat $kind: [get_full_name $object]
    } else {
      set object
    }
  }
}

proc constraint_keys {command arguments} {
  set options {}
  set flags {}
  set values {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-name -clock -reference_pin -from -to -through -source -master_clock}} {
      dict lappend options $word [object_names [lindex $arguments [incr i]]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  set objects [object_names [lindex $values end]]

  switch -- $command {
    create_clock - create_generated_clock {
      if {[dict exists $options -name]} {
        return [dict get $options -name]
      }
      return [lindex $objects 0]
    }
    set_case_analysis {
      return [lmap object $objects {list $object [lindex $values 0]}]
    }
    set_input_delay - set_output_delay {
      set sides {}
      foreach flag $flags {
        if {$flag in {-min -max}} {
          lappend sides [string range $flag 1 end]
        }
      }
      if {![llength $sides]} {
        set sides {min max}
      }
      set clock ""
      if {[dict exists $options -clock]} {
        set clock [regsub {^\w+:} [lindex [dict get $options -clock] 0 0] {}]
      }
      set keys {}
      foreach object $objects {
        foreach side $sides {
          lappend keys [list $object $side $clock]
        }
      }
      return $keys
    }
    default {
      set value ""
      if {[llength $values]} {
        set value [format %.4f [lindex $values 0]]
      }
      set kind [list $command [lsort $flags] $value]
      if {[dict exists $options -through]} {
        lappend kind [dict get $options -through]
      }
      set starts [expr {[dict exists $options -from] ? [lindex [dict get $options -from] 0] : "*"}]
      set ends [expr {[dict exists $options -to] ? [lindex [dict get $options -to] 0] : "*"}]
      set keys {}
      foreach start $starts {
        foreach end $ends {
          lappend keys [list {*}$kind $start $end]
        }
      }
      return $keys
    }
  }
}

proc kind_of {command} {
  switch -- $command {
    create_clock - create_generated_clock { return clocks }
    set_case_analysis { return case_values }
    set_input_delay { return input_delays }
    set_output_delay { return output_delays }
    default { return exceptions }
  }
}

# AS READ
set counted_commands {create_clock create_generated_clock set_case_analysis set_false_path
                      set_multicycle_path set_max_delay set_min_delay set_input_delay set_output_delay}

proc count_read {call operation} {
  set command [lindex $call 0]
  lappend ::read_keys([kind_of $command]) {*}[constraint_keys $command [lrange $call 1 end]]
}

foreach kind $kinds {
  set read_keys($kind) {}
  set written_keys($kind) {}
}
foreach command $counted_commands {
  trace add execution $command enter count_read
}

# WIRES BEFORE CONSTRAINTS
# Sign-off reads the extracted wires before the constraints, so that each
# port budget counts from the register nearest the mean clock arrival on
# the loaded clock wires. The layout's stages read the constraints first.
# Here the level's extracted wires are read just before the first
# constraint file, and the written file names the registers that sign-off
# takes.
set wires_read 0
proc read_wires_first {call operation} {
  if {!$::wires_read} {
    set ::wires_read 1
    read_spef $::build_dir/final.spef
  }
}
trace add execution read_sdc enter read_wires_first

source $::env(FLOW_DIR)/setup.tcl

trace remove execution read_sdc enter read_wires_first
if {!$wires_read} {
  error "view constraints: no constraint file was read, so the wires were not read"
}

foreach command $counted_commands {
  trace remove execution $command enter count_read
}

# WRITTEN FILE
# write_sdc names the library of the first corner in every driving cell.
# The name is taken out, as the constraints leave it out, so that each
# corner's session takes the cell from its own library.
file mkdir [file dirname $view_sdc]
write_sdc $view_sdc.full
set input [open $view_sdc.full]
set output [open $view_sdc w]
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $output $line
}
close $input
close $output
file delete $view_sdc.full

# The file is read back in a safe interpreter that has the object queries
# and the constraint commands but no variables, no expr and no source, so
# that anything in it that is not a plain figure or name stops the run.
proc count_written {command args} {
  if {$command in $::counted_commands} {
    lappend ::written_keys([kind_of $command]) {*}[constraint_keys $command $args]
  }
}

proc tag_objects {kind names} {
  lmap name $names {string cat $kind: $name}
}

proc refuse_written {command args} {
  error "'$command' is not a constraint of a stand-alone file"
}

set reader [interp create -safe]
foreach command {expr set unset proc global upvar uplevel namespace info eval subst} {
  $reader hide $command
}
foreach {command kind} {get_ports Port get_pins Pin get_cells Instance get_nets Net get_clocks Clock
                        get_lib_cells LibertyCell get_lib_pins LibertyPort} {
  $reader alias $command tag_objects $kind
}
foreach command [concat $counted_commands {current_design set_clock_uncertainty set_clock_latency
                   set_clock_transition set_propagated_clock set_clock_groups set_timing_derate
                   set_driving_cell set_load set_input_transition set_max_transition set_max_capacitance
                   set_max_fanout set_disable_timing set_sense set_units}] {
  $reader alias $command count_written $command
}
$reader alias unknown refuse_written
if {[catch {$reader invokehidden source $view_sdc} message]} {
  file rename -force $view_sdc $view_sdc.bad
  error "$view_sdc: $message"
}
interp delete $reader

# COMPARISON
set differ {}
foreach kind $kinds {
  set read_count [llength [lsort -unique $read_keys($kind)]]
  set written_count [llength [lsort -unique $written_keys($kind)]]
  puts [format "view constraints %-6s %-13s read %7d written %7d" $mode $kind $read_count $written_count]
  if {$read_count != $written_count} {
    lappend differ $kind
  }
}
if {[llength $differ]} {
  file rename -force $view_sdc $view_sdc.bad
  error "$view_sdc: the written $differ differ from what the constraints set"
}
