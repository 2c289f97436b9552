..  ---------------------------------------------------------------------------
..  cycle_budget.rst : record of the cycle-budget runs
..  ---------------------------------------------------------------------------

=============================
Cycle budget, attempts 1 to 4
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

Attempt 4, overlapped schedule
==============================

The fourth attempt changed the engine's control rather than the program order. It was
built as a second program of the cycle model, on branch ``cycle-study`` (commit
bf8fc5d), and was not built in RTL, because the RTL is changed only once the model
meets the budget. It contains the following changes.

1. The next detection's load and covariance run on the lanes under the pairing and
   results of the current one. The covariance is a lane sub-program that reads only
   the loader and the matrix banks, keeps the largest diagonal in a lane-side
   register and forms the column exponents from it, so the scalar pipeline and its
   registers stay with the current detection. W = I is written by the same
   sub-program. The load captures the next detection's context in a second context
   register.
2. Each Householder pass (row move, product, new diagonal, update, side words) is a
   lane sub-program, queued four deep, so the sequencer issues scalar work while the
   lanes run.
3. Look-ahead. The update writes row k+1 first, the next row is taken from it, and
   step k+1's norm, reciprocal square root, phase and tau run while the rest of step
   k's update finishes.
4. Scalar vector operations run over the 15 - k active elements of step k, and the
   largest new diagonal is tracked beside the lane normaliser instead of by a
   reduction.

Norms summed by the reduction tree were tried first and dropped: a tree exponent
from the largest diagonal loses the norm of a row that is small against it (the
noise subspace of a strong detection), and alpha then comes out zero while v does
not. The results of the overlapped program equal those of the built one on every
workload detection.

The following table gives the mean cycles a detection by phase (cycle model, twelve
workload detections, Givens loop 14). The covariance column includes the load, and the
wait for the next covariance at the end of a detection is counted under results.

=====  =========  ======  ==========  ===========  =====  ==============  =============  =======  =======
Lanes  Program    Total   Covariance  Householder  QR     Back-transform  Least squares  Pairing  Results
=====  =========  ======  ==========  ===========  =====  ==============  =============  =======  =======
2      built      22,936  2,287       9,211        1,638  4,369           1,412          3,993    24
2      attempt 4  19,947  10          8,023        1,638  4,369           1,409          3,992    505
4      built      18,639  1,459       8,110        1,638  2,237           1,176          3,993    24
4      attempt 4  16,099  10          6,811        1,638  2,237           1,173          3,992    237
6      built      18,710  1,251       8,471        1,638  2,251           1,080          3,993    24
6      attempt 4  16,153  10          7,004        1,638  2,251           1,077          3,992    181
=====  =========  ======  ==========  ===========  =====  ==============  =============  =======  =======

The worst workload detection at two lanes takes 24,346 cycles, against 27,816 built.

What limits it
==============

The gain is 13% at two lanes. The lanes now bound the schedule. The following table
gives the lane cycles of one detection at two lanes in the overlapped program, that is
the micro-operation slots that the lane unit emits, with the scalar pipeline's issue
cycles beside them.

==============  ===========  ============
Phase           Lane cycles  Scalar issue
==============  ===========  ============
Covariance      2,424        2
Householder     4,856        1,867
QR              965          148
Back-transform  1,876        498
Least squares   480          554
Pairing         0            1,914
Total           10,601       4,983
==============  ===========  ============

With every lane cycle overlapped and no lane ever idle, a detection would still take
10,601 cycles, above the 10,200 that this attempt aimed at. The products that the
function needs take about 4,700 lane cycles at two lanes (covariance 1,800,
Householder products and updates 1,420, W rotations 650, back-transform 480, least
squares 300). The other 5,900 go to moving scalar operands one lane a cycle (vector
and update operands loaded into lane registers, results written back to scalar
registers), to the separate pass of the new diagonal (1,120 cycles for 224 products),
to the instruction boundaries of two-column groups, and to lanes idle under the
triangle masks. On top of that bound, one Householder step keeps a serial chain of
about 280 cycles at two lanes (row, norm and reflector, product, p, K and q, new
diagonal, bounds), so that 14 steps take at least 3,900 cycles however the lanes are
fed.

A further study in the same copy let one lane instruction load the lane registers of
all lanes, and write their results to scalar registers, in one cycle. It saved 763 of
the Householder's 4,856 lane cycles, so wider operand ports alone do not close the
gap either. Meeting the budget at two lanes needs a different lane organisation, with
fewer and longer lane passes a step (the new diagonal folded into the update, the
row move and the vectors of the back-transform kept in lane registers), together with
the overlap of attempt 4. That changes the lane datapath, the scalar file and the
rotation unit together and is left open. The miss stays listed with the bench figure
of the built design.

Attempt 5, engine revision 2
============================

The fifth attempt changes the engine itself, in the order that the attempts above
lead to: first the plan, then its review and an estimate, then the cycle model, and
the RTL only once the cycle model meets the aim of 10,200 cycles at two lanes.

Plan and review
---------------

*Riftia-DOA Engine Revision 2* gives the plan: vector work moves from the scalar
pipeline to the lanes (a vector register file in each lane, norms and dot products
through the reduction tree, VA entries returned to the lanes, a column bound unit
beside the lanes), the Householder steps look ahead by one row, the back-transform
interleaves its vectors, the least squares and the pairing run on the lanes, and the
load and covariance of the next detection run beside the least squares, pairing and
results of the current one, with a second context and a fixed rule for sharing lane
cycles. The plan was reviewed by working the cases of the design review through it
and the requirements alone. The review found five serious faults and thirteen lesser
points, each fixed in the document and listed as rows R-15 to R-20 of the design
review.

Estimate
--------

``model/estimate_r2.py`` places the passes of the plan on the lane cycles and the
scalar pipeline, with QR, the source selection and the source counts of each
workload detection taken from the cycle model of revision 1. It gives 10,658 cycles
a detection at two lanes in its slower readings and 9,518 in the readings of the
plan's formulas, against 10,800 and the aim of 10,200; four and six lanes miss their
budgets in either reading. *Riftia-DOA Engine Revision 2*, section 7.2, gives the
split by phase.

Cell study
----------

The plan shrinks the scalar register file to pay for the lane vector registers. Three
syntheses of the release RTL measured what the file costs, with the block's synthesis
script at 3 threads; the two changed copies served only to count cells and were not
kept.

=============================================================  ===========
RTL                                                            Cells
=============================================================  ===========
Release 1.0, 64 scalar words, three read ports                 110,585
Scalar register file cut to 32 words, three read ports         100,730
32 words, the broadcast read on the second read port           98,665
=============================================================  ===========

The smaller file frees 11,920 cells. The plan's additions are estimated at about
12,000, so the revision is expected to stay near today's count, which the first
synthesis of its RTL decides (*Riftia-DOA Engine Revision 2*, section 8).

Cycle model
-----------

The cycle model of revision 2 (``model/r2``) was built in four steps, each measured
on the workload of the budget report (twelve detections, seed 1, Givens loop 14). The
following table gives the mean cycles a detection over detections 2 to 12 after each
step, with the split by phase; the covariance column is the wait at ``wcov``.

=====  =====  ======  ======  =====  ===========  =====  ==============  =============  =======  =======
Step   Lanes  Mean    Worst   Cov.   Householder  QR     Back-transform  Least squares  Pairing  Results
=====  =====  ======  ======  =====  ===========  =====  ==============  =============  =======  =======
1      2      14,467  18,830  218    3,045        1,498  4,364           1,411          3,740    15
1      4      11,642  16,072  82     2,655        1,498  2,232           1,175          3,740    15
2      2      10,986  15,407  219    3,045        1,498  866             1,421          3,740    15
2      4      10,111  14,553  82     2,655        1,498  706             1,169          3,740    15
3      2      10,417  14,852  478    3,045        1,498  866             621            3,736    15
3      4      9,477   14,012  137    2,655        1,498  706             463            3,736    15
4      2      9,055   12,442  604    3,113        1,499  880             572            2,334    23
4      4      7,974   11,430  207    2,724        1,499  720             421            2,238    23
4      6      7,953   11,436  109    2,857        1,499  672             383            2,238    23
=====  =====  ======  ======  =====  ===========  =====  ==============  =============  =======  =======

Step 1 is the engine with the new lane features, the Householder steps with
look-ahead and the overlapped covariance, with the later phases as revision 1; step 2
adds the interleaved back-transform, step 3 the least squares on the lanes and step
4 the pairing on the lanes. Steps 1 to 3 were measured before one timing correction
of the model (a product normalised in the next cycle lands in t + 9, not t + 8),
which step 4 includes and which cost about 60 cycles at two lanes.

At two lanes the model meets the aim of 10,200 with 1,145 cycles to spare, and the
budget of 10,800 with 1,745. Against revision 1's 22,936 in the same model and
workload, the Householder phase falls from 9,211 to 3,113 cycles, the back-transform
from 4,369 to 880 and the pairing from 3,993 to 2,334. The phases that now bound a
detection are the Householder steps, whose passes form one chain a step, QR, which
the Givens loop sets, and the pairing, whose shifts and coefficients run in the
rotation unit.

The model's checks (``budget_r2.py --checks``, 3 minutes 33 seconds) gave these
results:

* At most one read and one write a bank and cycle, and the ownership table of the
  revision between the two detections, held in every run. Each of these checks and
  the two below failed on a planted bad input, as it must.
* Accuracy against the floating-point reference, 40 detections at each of five noise
  levels: median error 0 to 1 code at every level (maximum 24 codes, against 26 for
  revision 1), which passes.
* Source counts equal revision 1's in every case run.
* Codes within 4 LSB of revision 1's: the directed cases pass (at most 1 LSB). The
  workload and corner sets fail at every lane count, 27 items in all, which stay
  listed as misses. In workload detection 7 the threshold counts three noise
  eigenvectors beside one source, and their codes differ by 5 to 20 LSB (revision 1
  lies closer to the floating-point reference there, 15 against 35 LSB summed). In
  corner case pair_threshold_zero, with threshold zero, two noise sources differ by
  238 to 11,384 LSB. Corner case orthogonal_four returns the same codes in another
  source order, since its eigenvalues are equal. In both failing sets every code that
  differs by more than 4 LSB belongs to a noise eigenvector that the threshold
  counts as a source. Revision 2 rounds its norms, dot products and shifts at other
  points (*Riftia-DOA Engine Revision 2*, section 6), and eigenvectors of nearly
  equal noise eigenvalues follow such differences; whether the comparison should
  exclude them is open, and the check is kept as it is.
* Other case sets run beside them: two_lsb_channels sets the saturation flag in
  revision 1 (its shift reciprocal clips) and not in revision 2, with codes within 1
  LSB; sweep_limit_2 differs by 14 LSB in one code.

The program then went from an unrolled list of 2,746 instructions to encoded tables:
745 words of the main table (limit 1,024) with revision 1's loops and index
registers, and 40 words of the sub-program table (limit 256), each naming one of 28
lane passes or the covariance. Every detection takes one cycle more (9,056, 7,975 and
7,954 at two, four and six lanes), from one index instruction before the
back-transform; the other loop and index instructions issue while the sequencer
waits. The results of all 14 case sets were compared bit for bit with those of the
unrolled program and are identical, and the checks above gave the same results line
for line. The table-size checks and the comparison each failed once on a planted bad
input (a table one word over its limit, one flipped result bit).

The model tests of CI run the report at two lanes (``tests/unit/test_revision2_budget.py``),
which fails unless it ends with RESULT PASS and a mean within the aim of 10,200; given
an aim of 9,000 it failed, as it must. The comparison with revision 1 and its 27
listed misses are not part of CI, which tests the built block.

Accuracy study
--------------

``model/r2/accuracy_r2.py`` ran both revisions against the floating-point reference on
200 detections at each of the five noise levels of the accuracy check, the workload
set and 200 detections with threshold zero (981 seconds, one process). A source is a
signal source when its detection has an eigenvalue at least ten times the noise floor
(the median of the twelve smallest reference eigenvalues), and the other sources that
the threshold counts are noise eigenvectors. The script failed, as it must, on a
dropped result and on an unknown noise level. The following table gives the code
errors of the signal sources, revision 1 against revision 2.

=========  =======  ======  =====  =========  =========  ===========
Set        Sources  Median  p90    p99        Maximum    Sum
=========  =======  ======  =====  =========  =========  ===========
Noise 300  498      0 / 0   1 / 1  8.0 / 6.0  141 / 9    543 / 249
Noise 100  485      0 / 0   1 / 1  5 / 5      12 / 12    251 / 231
Noise 30   478      0 / 0   1 / 1  2.2 / 2.0  161 / 83   464 / 323
Noise 10   489      0 / 0   1 / 1  5.3 / 5.3  23 / 23    287 / 266
Noise 3    468      0 / 0   1 / 1  2 / 2      897 / 896  1,804 / 1,795
Workload   33       0 / 0   1 / 1  1 / 1      1 / 1      12 / 7
=========  =======  ======  =====  =========  =========  ===========

On the same detection and source, revision 2 is better on 421 signal sources, equal on
1,667 and worse on 330, and never by more than 3 codes when worse. On noise
eigenvectors neither revision is near the reference: with threshold zero the median
error is about 8,000 codes in both, revision 2 is better on 215 of 414 and worse on
192, and the reference itself moves by a median of 6,872 codes when its covariance is
perturbed by one rounding of an 18-bit mantissa (7 codes for the three noise sources
of the workload). Revision 2's arithmetic is therefore as accurate as revision 1's,
and the differences that the comparison with revision 1 lists come from noise
eigenvectors, whose codes follow any rounding. Switching one point of section 6 of
the revision back to revision 1's arithmetic at a time, in copies that were not kept,
showed that the dot product for K and the update q = p - K v move the noise codes
most, and the norm in workload detection 7; the Wilkinson root, the Gauss-Jordan steps
and the pairing rotations move them by a few LSB. With all points switched back the
copies still differed from revision 1 by 58 and 9,315 LSB on the two listed cases,
which was not traced.

The study also found detection 174 of the lowest noise level (3) off by 734 to 897
codes in both revisions, while the reference moves by 1 code under a rounding there.
It concerns the built block as much as the revision and was not investigated; it is
design-review row R-21.

``model/r2/rom_gen_r2.py`` writes both tables as ROM modules outside the RTL folder
and reads every word back; it passed at LANES 2 to 6 (745 and 40 words) and failed on
each planted corruption. *Riftia-DOA Engine Revision 2*, section 2.6, gives the
encoding and the 28 pass codes, and lists what the model leaves open for the RTL.

Still open before the RTL: the format of a micro-operation control word, which the
model describes only by the stores that a group touches; the latency of the VA return
(7 cycles) and of a broadcast into VR (2), which are the model's own choices; and the
configuration capture and back-pressure, which the model does not exercise. The RTL
of revision 2 was not started.

Issue rules from the RTL
------------------------

Writing the RTL of revision 2 added two issue rules to the model (commit ``ecb4a76``):
a scalar instruction that reads operand b waits a cycle when a lane group reads a
scalar onto the broadcast, since both use read port B (design review R-22), and a
group that sends several words to scalar registers holds the cycle before each of
their normalises against the next covariance (R-28). The report then gave the
following means.

=====  ==============  ==============
Lanes  Before          After
=====  ==============  ==============
2      9,056 (12,443)  9,058 (12,446)
4      7,975 (11,431)  7,977 (11,434)
6      7,954 (11,437)  7,956 (11,440)
=====  ==============  ==============

Worst detections are in parentheses. Only the pairing grows, by one cycle a detection.
At two lanes the comparison with revision 1 lists the same nine misses before and after.

A lane control that expands the first group of a sub-program from its word buffer, as
the cell count of run R12 asks, needs the first group to issue no earlier than the
second cycle after its start word is read. In a copy of the model before these two
rules, not kept, that rule gave 9,081 cycles a detection at two lanes (8,002 at four and 7,980 at six), and a rule
that judges hazards a cycle early without a bypass gave 9,228.
