source [file join [file dirname [info script]] registers.tcl]

# CLOCK
create_clock -name clk -period 5000 [get_ports clk]

# MODE
# Scan at the tester's rate. scan_en is free, so that shift and capture are
# both timed, and so is the BIST select.

source [file join [file dirname [info script]] ats_lane.common.tcl]
