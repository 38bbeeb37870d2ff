source [file join [file dirname [info script]] registers.tcl]

# CLOCK
create_clock -name clk -period 5000 [get_ports clk]

# MODE
# Scan at the tester's rate. test_mode gives the register port registers clk
# through the test clock mux, and scan_en is free, so that shift and capture
# are both timed, and so is the BIST select.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ats_top.common.tcl]
