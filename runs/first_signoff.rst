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

The placement itself is the cause that remains: one register drives the
same control bus into all four lanes, whose pins stand 192 um apart
across the template partition, and the level mux ORs the four lanes'
levels into one register. The planned fix is in the RTL: a copy of each
such register for the lanes on each side, and a capture register for
each side's levels ahead of the mux.
