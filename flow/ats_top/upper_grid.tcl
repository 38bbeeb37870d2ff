# UPPER GRID
# M7 straps join the top's M6 straps and the partitions' M6 pins. M8 and M9
# carry power only, as a mesh fed at the bumps. A bump pad of each rail
# stands every 50 um, in columns 50 um apart, with VDD pads at 25 um plus
# multiples of 50 in y and VSS pads 25 um above them. The columns start so
# that one passes over the template partition's centre, which leaves every
# lane's centre 13 um from a column (it was 19 um for lanes 0 and 2). The
# M9 offset puts a VSS strap under the centre of every VSS pad and two VDD
# straps under every VDD pad, since VSS drops more in the west strip, whose
# input buffers are further from a VSS pad. M8 and M9 are as wide as the kit allows
# (2 um), since the input buffers' 74 mW reach the bumps over them. The cut
# pitches keep the deck's spacing of V6 and V8, which the default via
# arrays break.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ats_template"} {
    set box [$inst getBBox]
    set pad_origin_x [expr {fmod(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $pad_pitch)}]
  }
}
set mesh_pitch 6.25
set m7_pitch   10.8
set m7_offset  2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch $mesh_pitch -offset 4.97
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $mesh_pitch \
  -offset [expr {fmod($pad_origin_x - $mesh_pitch / 2 - $core_margin + $mesh_pitch, $mesh_pitch)}]

# PARTITION FEEDS
# The static drop analysis draws a partition's current from its M6 supply
# pins at the partition's centre line. Midway between the 10.8 um M7
# straps of a net, that current ran 5.4 um along the 0.29 um pins, and a
# lane's centre dropped 19 mV (2.7%). Each partition therefore gets an M7
# strap of each net 0.6 um from its centre, VDD to the west and VSS to the
# east, unless a strap of that net already passes within 0.3 um. A new
# strap keeps 1.2 um between centres to every other M7 strap, so it moves
# along the tracks until it does.
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set m7_taken {}
for {set x [expr {$core_x0 + $m7_offset}]} {$x < $core_x1} {set x [expr {$x + $m7_pitch / 2}]} {
  lappend m7_taken $x
}

proc clear_of_straps {x taken} {
  foreach other $taken {
    if {abs($x - $other) < 1.2} {
      return 0
    }
  }
  return 1
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(PARTITIONS)} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  foreach net {VDD VSS} side {-1 1} first {0 0.5} {
    set own [expr {$core_x0 + $m7_offset + $first * $m7_pitch}]
    set own [expr {$own + round(($center - $own) / $m7_pitch) * $m7_pitch}]
    if {abs($own - $center) < 0.3} {
      continue
    }
    set placed 0
    for {set step 0} {$step <= 20 && !$placed} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$center + $side * 0.6 + $sign * $step * 0.064}]
        if {[clear_of_straps $x $m7_taken]} {
          add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch -offset [expr {$x - $core_x0}] \
            -number_of_straps 1 -nets $net
          lappend m7_taken $x
          puts [format "partition feed: %s strap at %.3f um over %s, centre %.3f um" $net $x [$inst getName] $center]
          set placed 1
          break
        }
      }
    }
  }
}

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
