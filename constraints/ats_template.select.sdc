source [file join [file dirname [info script]] registers.tcl]

# CLOCK
create_clock -name clk -period 709 [get_ports clk]

# MODE
# Entry to and exit from BIST at full rate, with scan shift off and the
# BIST select free.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ats_template.common.tcl]

# BIST SELECT
# After every change of the select, the BIST controller keeps every SRAM
# enable low for BIST_SETTLE (10) cycles, so the select's fan-out to the
# SRAM pins has ten cycles. Hold stays at the launching edge.
set select [register_cells bist_en_q]
set_multicycle_path -setup 10 -from $select -to [sram_inputs]
set_multicycle_path -hold 9 -from $select -to [sram_inputs]

# SCAN
# The chains shift only in the shift mode, so their ports carry nothing here.
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs
