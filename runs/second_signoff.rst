Second sign-off runs
====================

The first whole runs (``first_signoff.rst``) left setup misses at every
level, drop over the limits at the template partition and the top, and
five of the top's exceptions matching no path. We changed the RTL, the
constraints, the top's grid and floorplan, and added a timing ECO stage on
the routed top, then routed every level again (4 threads) and ran
``signoff run`` in full on the lane, the template partition and the top,
in that order, each with ``--record``.

Changes
-------

* Template partition RTL (the last RTL change, see the README's freeze):
  the 16 x 8 products are split into a signed upper and an unsigned lower
  nibble product, registered, and added in the next stage, so products
  come three cycles and sums four cycles after the request; the inverse
  transform and the template cost wait one cycle more. Each accumulator
  row of the column pass has its own first-row flag (16 registers kept
  apart in synthesis), since one register drove 1,728 accumulator bits
  through 220 ps of buffers. A dependent 16x16 unit now takes 318 cycles
  (315 before) of its 370.
* Partition constraints: every data input is driven by a register of
  another level, so its minimum input delay is 2% of the period. With 0
  the input paths took up to 115 ps of hold buffers at SS and then missed
  setup by up to 25 ps.
* Top constraints: the select mode's multicycle starts at the register
  file wrappers' own select registers (``bist_sel_q``), which their
  settling assertion watches; the false paths to the partitions' scan
  inputs are gone, since the partitions' timing views time those pins in
  the shift mode only.
* Top grid and floorplan: the register files get M6 and M7 straps of their
  own; M8 and M9 are 2 um wide; the VSS bump pads stand in the same
  columns as the VDD pads, 25 um above them; the input buffer column
  stands 18 um in from the west edge, under the first column of pads.
  Sign-off is fed at the bump points (``signoff/ats_top_bumps.toml``).
* Flow: a timing ECO stage (``flow/eco.tcl``) repairs the routed top once
  more against a 10 ps setup margin, because sign-off read lane 2's level
  outputs into the level mux at -6.2 ps where the layout had +0.6 ps.
* Bench: checks and runs that catch the surviving mutants (scan outputs
  never change while ``clk`` is high, a stream's ready is high once its
  unit's descriptor is in, odd dequantization scales at QP 2 and 3, a
  fault in an above-row macro that no unit uses, and an extra bench that
  shifts the template partition alone).

Layouts
-------

=====================  =============  ================  =============
level                  lane           template          top
=====================  =============  ================  =============
run                    route_9        route_7           route_7
setup WNS, SS ps       +0.8           -11.7             +8.9 (ECO)
setup TNS, SS ps       0              -309              0
hold WNS, FF ps        +6.8           +8.4              +9.4
overflow (tracks)      1              24                41
router violations      0              0                 0
cells                  66,067         117,926           25,240
SLVT                   11.7%          20.1%             14.5%
utilization            67.0%          65.8%             --
=====================  =============  ================  =============

The layout's slack is from its own session with SS and FF loaded
together; sign-off, one corner a session, read the template partition at
-7.8 ps. The template's remaining misses are the prediction edge inputs
and a few residuals of the inverse transform. In its clock tree the
operand registers of the multiplier array are clocked up to 55 ps after
the partial product registers that they feed (the gated branches are
balanced only coarsely), which the pipeline register could not make up.

Lane
----

The lane's whole run (``signoff_lane_3``) ends ``SIGNOFF PASS``: 27 checks
passed and 7 had nothing to judge::

  PASS  slack        72 of 72 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS ats_lane: 27 passed; not applicable: frozen, antenna,
        rebuilt, levels, goals, faults, record

==============================  ======================================
figure                          lane
==============================  ======================================
setup, SS                       +6.4 ps (u_pass2 kernel to product)
hold, FF                        +6.6 ps
static drop VDD / VSS           0.57% / 0.79% (limit 1%)
power, TT, workload             58.5 mW
clock latency SS, skew, slew    406 ps, 46 ps, 32 ps at TT
coverage lines / branches       99.3% / 97.6%
mutants all / control           93.3% / 85%
==============================  ======================================

Its first attempt at this run was stopped after the slack check, which
failed only because the pending row for the earlier setup miss had
nothing left under it; the row was removed and the run started again.

Template partition
------------------

The template partition's whole run (``signoff_template_3``) ends
``SIGNOFF OPEN``: 26 checks pass and only slack is open, on its pending
row::

  OPEN  slack        69 of 72 items passed
        fail setup/func/SS: -0.00783 ns (at least 0), tpl_pred_data[10] to
        pred_data_q[10]$_DFF_P_/D; 24 of 40355 endpoints miss, by 0.03952 ns in all
  SIGNOFF OPEN ats_template (not signed off): 26 passed; open: slack

==============================  ======================================
figure                          template partition
==============================  ======================================
setup, SS                       -7.8 ps, 24 endpoints, 39.5 ps in all
hold, FF                        +4.4 ps (tpl_desc to desc_q)
static drop VDD / VSS           0.74% / 0.52% (limit 1%; 1.27% VSS before)
power, TT, workload             100.4 mW
clock latency SS, skew, slew    426 ps, 37 ps, 34 ps at TT
coverage lines / branches       97.6% / 97.1%
mutants all / control           100% / 100% (30 and 20 caught)
cells, synthesis / routed       92,712 / 117,926
==============================  ======================================

The drop at the clock tree's root buffer is gone with the rebuilt tree.
The worst setup paths are the prediction edge inputs, whose port budget
counts from the register nearest the mean clock arrival, and four
residual registers of the inverse transform's row pass at -2.6 ps.

Top
---

The top's whole run (``signoff_top_3``) ends ``SIGNOFF OPEN``: 25 checks
pass, and equiv, rtl, ir, slack and levels are open on their pending
rows::

  OPEN  equiv        5 of 6 items passed
  OPEN  rtl          4 of 6 items passed
  OPEN  slack        69 of 72 items passed
        fail min_period/func/SS: -0.00635 ns (at least 0), u_template/clk
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.6937 % (at most 2), 18.9 mV at u_lane0 (106.326, 204.189)
        fail drop/VSS: 2.051 % (at most 2), 14.4 mV at u_lane3 (432.054, 64.827)
  OPEN  levels       1 of 2 items passed
        fail ats_template: build/signoff/ats_template/report.json says OPEN
  SIGNOFF OPEN ats_top (not signed off): 25 passed; open: equiv, rtl, ir,
        slack, levels

==============================  ======================================
figure                          top
==============================  ======================================
setup, SS (every mode)          +14.1 ps
hold, FF                        +6.8 ps
static drop VDD / VSS           2.69% / 2.05% at the bumps (limit 2%)
power, TT, workload             421.6 mW, the whole design
clock latency SS, skew, slew    605 ps, 48 ps, 31 ps at TT
coverage lines / branches       99.2% / 98.7%
mutants all / control           97% / 90% (three survivors, each
                                functionally equivalent)
==============================  ======================================

Setup and hold are met on the partitions' views after the timing ECO.
The top as first rebuilt read +0.6 ps in the layout and -6.2 ps in a
sign-off slack check, on lane 2's level outputs; the ECO took that layout
to +8.5 ps (``route_6``), and the same stage took the layout with the new
grid and floorplan to +8.9 ps (``route_7``). The minimum period is the template partition's own setup
miss, carried by its timing view.

The drop was first judged as the first run had it, with every M9 strap
as an ideal source: 1.02% (VDD) and 1.96% (VSS) with the register files'
own M6 and M7 straps. Fed at the bump points, as the plan asks, the same
layout dropped 3.55% and 7.42% at the register files in the west column,
which draw 9.2 mW each at the workload; with the column under the first
column of pads, VSS pads in the VDD pads' columns and 2 um M8 and M9
straps, the register files are within the limit and the worst points are
now the partitions' own current points, midway between two of the top's
10.8 um M7 straps over them. A trial build with M7 straps every 5.4 um
over the partitions was routed in a scratch folder: its clock wires
detoured, and hold at the packer missed by 22 ps after the ECO, so it
was not taken.

The three mutants that survive in the top's run are functionally
equivalent by our reading of the RTL, which no tool has proved:
``half`` in the template cost is always written before it is read in
both of the cost's two mutants, and the quantizer's ``tag_valid``
without reset only changes state that the next unit's start clears
(short mid-traffic resets of 5 and 6 cycles, 100 to 790 cycles in, gave the same
results with and without that mutant). The lockup latch mutants are caught from the all-ones
start that the mutant check uses, and may pass from another start.

Flat timing and equivalence
---------------------------

Flat timing of the whole design (``make flat-timing``, every mode at SS
and FF): every path between levels meets, setup +29.3 ps at SS and hold
+27.6 ps at FF. Inside the levels, hold is +6.8 ps (FF) in the
functional modes and +3.2 ps in shift; the setup misses of -34.4 ps are
all at the top's ports, whose budgets the flat session counts from the
mean of all levels' registers.

The routed template partition is proved equal to its RTL in 34 s. The
routed lane's proof ended undecided after 29 minutes with its reset
named, as after 14 minutes without it. Every synthesized netlist is
proved equal to its RTL.

Not run or not closed
---------------------

* The template partition misses setup at SS by 7.8 ps.
* The top's drop at its bumps misses 2% at the partitions' current
  points.
* Sign-off's equiv and rtl checks cannot take the top's stitching into
  the partitions' scan inputs (``tool:`` rows); the scan shift
  simulation of all 32 chains through the routed netlists passes.
* A ``rst_n`` pulse of one to four cycles can let beats of a dropped unit
  leave on ``ec_``; the interface now asks for 16 cycles.
