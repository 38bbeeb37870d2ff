set top      [lindex $argv 0]
set out_dir  [lindex $argv 1]
set sdc_file [lindex $argv 2]
set sources  [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# RVT comes first so that it sets the units and alone gives the flops.
foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops, clock gates and latches come
# only from the wrappers or the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}

# REGISTERS
# Every register of the text keeps its own flop, in its own polarity, so
# that the sign-off's register matching and equivalence hold.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
  set blackboxes $::env(BLACKBOXES)
}
set read_options {}
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, the always-enabled ones included.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# SLVT is held to under a fifth of the cells, below the limit of 28%, to
# leave room for the swaps of timing repair in layout.
set_layout_estimate -figures {leak_price 0.15}

synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
