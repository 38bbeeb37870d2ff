First sign-off runs
===================

We ran ``signoff run`` in full on the routed lane, then fixed what it
found, routed every level again with the changes below and ran sign-off
on each level in turn. This record is written as the runs go.

Lane, first full run
--------------------

The first full run on the routed lane (``signoff_lane_1``) failed four
checks and passed the other 24::

  FAIL  slack        68 of 72 items passed
  FAIL  gatesim      0 of 22 items passed
  FAIL  ir           0 of 2 items passed
  ERROR record       runs/signoff.csv has no row for ats_lane

Gate-level simulation starts every register from a random value. Until
the first reset reaches them, the SRAM wrappers' select registers hold
arbitrary values, and the settling assertion fired in the first cycles of
every run::

  %Error: ats_sram_rf32x46.sv:135: Assertion failed in
  ats_tb.dut.u_input.g_res[1].u_ram: macro access while the BIST select settles

The assertion now starts at the first reset. Its flag exists in simulation
only (``ifndef SYNTHESIS``), so the netlists are unchanged. The planted
fault that shortens the settling time still fails the bench.

Hold at FF missed on the lane's residual inputs::

  fail hold/func/FF | -0.00259 ns (at least 0), res_data[1] to res_data_q[1]$_DFF_P_/D;
       20 of 16708 endpoints miss

The port budgets count from the register nearest the mean clock arrival.
With SS and FF loaded together, as the layout has them, that register lies
between the two corners' means; sign-off loads FF alone and takes the
register nearest the FF mean, which is clocked up to 7 ps earlier. The
layout therefore read this hold as +4.7 ps. The constraints now count the
maximum delays from the register nearest the SS mean and the minimum
delays from the one nearest the FF mean (``at_corner_mean`` in
``constraints/registers.tcl``); with one corner loaded both are the
register that sign-off takes. On the same layout the layout tool then
reads -1.2 ps at ``res_data_q[1]``, against sign-off's -2.6 ps.

The static drop missed the 1% that each partition is allowed::

  fail drop/VDD | 1.4473 % (at most 1), 10.1 mV at g_ram[3].u_ram.u_ram
  fail drop/VSS | 2.0013 % (at most 1), 14 mV at g_ram[1].u_ram.u_ram

Only the four register files are over: the worst standard cell sees
3.2 mV (0.46%). Each register file draws 1.5 mW on top of its Liberty
power, and the analysis takes it at one point in the middle of the macro,
on one of its M4 rails. With M5 straps every 5.4 um per net, only two
straps of each net cross an 8.36 um macro, so that current runs up to
3.9 um along a 0.096 um rail (about 20 ohm) before it reaches one. A
macro grid of its own (M5 straps every 1.35 um per net over each macro,
tied to M4 and M6, with no halo) puts a strap within 0.7 um of any point
of a rail.

Top on the routed partitions
----------------------------

With the partitions routed and the layout tool at 8 threads, the top
ended at -204 ps after detailed routing (-78 ps at 4 threads). Of 463
failing endpoints, about 190 are between levels: the lanes' inputs from
the top's registers and the level mux's capture of the lanes' levels. The
rest are in the decision and the packer. The worst path runs from
``u_decision.lvl_bank``, which the placer put in the channel between
lanes 1 and 3, to lane 2's pin on the far side of the template
partition::

  u_decision.lvl_bank$_DFFE_PP_/QN    724.4
  ten buffers BUFx2 to BUFx5, 45 to 70 ps each
  u_lane2/lvl_bank                   1329.1   required 1124.9   slack -204.2

Setup was -92 ps after the clock tree on placement wires and -290 ps at
global route, where repair inserted 3,391 buffers on nets into or over
the partitions and its setup pass was taken back. Nothing repaired timing
after detailed routing. A post-route repair on extracted wires
(``hook_after_detail_route`` in the tool layer), which routes late long
nets again on faster layers and resizes and buffers the paths, took the
same routed top from -204 to -42 ps in three rounds, with no router
violation. It now runs after detailed routing at every level, and the top
may take SLVT cells in repair, as the template partition does.

Routed again at 4 threads (``route_4``) with the post-route repair, the
top ended at -77 ps, and all but two endpoints met by 21 ps. The two were
the BIST select into lanes 1 and 3 in the select mode, where it is a
single-cycle path: one register north of the template partition drove
the select of all five partitions, through 19 buffers to lane 1::

  u_bist.bist_en$_SDFF_PP0_/QN        710.8
  u_lane1/bist_en                    1222.3   required 1145.1   slack -77.2

Each partition now takes the select from a register of its own, loaded in
the same cycle (``partition_bist_en`` in the BIST controller). With that,
the top meets setup and hold in every mode at both corners in the layout
(``route_5``: +1.5 ps setup at SS, +7.3 ps hold at FF), with the post-route
repair's single round taking it from -51 to +1.5 ps.

==================  ============  ============  ============
top                 route_3       route_4       route_5
==================  ============  ============  ============
threads             8             4             4
routed repair       no            yes           yes
select registers    one           one           one a partition
setup WNS, SS ps    -204.2        -77.2         +1.5
setup TNS, SS ps    -26,617       -1,025        0
hold WNS, FF ps     +11.5         +11.5         +7.3
==================  ============  ============  ============

The layout tool's results repeat exactly at a fixed thread count: the
lane and the template partition built in a clean clone of the repository
gave DEF files byte for byte equal to ours. Between 4 and 8 threads the
placement differs, and the top moved from -78 to -204 ps, so every run is
made at 4 threads.

Partitions after the routed repair
----------------------------------

=====================  =============  ================
level                  lane           template
=====================  =============  ================
run                    route_8        route_6
setup WNS, SS ps       +1.3           -18.9
setup TNS, SS ps       0              -3,213
hold WNS, FF ps        +7.3           +6.8
clock latency SS / TT  407 / 285 ps   413 / 281 ps
register spread, SS    40 ps          52 ps
clock slew, TT         32 ps          46 ps
cells                  65,901         109,115
SLVT                   11.8%          26.4%
utilization            66.7%          66.0%
=====================  =============  ================

The template partition's repair took it from -41 to -18.9 ps in three
rounds and stopped for too little gain. What is left is logic depth: the
products of the multiplier array and the inverse transform's column sums,
which add a product into a 27-bit accumulator in the same cycle. Both need
a pipeline register, which costs a cycle of the dependent-unit loop (315
of the 370 cycles allowed), and is left to the next RTL change.

The lane's tree is delayed at its root to match the template partition's
latency; the two agree within 7 ps at SS and 4 ps at TT. Both are about
280 ps at TT rather than the 200 ps planned, because the inverse
transform clocks 5,184 flops behind one clock gate and the tree builder
delays every other branch to match it.

Whole sign-off of the partitions
--------------------------------

The lane (``signoff_lane_2``) and the template partition
(``signoff_template_1``) were then run whole on the routed layouts above,
with ``--record``:

=====================  ============================  ============================
check                  lane                          template partition
=====================  ============================  ============================
verdict                FAIL: slack                   FAIL: slack, ir
setup, SS              -2.1 ps, 4 endpoints          -25.1 ps, 434 endpoints
hold, FF               +4.1 ps                       +6.1 ps
static drop VDD / VSS  0.57% / 0.79%                 0.70% / 1.27%
power, TT, workload    58.5 mW                       96.3 mW
clock latency, SS      406 ps, skew 46 ps            414 ps, skew 48 ps
clock slew, TT         32 ps                         45 ps
coverage, lines        99.3%, branches 97.6%         97.5%, branches 97.1%
mutants caught         90% (control 85%)             93% (control 95%)
DRC, LVS, equiv        pass                          pass
=====================  ============================  ============================

Both partitions pass lock, placement, size, structure, grid, design, lvs,
equiv, macros, crossings, parasitics, electrical, corners, routing, rtl,
drc, power, sdc, constrained, exceptions and clocks. The lane's first
whole run also failed two gate-level fault runs: sign-off flattens a
partition's netlist and names the lane's register file
``u_g_ram[2].u_ram.u_ram``, so the macro model never planted the stuck
cell. The models now compare the path part by part without a leading
``u_``; the lane's gate-level simulation then passed 22 of 22
(``signoff_lane_gatesim``). The template partition's whole run built its
bench, coverage, mutant and gate-level runs while that change was being
made, and four of them failed on the fault runs; run again on the
committed models (``signoff_template_rerun``) all four pass.

Three mutants of the template partition survive: the lockup latch of
segment 11 clocked by an inverted clock, bit 0 of the rounding constant
of the inverse transform's dequantization, and the reset condition of the
above-row check in the template store. Each needs a better test.

The lane's setup miss is on four residual inputs, whose paths sign-off's
extraction reads 3.4 ps slower than the layout's; the template
partition's is in the multiplier array, the inverse transform's column
sums and its level inputs. Its VSS drop is at the root buffer of the
clock tree (BUFx24) beside the south macro row.

The routed netlists' own equivalence run against the RTL (``tools/equiv.sh``)
proved the template partition in 34 s, ended undecided on the lane after
14 minutes, and found differences at the top at the partitions' scan
inputs, which the top's scan stitching drives and the RTL does not. CI
therefore proves the synthesized netlists, and sign-off's equiv check
compares each layout with its synthesized netlist.

Flat timing
-----------

``make flat-timing`` (``flat_1``) timed the whole design flat, with every
level's routed netlist and extracted wires, one session a mode and
corner:

==========  =============  ============  ==================  =================
mode        setup SS ps    hold FF ps    crossings setup SS  crossings hold FF
==========  =============  ============  ==================  =================
func        -45.5 (742)    -4.3 (29)     +3.5                +31.1
bist        -45.5 (742)    -4.3 (29)     +3.5                +31.1
select      -45.5 (742)    -4.3 (29)     +3.5                +31.1
shift       +1,156.9       +6.5          +1,156.9            +31.1
==========  =============  ============  ==================  =================

Every path between levels meets; the worst is lane 2's ``cost_valid`` into
the decision's rate registers at +3.5 ps. The misses counted in brackets
are the template partition's own and the top's port paths (``ec_ready``
into the packer, ``ec_levels`` and ``ec_side`` out of it). Flat, the port
budgets count from the register nearest the mean clock arrival of all
about 120,000 registers of every level, which the partitions' later
trees move away from the top's own registers, so the top's port paths
read up to 45 ps worse here than in the top's own timing, where they
meet. The flat script does not yet give the top's ports their own
reference.

Whole sign-off of the top
-------------------------

The top's first whole run (``signoff_top_1``) read the partitions through
their routed LEF, GDS and Liberty views. Its first two starts stopped at
structure, on the upper half of the register write data, which no
register reads, and on the top's 32 lockup latches; both are now allowed
with their reasons. The third start failed:

==============  ====================================================
check           result
==============  ====================================================
slack           -1.1 ps at SS on ``ip_tpl_data[15]``, and the template
                partition's view asks 18.9 ps more than the period
ir              2.25% (VDD) and 4.58% (VSS) against 2%, at the input
                buffers' register files on the west edge
crossings       62 unlisted: the register port's handshake, its held
                data and the two resets
gatesim         the fault runs: the flattened netlist names the input
                buffers ``u_u_input.g_pred[0].u_ram.u_macro``
equiv, rtl      the partitions' scan_in pins differ from the
                synthesized netlist and the RTL, since the top's scan
                stitching drives them; 180 registers of the decision
                are undecided beside them
exceptions      5 of 28 match no path
==============  ====================================================

The crossings are now listed with their schemes and the macro models
strip every leading ``u_``; a run of those two checks alone
(``signoff_top_rerun``) passes 12 of 12 and 22 of 22. The scan inputs of
the partitions cannot be named as inserted, since ``[[inserted]]`` takes
the top's ports alone; this stands as a ``tool:`` row, with the scan
shift simulation of all 32 chains on the routed netlists in its place.
The select mode's multicycle names ``u_bist.bist_en``, while every SRAM
wrapper of the top registers the select before its muxes, so it matches
no path; it must start at the wrappers' select registers. The top's drop
is at the far west column of input buffers, where the bumps' mesh is
farthest; that column needs the macro straps' tie to M7 and above, or
bumps over it.

The top's third start passed lock, size, structure, design, placement,
grid, bench, coverage, parasitics, electrical, corners, macros, clocks,
constrained, sdc, routing and mutants (2 of 2). Its drc, power and levels
checks were still running when this record was written, so the run is not
in ``runs/signoff.csv``.
