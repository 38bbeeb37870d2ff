Henrietta-ATS release 1.0
=========================

Release 1.0 is commit 0d89cc7 (tag ``v1.0``). Its layouts, views and
sign-off runs were built by ``make -j3 signoff`` from a fresh clone with
an empty build folder; the run and its figures are recorded in the
Release 1.0 run record (``runs/release_1_0.rst``).

What the release holds
----------------------

* RTL of every unit at N = 4 (``rtl/``), frozen at 90b092d with one later
  change for a probe's finding (the reset block's hold count, 11326de).
* The self-checking testbench and the unit benches (``tb/``), the
  reference model and its generated cases (``model/``).
* Constraints of every level in the modes ``func``, ``bist``, ``select``
  and ``shift`` (``constraints/``).
* The flow, RTL to GDS, of the lane, the template partition and the top
  (``flow/``, with the tool layer in ``tools/``), and the sign-off
  configuration of each level (``signoff/``).
* The specification, interface specification, design review, integration
  notes, partition budgets and the scan and BIST maps (``doc/``), and the
  records of every run that the README quotes (``runs/``).

Views
-----

``make views`` writes the hand-off views of each level into
``build/views/LEVEL/``: the merged GDS, the LEF abstract, Liberty at SS,
TT and FF (each written in a session with that corner alone), the routed
netlist, the SPEF of the layout tool's extraction and one stand-alone
constraint file for each mode. The integration notes (Views) describe
them and what a timer should know when it reads them.

Sign-off
--------

``make -j3 signoff`` from a fresh clone built every level from empty in
81 minutes and ended with exit status 0 after 245 minutes. Each level's
whole run::

  SIGNOFF PASS ats_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ats_template: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ats_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Setup at SS +5.2 ps (lane), +13.6 ps (template partition) and +2.3 ps
(top); hold at FF +10.5, +6.4 and +1.8 ps; static drop within 1% in each
partition and 1.74% (VDD) and 1.56% (VSS) at the top's bumps; 421.3 mW
for the whole design at TT. The project's own checks passed or were open
on listed rows: the views against the sign-off (29 of 30 comparisons),
scan shift through all 32 chains of the routed netlists and the scan map,
the 37 BIST fault runs in the RTL and on the routed netlists and the BIST
map, the four-state reset run, and flat timing of the whole design. The
layouts equal those of the closing build byte for byte (the GDS apart
from its dates), so the figures in the README hold for the release.

Pending rows that stand
-----------------------

Each is in ``signoff/pending`` with its figure and reason.

================================  ===============================================================
row                               figure and reason
================================  ===============================================================
``route_ats_lane_overflow``       2 tracks over the adjusted global-route capacity on 2 gcell
                                  edges; detailed routing ends with no violation
``route_ats_template_overflow``   28 tracks on 27 edges over the 256x128 macros' ends, where M6
                                  is the only horizontal layer; no router violation
``route_ats_top_overflow``        46 tracks on 46 edges over the input buffers' register files,
                                  whose own M6 and M7 straps leave M6 one to three tracks; no
                                  router violation
``route_ats_top_setup``           -5.1 ps at SS in the layout tool's final report of the top, on
                                  ``ec_ready``'s paths into the packer; that report extracts
                                  without via resistance and chooses the port budgets' reference
                                  registers before reading the wires; sign-off reads +2.3 ps
``views_ats_top_shift_setup``     the top's shift setup in a fresh session on the views reads
                                  30.4 ps below sign-off (tolerance 14.2 ps), on chain 0's path
                                  to ``scan_out[0]``: the views' SPEF and the reference register
                                  that the session takes
================================  ===============================================================

Not in this release
-------------------

* Zero global-route overflow at any level (the rows above).
* A decided direct proof of the routed lane against its RTL: it ended
  undecided in each of four tries; the routed lane is proved against its
  synthesized netlist, which is proved against the RTL.
* Flat timing that meets inside the top: on the layout tool's extraction
  the whole design reads -6.6 ps of setup at SS on 72 ``ec_ready``
  endpoints (Flat timing record), where the top's sign-off reads +2.3 ps.

After the release
-----------------

Main has moved on from the release commit, and its figures are in the
README. The final stage now extracts the wires as sign-off does (with
via resistance), so the partitions' timing views, the hand-off SPEF and
flat timing read what sign-off reads; the top's register files have M6
straps at half the density, and a threshold ECO stage ends the top's
flow. The top was built again on that, and the rows
``route_ats_top_setup`` and ``views_ats_top_shift_setup`` are gone; the
partitions' layouts are the release's. The record is
``runs/routing_and_extraction.rst``. The release itself is unchanged:
commit 0d89cc7, tag ``v1.0``.
