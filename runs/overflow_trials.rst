Global route overflow: trials on the partitions' floorplans
===========================================================

The lane and the template partition end global routing over the capacity
left after the layer adjustment, by 2 and 28 tracks on their closing
layouts (runs ``route_10`` and ``route_8``); detailed routing ends with no
violation at either. Two trials on each had been made before
(``routing_and_extraction.rst``: more rounds of congestion repair, and
placement aimed at 90% of routing capacity). This record gives the trials
made since, each on a cause read from the congestion report and the
placement, from the synthesized netlist of the closing build through
global route, at 4 threads, with the changes named below. Figures at
global route, from the congestion report after repair and the stage's
own report (setup at SS, hold at FF). The changes were made to copies of
the flow's scripts for these runs; none of them is in the repository. The
lane's trials take the closing template partition's clock latency as
their root delay target, as the build does. The figures are in ``runs.csv`` under
``route_13_t1`` to ``route_13_t5``. None reaches zero, and none was taken.
The partitions' layouts, and every sign-off, are those of the closing
build (commit d64d01e).

Template partition
------------------

On ``route_8`` the 28 tracks stand on horizontal gcell edges over the
eastern 256x128 macros (above rows 1 and 3), near the ends that face the
middle of the partition, where M6 is the only horizontal signal layer
(M1 to M4 are closed over a fakeram, and the partition routes up to M6).
Both pairs of an edge read 256x128, channel, 256x32, so the logic that
joins the two rows' words stood on both sides of the eastern 256x128
macro: in the channel and the pocket above the western 256x32 macro, and
in the eastern channel. The nets over the overflowing edges run from
selection cells (``AO32``, ``AO332``) and multiplier-array cells in the
western pocket to the same kinds of cell at x = 105 to 121 um.

``route_13_t1``, mirrored eastern pairs: the eastern pair of each edge
reads 256x32, channel, 256x128 (256x32 MY, 256x128 R0), so that both
256x32 macros stand in the middle and the two channels meet above them,
with no macro between the rows' words. The floorplan check's orientation
rule holds (R0 and MY only). At detailed placement setup read -0.0 ps
(-5.1 ps on ``route_8``), with 104,276 cells (105,329).

=============================  ===============  ==============
global route                   ``route_8``      ``route_13_t1``
=============================  ===============  ==============
overflow, tracks / edges       28 / 27          23 / 22
setup WNS / TNS at SS          -8.2 / -31.7 ps  -9.0 / -50.7 ps
hold at FF                     +8.6 ps          +3.1 ps
cells                          117,614          116,513
clock latency at SS            415.4 ps         408.7 ps
=============================  ===============  ==============

The overflow moved to the western side and the ends of the eastern
256x128 macros (x = 107.7 to 112.9 um and 123 to 125 um, y = 125 to 157
um and 83 to 86 um). Its nets are now of two kinds: logic in the joined
pocket that reaches the cost predictor's and multiplier array's cells
east of the macro, and 34 of the 128 read registers of the north-east
256x128 macro, which the placer put beside its far (east) edge, so that
their read data cross the macro from its pins.

``route_13_t2``, t1 with every macro read register held beside its pin in
global placement (the port registers are held so already): 824 registers
held, then released to legalization. At the clock tree, setup read
-33.4 ps (TNS -5,582 ps), on the products' sums and the inverse
transform's products, and at global route:

=============================  ==============
global route                   ``route_13_t2``
=============================  ==============
overflow, tracks / edges       47 / 45
setup WNS / TNS at SS          -44.7 / -2,047.9 ps
hold at FF                     +1.0 ps
cells                          116,890
=============================  ==============

The overflow grew at the same eastern macros and at the western 256x128
macros' top corners: holding the registers pulled their logic into the
channels, and the crossing nets stayed.

Not taken: neither reaches zero, t2 costs 36 ps of setup, and a new
floorplan of the template partition reopens its whole sign-off, the
lane's clock tree (whose root delay follows the template partition's
latency) and the top, whose layout is built on the partition's views.
t1 is the best figure (23 tracks); it comes at 0.8 ps of setup at global
route and 5.5 ps of hold at FF before the hold repair of the later
stages. The cause that stands is structural: the 256x128 macros line the
north and south edges to 84 um from each edge, the middle band between
them is 49 um high, and logic on both sides of the eastern macros talks
across them on M6.

Lane
----

On ``route_10`` the 2 tracks stand on one vertical gcell edge 1.7 um west
of the upper level bank's lower corner, and one horizontal edge in pass
1's logic (x = 43.9 um, y = 102.6 um). The nets at the corner are the
level bank's read and write data registers and the scan connections
between them: the placer put read registers of the bank up to 24 um
below it, in the stretch of the east edge that holds the pins, so their
wires run up along the bank's pin edge.

``route_13_t3``, the pins kept 6 um from the level banks (2 um on
``route_10``), to clear the corner: 4 tracks on 4 edges, the corner edge
still among them and three in pass 1's logic; setup at global route
+0.2 ps (-4.4 ps on ``route_10``), hold +8.1 ps (+9.0 ps), 65,195 cells.

``route_13_t4``, every macro read register held beside its pin in global
placement, as in t2 (256 registers held):

=============================  ===============  ==============
global route                   ``route_10``     ``route_13_t4``
=============================  ===============  ==============
overflow, tracks / edges       2 / 2            1 / 1
setup WNS / TNS at SS          -4.4 / -17.4 ps  +1.8 / 0 ps
hold at FF                     +9.0 ps          +9.1 ps
cells                          65,003           65,360
=============================  ===============  ==============

The track in pass 1's logic is gone. The one left is horizontal, at the
upper level bank's lower west corner (x = 117.4 um, y = 98.0 um), on the
nets from the bank's write-data selection cells, placed below the bank in
the pin stretch, to the delay cells that hold its write inputs at its pin
edge, and on three output ports' nets near the stretch's upper end.

``route_13_t5``, t4 with the pins kept 6 um from the level banks, as in
t3, to clear that corner: 2 tracks on 2 horizontal edges side by side in
the lower half's logic (x = 62.7 to 63.8 um, y = 31.9 um); the corner is
clear. Setup at global route -2.3 ps (TNS -6.2 ps), hold +9.4 ps, 64,994
cells.

Not taken: none reaches zero. t4 is the best figure (1 track, and 6.2 ps
better setup at global route than ``route_10``); it is the first change
for the lane's next layout, but a new lane layout reopens every level's
sign-off (the top's layout is built on the lane's views, four times) for
one track less, and the closing layouts stand.

What stands
-----------

The rows ``route_ats_lane_overflow`` and ``route_ats_template_overflow``
in ``signoff/pending`` keep the closing layouts' figures (2 and 28
tracks), with their causes and the best trial of each. Every level has
now had at least three different trials on the overflow (the top's are in
``routing_and_extraction.rst``). Detailed routing ends with no violation
at every level, and every level's whole sign-off passes on these layouts.
