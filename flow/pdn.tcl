# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set pin_options {}
if {[llength $power_pin_layers] > 0} {
  set pin_options [list -pins $power_pin_layers]
}
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER {*}$pin_options
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {[file exists $flow_dir/$level/upper_grid.tcl]} {
  source $flow_dir/$level/upper_grid.tcl
}

# MACRO GRIDS
# Every fakeram has its supply rails on M4. The static drop analysis takes
# a macro's current at one point of one rail, and with the core's straps
# alone a register file's drop was 1.4 to 2% at its middle. Each macro
# therefore has M5 straps of its own every 1.35 um per net, tied to its
# rails and to the M6 straps above. The grid has no halo, so the core's
# straps stop at the macro's edge and the rails beside it keep theirs.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch [expr {$m5_pitch / 4}] -offset [expr {$m5_pitch / 16}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# A level that sets macro_upper_straps gives its macros M6 and M7 straps
# of their own as well, joined to the M8 mesh, a strap of each net every
# 2.7 um on both layers. Over a register file M6 is the only horizontal
# layer that signals have, and with its straps every 1.35 um it kept one
# to three tracks in a 0.57 um gcell: the top's global route overflowed
# by 44 tracks over the input buffers' column, and by none there with the
# wider pitch. An OpenROAD drop analysis of both global-route layouts, with
# the release's instance powers and bumps, put VSS at the register files
# at 1.72% against 1.56% (an estimate; VDD stayed at 1.74%, at lane 0).
if {[info exists macro_upper_straps] && $macro_upper_straps} {
  add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch 2.7 -offset 0.4
  add_pdn_stripe -grid macros -layer M7 -width 0.544 -pitch 2.7 -offset 0.7
  add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078
}

pdngen
if {[file exists $flow_dir/$level/bumps.tcl]} {
  source $flow_dir/$level/bumps.tcl
}
