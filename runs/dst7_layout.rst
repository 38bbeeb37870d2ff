Layout round for the DST-VII kernel
===================================

The RTL of this round (commits d34aaae to 12a6101) changes every level:
both kernel tables hold DST-VII as defined, the template partition's cost
predictor takes DCT-VIII magnitudes from DST-VII rows over the reversed
vector (64 passes a 16x16 side instead of 32), the top paces the residual
at one beat every 4/N cycles, and STATUS takes both of its bits from one
clk cycle. The bench gives ``dep16_cycles`` 350 (318 before, limit 370)
and ``dep8_cycles`` 140. All runs are at 4 threads in the main build
folder.

First layout and the port registers
-----------------------------------

The first template partition layout (``route_14``) ended at -13.5 ps of
setup (TNS -117 ps), 96 tracks of global route overflow, on the
``cand_pair`` outputs and the ``lvl_data`` inputs::

  cand_pair[6]$_DFFE_PP_/CLK   424.5   (reference register 365.0)
  rebuffer4648 rebuffer15824 rebuffer4649 output16864   108 ps of wire
  cand_pair[6] (out)           -13.5   slack (VIOLATED)

The register sat at (171.5, 217.6) um and its pin at (174.3, 26.2) um.
Global placement holds each port register beside its pin, but its edge
test compared the pin's centre with the die's edge. A pin lies inside the
die, so no east or west pin matched and all 175 registers of the east
edge were held at one spot on the north edge. The test now compares the
pin's box with the die's edges (commit 454b12d). Only the template
partition holds its port registers, so the lane's global placement came
out byte for byte as before.

We also tried a three-pass cost predictor (``route_14_t1``: DCT-II and
DST-VII of two vectors a cycle, then DST-VII over the four reversed
vectors, 48 passes a 16x16 side). With the edge test mended it read
-33.7 ps after the clock tree against -0.0 ps for the committed
predictor, so it was not kept and is not in the tree.

=============================  ==============  ==============
template partition             ``route_14``    ``route_15``
=============================  ==============  ==============
setup after the clock tree     -36.4 ps        -0.0 ps
setup at global route          -32.8 ps        +0.3 ps
overflow, tracks / edges       96 / 96         28 / 28
setup after the flow, SS       -13.5 ps        +7.9 ps
hold after the flow, FF        +0.3 ps         +9.4 ps
cells                          118,843         117,845
SLVT share                     20.3%           26.5%
=============================  ==============  ==============

The lane's clock tree, built again on ``route_15``'s clock reference
(417.9 ps after the template partition's clock tree), came out byte for
byte as on ``route_14``'s, so the lane of this round is ``route_14``:
+4.6 ps setup at SS and +11.8 ps hold at FF after the flow, 2 tracks of
overflow, no router violation, 64,121 cells, SLVT 14.3%.

Sign-off checks run on these layouts
------------------------------------

* The template partition's whole run (``signoff run
  signoff/ats_template.toml -j 10 --record``) stopped with the session's
  background jobs after 10 checks, all passing: lock, size, bench,
  placement, design, structure, coverage, grid, crossings and equiv
  (three more were not applicable). It gave no verdict and is not
  recorded in ``runs/signoff.csv``.
* The template partition's timing alone (``--only slack``): ``FAIL
  slack 69 of 72``, setup -1.0 ps at SS in func, bist and select on 4
  endpoints (TNS -2.8 ps), all from ``tpl_pred_data`` to the
  ``pred_data_q`` input registers (worst ``tpl_pred_data[9]``); hold
  +9.4 ps. The flow's own final report read +7.9 ps. A timing ECO on
  those four input registers is the next step for this layout.
* The lane's timing (``signoff run signoff/ats_lane.toml --only slack``):
  ``PASS slack 72 of 72``, setup +1.8 ps, hold +11.8 ps.
* The top's mutants on main's RTL (``--only mutants``): ``PASS``, 100% of
  all and 95% of control mutants killed.
* The routed template partition proved equal to its RTL directly, in
  55 s (``tools/equiv.sh``, ``ats_template_final``).
* The four-state reset run, the BIST fault runs (37 of 37) and the BIST
  map against them, and the own checks' cases pass on main's RTL.

Frozen outlines and the port reference (``route_16``)
-----------------------------------------------------

The lane's whole sign-off run on ``route_14`` (``signoff run
signoff/ats_lane.toml -j 10 --record``) ended ``SIGNOFF FAIL``: 27
checks passed and ``goals`` failed on ``die_area_um2`` 16,076 against at
least 16,079. The flow sized each partition's core from its netlist, and
the DST-VII tables' smaller ROM logic gave a lane die of 126.68 x
126.90 um. The top's core follows the lane's height, so the top built in
CI on these views was lower, and its bump points differed from the
committed ones. The template partition had grown by one site, to
174.37 um. Both outlines are now fixed at the frozen sizes
(``flow/ats_lane/outline.tcl``, ``flow/ats_template/outline.tcl``,
commit 6274142), and every level was laid out again (``route_16``). The
top's floorplan and bump points came out as committed.

The template partition's 1.0 ps miss on ``route_15`` came from the port
budgets' reference register. The layout reads the constraints before the
wires, so it counted the input delays from the register nearest the mean
clock arrival on unloaded clock wires (``u_inverse.d2_scaled[2][21]``),
while sign-off reads the wires first and takes
``u_store.g_left[2].u_column.rd[20]``, 10.9 ps later at SS; path for path
the two agreed once the reference was allowed for (flow +9.2 ps, sign-off
-1.0 ps on ``tpl_pred_data[9]``). On ``route_16`` the same cause showed
at every level:

* the template partition's input hold read +4.4 ps in the flow and
  -0.4 ps at sign-off on ``lvl_data[40]`` (minimum register 4.8 ps
  earlier at FF);
* the top's ``ec_ready`` paths into the packer read -14.9 ps in the flow
  and -0.04 ps at sign-off (``--only slack``, 2 endpoints), its input
  budgets counting from a register that was late on the wires.

``flow/port_reference.tcl`` (commit 3f740f8) finds sign-off's registers
on the extracted wires and counts every input and output path from them.
The threshold ECO, now also the template partition's last stage, swaps
against those counts, and where an input's hold is short and no cell of
its path has a slower twin of its footprint, the register's leaf buffer
takes a faster threshold voltage, with the setup it takes from the
leaf's other registers won back on their own gates. The final report
writes ``signoff_ref_setup_wns_ps`` and ``signoff_ref_hold_wns_ps``, which
the route check judges.

A top built on new partition views kept the placement, tree and routes
repaired against the old views whenever its floorplan came out byte for
byte the same, since only the floorplan stamped the views. Every top
stage now stamps them (commit a861b0b), and the top of ``route_16`` was
built again from its scan swap on the final partition views.

============================  =============  ==================  =============
``route_16``                  lane           template partition  top
============================  =============  ==================  =============
setup at global route         -6.2 ps        +1.0 ps             -44.4 ps
overflow, tracks              1              52                  7
setup after the flow          +4.0 ps        +1.8 ps             -7.0 ps
as sign-off counts the ports  +4.0 ps        +4.0 ps             +4.6 ps
hold as sign-off counts them  +10.7 ps       -0.4 ps             +11.1 ps
threshold ECO                 not taken      12 swaps, 2 leaves  18 swaps
cells                         65,234         120,931             26,227
SLVT share                    12.4%          26.1%               14.3%
============================  =============  ==================  =============

The first three rows are the layout's own counts, with the port budgets
counted from the registers chosen on unloaded wires; the next two count
the ports from the registers that sign-off takes on the extracted wires.

Sign-off of ``route_16``
------------------------

Whole runs, one at a time, each ``signoff run signoff/LEVEL.toml -j N
--record``::

  SIGNOFF PASS ats_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ats_template: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ats_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

* Lane (30 minutes at 10 cores): setup +4.0 ps, hold +10.7 ps, IR drop
  0.85%, 58.1 mW.
* Template partition (56 minutes at 10 cores): setup +4.0 ps, hold
  +0.1 ps on ``lvl_data[30]`` (the thinnest margin of the design), IR drop
  0.73%, 104.7 mW. Its route check reads that input -0.4 ps from the
  same reference register, so ``route_ats_template_hold`` is listed in
  ``signoff/pending``.
* Top (50 minutes at 12 cores): setup +4.7 ps, hold +12.2 ps, IR drop 1.73% at
  its bumps, 424.7 mW for the whole design, coverage 99.3% / 98.7%,
  mutants 100% / 95%.
* An earlier template partition run on ``route_16``, before the
  threshold ECO's leaf step, failed ``slack`` on hold at FF only: -0.37 ps
  on ``lvl_data[40]``, 1 of 40,365 endpoints.

Own checks on ``route_16``: flat timing (``make flat-timing``, 16 of 16,
worst setup +4.0 ps inside the lanes, hold +10.7 ps), scan shift through
all 32 chains and the scan map against it, the BIST fault runs on the
routed netlists and the BIST map against them (the map is unchanged), the
bump points, and the route checks (above). The scan map and the partition
budgets were generated again from this build.

Hand-off views
--------------

``make views`` and ``python3 scripts/check_views.py`` on ``route_16``: 30
of 30 comparisons within the tolerance of 14.2 ps. The top's stand-alone
constraints read setup -6.7 ps in func, bist and select where sign-off
reads +4.7 ps (-11.4 ps of 14.2): they are written from the layout's
session, whose port budgets count from the registers chosen before the
wires were read.

Template partition input hold (``route_17``)
--------------------------------------------

On ``route_16`` sign-off read the template partition's hold at
+0.1 ps on ``lvl_data[30]``, and the route check -0.4 ps. The inputs
from the lanes pass two delay cells that are RVT already, so the
threshold ECO had no slower twin to take, and its leaf step could not
speed up the register's leaf without taking the setup of the leaf's
other registers below 3 ps. The hold repair of the earlier stages had
aimed at 6 ps, but counted from the register chosen on unloaded clock
wires, 4.8 ps earlier at FF than sign-off's.

The template partition now takes the hold ECO (``flow/hold.tcl``) after
its timing ECO and before its threshold ECO (commit 0cba7cf). The
stage reads the constraints again on the extracted wires, so its
minimum delays count from sign-off's register, and it aims at 4 ps
(keeping 6 ps of setup) and then at 3 ps (keeping 4 ps). Inside the
partition every path holds over 4 ps, so only the data inputs are
mended. The stage started at -0.6 ps (30 inputs under 4 ps). It added 8
delay cells and moved 5 buffers to a slower threshold voltage, and
ended at +1.8 ps with setup 5.0 ps by its own count. Seven inputs
between 1.8 and 3.0 ps were left as they were: the smallest delay cell
gives about 10 ps of hold, and their setup could not pay for it. The
stage took about 12 minutes, and a second run on the same input wrote
the same layout (same DEF digest). The threshold ECO then started at setup 2.9 ps
as sign-off counts the ports. The stage counts maximum delays from the
minimum's register too, so it had read those paths' setup about 3 ps
high. It swapped 15 cells and one clock leaf, and ended at setup 3.2 ps
and hold 1.4 ps. The lane is ``route_16``'s, unchanged. The top was
built again on the new views, from its floorplan.

============================  ==================  =============
``route_17``                  template partition  top
============================  ==================  =============
setup at global route         +1.0 ps             -32.8 ps
overflow, tracks              52                  12
setup after the flow          +1.0 ps             -0.7 ps
as sign-off counts the ports  +3.2 ps             +6.5 ps
hold as sign-off counts them  +1.4 ps             +8.1 ps
hold ECO                      8 cells, 5 slowed   253 cells, 13 slowed
threshold ECO                 15 swaps, 1 leaf    32 swaps
cells                         120,939             27,009
SLVT share                    26.1%               15.8%
============================  ==================  =============

The template partition's global route is ``route_16``'s. The top's 12
tracks of overflow are 10 at lanes 1 and 3's pin edges beside the
channel crossing east of the template partition, 1 north of the
template partition near its west end and 1 in the channel east of it
near its south-east corner.

Sign-off of ``route_17``, whole runs one at a time::

  SIGNOFF PASS ats_template: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ats_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

* Template partition (56 minutes at 10 cores): setup +3.5 ps at SS,
  hold +2.0 ps at FF on ``lvl_data[7]`` (was +4.0 ps and +0.1 ps), power
  104.7 mW.
* Top (61 minutes at 12 cores): setup +9.0 ps at SS, hold +9.6 ps at FF
  (+10.7 ps in func, on ``ec_ready`` into the packer), IR drop 1.73% VDD
  and 1.72% VSS at its bumps, 424.6 mW for the whole design, coverage
  99.3% / 98.7%, mutants 100% / 95%.

Own checks on ``route_17``: flat timing (``make flat-timing``, 16 of 16
sessions meet: setup +4.0 ps inside the lanes, hold +8.1 ps in func on
the top's ``ec_ready`` paths into the packer and +7.7 ps in shift,
crossings +17.5 ps setup and +27.0 ps hold), the route checks (the template partition's hold row is
gone), scan shift through all 32 chains and the scan map against it,
the BIST fault runs on the routed netlists and the BIST map against them
(the map is unchanged), the bump points (unchanged), the routed template
partition and top proved equal to their synthesized netlists
(``tools/equiv_routed.sh``), and the routed template partition proved
equal to its RTL directly in 47 s (``tools/equiv.sh``,
``ats_template_final``). The scan map and the partition budgets were
generated again from this build.

The routed lane of ``route_16`` was proved equal to main's RTL directly
in 32 s (``tools/equiv.sh ats_lane build/ats_lane/final.v``, 6
threads). On the release's RTL the same proof had ended undecided in
four tries (``runs/release_1_0.rst``). CI now runs it beside the
template partition's (``equiv_ats_lane_final``).

Hand-off views of ``route_17``
------------------------------

The views' constraint files now read the extracted wires before the
constraints (commit f8069cb), so each port's ``-max`` and ``-min``
budgets name the registers that sign-off takes. ``make views`` and
``python3 scripts/check_views.py``: 30 of 30 comparisons within the
tolerance of 14.2 ps. The top's func, bist and select setup reads
+8.1 ps where sign-off reads +9.0 ps (on ``route_16``, with the
registers chosen before the wires, -6.7 ps against +4.7 ps). The
template partition's hold reads +1.6 ps against +2.0 ps. The lane's
views name new registers, and its figures are unchanged.

Picture
-------

``doc/images/ats_template_route_15.png`` is the routed template partition
of ``route_15``: the floorplan of ``route_8``, with the 256x128 and
256x32 pairs on the north and south edges and the four column macros on
the east edge. ``doc/images/ats_lane_final.png`` is the lane of
``route_16``, and ``doc/images/ats_template_final.png`` and
``doc/images/ats_top_final.png`` are the template partition and top of
``route_17``.
