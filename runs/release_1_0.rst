Release 1.0 run
===============

``make signoff`` run once from a fresh clone with an empty build folder,
on 2026-12-23, for release 1.0. This record is written from that run's
logs and reports.

How it was run
--------------

* A fresh clone of main at eebe03d, no build folder, ``make -j3 signoff``
  (4 threads a layout stage, the default; ``SIGNOFF_JOBS`` = 12 cores a
  sign-off run), started at 01:28 UTC.
* At 01:55, while the first placements ran, the clone was fast-forwarded
  to 0d89cc7, the release commit. The two commits differ only in
  ``scripts/check_views.py`` (a listed slack comparison is open rather
  than failed), ``signoff/pending`` (its row for the top's shift views),
  the views check's test cases and ``doc/integration.rst``; none of these
  is read by a build stage, and the views check and the sign-off runs,
  which read them, started after 02:49.

Build
-----

Every stage ran from empty (``make -j3``, 4 threads a stage):

==================  ==========  ==========  ====================
level               synthesis   GDS         views
==================  ==========  ==========  ====================
lane                01:28       02:16       02:16
template partition  01:28       02:25       02:25
top                 01:28       02:48       02:48 (constraints)
==================  ==========  ==========  ====================

The build took 81 minutes. Every layout, netlist, SPEF, Liberty view, LEF
and view constraint file is byte for byte the one that the closing build
folder holds (the layouts of ``runs/closing_signoff.rst``, runs
``route_10`` of the lane, ``route_8`` of the template partition and
``route_10`` of the top). The GDS files differ only in the dates that
each structure's header carries; with those set to zero the digests agree
at every level.

Sign-off
--------

``make signoff`` then ran each level's whole sign-off in turn
(``signoff run -j 12 signoff/LEVEL.toml``; the runs were not recorded
with ``--record``, so ``runs/signoff.csv`` still holds the closing
build's whole runs, whose figures these equal). Each run's ``lock`` check
is not applicable in a clone outside the project's working copy, where
it has nothing to compare with; the closing build's runs passed it.

Verdict lines, one run at a time from 02:49::

  SIGNOFF PASS ats_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ats_template: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ats_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lane's run took 27 minutes (02:49 to 03:16), the template partition's
62 (03:16 to 04:18) and the top's 59 (04:18 to 05:17), the top's DRC on
292 of its 1,458 windows the longest step (3,346 s).

=============================  =============  =============  =============
figure                         lane           template       top
=============================  =============  =============  =============
setup WNS at SS, functional    +5.2 ps        +13.6 ps       +2.3 ps
setup WNS at SS, shift         +273.7 ps      +275.8 ps      +635.8 ps
hold WNS at FF, functional     +10.5 ps       +6.4 ps        +1.9 ps
hold WNS at FF, shift          +12.5 ps       +9.2 ps        +1.8 ps
hold WNS at SS                 +21.1 ps       +11.7 ps       +28.0 ps
static drop VDD / VSS          0.57% / 0.79%  0.90% / 0.59%  1.74% / 1.56%
power, TT                      58.4 mW        100.3 mW       421.3 mW
clock insertion SS / TT / FF   374.2 / 266.0  378.6 / 273.4  622.4 / 453.0
                               / 204.3 ps     / 214.4 ps     / 355.7 ps
clock skew                     43.7 ps        34.0 ps        68.6 ps
clock slew at TT               31.2 ps        37.5 ps        29.6 ps
cells placed                   65,505         121,666        26,510 own
utilization                    66.4%          66.7%          75.4%
coverage, lines / branches     99.3% / 97.6%  97.6% / 97.1%  99.2% / 98.7%
mutants, all / control         93.3% / 85%    100% / 100%    96.7% / 90%
router violations, DRC         0, 0           0, 0           0, 0
=============================  =============  =============  =============

The functional rows hold for func, bist and select alike. The top's power
is that of the whole design. Each figure equals the one
that the closing build's whole run wrote (``runs/signoff.csv``); of the
top's 119 figures only the RTL simulation's run time differs.

The route check after each run (``scripts/check_route.py``) passes every
row but the listed ones: the overflow of each level (2, 28 and 46 tracks)
and the top's final report setup of -5.1 ps (hold +2.1 ps), each in
``signoff/pending``.

Own checks
----------

After the three runs, ``make signoff`` ran the project's own checks on
the same build folder, each of which passed or was open on a listed row:

* Views (``scripts/check_views.py``): every file of every level's views
  present, every constraint file stand-alone, and 29 of the 30 slack
  comparisons within the tolerance of 14.2 ps; the top's shift setup
  reads 605.4 ps against 635.8 ps at sign-off (-30.4 ps), open on its
  listed row ``views_ats_top_shift_setup``::

    29 passed, 0 failed, 1 open (listed in pending)

* Scan shift through the routed netlists: 32 of 32 chains as shifted in
  at each level and through the whole top (lane 256 to 257 flops a chain,
  template partition 616 to 617, the top's own 144 to 145, whole top
  1,784 to 1,790, order lane 0, lane 2, template partition, lane 3,
  lane 1, top); the scan map generated from the routed netlists agrees
  with the shift simulation, and its table equals ``doc/scan_map.csv``.
* BIST fault runs: 37 of 37 runs as expected in the RTL (28 s) and on the
  routed netlists (91 s), a fault on each of the 36 macros found and
  named and one clean run, 3,549 cycles of March C-; the BIST map agrees
  with both.
* Four-state reset run: no unknown control in 3,000 cycles after reset,
  192 output beats.
* Flat timing (8 sessions, 05:29 to 05:33): the whole design with every
  level's SPEF, regenerated into ``runs/flat_timing.rst`` and
  ``doc/budgets.rst`` by ``make flat-summary FLAT_LAYOUTS=0d89cc7``. Every
  path between levels meets (setup +13.2 ps at SS, hold +24.5 ps at FF);
  inside the partitions both meet (lane +2.0 / +12.8 ps, template
  partition +9.1 / +11.2 ps); inside the top setup reads -6.6 ps at SS on
  72 ``ec_ready`` endpoints in func, bist and select (hold +6.1 ps at FF),
  on the layout tool's extraction, where the top's sign-off reads +2.3 ps.

``make signoff`` ended with exit status 0 at 05:33, 245 minutes after the
start.

Also run on this build
----------------------

The routed lane's direct proof against its RTL (``tools/equiv.sh
ats_lane build/ats_lane/final.v``, 6 threads) ran once more on the
closing build folder, whose lane is byte for byte this one, and ended
undecided after 927 s, as in three earlier tries: 20 bits of
``u_quant.cost_dist`` paired by name differ in random runs without any
port showing it, and 164 of the RTL's registers have no partner. It
stays a listed miss; the routed lane is proved against its synthesized
netlist, which is proved against the RTL.

Layout pictures
---------------

The pictures in ``doc/images/`` were drawn from the closing build's DEF
(``make pictures-all``), which is byte for byte the release's:

* ``ats_lane_final.png`` (run ``route_10``): the four 64x64 register
  files, two stacked on the west edge and two on the east edge with the
  lane's pins between them; the logic fills the rest, with M5 (vertical)
  its busiest layer.
* ``ats_template_final.png`` (run ``route_8``): the four 256x128 macros
  as two tall pairs in the middle, the narrow row macros beside them at
  the north and south ends, the column macros on the east edge, the pins
  on the west and east edges; horizontal wiring crosses between the macro
  columns, where the listed overflow sits at the macros' ends.
* ``ats_top_final.png`` (run ``route_10``): lanes 0 and 2 west of the
  template partition and lanes 1 and 3 east, the input buffers' register
  files in a column in the west strip with the ``ip_`` pins beside them,
  the packer in the east strip at the ``ec_`` pins, the top's own logic
  in the channels north, south and either side of the template partition,
  and the keep-out in the north-east corner.
