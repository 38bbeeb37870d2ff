# CLOCK
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, which every corner reads.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every input and output is registered at its pin. Inputs arrive by 65% of
# the period and outputs leave by 35%, and the top's wire takes the rest.
# Every data input is driven by a register of the top or of another
# partition, so it changes no earlier than 2% of the period after the mean
# clock arrival. With a minimum of 0 the input paths took hold buffers of
# up to 115 ps at SS, which then missed setup.
source /opt/signoff/sdc.tcl
set outside_max [at_corner_mean clk max]
set outside_min [at_corner_mean clk min]
set period [get_property [get_clocks clk] period]
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set data_inputs [delete_from_list [all_inputs -no_clocks] $scan_inputs]
set data_outputs [delete_from_list [all_outputs] $scan_outputs]

set_input_delay {*}$outside_max -max [expr {0.65 * $period}] $data_inputs
set_input_delay {*}$outside_min -min [expr {0.02 * $period}] $data_inputs
set_output_delay {*}$outside_max -max [expr {0.65 * $period}] $data_outputs
set_output_delay {*}$outside_min -min 0 $data_outputs

# SCAN
# A segment ends in a lockup latch that opens at half period, so the link to
# the next segment leaves by 70% and arrives by 80%.
set_input_delay {*}$outside_max -max [expr {0.80 * $period}] $scan_inputs
set_input_delay {*}$outside_min -min 0 $scan_inputs
set_output_delay {*}$outside_max -max [expr {0.30 * $period}] $scan_outputs
set_output_delay {*}$outside_min -min 0 $scan_outputs
