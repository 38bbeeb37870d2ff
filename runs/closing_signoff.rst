Closing sign-off runs
=====================

The second whole runs (``second_signoff.rst``) left the template
partition 7.8 ps short of setup at SS, the top over its drop limit at the
bumps (2.69% and 2.05% against 2%), the top's equivalence and RTL checks
open on the partitions' scan inputs, and global route overflow at every
level. We changed the reset block, the top's scan order, constraints and
power grid, the placement of port registers and the clock tree, routed
every level again (4 threads) and ran ``signoff run`` in full on the
lane, the template partition and the top, in that order, each with
``--record``.

Changes
-------

* Template partition, placement: the prediction input registers stood up
  to 150 um from their pins, towards the store's macros, and 20 of the 24
  misses spent about 120 ps of the input's 35% on wire. Global placement
  now holds each register that a data port reaches only through buffers
  beside its pin, and legalization takes it from there. The lane leaves
  this off, since its 192 port registers crowded the pin edge and global
  routing overflowed by 76 tracks.
* Clock tree: each SRAM's clock buffer was hung beside the nearest leaf,
  and a net that drives clock gates counted as a leaf, so one 256x128
  macro was clocked 260 ps before the registers at its pins and the
  template partition's arrivals spread over 258 ps. Such nets are no
  longer leaves, and the spread is 37 ps with 8 levels (10 before). Tree
  buffers within 3 um of a macro take BUFx16f in the template partition,
  since a BUFx24 at a row end beside a macro, fed by M5 straps on one side
  only, dropped 1.01% of VDD.
* Template partition, ECO: the routed partition is repaired once more
  against a 10 ps setup margin, as the top is. Sign-off read -3.1 ps on six
  input ports before it, where hold buffers of 77 ps stood ahead of
  registers at their pins.
* Reset: a hold count after the ``clk`` synchronizer keeps the pipe in
  reset for 16 cycles after the synchronized ``rst_n`` rises, so every
  sampled pulse gives the full sequence, and the interface no longer asks
  for a 16-cycle reset. The bench pulses ``rst_n`` for 1, 2, 4 and 15
  cycles while a unit leaves and offers a descriptor and a register read
  at the first edge the ports accept (the 22nd after the rise).
* Top, scan: chain i runs ``scan_in[i]``, lane 0, lane 2, the template
  partition, lane 3, lane 1, the top's own segment, ``scan_out[i]``, so
  stitching rewires ``scan_out`` only (review table, C1). The link from
  lane 1 to the top's first flops is timed in shift only, since in func,
  bist and select ``scan_en`` is held low and the flops' unconditional SI
  checks read it at -122 ps from the lane's lockup latch. Each chain of
  the top ends on a flop of the main clock, because chain 31 ended on a
  register port flop and ``scan_out[31]`` followed ``reg_clk`` in the
  gate-level runs of the bench.
* Top, power: the drop analysis draws a partition's current from its M6
  pins on the partition's centre line, and lane 0's centre lay midway
  between two 10.8 um VDD straps. Each partition now gets an M7 strap of
  each net within 1.2 um of its centre, placed by query. The bump columns
  start over the template partition's centre, which brings every lane's
  centre to 13 um of a column (19 um before), and the M9 mesh puts a VSS
  strap under the centre of each VSS pad. An analysis of the floorplan in
  the sign-off's model went from 2.69% / 2.05% to 1.74% / 1.52% (VDD /
  VSS) before the layout was built.
* Make: a level's stages are redone when its own constraints change, not
  another level's.

Layouts
-------

Built at 207f3da (the partitions' layouts are byte for byte those of
60ef145, the top's those of 2ea80c6). Layout timing is the flow's own,
with both corners loaded.

=====================  =============  ================  =============
level                  lane           template          top
=====================  =============  ================  =============
run                    route_10       route_8           route_8
setup WNS, SS ps       +2.0           +9.0 (ECO)        +7.1 (ECO)
hold WNS, FF ps        +12.8          +7.3              -24.0
overflow (tracks)      2              28                46
router violations      0              0                 0
cells                  65,505         121,666           26,261
SLVT                   11.6%          21.1%             13.5%
utilization            66.4%          66.7%             75.4%
=====================  =============  ================  =============

Sign-off
--------

The lane's whole run (``signoff_lane_4``) and the template partition's
(``signoff_template_4``) end ``SIGNOFF PASS`` with 28 checks passed and
frozen, antenna, rebuilt, levels and faults not applicable::

  SIGNOFF PASS ats_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ats_template: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =============  ================
figure                      lane           template
==========================  =============  ================
setup WNS, SS (every mode)  +5.2 ps        +13.6 ps
hold WNS, FF                +10.5 ps       +6.4 ps
static drop VDD / VSS       0.57% / 0.79%  0.90% / 0.59%
power, TT                   58.4 mW        100.3 mW
clock insertion, SS         374.2 ps       378.6 ps
clock skew                  43.7 ps        34.0 ps
mutants, all / control      93.3% / 85%    96.7% / 100%
coverage, lines / branches  99.3% / 97.6%  97.6% / 97.1%
==========================  =============  ================

The two partitions' insertion delays are 4.4 ps apart at SS, within the
20 ps that the top's crossings allow.

The top's whole run (``signoff_top_4``) ends ``SIGNOFF OPEN`` with its
slack check open on the pending rows and every other check passed (29,
among them faults, levels and goals)::

  SIGNOFF OPEN ats_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record

* Setup meets at SS in every mode (+5.2 ps). Hold misses by 23.8 ps at
  FF, 22.0 ps at TT and 18.6 ps at SS on ``ec_ready``'s paths into the
  packer, in every mode (83 endpoints at FF). Sign-off reads the same
  window as the layout: ``ec_ready``'s budget counts from the mean arrival
  of the top's registers, the 5% derates act on about 610 ps of
  insertion, and the packer's branch of the tree arrives before the mean
  at SS and after it at FF. The layout before the last stitching change
  read -11.1 ps of setup and -5.1 ps of hold on the same paths, so the
  repair trades one for the other and finds no delay that meets both.
  We did not find a fix in this round. On the layout before the last
  stitching change, a skew limit of 15 ps on the top's tree gave the same
  tree (``route_8_t1``), a hold margin of 3 ps moved the miss to hold
  (+1.1 ps setup, -13.9 ps hold, ``route_8_t2``), and 50 um between tree
  buffers took the insertion to 712 ps and setup to -25.4 ps
  (``route_8_t3``), all in the layout's own timing.
* The drop at the bumps is 1.74% (VDD) and 1.56% (VSS) against 2%:

  ======  ================================  ===========================================
  rail    worst point in the second runs    worst point now
  ======  ================================  ===========================================
  VDD     lane 0's centre, 18.9 mV (2.69%)  lane 0's centre, 12.2 mV (1.74%)
  VSS     lane 3's centre, 14.4 mV (2.05%)  register file ``g_res[1]``, 10.9 mV (1.56%)
  ======  ================================  ===========================================

* Equivalence and RTL comparison pass with the partitions' scan inputs
  driven as in the RTL; the gate-level runs of the bench pass (24 of 24)
  now that no chain ends on a register port flop.
* Power 421.3 mW for the whole design at TT; clock insertion of the top's
  registers 622.2 ps at SS, skew 68.6 ps.
* Coverage 99.2% of lines and 98.7% of branches; mutants 97% (control
  90%).

A first whole run on this layout failed its exceptions check: the false
path from ``scan_in`` in func, bist and select matched no path, since
``scan_in`` now reaches only lane 0's scan inputs. The exception went
(207f3da) and the top was built again from it; its layout came out
byte for byte the same.

Own checks
----------

On these layouts:

* Scan shift through all 32 chains of each level and of the whole top
  (1,784 to 1,790 flops) passes, and the scan map generated from the
  routed netlists agrees with it.
* The 37 BIST fault runs pass in the RTL and on the routed netlists
  (3,549 cycles of March C- against 40,000), and the BIST map agrees with
  both.
* Every routed netlist is proved equal to its synthesized netlist (lane
  2 s, template partition 5 s, top 1 s of proof), and the routed template
  partition to its RTL (32 s).
* Flat timing (``flat_timing.rst``): every path between levels meets in
  every mode (setup +13.2 ps at SS, hold +24.5 ps at FF), and inside the
  partitions both meet; inside the top hold misses by 20.1 ps at FF on the
  same ``ec_ready`` paths.
* Global route overflow stays at every level (2, 28 and 46 tracks); the
  route check lists it, and the top's hold miss, as open.
* The hand-off views, timed in a fresh session with only the views and
  the kit's Liberty (``scripts/check_views.py``), agree with the whole
  runs within the record tolerance of 14.2 ps in 29 of 30 checks. The top's
  shift setup reads 605.4 ps there against 635.5 ps at sign-off (-30.1 ps),
  a miss of the check that we have not explained yet; the views carry the
  flow's extraction, the sign-off its own.

What was not run
----------------

``make signoff`` from a clean clone had not been run at that point; it
has been since, for release 1.0 (``release_1_0.rst``). The routed lane's direct proof against its RTL was not
run again; it ended undecided three times earlier today (13 to 22
minutes).

Hold ECO on the top
-------------------

After the whole runs above, a hold ECO stage was added to the top's flow
(``flow/hold.tcl``, after the timing ECO, commit 9344c60). On every
register input short of hold it puts SLVT delay cells (HB1 to HB4) before
the input pin on the worst hold path that has the most setup slack to
spare, in two rounds (10 ps then 12 ps of hold aimed at), locks every
other cell for legalization and routes the changed nets again. Built
from a clean build folder at 9344c60 (run ``route_9`` in
``runs/runs.csv``, 4 threads):

* layout: 221 delay cells, 71 register inputs left short of the 12 ps
  aimed at, no router violation; final timing setup +0.6 ps at SS, hold
  -2.1 ps at FF in every mode; SLVT 14.2%; 26,452 cells.
* sign-off, slack check alone (``signoff run signoff/ats_top.toml --only
  slack``, folder ``top_slack``, 388 s, so no sign-off): setup +5.2 ps
  (``u_input.res_in_data``, unchanged); hold -2.1 ps at FF in func, bist
  and select (7 of 10,102 endpoints, 8.8 ps in all) and -1.3 ps in shift
  (5 endpoints), all ``ec_ready`` into ``u_packer.ec_side``; before the
  stage -23.8 ps on 83 endpoints.
* Whole run of the top on this layout (``signoff run signoff/ats_top.toml
  -j 4 --record``, 3,510 s): ``SIGNOFF FAIL ats_top (not signed off): 28
  passed; failed: levels; open: slack``. Every other check passed,
  drc, lvs, ir, clocks, gatesim and mutants included. ``levels`` failed
  because the partitions' own whole runs had been made in a build folder
  that no longer exists, so no run of their own had judged the rebuilt
  (byte-identical) partition GDS; they were not run again. The figures
  that this run wrote to ``runs/signoff.csv`` were not kept, so the top's
  figures in the tables above stay those of the layout before the stage.

Hold ECO on the top, second version
-----------------------------------

The first version's own timing read these paths 4 ps better than sign-off
(+1.9 against -2.1 ps), and its smallest step, an SLVT HB1 cell (about
11 ps at FF for 20 ps at SS), was too large for the last seven inputs,
whose pins had 13 to 19 ps of setup. Reading the paths showed why the
window is so narrow: the reference register of the port budgets is
clocked at 330 ps at FF and 666 ps at SS, the packer's registers at
394 ps and 586 ps. The packer's leaves hang on long wires at the east
edge, whose delay is the same at every corner, where the mean is mostly
cell delay, so the packer's clock comes 64 ps after the mean at FF and
80 ps before it at SS. The second version (commit ad7dd93):

* extracts every round in OpenROAD, with each cut layer's resistance
  from the kit's RC settings (``flow/extract_vias.tcl``); the layout
  tool's extraction leaves via resistance out. On the first version's
  layout, OpenROAD's extraction and sign-off's parasitics gave the same
  slack in one session of the layout tool (setup +5.6 ps, hold -4.8 ps;
  sign-off's own sessions read +5.2 and -2.1 ps, so the layout tool's
  timing engine reads these hold paths 2.7 ps worse);
* steps the delay cells through the three threshold voltages of each size
  (1.5 to 4 ps a step at FF);
* lets a gate of a short path take the next slower threshold voltage of
  its footprint (19 gates);
* and, where a packer input still misses hold with no room on the data
  side, gives the register its own clock cell, fed from its leaf
  buffer's input net: cell delay in place of the leaf's wire, so that the
  clock comes earlier at FF and not earlier at SS (6 registers: five
  ``ec_side`` with HB1xp67 RVT, one ``ec_levels`` with HB2xp67 LVT).

Built from the hold stage on at ad7dd93 (run ``route_10`` in
``runs/runs.csv``, 4 threads; the stages before it are built from the
same files as ``route_9``, in a build folder rebuilt from empty this
session, and their sign-off slack check read the same figures):

* layout: 341 delay cells, 19 gates slowed, 6 clock cells, no router
  violation; SLVT 13.8%; 26,510 cells; utilization 75.43%. The stage's own
  timing (with via resistance) ends at setup -0.5 ps at SS and hold
  -0.5 ps at FF. The final report, which extracts without via resistance
  and chooses the port budgets' reference registers before the wires are
  read, reads setup -5.1 ps (``ec_levels[13]``, TNS -122.6 ps) and hold
  +2.1 ps; that row stays open in the route check
  (``route_ats_top_setup``).
* sign-off, slack check alone (folder ``top_slack``, 1,008 s): every
  slack item passes, setup +2.3 ps at SS and hold +1.8 ps at FF; the
  pending rows of the top's hold were removed.
* Whole runs on this build folder (``signoff run signoff/LEVEL.toml -j 4
  --record``, one at a time): the lane ``SIGNOFF PASS ats_lane: 28
  passed`` and the template partition ``SIGNOFF PASS ats_template: 28
  passed``, each with the figures recorded before (``runs/signoff.csv``
  unchanged). The top's whole run (about 6,900 s) ends::

    SIGNOFF PASS ats_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

  with setup +2.3 ps at SS and hold +1.8 ps at FF, power 421.3 mW.
* Own checks on the new top: the route check (one open row, the final
  report's setup), scan shift through all 32 routed chains, the scan map
  against it (unchanged), the routed top proved equal to its synthesized
  netlist, the 37 BIST fault runs in the RTL and on the routed netlists,
  and the BIST map against both: all pass.
* Flat timing (``flat_timing.rst``), which reads the layout tool's own
  extraction: every path between levels meets (setup +13.2 ps at SS,
  hold +24.5 ps at FF); inside the partitions both meet; inside the top
  setup reads -6.6 ps at SS on 72 ``ec_ready`` endpoints and hold +6.1 ps
  at FF, against sign-off's +2.3 and +1.8 ps.
