Henrietta-ATS design review
===========================

The plan was reviewed before design work by reading it against the
requirements from three angles: ordinary operation; limits, errors and mode
changes; and budgets. A second reading added R15 to R20. Each row gives
the failing case in the plan as it stood, its severity, the fix now in the
specification, and the test or run that covers it. Changes to the
architecture after the plan was fixed were reviewed the same way and are
listed as C rows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 16x16 template prediction (32 beats) fetched from the top's
       single-read-port bank inside the loop costs about 35 cycles against
       6, and the dependent 16x16 loop reaches about 399 cycles.
     - serious
     - The top forwards each unit's template prediction over ``tpl_`` as
       soon as it is buffered and a credit is free, into a 32 x 40-bit
       register buffer in the template partition, during the previous
       unit's loop.
     - bench run ``workload`` (``FIGURE dep16_cycles``, ``dep8_cycles``)
   * - R2
     - Three 16-point kernels on four rows and four columns are 6,144
       multiply-adds; in about 30 cycles that is three lanes' arithmetic
       and puts the template partition past its size and the sign-off fit.
     - serious
     - The above costs are computed while the previous unit is in the loop
       (in z-order it is never directly above), only the left columns
       (3,072 multiply-adds) wait for the write-back, and the inverse row
       pass computes only the edge samples.
     - first synthesis, run ``synth_3`` (the cost predictor on its own
       row, ``ats_template_cost``); the model's order assertion on every
       generated stream
       (``tests/test_model.py``); bench run ``workload``
   * - R3
     - Five partition crossings and two macro reads in the loop need 14 to
       19 cycles against 12, which makes the loop 371 cycles.
     - serious
     - The residual is launched so that it meets the pairings, each lane
       keeps its first level words in registers, and the loop table lists
       every crossing.
     - bench run ``workload``; the run record Loop breakdown of dependent
       units, with every step and crossing of the loop from simulation
   * - R4
     - A QP or lambda write landing between quantization and dequantization
       of a unit quantizes at one QP and reconstructs at another, and the
       error spreads through every later template.
     - serious
     - QP and lambda are latched when the descriptor is accepted and travel
       with the unit.
     - bench run ``qp_lambda``
   * - R5
     - On a mixed stream the interval before a 16x16 unit that follows an
       8x8 unit reads about 268 cycles, so the 16x16 figure hides a slow
       loop.
     - minor
     - The figures are measured on separate single-size dependent streams
       with ``ec_ready`` high.
     - bench run ``workload``
   * - R6
     - With one level path shared by the packer and the template
       partition, ``ec_ready`` at half rate stretches the inverse pass and
       the loop to about 428 cycles.
     - minor
     - Levels go to the template partition at full rate and the winning
       bank is read again for the packer at the pace of ``ec_ready``.
     - bench run ``backpressure`` (descriptor interval equal to the
       no-stall phase)
   * - R7
     - A ``reg_clk`` reset two edges into a write clears the holding
       registers, and the ``clk`` side writes 0 to address 0 or a mix of
       bits.
     - serious
     - Address and data are held by the requester until ``reg_ack`` falls
       and are not reset; an access already taken by the ``clk`` side
       completes without ``reg_ack``, any other is dropped.
     - bench run ``regreset``
   * - R8
     - The streams carry no framing, so after a ``clk`` reset in mid-unit
       the rest of the dropped unit is taken as the next unit.
     - serious
     - ``rst_n`` is the pipe's reset; the intra predictor and entropy coder
       interfaces restart with it at a unit boundary.
     - bench run ``reset``
   * - R9
     - BIST started during traffic overwrites level banks and input
       buffers, and the next unit reads March data as neighbours.
     - serious
     - The controller refuses a start unless the pipe is idle, holds every
       ``ip_`` ready low while it runs, and marks the input buffers and the
       template store empty afterwards.
     - bench run ``bist``
   * - R10
     - Partitions leave reset one or more cycles after the top, so a
       descriptor taken in the first cycle after reset reaches a partition
       still in reset.
     - serious
     - Every level's reset passes the same number of register stages, and
       no ready rises before all levels are out of reset.
     - bench runs ``reset`` and ``regreset`` (access in the first cycle
       after each reset); in ``reset``, ``rst_n`` pulses of 1 to 15 cycles,
       each followed by a descriptor taken at the first edge at which the
       ports accept
   * - R11
     - If the first synthesis at N = 4 is far over 330,000 cells, the
       sizing rule picks N = 3 and the loop becomes about 450 cycles.
     - minor
     - The throughput goal follows N (1,024/N + 114 below N = 4), and the
       limits are revised with N.
     - ``goals`` check of the top's sign-off run ``signoff_top_4``
       (``bench_dep16_cycles`` 318 against 370)
   * - R12
     - At the plan's first areas, a 2:1 top with its own logic at 60%
       leaves 19 um for both strips, one of which holds the keep-out.
     - serious
     - The height comes from the lane stack, the width is twice that, and
       the top's logic takes what is left (about 20% density).
     - floorplan check on each placed level (``scripts/check_floorplan.py``)
   * - R13
     - M7 is vertical and the template partition owns M1 to M6, so the
       residual bus and the scan links cannot cross it east to west.
     - minor
     - East-west nets pass through the top regions north and south of the
       template partition with pipeline registers there, and the chains
       run top, lane 0, lane 2, template, lane 3, lane 1 (order changed
       by C1).
     - the top's routed layout ``route_8`` (no router violation, no
       unrouted net); flat timing of every path between
       levels (``make flat-timing``); chain order, count and balance in the
       scan shift simulation (``scripts/scan_shift.py``)
   * - R14
     - fakeram inputs need about 50 ps of hold, and a register plus the
       BIST mux give about 30 ps at FF, so hold buffers are needed where the
       plan allowed only the mux.
     - minor
     - One mux level, with buffers and delay cells allowed after it.
     - SRAM pin rule check (``scripts/check_sram_pins.py``); hold at FF in
       the whole sign-off runs ``signoff_lane_4``, ``signoff_template_4``
       and ``signoff_top_4``
   * - R15
     - Each lane has two level banks. With a long ``ec_ready`` stall, unit
       k+2 writes the bank that unit k is still sending, and k's remaining
       beats carry k+2's levels.
     - serious
     - A unit starts only when the level bank it will use is free in all
       four lanes; the winner's bank stays busy until its last beat is
       sent. A long stall then stops the loop.
     - bench run ``backpressure`` (700-cycle stall from the first output
       beat; at most four units taken and not out)
   * - R16
     - A BIST start in the cycle in which the intra predictor transfers a
       beat can overwrite that beat and misalign the unframed streams for
       good.
     - serious
     - On a start request the controller first lowers every ``ip_`` ready,
       waits until accepted beats are visible, then checks for empty and
       either runs or refuses and raises the readies.
     - bench run ``bist`` (twelve starts racing a unit's release, each
       refused or run with no beat lost)
   * - R17
     - The BIST select is held by case analysis in ``func`` and ``bist``,
       so its fan-out to about 900 mux inputs is timed only in ``shift``;
       a 2 ns tree corrupts the first March writes.
     - serious
     - After each ``bist_en`` change the controller keeps ``bist_valid``,
       the functional SRAM enables and every ready inactive for 10 cycles,
       and the select paths are held to that interval by a multicycle
       constraint with a testbench assertion.
     - ``select`` mode of every level's constraints (multicycle of 10 from
       the select registers to the SRAM pins); the settling assertion in
       every SRAM wrapper, run by every bench run and seen to fail with a
       2-cycle settle (``tests/faults/short_select_settle.patch``)
   * - R18
     - After a ``clk`` reset in mid-picture the descriptors still mark
       neighbours available, and one store-wide empty flag, cleared by the
       first write-back, lets later units rank on stale samples.
     - serious
     - The store keeps a valid bit for every 8 columns and every 8 rows,
       cleared by reset and BIST and set by write-back; a side is used only
       if its descriptor flag and all its valid bits are set.
     - bench run ``reset``
   * - R19
     - The dependency rule looks only at the unit just before, so with
       overlap a unit two back that is still in the loop can be read
       before its write-back.
     - minor
     - Every unit is treated as dependent and starts only after the
       previous unit's write-back, so every earlier unit has written back
       before any read. Overlap is not built.
     - bench runs ``workload`` and ``mixed`` (z-order quadrants)
   * - R20
     - A ``clk`` reset during the acknowledge phase clears the handshake
       state, and the ``clk`` side repeats the completed access when it
       sees the request still high.
     - serious
     - The ``reg_clk`` side remembers that a request was acknowledged and
       hides it until ``reg_req`` falls, and forwards a new request only
       after the ``clk``-side acknowledge is seen low.
     - bench run ``reset`` (``ACKRESET`` on QP, LAMBDA and a BIST start,
       resets of 1 to 200 cycles); the top's unit test of the register
       port (``tests/unit/top/run.sh``)
   * - C1
     - The top's own scan segment stands between ``scan_in[i]`` and lane
       0, so stitching rewires lane 0's scan inputs after synthesis. The
       top's netlist then differs from its RTL at a partition's input pins,
       which sign-off's equivalence cannot match, since it takes only ports
       as inserted. With those pins differing, 181 of the top's registers
       also stay undecided in its RTL comparison.
     - serious
     - Chain i runs ``scan_in[i]``, lane 0, lane 2, the template partition,
       lane 3, lane 1, the top's own segment, ``scan_out[i]``. The RTL
       connects the partitions' links, and stitching rewires only
       ``scan_out``, which sign-off takes as inserted.
     - scan shift simulation through all 32 chains of the routed netlists
       (``scripts/scan_shift.py``) and the top's equivalence in sign-off,
       on the top's layout ``route_8``
