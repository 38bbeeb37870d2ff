First placement
===============

We took every level through the floorplan, the scan flop swap, global
placement, scan stitching and detailed placement with setup repair, from
the committed RTL and functional constraints. Slack is at SS with ideal
clocks and placement wires, so it leaves out the clock tree, hold and
routing.

Floorplans
----------

The partitions' outlines follow from synthesis at their utilization
targets, counting every flop at the size of the scan flop that replaces
it, and taps at 0.6% of the core. The floorplan column gives that
utilization with the taps placed. The top's core is two lanes and a
12 um channel high, and its die twice as wide as high.

================  ===============  =========  ==========  ===========
level             die um           core um2   macros um2  floorplan
================  ===============  =========  ==========  ===========
``ats_lane``      127.44 x 127.44  15,695     936         61.7%
``ats_template``  167.99 x 211.14  34,656     7,295       59.9%
``ats_top``       538.43 x 269.19  143,201    817         n/a
================  ===============  =========  ==========  ===========

At the top the partitions leave west and east strips of 44.7 um, and
28 um north and south of the template. Every channel between partitions
is 12 um or less (11.98 um once the partitions sit on their tracks).

Results
-------

================  ======  =====  ========  ===========  ======  ======
level             cells   SLVT   area um2  utilization  WNS ps  TNS ps
================  ======  =====  ========  ===========  ======  ======
``ats_lane``      61,263  19.5%  9,936     63.3%        +14.4   0
``ats_template``  99,927  24.3%  21,991    63.5%        +3.8    0
``ats_top``       18,545  15.9%  4,051     9.5%         -62.3   -3,183
================  ======  =====  ========  ===========  ======  ======

The top's area and utilization count its own cells and macros over the
core that the partitions leave. Repair at placement buffers every port
and builds the scan enable's tree (52 loads at most on a leaf).
``scan_stitch`` made 32 chains of 256 or 257 flops in the lane and of 128
or 129 at the top, where they end at lane 0's scan inputs.

Delay cells as buffers
----------------------

The first placement freed the HB delay cells, which the small-cell
pattern of the ASAP7 platform bars, for the hold repair to come. Sizing
took them as buffers wherever a path had slack, port buffers included,
and on the top's long wire from the decision to lane 0 an HB1xp67 cost
180 ps::

  u_decision.lvl_win[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)   248.1  248.1 ^
  load_slew5391/Y (HB1xp67_ASAP7_75t_R)                      180.3  428.4 ^
  ...
  u_lane0/lvl_win (ats_lane)                                        652.0 v
  slack (VIOLATED)                                                  -69.6

We bar them again until hold repair after the clock tree.

================  ========  =========
WNS ps            HB free   HB barred
================  ========  =========
``ats_lane``      +13.5     +13.7
``ats_template``  +21.1     -4.0
``ats_top``       -69.6     -2.4
================  ========  =========

Room for hold buffers
---------------------

Every fakeram input needs about 50 ps of hold, some five delay cells. A
4 um strip along each macro's pin edge is held to half density in global
placement. After detailed placement the strips hold 16% of their area in
cells, against 63% over the core, which leaves the read registers at the
pins and room for the hold cells. The partial blockages are removed after
global placement, since legalization takes the taps in them for
misplaced, and a DEF cannot mark a blockage both soft and partial.

The top's decision
------------------

The top misses in every run on the decision's products
(``u_decision.product_low`` and ``product_high``), between -38 and
-132 ps as the RTL and the partitions' views changed. The lambda of the
unit comes from ``u_scheduler.unit_lambda`` and reaches the eight 16x7
products of the four lanes in the cycle of the multiply. Those products
sit near the lanes whose rates they take, so about 230 ps of buffering
goes before the first adder. A register stage on lambda near each lane's
products would take it out of the cycle. One run also missed by 159 ps on
``u_input.ctx_lambda``, loaded from the configuration registers north of
the template into the input contexts in the west strip.

Regions for the top's units
---------------------------

We tried to hold the top's units to the regions of the plan's picture by
their registers: the input logic to the west strip, the register port and
the BIST controller north of the template, the decision and the level mux
south of it, and the packer to the east strip. The RTL's pipeline stages
do not cover the distances that this sets, and the slack fell apart. With
the decision alone held south of the template, its outputs to the level
mux and the lanes missed instead. The top runs without regions.

============================================  ======  =======
top, after widening the keep-out by 2 um      WNS ps  TNS ns
============================================  ======  =======
no regions                                    -131.5  -6.6
four units in their regions                   -730.0  -71.0
the decision alone, south of the template     -420.9  -30.4
no regions, next run                          -62.3   -3.2
============================================  ======  =======

The two runs without regions differ by 69 ps on the same netlist and
views, which shows how much the decision's miss depends on where global
placement happens to put its products.

Keep-out
--------

The floorplan check found an M8 strap of VDD in the north-east corner.
The grid ends a strap on an obstruction by its centre line, and the strap
stands out by half its 1.6 um width, 0.67 um into the corner. The routing
obstructions now reach 2 um past the corner to the west and south, while
the placement blockage covers the corner alone.

What we saw in the pictures
---------------------------

- Lane: cells spread evenly at 63%, the intermediate banks at the west
  edge, the level banks in the east corners and the pins between them.
- Template: the multiplier array packs in the middle band between the
  above rows, and the inverse transform fills the east and west halves.
- Top: the input logic gathers east of the buffer column, the packer at
  the east pins, and the decision, level mux and register port along the
  channels and north and south of the template. The east strip beside
  lanes 1 and 3 is nearly empty.

Not checked
-----------

- Clock tree, hold, routing and congestion were not run.
- ``signoff run --early`` on the lane and template DEFs passed lock,
  placement (taps), exceptions and constrained, and failed sdc because
  the configuration gives no ``[[timing.port]]`` for the partitions'
  ports. On the top it stopped at reading the DEF, since the
  configuration names no LEF for the partitions.
- The views of the partitions that the top reads are from placement,
  with ideal clocks.
