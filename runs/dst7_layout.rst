Layout round for the DST-VII kernel
===================================

The RTL of this round (commits d34aaae to 12a6101) changes every level:
both kernel tables hold DST-VII as defined, the template partition's cost
predictor takes DCT-VIII magnitudes from DST-VII rows over the reversed
vector (64 passes a 16x16 side instead of 32), the top paces the residual
at one beat every 4/N cycles, and STATUS takes both of its bits from one
clk cycle. The bench gives ``dep16_cycles`` 350 (318 before, limit 370)
and ``dep8_cycles`` 140. All runs are at 4 threads in the main build
folder.

First layout and the port registers
-----------------------------------

The first template partition layout (``route_14``) ended at -13.5 ps of
setup (TNS -117 ps), 96 tracks of global route overflow, on the
``cand_pair`` outputs and the ``lvl_data`` inputs::

  cand_pair[6]$_DFFE_PP_/CLK   424.5   (reference register 365.0)
  rebuffer4648 rebuffer15824 rebuffer4649 output16864   108 ps of wire
  cand_pair[6] (out)           -13.5   slack (VIOLATED)

The register sat at (171.5, 217.6) um and its pin at (174.3, 26.2) um.
Global placement holds each port register beside its pin, but its edge
test compared the pin's centre with the die's edge. A pin lies inside the
die, so no east or west pin matched and all 175 registers of the east
edge were held at one spot on the north edge. The test now compares the
pin's box with the die's edges (commit 454b12d). Only the template
partition holds its port registers, so the lane's global placement came
out byte for byte as before.

We also tried a three-pass cost predictor (``route_14_t1``: DCT-II and
DST-VII of two vectors a cycle, then DST-VII over the four reversed
vectors, 48 passes a 16x16 side). With the edge test mended it read
-33.7 ps after the clock tree against -0.0 ps for the committed
predictor, so it was not kept and is not in the tree.

=============================  ==============  ==============
template partition             ``route_14``    ``route_15``
=============================  ==============  ==============
setup after the clock tree     -36.4 ps        -0.0 ps
setup at global route          -32.8 ps        +0.3 ps
overflow, tracks / edges       96 / 96         28 / 28
setup after the flow, SS       -13.5 ps        +7.9 ps
hold after the flow, FF        +0.3 ps         +9.4 ps
cells                          118,843         117,845
SLVT share                     20.3%           26.5%
=============================  ==============  ==============

The lane's clock tree, built again on ``route_15``'s clock reference
(417.9 ps after the template partition's clock tree), came out byte for
byte as on ``route_14``'s, so the lane of this round is ``route_14``:
+4.6 ps setup at SS and +11.8 ps hold at FF after the flow, 2 tracks of
overflow, no router violation, 64,121 cells, SLVT 14.3%.

Sign-off checks run on these layouts
------------------------------------

* The template partition's whole run (``signoff run
  signoff/ats_template.toml -j 10 --record``) stopped with the session's
  background jobs after 10 checks, all passing: lock, size, bench,
  placement, design, structure, coverage, grid, crossings and equiv
  (three more were not applicable). It gave no verdict and is not
  recorded in ``runs/signoff.csv``.
* The template partition's timing alone (``--only slack``): ``FAIL
  slack 69 of 72``, setup -1.0 ps at SS in func, bist and select on 4
  endpoints (TNS -2.8 ps), all from ``tpl_pred_data`` to the
  ``pred_data_q`` input registers (worst ``tpl_pred_data[9]``); hold
  +9.4 ps. The flow's own final report read +7.9 ps. A timing ECO on
  those four input registers is the next step for this layout.
* The lane's timing (``signoff run signoff/ats_lane.toml --only slack``):
  ``PASS slack 72 of 72``, setup +1.8 ps, hold +11.8 ps.
* The top's mutants on main's RTL (``--only mutants``): ``PASS``, 100% of
  all and 95% of control mutants killed.
* The routed template partition proved equal to its RTL directly, in
  55 s (``tools/equiv.sh``, ``ats_template_final``).
* The four-state reset run, the BIST fault runs (37 of 37) and the BIST
  map against them, and the own checks' cases pass on main's RTL.

What was not run
----------------

The top was not rebuilt on the new partition views, and no whole
sign-off run ended. Views, flat timing, scan and BIST maps of
the new layouts were not made. The README gives the state.

Picture
-------

``doc/images/ats_template_route_15.png`` is the routed template partition
of ``route_15``: the floorplan of ``route_8``, with the 256x128 and
256x32 pairs on the north and south edges and the four column macros on
the east edge.
