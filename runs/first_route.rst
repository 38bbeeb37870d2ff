First clock tree and route
==========================

We took the lane from detailed placement through the clock tree, global
and detailed routing, then the template partition, and the top on the
routed partitions' views. This record is written as the runs go.

SRAM pins off their tracks
--------------------------

A trial run of the lane through the clock tree and global route stopped
at the start of detailed routing::

  [ERROR DRT-0073] No access point for g_ram\[2\].u_ram.u_ram/rdata_out[0]
  (fakeregfile_64x64). 832 pins have none ... 832 pins of blocks lie on no
  track of their layer

Every fakeram pin is a 24 nm stub of M4 at the pin edge, centred 12 nm
above a multiple of 48 nm from the macro's origin. The M4 tracks run at
12 nm plus multiples of 48 nm from the die's origin, so a macro's pins
are on track only when its origin is on a multiple of 48 nm. The floorplan
put every macro on a row (1.08 um plus multiples of 270 nm), which is on
that grid for one row in eight, and none of the four register files of
the lane was.

``place_on_straps`` now puts a macro's origin at the first multiple of
48 nm at or above the row that it asked for, and refuses an orientation
other than R0 and MY, which are the only ones that keep the pins on their
tracks. Stacked macros stand less than 48 nm apart instead of up to one
row.

Clock tree
----------

The tree is built after detailed placement from buffers only (RVT), with
the SRAM clock pins taken off the clock first. After the tree each SRAM
clock pin gets a BUFx12f of its own, fed from the parent of the leaf
nearest to the pin, so that it is clocked with the registers around it.
Our first trial hung two SRAMs of an above row on one leaf instead, and
that leaf's registers saw a slew of 134 ps, since a fakeram clock pin
loads 25 fF, as much as some 50 flops.

The template's tree is deeper than the lane's: seven levels against four
or five. Its inverse transform clocks 5,184 flops through one clock gate
(``u_inverse.u_high_gate``), and the tree builder delays every other
branch to match the branch behind that gate. No setting of cluster size,
buffer list, slew or skew limit took the template below about 360 ps at
SS (estimated at placement), and the builder's own gate cloning copied
nothing. The lane's tree, with the same settings, is about 95 ps earlier,
so three BUFx4 stand between the lane's clock port and the root of its
tree.

=================================  ==============  ==============
tree at placement, SS / FF ps      lane            template
=================================  ==============  ==============
stock buffers, 24 sinks a leaf     308 / 166       379 / 201
BUFx12f to x24, 32 a leaf          267 / 152       361 / 202
the same, three BUFx4 at the root  362 / 201
=================================  ==============  ==============

Stacked and paired macros
-------------------------

With the origins on the 48 nm grid, the lane's two stacked intermediate
banks stood 32 nm apart, and detailed routing ended with one M4 spacing
violation between them. A macro stacked on another now starts 0.1 um
above it. In the template partition the two above-row pairs of an edge
met back to back 10 nm apart, which gave eight spacing violations on M1
to M4 along their common edge. They now stand 2 um apart.

Scan shift in the layout
------------------------

The first routed lane met setup and hold in func, bist and select at
every corner in sign-off (``--only slack,electrical,clocks``), and failed
in shift::

  fail setup/shift/SS: -0.45638 ns (at least 0), scan_en to
       u_pass2.g_load[13].u_gate.u_icg/SE; 257 of 24967 endpoints miss
  fail hold/shift/SS: -0.040074 ns (at least 0), scan_en to
       u_pass2.product[1][8][19]$_DFF_P_/SE; 16 of 24967 endpoints miss
  fail slew/func/SS: 9 pins over; worst rebuffer16/A 0.329 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The layout was timed in func alone, where case analysis holds
``scan_en`` and the scan inputs are false paths, so the enable's tree of
8,200 loads was built for slew only (1.2 ns deep, through inverters of
drive 2), and nothing on the scan paths had hold repair. Every stage now
reads the shift constraints as a second mode beside func, at both
corners, and repairs both. The ports that func holds by case analysis get
a BUFx4 at their pin in detailed placement, since the port buffering
leaves them out.

With shift timed beside func, the next lane passed electrical and the
shift mode at every corner, and failed setup in the two modes that the
layout still left out::

  fail setup/bist/SS: -0.033414 ns (at least 0), reset_n$_DFF_P_/QN to
       g_ram[1].u_ram.bist_write$_DFF_P_/D; 5 of 16718 endpoints miss
  fail setup/select/SS: -0.097676 ns (at least 0), bist_en_q$_DFF_P_/QN to
       g_ram[1].u_ram.bist_write$_DFF_P_/D; 7 of 16719 endpoints miss

Every stage now times all four modes, func, bist, select and shift, at
both corners.

Template partition
------------------

The template's first global route, with the left-column macros in the
middle of the east half and the stock layer adjustment of 0.25, ended
with an overflow of 768 tracks (582 of them on M6) and its tightest area
at 123% of what detailed routing can fill, at the corner of the macro
stack. Setup at global route was -145 ps, mostly in the multiplier array
and at the input registers, and SLVT had reached 29.1%.

- The left-column stack now stands flush with the east edge, facing
  west, and the east pins keep clear of it.
- The layer adjustment is 0.15. The overflow that remains is against the
  adjusted capacity; the router reports free tracks on every edge.
- The template lets repair take SLVT cells after placement, since it
  missed by 72 ps after the clock tree without them. The lane does not.
- Hold is repaired to a margin of 6 ps in place of 10. At 10 ps the
  template took 5,500 hold buffers and could not meet the margin.

The template then routed with no violation, but it misses setup by
about 50 ps at SS, on the multiplier array's products and on
``tpl_done``, and hold at FF by 4 ps at its input registers. Those
registers are clocked about 45 ps after the registers of the inverse
transform behind ``u_inverse.u_high_gate``, near which the mean arrival
falls, so every input needs some 50 ps of hold delay.

Top on the routed partitions
----------------------------

The top's first run on the routed partitions' views reached detailed
routing and ended with two violations::

  violation type: Metal Spacing
        srcs: net:VDD inst:u_template
        bbox = (185.0400, 28.7370) - (185.0580, 28.8000) on Layer M5

An M5 strap of the top's own grid ended 63 nm below the template's
lower-left corner, and the M6 strap beside it ran to within the same
distance of the partition's obstructions. The straps below M7 now stop
0.5 um short of every partition (a halo on the partitions' grid); the
M7 straps still run over them, with as many vias down to the template's
M6 pins as before (2,086 for VDD).

The top's tree balances its own registers against the partitions' clock
pins, taking each partition's internal latency from its view, so the
top's registers see the clock some 610 ps after the clock port at SS
(estimated at the tree). Setup missed by 113 ps after the tree and by
88 ps at global route, on the level mux's stream to the template
(``u_level_mux.tpl_lvl_data``), the packer's ``ec_levels`` and the
decision's ``side_j``.
