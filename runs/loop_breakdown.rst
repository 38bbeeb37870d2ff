Loop breakdown of dependent units
=================================

A dependent unit starts only after the write-back of the unit before it,
so the loop from one write-back to the next sets the throughput. We
measured the loop cycle by cycle in the workload run of the testbench on
the RTL at the freeze (commit 90b092d, N = 4). A monitor beside the bench
printed the ``clk`` cycle of every rise and fall of the strobes listed
below, and we took the steady-state units of each stream (16x16 unit 5
and 8x8 unit 20). The run ends as it does in sign-off::

  units 0 to 11: first output beats 318.0 cycles apart
  FIGURE dep16_cycles 318.0
  units 12 to 27: first output beats 140.0 cycles apart
  FIGURE dep8_cycles 140.0
  BENCH PASS

Every interval between consecutive ``tpl_start`` pulses in the steady
state equals the interval between first output beats (318 and 140
cycles), so the loop alone sets the figure.

Critical chain
--------------

Cycles count from the top's ``tpl_start`` of the unit (cycle 0). The loop
starts when the previous unit's write-back is done (``u_template.wb_done``
at cycle -3), and each step ends at the strobe and cycle given.

========================================  ======  =====  ===============================  ===========
step                                      16x16   8x8    ends at                          cycle
========================================  ======  =====  ===============================  ===========
first left-column read                    1       1      ``u_template.left_req`` rises    -2, -2
left columns read and subtracted          7       5      first ``cost_request``           5, 3
vertical costs (products and sums)        39      23     ``u_template.cost_valid``        44, 26
ranker and pairing register               5       5      ``cand_valid`` at the template   49, 31
template to the lanes through the top     3       3      ``cand_valid_q`` in lane 0       52, 34
forward pass 1                            71      21     last intermediate write          123, 55
forward pass 2                            69      23     last ``coef_valid``              192, 78
quantization, rate and distortion tail    7       7      ``cost_valid`` at the lanes      199, 85
decision                                  8       8      ``lvl_win`` at the winner        207, 93
winning lane to the template              5       5      first ``lvl_valid_q``            212, 98
level stream and inverse column pass      66      18     last ``column_valid``            278, 116
edge-only row pass                        31      15     last ``row_valid``               309, 131
reconstruction and write-back             6       6      ``u_template.wb_done``           315, 137
loop                                      318     140
========================================  ======  =====  ===============================  ===========

The residual needs no step of its own. The top reads four residual beats
ahead into a queue at the unit's start, and beat 0 reaches the lanes one
cycle after ``cand_valid``: 64 beats from cycle 52 to 116 (16x16). The top
sends ``tpl_done`` one cycle after the write-back and ``tpl_start`` two
cycles later, but the cost predictor does not wait for them. It reads the
left columns on the write-back itself (``left_go``), so the plan's four
cycles from ``tpl_done`` to the next ``tpl_start`` are off the chain, and
the template partition holds the pairings until it has seen the start.

The above costs of the next unit are computed during the forward passes
(``cost_request`` from cycle 93 to 125 for 16x16), while the multipliers
are free, and the inverse transform holds them from its first level beat
to the end of its row pass (cycles 212 to 309).

Against the plan
----------------

The plan's loop budget for a dependent 16x16 unit and the measured
cycles, grouped as the plan groups them:

=====================================================  ======  ========
step                                                   budget  measured
=====================================================  ======  ========
left columns from the store, subtract                  4       8
vertical costs and ranker                              36      44
template to lanes (``cand_``) through the top          4       3
forward pass 1 and pass 2                              150     140
quantization, rate and distortion tail                 8       7
lanes to decision, decision, decision to the winner    10      8
winning lane to template through the level mux         6       5
inverse column pass and edge-only row pass             100     97
reconstruction and write-back                          10      6
``tpl_done`` to the next ``tpl_start``                 4       0
total                                                  332     318
=====================================================  ======  ========

The loop is 52 cycles inside the limit of 370. The cost predictor runs 12
cycles over its budget, mostly the cycle that the last RTL change added to
the products and sums (the loop was 315 cycles before it), and the
hand-offs and the other steps make that up.

The five crossings between levels and the decision take 16 cycles in all:
3 from the template to the lanes, 8 through the decision with its capture
and output registers, and 5 from the winning lane to the template. Neither
the residual buffer read nor the first level bank read is on the chain,
since the residual is read ahead and each lane keeps its first level words
in registers. This is the count that finding R3 of the design review asked
for.

What was not checked
--------------------

* The monitor module is not part of the repository. The strobes above
  name the signals it watched, so the measurement can be repeated on the
  workload run with any monitor.
* We measured the RTL only. Sign-off's bench figures on every level
  (``bench_dep16_cycles`` 318 and ``bench_dep8_cycles`` 140 in
  ``runs/signoff.csv``) agree with it.
* Only N = 4 was measured.
