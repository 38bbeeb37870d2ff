set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# INTERMEDIATE BANKS
# Register files 0 and 1 hold the intermediate block. They stand flush with
# the west edge, mirrored so that their pins face the datapath: pass 1
# writes them and pass 2 reads them from that side.
set banks [find_macros {^g_ram\[[01]\]\.}]
lassign [size_of [lindex $banks 0]] bank_width bank_height
set y [expr {$core_middle - [llength $banks] * $bank_height / 2}]
foreach bank $banks {
  set y [place_on_straps $bank $core_left $y MY]
}

# LEVEL BANKS
# Register files 2 and 3 hold the levels. They stand flush with the east
# edge at its two ends, facing west, so that the output pins take the
# stretch between them.
set banks [find_macros {^g_ram\[[23]\]\.}]
place_on_straps [lindex $banks 0] [expr {$core_right - $bank_width}] $core_bottom R0
place_on_straps [lindex $banks 1] [expr {$core_right - $bank_width}] [expr {$core_top - $bank_height}] R0

# PINS
# Every pin is on the east edge, which faces the template partition; the
# copies west of it are mirrored so that theirs face it too.
set pin_low  [expr {$core_bottom + $bank_height + 2.0}]
set pin_high [expr {$core_top - $bank_height - 2.0}]
set pin_names {}
foreach port [get_ports *] {
  lappend pin_names [get_full_name $port]
}
set_io_pin_constraint -pin_names $pin_names -region right:$pin_low-$pin_high
