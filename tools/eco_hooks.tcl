# TIMING ECO
# The routed design is repaired again on extracted wires against the ECO
# stage's setup margin, and the changed nets are routed again.
proc hook_eco {setup_margin hold_margin} {
  global platform build_dir
  repair_routed_timing -all_gains -more_rounds -rounds 4 \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $build_dir/eco_drc.rpt]
}
