First synthesis
===============

We synthesized every level at N = 4 with the SS Liberty of all three
thresholds (RVT read first, so that flops come from RVT alone), DFFHQx4
and the scan, latch and clock gate cells barred, registers kept one for
one in their own polarity, and the instantiated clock gates kept. The
partitions are black boxes in the top's netlist. The cost predictor and
the multiplier array that it shares with the inverse transform were also
synthesized on their own, under the template's constraints, so that their
cells stand on lines of their own.

Two versions of the RTL were counted. The first run took the RTL as it
first landed, under interim constraints (``clk`` at 709 ps, 21 ps of
setup uncertainty, 5% derates, 200 ps at every partition port, the top's
port budgets). The second took the RTL of commit 98bc79c under the
committed functional constraints. Slack below is the synthesis estimate
of the placed design, not a layout figure.

First RTL
---------

==================  =======  ======  ======  =========  =====  ========
level               cells    flops   macros  area um2   SLVT   slack ps
==================  =======  ======  ======  =========  =====  ========
``ats_lane``        63,612   10,019  4       9,925      18.0%  +9
``ats_template``    138,368  19,423  12      25,971     19.7%  +13
cost predictor      41,658   5,383   0       5,737      12.6%  +8
``ats_top``         14,180   4,039   8       2,853      8.4%   -40
total (4 lanes)     406,996
==================  =======  ======  ======  =========  =====  ========

The total was 23% over the planned 330,000 cells, and the template, at
138,000, was above the 110,000 cells that one sign-off run fits. The
template gave the same netlist at N = 2, 3 and 4, because its inverse
transform was built four samples wide at every N.

Committed RTL
-------------

==================  =======  ======  ======  =========  =====  ========
level               cells    flops   macros  area um2   SLVT   slack ps
==================  =======  ======  ======  =========  =====  ========
``ats_lane``        58,439   8,199   4       9,015      15.5%  -46
``ats_template``    85,305   17,070  12      19,225     13.8%  -58
cost predictor      9,933    2,449   0       1,511      12.6%
multiplier array    30,665   3,290   0       4,028      25.8%
``ats_top``         14,834   4,109   8       2,882      5.8%   +1
total (4 lanes)     333,895
==================  =======  ======  ======  =========  =====  ========

Cells exclude macros and partitions, and area includes the macros. The
lane holds 32 lockup latches and 17 clock gates, the template 32 latches
and 11 gates. The cost predictor and the multiplier array are part of the
template's count, and the array also serves the inverse transform.

The total is 1.2% over 330,000. The lane still follows N and the template
does not:

=====  ======  ========  =======  =======
N      lane    template  top      total
=====  ======  ========  =======  =======
4      58,439  85,305    14,834   333,895
3      49,125  85,305    14,834   296,639
2      35,396  85,305    14,834   256,723
=====  ======  ========  =======  =======

N = 4 comes nearest 330,000, so the sizing parameter stays at its planned
value.

The misses of the second run are the synthesis estimate's. The lane's
latest path is from ``u_bist.bist_fail`` to its output port, whose
constraint leaves a quarter of the period inside the partition, and the
template's is the candidate output ``cand_pair``. Both levels met their
clock after placement (``runs/first_placement.rst``).

Threshold share
---------------

The first run gave the lane 35.1% SLVT, over the limit of 28% before any
repair in layout had added its own. We raised the price that synthesis
puts on the leakiest twin of a cell from 0.04 to 0.15. At 0.4 the lane
fell to 6.5% SLVT for 3.9% more cells, and 0.15 keeps a margin for layout.

===============  ======  =====  =====  =====  ========
lane, first RTL  cells   RVT    LVT    SLVT   slack ps
===============  ======  =====  =====  =====  ========
price 0.04       62,775  n/a    n/a    35.1%  +4
price 0.15       63,612  48.0%  34.0%  18.0%  +9
price 0.4        65,343  53.4%  40.1%  6.5%   +16
===============  ======  =====  =====  =====  ========

Not checked
-----------

- No equivalence check was run on these netlists.
- The fakeram and fakeregfile views are typical only.
- The cost predictor and the multiplier array, synthesized alone, have
  ports that the template's constraints do not name, so their slack is
  not given.
