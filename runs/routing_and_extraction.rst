Extraction with via resistance, and the top's routing overflow
===============================================================

After release 1.0 (``release_1_0.rst``) three kinds of item stood open:
the layout tool's own timing of the top's ``ec_ready`` paths (-5.1 ps in
the top's final report, -6.6 ps in flat timing, where sign-off read
+2.3 ps), the top's hand-off views (shift setup 30.4 ps below sign-off),
and global route overflow at every level (2, 28 and 46 tracks). This
record gives the trials made on the release's databases, the two changes
taken, the rebuilt top (run ``route_11``) and its sign-off. Every trial
ran one stage script at 4 threads in a scratch folder, from the release
build's databases; the figures are in ``runs.csv`` under ``route_11_t1``
to ``route_11_t6``.

Extraction
----------

Sign-off extracts each routed level with OpenROAD and the kit's
resistance of every cut layer. The final stage used the layout tool's
extraction, which leaves via resistance out, and its SPEF is what the
partitions' Liberty views, the hand-off SPEF and flat timing read. The
hold stage of the top already extracted with OpenROAD
(``flow/extract_vias.tcl``).

The final stage was run again on the release's routed databases with the
OpenROAD extraction:

=====================  ==============  ==============  ==============
worst slack, ps        layout tool's   OpenROAD's      sign-off
                       extraction      extraction
=====================  ==============  ==============  ==============
lane setup SS          +2.0            +5.0            +5.2
template setup SS      +9.0            +7.9            +13.6
top setup SS           -5.1            +2.6            +2.3
top hold FF            +2.1            -5.5            +1.9
=====================  ==============  ==============  ==============

The final report reads the constraints before the wires, so its port
budgets count from registers chosen on unloaded clock wires; that, not
the extraction, is what is left between it and sign-off (template and
top hold). Reading the constraints again after the wires made it worse
for the template partition (+1.5 ps): the layout tool then counted the
output budgets at SS from the register nearest the FF mean, 32 ps early,
so the final stage does not read them again.

What the extraction changes is the SPEF that other checks read. With the
OpenROAD SPEF of each level from the release's layouts:

* flat timing in ``func`` at SS read +0.9 ps inside the top (it read
  -6.6 ps), +5.1 ps inside each lane and +13.5 ps inside the template
  partition, against sign-off's +2.3, +5.2 and +13.6 ps; at FF -0.5 ps
  inside the top, on ``u_packer.ec_levels[30]``;
* the views check read the top's shift setup 635.6 ps against
  sign-off's 635.8 ps (it read 605.4 ps) and its func setup 2.5 ps
  against 2.3 ps, and the lane's within 0.4 ps.

The flat session's check for drivers without parasitics counted the
top's unread ``reg_wdata[31:16]`` ports, which OpenROAD's SPEF leaves out;
an input port that nothing reads is now passed over, and a new case
(``flat_timing/bare_input``) shows that a read input port without wires
still fails. Change: commit fdd8021.

Global route overflow
---------------------

The overflow is counted on the congestion report of the global route
after repair, against the capacity left after the layer adjustment
(0.25 on the lane and the top, 0.15 on the template partition). The
router ends every route with "all have free tracks".

``route_11_t1``, more rounds: global route with 100 rounds of congestion
repair and no early end. Every level came out as before (2, 28 and 46
tracks): the router stops once a round gains nothing, however many
rounds are left.

``route_11_t2``, routability-driven placement aimed at 90% of the routing
capacity (the placer's default is 100%), lane and template partition,
from their scan-swapped databases: the lane went from 2 tracks to 1
(setup at global route +1.2 ps against -4.4), the template partition
from 28 to 33 (-17.8 ps against -8.2). The template's overflow stands
over its 256x128 macros, where M6 is the only horizontal layer, on nets
of the multiplier array that cross the macro between logic on both of
its sides and turn down to repeaters beside its long edges; cells swelled
in the logic do not take those nets off the macro. Not taken: it does not
reach zero at either level, and a change to a partition's layout reopens
its whole sign-off.

The top's 46 tracks stood on 44 gcell edges over the input buffers'
register files in the west strip, horizontal: M4 and M2 are closed over a
register file, and their own M6 straps, one of each net every 1.35 um,
left M6 one to three tracks in a 0.57 um gcell.

``route_11_t3``, the register files' M6 straps every 2.7 um per net (their
M7 straps are at 2.7 um already): no overflow is left over the register
files; 12 tracks remain, 10 of them at the channel crossing east of the
template partition, where lanes 1 and 3's pin edges meet the channel
between them. Setup at global route +0.1 ps (-7.6 before). A static drop
analysis of both global-route layouts in OpenROAD, with the release's
instance powers and bump points as sign-off gives them, read VDD 1.74%
in both (at lane 0) and VSS 1.56% and 1.72% (at the register files); the
sign-off's own figure for the rebuilt top is below.

``route_11_t4``, t3 with the placement aimed at 90% of capacity: 9 tracks,
setup at global route -54.8 ps. Not taken.

``route_11_t5``, t3 with each channel crossing held to half density in
global placement: 5 tracks, setup at global route -13.3 ps. Not taken:
the logic between the lanes and the template partition stands in those
crossings, and its paths are the top's tightest.

``route_11_t6``, t5 with 4 um strips at half density along the lanes' pin
edges: 78 tracks, most of them at the same crossing. Not taken.

Change: commit dd079e9 (t3).

The rebuilt top, run ``route_11``
---------------------------------

The partitions' layouts did not change: their floorplans came out byte
for byte as before, and their DEF, netlists and synthesized netlists are
the release's. Their final stage and timing views were made again from
the new SPEF, and the top was built again on those views from its
floorplan (4 threads, commits fdd8021 and dd079e9).

==========================  ===============  ===============================
stage                       setup / hold     notes
==========================  ===============  ===============================
global route                -33.3 / +1.3 ps  9 tracks of overflow on 8 edges
detailed route              +1.8 / +8.5 ps   no violation
timing ECO                  +1.9 / +6.2 ps   no violation
hold ECO                    -1.1 / +12.0 ps  5 delay cells; its own timing
final (OpenROAD SPEF)       +3.6 / +7.2 ps   SS setup, FF hold
==========================  ===============  ===============================

The worst paths at global route are again ``ec_ready`` into the packer
(``u_packer.ec_levels[44]``, ``ec_side[4:7]``); the repair after detailed
routing closed them. The overflow that is left: 5 tracks on the gcell
edges at lanes 1 and 3's pin edges beside the channel crossing east of
the template partition, 2 north of the template partition near its west
end, 1 at lane 0's pin edge. Cells 26,795 own, SLVT 15.6%, utilization
75.5%, clock insertion 612.2 ps at SS (spread 36.0 ps) and 345.3 ps at FF.

Sign-off of route_11, and the threshold ECO
-------------------------------------------

The whole run of the top on ``route_11`` (commit dd079e9) ended
``SIGNOFF FAIL ats_top (not signed off): 29 passed; failed: slack``:

::

    FAIL  slack        69 of 72 items passed, 1260 s
          fail setup/func/SS: -0.000552 ns (at least 0), ec_ready to u_packer.ec_side[12]$_DFFE_PP_/D; 1 of 10185 endpoints miss, by 0.000552 ns in all

(the same in ``bist`` and ``select``). Hold at FF read +12.4 ps, and
flat timing on these layouts read the same endpoint at -1.1 ps and its
hold at FF at +12 ps or more. The path is ``ec_ready``, two buffers, an
``OR2x6`` and an ``INVx1`` with fanout 8, an ``AO32x1`` and a
``HB2xp67`` delay cell of 44 ps at SS ahead of the register.

A threshold ECO stage now follows the hold ECO on the top
(``flow/vt_swap.tcl``, commit d64d01e): on wires extracted as sign-off
extracts them, each path whose setup at SS is under 6 ps has its RVT
cells swapped for their LVT twins, which share the layout but for the
threshold implant, wherever the hold slack through the cell stays at
8 ps or more. It swapped 13 cells (the delay cell above among them; the
rest on the input buffers' ``ip_res_data`` paths), and the final report
went from +3.6 to +6.3 ps of setup at SS with hold unchanged at +7.2 ps
at FF. No wire moved, so the stage does not route again.

Sign-off
--------

The layouts of commit d64d01e (the lane's ``route_10`` and the template
partition's ``route_8``, byte for byte as in the release, and the top's
``route_12``, which is ``route_11`` after the threshold ECO), each level's
whole run with ``--record``, one at a time:

::

    SIGNOFF PASS ats_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ats_template: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ats_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The lane's and the template partition's figures are the release's
(setup +5.2 and +13.6 ps at SS, hold +10.5 and +6.4 ps at FF). The top's:

===============================  ==========================================
figure                           ``route_12`` (release 1.0's ``route_10``)
===============================  ==========================================
setup at SS, func/bist/select    +2.0 ps (+2.3)
setup at SS, shift               +770.5 ps (+635.8)
hold at FF, every mode           +12.4 ps (+1.9, shift +1.8)
hold at SS                       +28.6 ps (+28.0)
drop at the bumps, VDD / VSS     1.74% at lane 0 / 1.84% at a clock buffer
                                 beside the register files (1.74% / 1.56%)
power, whole design, TT          421.4 mW (421.3)
clock insertion SS / TT / FF     612.3 / 442.2 / 345.3 ps (622.4 / 453.0 /
                                 355.7), skew 52.2 ps (68.6)
cells own, SLVT, utilization     26,795, 15.6%, 75.5% (26,510, 13.8%, 75.4%)
coverage lines / branches        99.2% / 98.7%
mutants all / control            96.7% / 90%
===============================  ==========================================

Own checks on this build: the route check of every level passes but for
the three overflow rows; the views check passes all 30 comparisons (the
top's shift setup 762.0 ps against sign-off's 770.5 ps, func setup 10.2
against 2.0 ps, hold 8.9 against 12.4 ps); scan shift through all 32
chains of the routed netlists and the scan map against it pass (chains of
1,784 to 1,790 flops, the top's own segments 144 to 145); the BIST fault
run on the routed netlists finds and names a fault on each of the 36
macros (37 of 37 runs) and the BIST map agrees; flat timing meets in every
mode at SS and FF (``flat_timing.rst``: worst setup +1.6 ps at the top's
``ip_res_data[22]``, hold +9.2 ps in the template partition, crossings
+12.6 ps setup and +34.3 ps hold); the routed top is proved equal to its
synthesized netlist. The BIST run in the RTL and the four-state reset run
passed on ``route_11``, whose RTL and netlists they share.

Left open: the overflow rows, with the figures above.
