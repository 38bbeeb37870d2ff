# EXTRACTION WITH VIA RESISTANCE
# The layout tool's extraction leaves via resistance out (the database's
# cut layers carry it, and its extraction reads none), so its wires read
# the clock's insertion about 10 ps short, and the top's port paths several
# ps off sign-off's. Where this is sourced, extraction is made by OpenROAD
# from the layout as DEF, with the kit's via resistances
# (flow/extract_vias.tcl), and read back as SPEF. The DEF is written beside
# the SPEF under the name given.
set extract_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend extract_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  lappend extract_lefs $platform/lef/$macro.lef
}
foreach partition $::env(PARTITIONS) {
  lappend extract_lefs $build_dir/../$partition/$partition.lef
}

# extract_with_vias NAME SPEF: writes the layout as $build_dir/NAME.def,
# extracts it into SPEF (log in $build_dir/NAME.log) and reads that.
proc extract_with_vias {name spef} {
  global build_dir extract_lefs flow_dir
  write_def $build_dir/$name.def
  set ::env(EXTRACT_DEF)  $build_dir/$name.def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) $extract_lefs
  if {[catch {exec openroad -no_init -exit $flow_dir/extract_vias.tcl \
                 >& $build_dir/$name.log} message]} {
    error "extraction: OpenROAD failed ($message); see $build_dir/$name.log"
  }
  read_spef $spef
}
