source [file join [file dirname [info script]] registers.tcl]

# CLOCKS
create_clock -name clk -period 709 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# MODE
# Entry to and exit from BIST at full rate: the register port runs on
# reg_clk, scan shift is off and the BIST select is free.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ats_top.common.tcl]

# BIST SELECT
# After every change of the select, the BIST controller keeps every SRAM
# enable low for BIST_SETTLE (10) cycles, so the select's fan-out to the
# SRAM pins has ten cycles. Hold stays at the launching edge. The top's
# register file wrappers copy the select into a register of their own
# ahead of their muxes, and their assertion counts from that register.
set select [get_cells -quiet {u_input.*.bist_sel_q*}]
if {![llength $select]} {
  error "no select register in the register file wrappers"
}
set_multicycle_path -setup 10 -from $select -to [sram_inputs]
set_multicycle_path -hold 9 -from $select -to [sram_inputs]

# SCAN
# The chains shift only in the shift mode, so the scan outputs carry
# nothing here. The partitions' timing views are written from their func
# constraints, which cut their scan ports, so a view keeps the clock to
# output arcs of its scan outputs but checks nothing at its scan inputs.
# The links into the partitions' segments, from scan_in to lane 0 and from
# each partition to the next, need no exception here. No mode of the top
# times them, and only flat timing does.
set_false_path -to [get_ports scan_out*]

# The top's own segment follows lane 1's in every chain, so lane 1's scan
# outputs reach the SI pins of the top's first scan flops, which the
# flops' unconditional SI checks time at the full rate. With scan_en held
# low no SI pin reaches a register, as the equivalence of the routed
# netlist to the RTL, with scan_en at 0, shows.
set_false_path -through [get_pins {u_lane1/scan_out[*]}]
