Henrietta-ATS integration notes
===============================

Henrietta-ATS is handed to chip integration as one hard block, ``ats_top``,
which holds four lane partitions (``u_lane0`` to ``u_lane3``, all one
``ats_lane`` layout) and one template partition (``u_template``). The chip
sees only the top's pins, its power pins on M9 and its bump feed points.
The partitions' views are handed over as well, for flat timing and for
anyone who opens the top. Everything below is read from the layouts that
commit f9690e4's flow builds, the lane at run ``route_16`` and the
template partition and top at run ``route_17`` in the run table
(``runs/runs.csv``, ``runs/dst7_layout.rst``), and from the whole
sign-off runs of those layouts, unless a figure names another run.

What the ports and registers do is specified in the interface
specification. The function, floorplan and clocking are in the
implementation plan.

Outline
-------

==================  ====================  ==========  ==============================
level               die (um)              area (um2)  metal
==================  ====================  ==========  ==============================
``ats_lane``        127.44 x 127.44       16,241      M1 to M5, power pins on M6
``ats_template``    174.31 x 219.24       38,216      M1 to M6, power pins on M6
``ats_top``         538.43 x 269.19       144,941     M1 to M7, power on M8 and M9
==================  ====================  ==========  ==============================

The top is 2:1. Its core is inset 1.08 um from the die edge. The partitions
stand at the positions below (lower left corner of each placed outline), so
that each lane faces the template partition across one channel of
11.99 um, and lanes 0 and 2 are 11.98 um apart.

==============  ===================  ===========  =======================================
instance        origin (um)          orientation  where
==============  ===================  ===========  =======================================
``u_lane0``     42.61, 140.50        R0           north-west, pins east
``u_lane2``     42.61, 1.08          MX           south-west, pins east
``u_template``  182.03, 24.96        R0           middle
``u_lane1``     368.33, 140.50       MY           north-east, pins west
``u_lane3``     368.33, 1.08         R180         south-east, pins west
==============  ===================  ===========  =======================================

The west strip (41.5 um) holds the eight input buffers in a column 18 um
in from the core edge, and the east strip (41.6 um) holds the output
packer. The top's own logic also fills the 23.9 um north and south of the
template partition, where the east-west nets of the top run, because M7 is
vertical and the template partition owns M1 to M6.

Keep-out
~~~~~~~~

The 25 x 25 um square in the north-east corner (x from 513.43 um, y from
244.19 um) holds the process and temperature monitor. It is closed to the
block's cells, wires and power grid on every layer. The routing
obstructions reach 2 um further west and south (a 27 x 27 um square)
because the ends of the grid straps stand out by half their width. No pin
of the top lies within 27 um of the corner, and no bump pad is placed
there (see Power).

Pins
----

Each pin of the top lies on the edge that faces its neighbour: ``ip_`` on
the west, ``ec_`` on the east, and the register port, test, clock and
reset on the north, within the template partition's column (x from
170.05 to 368.33 um). Spans are the pin centres along the edge, from the
top's final DEF.

=====================  =====  ==========  ======  ==================================
pins                   count  edge        layers  span (um)
=====================  =====  ==========  ======  ==================================
``ip_pred_*``          42     west        M4, M6  y 78.6 to 138.3
``ip_res_*``           46     west        M4, M6  y 126.1 to 143.1
``ip_desc_*``          18     west        M4, M6  y 139.0 to 210.6
``ip_tpl_*``           42     west        M4, M6  y 147.5 to 189.1
``ec_*``               82     east        M4, M6  y 130.3 to 139.2
``scan_in``            32     north       M5, M7  x 170.1 to 171.7
``rst_n``              1      north       M5      x 171.8
``reg_*``, bits used   61     north       M5, M7  x 173.9 to 179.2
``test_mode``          1      north       M7      x 175.8
``clk``                1      north       M5      x 204.3
``scan_en``            1      north       M5      x 251.8
``reg_wdata[31:16]``   16     north       M5, M7  x 365.0 to 365.8
``scan_out``           32     north       M5, M7  x 366.6 to 368.3
=====================  =====  ==========  ======  ==================================

The ``reg_`` row counts ``reg_clk`` and ``reg_rst_n``. The upper half of
``reg_wdata`` is read by no register and is placed apart at the east end
of the north pins. It can be tied off.

The partitions' pins, in the frame of each partition (R0), are:

=========  ===============================  =====  =====  ======  =================
level      pins                             count  edge   layers  span (um)
=========  ===============================  =====  =====  ======  =================
lane       all signal pins                  266    east   M4      y 31.2 to 96.3
template   ``tpl_`` inputs                  106    west   M4, M6  y 1.1 to 218.1
template   ``bist_`` inputs, ``clk``,       16     west   M4, M6  y 78.5 to 209.1
           ``rst_n``
template   ``scan_in``, ``scan_en``         33     west   M4, M6  y 0.7 to 218.5
template   ``cand_`` outputs                24     east   M4, M6  y 24.1 to 67.5
template   ``lvl_`` inputs                  69     east   M4, M6  y 42.2 to 134.7
template   ``bist_fail``                    12     east   M4, M6  y 50.8 to 85.2
template   ``tpl_release``, ``tpl_done``    2      east   M6      y 45.3 to 66.4
template   ``scan_out``                     32     east   M4, M6  y 174.9 to 183.6
=========  ===============================  =====  =====  ======  =================

Power
-----

Grid
~~~~

Every level has M1 and M2 rails and VDD and VSS straps on M5 and M6 every
5.4 um per net. The partitions' M6 straps are their power pins. The top
adds M7 straps every 10.8 um per net, which run on over the partitions and
drop onto their M6 pins, and an M8 and M9 mesh of 2 um straps every
6.25 um per net over the whole die except the keep-out. M8 and M9 carry
power only. Over each SRAM and register file a grid of extra M5 straps
every 1.35 um per net is tied to its rails, and the top's register files
also get extra M6 and M7 straps every 2.7 um per net. The grid is built by the power grid script of the flow
and, at the top, by its upper grid and bump scripts.

=====  ==========  ==============  =================  ============================
layer  width (um)  pitch, one net  levels             use
=====  ==========  ==============  =================  ============================
M1/M2  0.018       every row       all                cell rails
M5     0.12        5.4             all                across every macro's M4 rails
M6     0.288       5.4             all                partition power pins
M7     0.544       10.8            top                onto the partitions' M6, feeds
M8     2.0         6.25            top                mesh
M9     2.0         6.25            top                mesh, the top's power pins
=====  ==========  ==============  =================  ============================

The static drop analysis draws a partition's current from its M6 power
pins on the partition's centre line. Each partition therefore has an M7
strap of each net within 1.2 um of its centre. Where the regular straps
leave none, the floorplan finds the placed partition by query and adds
one, and its log lists these as partition feeds. Every M7 strap runs the
height of the core, so lanes 2 and 3 share the straps of lanes 0 and 1.
The positions below are in x, in um.

====================  ======  ===============  ===============
partitions            centre  VDD strap        VSS strap
====================  ======  ===============  ===============
``u_lane0, u_lane2``  106.33  105.15 (added)   106.38
``u_lane1, u_lane3``  432.05  431.58 (added)   432.78 (added)
``u_template``        269.19  269.61 (added)   270.81 (added)
====================  ======  ===============  ===============

Bumps
~~~~~

The top is fed at its bump pads. A 16 um pad of each rail stands every
50 um in x and y, in 11 columns at x = 19.19 + 50k um. One column passes
over the template partition's centre, which leaves every lane's centre
13 um from a column. VDD pads stand at y = 25 + 50k um and VSS pads 25 um
above them. The first column lies over the west strip and feeds both rails
of the input buffers, which draw 63.8 mW between them in sign-off's
power analysis at TT, and 1.5 mW more for each of their eight register
files. The VSS pad at (519.19, 250) would touch the keep-out and is left
out, which gives 55 VDD and 54 VSS pads.

The M9 mesh is offset so that a VSS strap runs under the centre of every
VSS pad, because VSS dropped more in the west strip, and two VDD straps run
under every VDD pad, 3.1 um either side of its centre. Each pad feeds its
rail at three points on every M9 strap of that rail under it (the pad's
centre line and 6 um above and below it).

====  ====  ==================  ===========
rail  pads  M9 straps under it  feed points
====  ====  ==================  ===========
VDD   55    2                   330
VSS   54    3                   486
====  ====  ==================  ===========

The floorplan writes the points, and the sign-off configuration keeps the
copy that CI holds against the layout (``signoff/ats_top_bumps.toml``). A
chip bump map that differs from these positions needs the top's drop
analysis run again.

Static drop
~~~~~~~~~~~

The limit of 3% a rail is shared between the levels, because a cell in a
partition sees the drop of the top at the partition's power pins plus
the drop inside the partition. The top has 2%, from its bumps to its
cells and to the partitions' pins, and each partition has 1% from its
pins. The drop outside the bumps (package and chip grid) is not in this
budget. Each macro is charged 1.5 mW (``fakeram_256x128`` 2.5 mW) on top
of its Liberty power.

=====================  ==============  =====  ======  ==============================
level                  share           VDD    VSS     run
=====================  ==============  =====  ======  ==============================
lane                   1%              0.57%  0.85%   route_16
template partition     1%              0.73%  0.52%   route_17
top, at its bumps      2%              1.73%  1.72%   route_17
=====================  ==============  =====  ======  ==============================

The top's worst point on VDD is lane 0's centre and on VSS the register
file of input buffer ``u_input.g_res[1]`` in the west strip. Adding the
worst drop inside either partition to the top's worst gives at most
2.46% (VDD) and 2.57% (VSS), within the 3%. At TT on the bench's
sustained workload the lane draws 58.1 mW, the template partition
104.7 mW and the whole design 424.6 mW.

Clocks
------

===========  ===========  ===========================  ===========================================
clock        port         period                       what it clocks
===========  ===========  ===========================  ===========================================
``clk``      ``clk``      0.709 ns (1.41 GHz) in func  everything but the register port front end
                          and bist, 5.0 ns in shift
``reg_clk``  ``reg_clk``  5.0 ns (200 MHz)             the register port's handshake registers
===========  ===========  ===========================  ===========================================

The two clocks are asynchronous to each other. Only the register port's
request, acknowledge and out-of-reset level cross between them, each
through a two-stage synchronizer, while address, write data and read data
are held by the handshake. The chip may therefore run ``reg_clk`` from any
source of at most 200 MHz with no phase relation to ``clk``, as long as
``clk`` is no slower than ``reg_clk``. A ``reg_clk`` with less than one
edge in 12 ns (below about 83 MHz) can miss a short pipe reset of 17
``clk`` cycles, and ``reg_ack`` then does not fall. The register port
waits six ``reg_clk`` cycles after its reset for an acknowledge still in
flight, and that wait is sized for such a ``clk``.

In ``test_mode`` the register port registers take ``clk`` in place of
``reg_clk`` through a test clock mux (``ats_clock_mux``), so that all
registers are on scan chains and the port is timed against ``clk``. The mux
is a plain AND-OR gate and can clip a clock pulse when ``test_mode``
changes while either clock runs, so ``test_mode`` is changed only with the
block quiet and the register port is reset afterwards.

The clock reaches the top's own registers 614.1 ps after the ``clk`` pin
at SS and 344.8 ps at FF on their mean in the top's sign-off run. The lane
and the template partition have 396.8 ps and 411.7 ps of insertion delay
inside them at SS in their sign-off runs, within 20 ps of each other.

Resets
------

``rst_n`` (the pipe) and ``reg_rst_n`` (the register port) are
asynchronous and active low. Each enters a two-stage synchronizer in its
clock domain, and the registers behind it have a synchronous reset. The
synchronized ``rst_n`` reaches each partition and the top's own logic
through the same number of registers, so all levels leave reset on the
same edge.

* ``rst_n`` alone drops the units in flight, clears the input buffers and
  all registers, and marks the template store empty. Every ready and
  ``ec_valid`` stays low until the pipe is out of reset, and ``reg_ack``
  follows the pipe reset two to three ``reg_clk`` cycles late, as the
  interface specification gives in section Ports. The streams carry no
  framing, so the intra predictor and the entropy coder restart with the
  reset at a unit boundary.
* ``reg_rst_n`` alone leaves the ``clk`` side and its registers as they
  are. An access that the ``clk`` side had already taken completes there,
  and any other is dropped. The requester restarts with the reset and
  waits the ``reg_clk`` edges that the interface specification gives
  before a new request, because ``reg_ack`` can still acknowledge the
  access before the reset.

Any low pulse on ``rst_n`` that the synchronizer samples gives the full
reset sequence, so the reset has no minimum width. The ports accept again
at the 22nd rising edge of ``clk`` after ``rst_n`` rises. The edge counts,
and the transfers that a peer restarting with ``rst_n`` must still count as
traffic before the reset, are given in the interface specification,
section Ports.

Modes
-----

===========  ==============================================  ==========================================
mode         how it is entered                               constraints
===========  ==============================================  ==========================================
``func``     ``test_mode`` 0, ``scan_en`` 0, both resets     ``clk`` 0.709 ns, ``reg_clk`` 5 ns, the
             released, no BIST run                           BIST select held at 0
``bist``     as func, then a write of 1 to bit 0 of          as func, the BIST select held at 1
             ``BIST_CONTROL`` (0x08) with the pipe idle.
             The run ends by itself
``select``   no setting of its own: it times the change of   the select's paths to the SRAM inputs as
             the BIST select at the start and end of a run   a multicycle of 10
``shift``    ``test_mode`` 1, ``clk`` at 5 ns or slower,     ``clk`` 5 ns, the register port on ``clk``
             ``scan_en`` 1 to shift and 0 to capture
===========  ==============================================  ==========================================

``test_mode`` and ``scan_en`` are static in functional operation. While
``scan_en`` is high all flops take their scan inputs and all clock gates
are open, so the state of the pipe and of the registers is lost. After any
scan or test session both resets are applied with ``test_mode`` and
``scan_en`` low before traffic starts.

Register port and BIST
----------------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` with an 8-bit address and 32-bit data. The requester holds
``reg_we``, ``reg_addr`` and ``reg_wdata`` from raising ``reg_req`` until it
sees ``reg_ack`` high, and ``reg_rdata`` is valid while ``reg_ack`` is high.
The register map and the outcome of each case in which accesses meet
traffic, BIST or a reset are in the interface specification.

A memory BIST run tests all 36 macros with March C-. We run it as follows:

#. Set ``CONTROL`` bit 0 (hold), so that no further descriptor is taken.
#. Read ``STATUS`` (0x05) until busy (bit 0) is 0 and empty (bit 1) is 1.
#. Write 1 to ``BIST_CONTROL`` (0x08).
#. Read ``BIST_STATUS`` (0x09) until running (bit 0) is 0. Done (bit 1)
   shows a completed run, refused (bit 3) a start that found the pipe
   busy.
#. Read the fail bits of the 36 macros in ``BIST_FAIL_LO`` and
   ``BIST_FAIL_HI``, the first failing macro and address in
   ``BIST_FIRST``, and the run's length in ``BIST_CYCLES``.
#. Clear ``CONTROL`` bit 0 to let traffic resume. The input buffers and the
   template store are empty after a run, as after a reset.

A run takes 3,549 ``clk`` cycles, about 2.5 us at 1.41 GHz
(``bench_bist_cycles`` of ``signoff_lane_4`` and ``signoff_template_4``,
against the limit of 40,000). The macro numbers of the fail bits are
listed in the BIST map. The fault runs put a stuck bit into each of the 36
macros, on the RTL and on the routed netlists, and each run must read the
fail bit, first macro and cycle count that the BIST map gives.

Scan
----

There are 32 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Scan runs
with ``test_mode`` at 1 and ``clk`` at 200 MHz or slower. ``scan_en`` high
shifts and low captures. Chain i passes, in this order:

#. ``scan_in[i]``
#. lane 0, lane 2, the template partition, lane 3, lane 1
#. the top's own segment
#. ``scan_out[i]``

Each partition stitches its flops into 32 segments that differ by at
most one flop, and the four lanes have the same segments. Each segment ends in
a lockup latch that is open while ``clk`` is low, so ``scan_out`` changes
only while ``clk`` is low. The top's own segment ends on a flop of the main
clock, so that ``scan_out`` never follows ``reg_clk``. ``scan_in`` and
``scan_en`` must arrive by 40% of the shift period and ``scan_out`` leaves
by 80% of it.

The chain lengths below are those of the Scan map, which is generated
from the routed netlists of the layouts named above and checked against
the scan shift simulation of all 32 chains.

==========  =======  =======  =========  ======  ===============
chains      top      lane     template   whole   whole inverts
==========  =======  =======  =========  ======  ===============
0 to 6      145      257      617        1,790   no
7 to 10     145      256      617        1,786   no
11 to 15    145      256      616        1,785   yes
16 to 31    144      256      616        1,784   no
==========  =======  =======  =========  ======  ===============

A pattern needs as many shift cycles as its chain has flops, 1,790 for
the longest. ASAP7 scan flops have only an inverted output, so segments
can invert, and chains 11 to 15 deliver the complement of the bit shifted
in. The Scan map gives every segment with its first and last flop and its
lockup latch.

Views
-----

``make views`` writes each level's hand-off views into
``build/views/LEVEL/``:

==============================  ===========================================================
file                            contents
==============================  ===========================================================
``LEVEL.gds``                   layout with the cells, macros and partitions merged
``LEVEL.lef``                   abstract: outline, pins, power pins, obstructions
``LEVEL_slow.lib``              timing view at SS, 0.63 V, 100 C
``LEVEL_typ.lib``               timing view at TT, 0.70 V, 25 C
``LEVEL_fast.lib``              timing view at FF, 0.77 V, 0 C
``LEVEL.v``                     routed netlist
``LEVEL.spef``                  extracted parasitics of the routed layout
``LEVEL.MODE.sdc``              constraints of each mode (func, bist, select, shift),
                                written whole from the routed design
==============================  ===========================================================

The constraint files need none of the project's procedures, so any timer
can read them with the netlist, the parasitics and the Liberty views.
The SRAMs have a typical timing view only, which all corners read, so
figures at SS and FF through them are estimates. Their cells are derated
by 10% each way in the constraints of each level to cover this.

``scripts/check_views.py`` checks the views. It requires every file above,
fails on a constraint file that sources a file or uses a variable, and
requires the level's last whole sign-off to have judged the GDS that the
views hold. It then times each mode of each level from the views alone in
a fresh session, setup at SS and hold at FF, and fails where the slack
differs from that sign-off's by more than 2% of the period. Since commit
fdd8021 the hand-off SPEF is extracted as sign-off extracts it (OpenROAD,
with the kit's via resistance), and on the layouts above all 30 checks
agree, the top's func setup within 0.9 ps (``runs/dst7_layout.rst``).
Before, the layout tool's
extraction, without via resistance, read the top's shift setup 30.4 ps
below sign-off on chain 0's path to ``scan_out[0]``.

Each port of a view's constraints has a ``-max`` and a ``-min`` delay,
each with its own ``-reference_pin``: the register nearest the mean clock
arrival at SS for ``-max`` and at FF for ``-min``. The files are written
from a session that reads the extracted wires before the constraints, as
sign-off does, so both are the registers that sign-off takes. A timer
that keeps both pins, as the layout tool's does, counts each budget from
its own register. OpenSTA, as the views check runs it, kept one reference
pin for a port and clock, the one read last, which in these files is the
``-min`` one, so it counts both budgets from the ``-min`` register (seen
on ``ec_ready`` and ``scan_out[0]`` of the top). Sign-off chooses one
register in each corner's session.

Timing budgets
--------------

The top's port budgets are 285 ps at the intra predictor, 355 ps at the
entropy coder and 2.5 ns at the register port, in both directions, and
count from the mean clock arrival at the top's registers. The partitions'
port budgets and the slack of every path between levels are given in
Partition budgets. The whole design timed flat, with the top's port
budgets counted from the top's own registers as in its sign-off, is in
the Flat timing record. Setup is signed off at SS and hold at SS
and FF, with 21 ps and 8 ps of uncertainty and 5% OCV.

Known limits and open items
---------------------------

Every level's whole run gives ``SIGNOFF PASS`` on the layouts above.
The items below are listed with their figures in ``signoff/pending`` or
in the README.

* The ``ec_ready`` input's paths into the packer have a narrow window:
  the port's budget counts from the mean clock arrival at the top's
  registers, and the packer's leaves, on long wires at the east edge,
  are clocked apart from that mean (on ``route_10``, 64 ps after it at FF
  and 80 ps before it at SS). The top's hold ECO and threshold ECO
  stages close them at sign-off (hold +10.7 ps at FF in func, the top's
  worst in that mode; the top's setup is +9.0 ps at SS). An entropy
  coder that drives ``ec_ready`` later than the budget's minimum of 0 ps
  after the clock gains hold margin one for one; one that uses more than
  355 ps of the period loses setup one for one.
* The template partition's data inputs from the lanes hold by +2.0 ps
  at FF at sign-off (``lvl_data[7]``), the thinnest margin of the
  design. Their budgets assume a lane register drives each of them, as
  in the top, with a minimum of 2% of the period.
* Global routing ends over the adjusted capacity at every level, by 1
  track on 1 gcell edge in the lane, 52 tracks on 52 edges in the
  template partition and 12 tracks on 12 edges at the top (10 of them
  beside lanes 1 and 3's pin edges). Detailed routing ends with no
  violation at every level. The trials on it are in
  ``runs/routing_and_extraction.rst`` and ``runs/overflow_trials.rst``.
