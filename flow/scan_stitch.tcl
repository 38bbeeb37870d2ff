source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 32

# ORDER BY LOCATION
# Flops are taken in a serpentine over bands of the core, which keeps each
# chain in one neighbourhood, and cut into chains that differ by one flop
# at most. The band height gives about as many bands as chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / $chain_count}]
set keyed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set band [expr {($y - [$core yMin]) / $band_height}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  lappend keyed [list $band $x [$flop getName] $flop]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

set total [llength $ordered]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# STITCH
# Chain i runs from scan_in[i] through its flops, QN to SI, into a lockup
# latch and out at scan_out[i]. The chains invert at every flop, as the
# flush test expects.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The scan outputs were tied low in the netlist, through a buffer each:
# a buffer or tie that no longer drives anything goes, with its input net.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set drivers [$net getITerms]
  odb::dbNet_destroy $net
  foreach iterm $drivers {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

proc scan_out_lockup {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc on_main_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # A synchronizer's first stage never ends a chain.
  if {[string match *stage1* [lindex $members end 2]] && $length > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  # Where the stitching adds the lockup latch, the last flop gives it its
  # clock, so that flop must run on the main clock: the register port's
  # flops run on reg_clk outside test mode, and scan_out would change with
  # reg_clk.
  if {[scan_out_lockup [$block findBTerm "scan_out\[$chain\]"]] eq "NULL"} {
    for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
      set entry [lindex $members $index]
      if {[on_main_clock [lindex $entry 3]] && ![string match *stage1* [lindex $entry 2]]} {
        break
      }
    }
    if {$index != [llength $members] - 1} {
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
  }

  # At the top the segment comes last: it starts at the scan output of the
  # last partition in the chain, which the netlist joins straight to
  # scan_out, so only scan_out is rewired and every partition scan input
  # stays as in the RTL. The link takes a name of its own, so that the new
  # net at scan_out is named after the port and the netlist needs no assign.
  if {[info exists scan_previous_partition]} {
    set head [[[$block findInst $scan_previous_partition] findITerm "scan_out\[$chain\]"] getNet]
    $head rename "scan_link_${scan_previous_partition}_$chain"
  } else {
    set head [port_net $block "scan_in\[$chain\]"]
  }

  set net $head
  foreach entry $members {
    set flop [lindex $entry 3]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }
  set last [lindex $members end 3]

  # The partitions' RTL ends each segment in a lockup latch whose input is
  # tied low; where there is none, one is added on the last flop's clock.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set lockup [scan_out_lockup $out_bterm]
  if {$lockup eq "NULL"} {
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    lassign [$last getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$lockup findITerm Q] connect $out_net
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      remove_dead_driver $old_net
    }
    $out_bterm connect $out_net
  }
  set old_net [[$lockup findITerm D] getNet]
  [$lockup findITerm D] disconnect
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }
  [$lockup findITerm D] connect $net
}

puts "scan stitch: $total flops in $chain_count chains of $base to [expr {$base + ($extra > 0)}]"
global_connect
write_db  $build_dir/stitch.odb
write_def $build_dir/stitch.def
