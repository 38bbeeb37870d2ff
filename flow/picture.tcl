set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid is drawn on the floorplan only, where it is the subject.
# At 0.12 um a pixel a row of cells is two pixels high.
set options {}
if {!$::env(PICTURE_POWER)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution 0.12 {*}$options $::env(PICTURE_PNG)
