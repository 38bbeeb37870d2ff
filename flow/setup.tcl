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
# view only, which every corner reads. A partition's timing views, and the
# clock slew at TT, are taken with one corner loaded.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typ TT fast FF} $corner]
  set libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend libraries($corner) $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    lappend libraries($corner) $lib_dir/$macro.lib
  }
  foreach partition $::env(PARTITIONS) {
    lappend libraries($corner) $build_dir/../$partition/${partition}_$corner.lib
  }
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}

# DESIGN
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_verilog $build_dir/synth.v
  link_design $level
} else {
  read_db $::env(STAGE_INPUT)
}

# CONSTRAINTS
# Every mode is timed at every corner, and repair serves them all. The
# functional mode comes first, and its constraints serve the views. Behind
# the clock tree the constraints are read with the tree in place, so that
# the port budgets count from the registers' mean clock arrival.
set modes {func bist select shift}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}

proc read_constraints {} {
  global modes corners libraries
  foreach mode $modes {
    set_mode $mode
    read_sdc [string map [list .func. .$mode.] $::env(SDC_FILE)]
    foreach corner $corners {
      set scenes [lmap scene [sta::scenes] {$scene name}]
      if {$mode ne [lindex $modes 0] && "${mode}_$corner" ni $scenes} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
      }
    }
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_constraints

# WIRES
# Clock wires are estimated as M5, where the tree is routed, in place of the
# platform's mean of all layers, which has nearly three times the resistance.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Flops stay RVT, and cells without a scan twin stay out. The small-cell
# pattern also bars the delay cells, which sizing would otherwise take as
# buffers on paths with slack; hold repair after the clock tree frees them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* ICG* DHL* DLL*
              DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}

# HOOKS
# A stage calls run_hook at fixed points; the tool layer may define a
# procedure hook_NAME for any of them.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
proc run_hook {name args} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name {*}$args
  }
}
