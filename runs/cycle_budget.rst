..  ---------------------------------------------------------------------------
..  cycle_budget.rst : record of the cycle-budget runs
..  ---------------------------------------------------------------------------

=============================
Cycle budget, attempts 1 to 3
=============================

The specification allows 5,200 + 11,200/LANES cycles a detection on average, which
is 10,800 at two lanes and 8,000 at four. The first complete program missed it by
2.3 to 2.8 times. The figures below come from the cycle model (``model/budget.py``,
eight workload detections, Givens loop 12 unless stated), which the engine RTL
matches cycle for cycle, and from the bench's workload run (``FIGURE
detection_cycles``).

Cause
=====

The first cycle model gave the following split at four lanes, in mean cycles a
detection.

=========  ===========  ============  =====  ==============  =============  =======
LOAD       Covariance   Householder   QR     Back-transform  Least squares  Pairing
=========  ===========  ============  =====  ==============  =============  =======
150        1,421        8,695         1,426  2,271           1,148          3,870
=========  ===========  ============  =====  ==============  =============  =======

The banks are at most 5% busy, so the schedule is not bound by memory ports. One
Householder step takes about 620 cycles, where the plan assumed about 50 fixed
cycles. Every scalar operation waits six cycles for its operand (the floor of the
rotation unit's pipeline at 0.952 ns), every 16-element scalar vector operation
holds the issue slot for 16 cycles, and a detection issues about 5,400 scalar
element operations and up to 4,560 lane micro-ops in all.

Attempts
========

The following table gives each attempt with the mean cycles before and after it.

====  =====================================================  ======  ==============  ==============
No.   Change                                                 Lanes   Before          After
====  =====================================================  ======  ==============  ==============
1     Program reordering: independent chains of the          4       20,182          19,566
      pairing shift and column rotations interleaved,        2       25,493          24,876
      exponents taken from alpha and the maximum diagonal
2     Study only: every scalar latency halved in a copy      4       19,142          17,129
      of the cycle model (not kept; an add of latency 5
      does not fit one 0.952 ns stage)
3a    Scalar and lane issue rules relaxed to the real        4       19,041          18,577
      register hazards
3b    One-entry lane instruction queue, taken in the         2       25,343          23,958
      cycle of the last micro-op                             4       19,527          18,772
====  =====================================================  ======  ==============  ==============

Attempt 3a also moved the lane control's accept onto a register to meet the clock,
which cost 830 cycles a detection at four lanes (18,577 to 19,407) before attempt
3b won it back.

Result
======

The bench's workload run on the RTL of the latest commit gives 22,684 cycles a
detection at two lanes, against 10,800. The miss stands in ``signoff/pending`` under
the goal ``detection_cycles_over_budget``. No attempt reached 20% on its own,
because the bound is the number of scalar element operations and the serial
dependency of one Householder step on the previous one, not latency or memory.

What was not tried, largest expected gain first: the two-detection overlap of the
plan (covariance under the QR of the previous detection, least squares, pairing and
results under the next Householder steps), a scalar datapath that takes two or four
elements of a vector operation a cycle, and norms summed in the reduction tree
rather than as 16-element scalar vectors.
