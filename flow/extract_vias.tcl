# EXTRACTION WITH VIA RESISTANCE
# An OpenROAD session that extracts the wires of a routed layout given as
# DEF, with each cut layer's resistance taken from the kit's RC settings
# (kilo-ohms there, ohms in the database). The layout tool's own extraction
# leaves via resistance out, which reads the clock's insertion about 10 ps
# short at the top. Inputs from the environment: EXTRACT_DEF, EXTRACT_SPEF,
# EXTRACT_LEFS (the technology LEF first), FLOW_HOME.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set settings [open $platform/setRC.tcl]
set found 0
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
    set layer [$tech findLayer $cut]
    if {$layer eq "NULL"} {
      error "extraction: the RC settings name a cut layer $cut that the technology lacks"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr found
  }
}
close $settings
if {$found == 0} {
  error "extraction: no via resistance in $platform/setRC.tcl"
}
puts "extraction: resistance of $found cut layers from the kit's RC settings"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
