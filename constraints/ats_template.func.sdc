source [file join [file dirname [info script]] registers.tcl]

# CLOCK
create_clock -name clk -period 709 [get_ports clk]

# MODE
# Functional capture, with scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Outside BIST the select register holds 0, so every SRAM takes its functional inputs.
hold_register bist_en_q 0

source [file join [file dirname [info script]] ats_template.common.tcl]

# SCAN
# The chains shift only in the shift mode, so their ports carry nothing here.
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs
