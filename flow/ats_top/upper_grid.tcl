# UPPER GRID
# M7 straps join the top's M6 straps and the partitions' M6 pins. M8 and M9
# carry power only, as a mesh fed at the bumps. A bump pad of each rail
# stands every 50 um, in columns at 25 um plus multiples of 50, with VDD
# pads at 25 um plus multiples of 50 in y and VSS pads 25 um above them.
# The mesh's offset puts a VDD strap under the centre of every VDD pad and
# two VSS straps under every VSS pad. M8 and M9 are as wide as the kit
# allows (2 um), since the input buffers' 74 mW reach the bumps over them.
# The cut pitches keep the deck's spacing of V6 and V8, which the default
# via arrays break.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.25 -offset 4.97
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 6.25 -offset 4.97
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The core's M7 straps run on over the partitions and drop onto their M6
# supply pins. The top's own straps below M7 stop short of a partition by
# a halo, since a strap that ended at its edge broke the spacing to the
# partition's obstructions at the template's corner.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ats_lane ats_template} \
  -halo [list $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# REGISTER FILES
# The input buffers' register files stand along the west edge, where the
# core's M7 straps pass 10.8 um apart, so that their current ran up to
# 5 um along single M6 straps to the nearest M7 strap of its net. The
# macro grid therefore gives each of them M6 and M7 straps of its own for
# both nets, tied to the M8 mesh.
set macro_upper_straps 1
