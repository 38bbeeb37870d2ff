# CLOCKS
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, which every corner reads.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside_max [at_corner_mean clk max]
set outside_min [at_corner_mean clk min]
set period [get_property [get_clocks clk] period]

# INTRA PREDICTOR, WEST
set_input_delay {*}$outside_max -max 285 [get_ports -filter "direction == input" ip_*]
set_input_delay {*}$outside_min -min 0 [get_ports -filter "direction == input" ip_*]
set_output_delay {*}$outside_max -max 285 [get_ports -filter "direction == output" ip_*]
set_output_delay {*}$outside_min -min 0 [get_ports -filter "direction == output" ip_*]

# ENTROPY CODER, EAST
set_input_delay {*}$outside_max -max 355 [get_ports -filter "direction == input" ec_*]
set_input_delay {*}$outside_min -min 0 [get_ports -filter "direction == input" ec_*]
set_output_delay {*}$outside_max -max 355 [get_ports -filter "direction == output" ec_*]
set_output_delay {*}$outside_min -min 0 [get_ports -filter "direction == output" ec_*]

# REGISTER PORT, NORTH
# In test mode the register port registers take clk through the test clock mux.
if {[llength [get_clocks -quiet reg_clk]]} {
  set register_clock reg_clk
} else {
  set register_clock clk
}
set register_outside_max [at_corner_mean $register_clock max]
set register_outside_min [at_corner_mean $register_clock min]
set_input_delay {*}$register_outside_max -max 2500 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside_min -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_outside_max -max 2500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside_min -min 0 [get_ports {reg_ack reg_rdata*}]

# TEST, NORTH
# Scan input and enable arrive by 40% of the shift period. Each segment ends
# in a lockup latch that opens at half period, so scan_out leaves by 80%.
set_input_delay {*}$outside_max -max [expr {0.40 * $period}] [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside_min -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside_max -max [expr {0.20 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside_min -min 0 [get_ports scan_out*]

# RESETS
# rst_n and reg_rst_n are asynchronous and reach only their synchronizers.
# Each path is bounded by one period of the clock that samples it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] [get_property [get_clocks $register_clock] period]
set_false_path -hold -from [get_ports reg_rst_n]

# REGISTER PORT CROSSINGS
# The request and the acknowledge cross through ats_sync, and the address,
# data and read data are held while their qualifier crosses. Each crossing
# is bounded by one clk period, and hold between the two clocks is not checked.
if {$register_clock eq "reg_clk"} {
  set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $period
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $period
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
