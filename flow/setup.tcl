set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir  $::env(FLOW_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

source $flow_dir/$level/settings.tcl

set_thread_count $::env(NUM_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach partition $::env(PARTITIONS) {
  read_lef $build_dir/../$partition/$partition.lef
}

# CORNERS
# Setup is repaired at SS and hold at SS and FF. The SRAMs have a typical
# view only, which both corners read. A partition's timing views are
# written with one corner loaded.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach partition $::env(PARTITIONS) {
    read_liberty -corner $corner $build_dir/../$partition/${partition}_$corner.lib
  }
}

# DESIGN
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_verilog $build_dir/synth.v
  link_design $level
} else {
  read_db $::env(STAGE_INPUT)
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Flops stay RVT, and cells without a scan twin stay out. The small-cell
# pattern also bars the delay cells, which sizing would otherwise take as
# buffers on paths with slack; hold repair after the clock tree frees them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* ICG* DHL* DLL*
              DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
