..  ---------------------------------------------------------------------------
..  engine_revision.rst : engine revision 2, planned changes and budget
..  ---------------------------------------------------------------------------

========================================
Riftia-DOA Engine Revision 2 (planned)
========================================

1. Status and scope
===================

This document specifies revision 2 of the engine of Riftia-DOA. It is a plan: the RTL
of the repository implements revision 1, which *Riftia-DOA Specification* describes,
and none of the changes below is built or modelled cycle for cycle yet. Where this
document is silent, the Specification holds. Where they differ, this document gives
revision 2.

Revision 2 exists for one target, the throughput of section 2 of the Specification:
at most 5,200 + 11,200/LANES cycles a detection on average, 10,800 at two lanes.
Revision 1 takes 22,684 cycles a detection at two lanes in the bench's workload run.
The cycle-budget run record gives the four attempts made on revision 1 and the cause
of the miss: scalar element operations issued one a cycle, the serial chain of each
Householder step, and lane passes that move their operands one lane a cycle.

The following stay as they are: the units of section 1.1 of the Specification, the
eighteen macros, the number formats of section 4.1, the lane pipeline of section 5.2,
the Givens loop of section 5.3, the reciprocal square root, the angle unit, the
ports and registers of *Riftia-DOA Interfaces*, and the rule that the block is
bit-exact against the reference model. Section 6 lists the three points at which the
arithmetic of revision 2 differs from revision 1; the reference model changes with
them, so that revision 2 is bit-exact against the new model.

The aims are these.

=================================  ==============================================================
Aim                                Value
=================================  ==============================================================
Cycles a detection, two lanes      At most 10,200 in the cycle model (5% under 10,800)
Cycles at four and six lanes       Reported against 8,000 and 7,067
Synthesized cells                  Under 110,000, the capacity of the sign-off command
Die                                Within the die-area goal of the sign-off limits, 29,044 um2
Clock                              1.05 GHz at SS, as revision 1
=================================  ==============================================================

2. Changes by unit
==================

2.1 Lanes
---------

Each lane gains the following.

1. A vector register file VR of three words for each column that the lane owns (24
   words at two lanes, 12 at four and at six, where lanes 0 and 1 own four columns),
   which replaces LR0 to LR3 (they become VR0 to VR3). In a Householder step it holds
   v(j) and x(j) in two words that change roles from step to step, since the first
   update pass of step k writes x(j) of step k+1 while the second still reads v(j)
   of step k, and p'(j), p(j) and q(j) in place in the third, v_k(j) in the back-transform, and the
   partner entries of one signal vector or the pivot row in the least-squares passes.
   VR has one write
   port, fed by the lane normaliser or by the broadcast, and two read ports: the first
   feeds the lane's first multiplier operand or its preload, the second its second
   operand or the lane broadcast below. A lane can therefore multiply two of its own
   VR words (a dot product v^H p, a new diagonal term v(j) conj(q(j))) or preload one
   and multiply the other by the broadcast (q = p - K v) in one cycle. A normalised
   word can go to a bank and to VR in the same cycle.
2. A third accumulator ACC2 of the same format, used only by the covariance of the
   next detection (section 4).
3. One diagonal maximum register DMAX beside the lanes, fed by the normalisers of all
   lanes. Each diagonal entry that a lane writes back in a new-diagonal pass is
   compared exactly with DMAX, which keeps the larger (the lower column on a tie, as
   revision 1's maximum). A second register DFIN holds the largest diagonal entry of
   the finished columns 0 to k, and the pass starts DMAX from DFIN, so that DMAX ends
   as the largest entry of the whole diagonal, as the maximum of revision 1 does.
4. The lane broadcast: in any cycle one lane may drive a word of its VR onto the
   broadcast bus in place of the rotation unit. A Householder vector entry v(i) then
   reaches every lane from the lane that owns column i, and the scalar register file
   no longer holds the vectors.

The lane pipeline, its latencies and the ownership of columns (lane l owns the
columns of the banks that the column groups of revision 1 give it) stay as they are.
A product that is normalised in the next cycle, as in p = tau p', is written in
cycle t + 9 and holds that lane's next cycle.

2.2 Column bound unit
---------------------

A column bound unit beside the lanes forms the exponent of section 4.4 of the
Specification from DMAX and one diagonal entry a cycle, with a latency of five cycles,
and writes it into the exponent register of that column. Once DMAX is final it reads
the new diagonal entries back from the banks through the shared read port, one a
cycle, so that the bounds of a new-diagonal pass of m columns are ready m + 6 cycles
after the last diagonal write. A lane group that would read a bank in the cycle of
one of these reads is held for a cycle. The scalar pipeline's column bound operation is
removed.

2.3 Rotation unit
-----------------

1. The scalar register file shrinks from 64 words with three read ports to 32 words
   with two read ports. Section 5 gives the scalars that remain in it by phase.
2. The scalar vector operations of revision 1 (count above 1 on multiply, add,
   subtract, magnitude, maximum and move) are removed. A scalar instruction is one
   operation on one word.
3. VA return: the rotation unit can drive one VA entry a cycle, normalised with the
   automatic exponent, onto the broadcast, to be written into the VR of the lane that
   owns the entry's column or into a scalar register.
4. Each VA entry gets its own exponent (EVA0 to EVA15 in place of the one EVA), so
   that the dot products of two reflectors of the back-transform may be in flight at
   once. The exponents are 9 bits wide, -256 to 254, since a squared norm sums at
   twice a column exponent.
5. A sign operation: the word ONE or its negation by the sign of the real part of
   the operand (zero counts as positive), with latency 2, in place of the reciprocal
   square roots that revision 1 spends on signs.
6. The Wilkinson shift of the pairing takes two reciprocal square roots and one
   reciprocal, where revision 1 takes five and one. With z = h^2 + bc: s = abs(z) as
   abs(z)^2 times its reciprocal square root; u = (s + abs(Re z))/2 and r =
   1/sqrt(u); t = u r; the root is t + j Im(z) r/2 for Re z >= 0, and abs(Im z) r/2 +
   j sign(Im z) t otherwise. The sign of Re(conj(h) root) and that of Im z come from
   the sign operation, and the two forms are joined as section 3.5 gives. A single
   reciprocal square root cannot give the complex root:
   for h = 0.3j and bc = 0.02, z = -0.07, whose root is 0.2646j.

The Givens datapath, the tridiagonal registers and the QR state are unchanged.

2.4 Lane control
----------------

1. The lane instruction queue grows from one to four entries. A lane instruction may
   be a lane sub-program: a sequence of lane passes held in a second table of at most
   256 words of 64 bits, started by one instruction of the main program (``vsub``,
   with three 6-bit arguments) with its index registers captured at the start. Each
   word names one pass by its code (28 codes and the covariance), with up to three
   operands, each a captured index register or an argument plus an offset, and an end
   bit; the lane control expands a pass into its micro-operation groups as revision 1
   expands a vector instruction over its blocks and steps. The Householder passes, the back-transform
   passes, the least-squares passes, the pairing rotations and the covariance are
   lane sub-programs.
2. A pass covers all its column groups in one instruction. There is no bubble
   between the groups of a pass, and the triangle masks of revision 1 stay.
3. Lane cycles are shared between the two detections by whole cycles: in a cycle in
   which the current detection's queue issues a micro-operation group on any lane, the
   covariance of the next detection issues nothing; in a cycle in which it issues
   none, the covariance, if running, issues its next group on all lanes. The rule is
   fixed; no other arbitration exists. Within one detection, passes interleave only
   by whole cycles as well, so that one cycle's micro-operations always come from one
   pass, whose bank use follows the ownership rules of revision 1.

2.5 Sequencer
-------------

1. A second detection context register (tag and flags) holds the next detection's
   tag from the end of its load, and the flags that its covariance raises, until it
   becomes the current detection. The threshold, source limit and sweep limit are
   captured from the compute copy of the configuration at ``wcov``.
2. New instructions: ``lcov`` posts the load of the next snapshot and the start of
   its covariance sub-program, ``wcov`` waits until that covariance has ended and then
   makes the next context current, and ``vsub`` starts a lane sub-program. ``lcov``
   never waits: the load starts when a slot of the input queue is ready, at ``lcov``
   or in any later cycle up to ``wcov``, and the current detection's program goes on
   meanwhile, so that the last detection of a burst returns its results without a
   next one. ``wcov`` makes the next context current at once if the covariance has
   ended, waits for its end if it is running, and otherwise waits for a ready slot,
   starts the load and the covariance, which then has every lane cycle, and waits for
   its end. After a reset the program starts at ``wcov``, so that the first detection
   takes the last path.
3. The scoreboard tracks VR words, VA entries and exponent registers as it tracks
   scalar registers in revision 1, so that the main program may issue scalar work
   while lane sub-programs run. It also counts the lane writes in flight to each
   bank, and an instruction of another unit that reads a bank (scalar load, column
   bound unit) waits until the count of that bank is zero.
4. The words that the rotation unit stores in revision 1 (tau_k, e_k and D_k of the
   side words) are written by a lane micro-operation with the word on the broadcast,
   so that no scalar store meets a lane write at a bank's write port.

3. Schedule
===========

3.1 Order of one detection
--------------------------

The main program runs the phases of the following table for detection n, in order.
The covariance of detection n+1 runs beside it from the point given.

===================  =============================================================================
Phase                Work
===================  =============================================================================
Start                ``wcov`` (section 2.5), capture of threshold, source limits and sweep limit
Householder          Row 0 prologue, 14 steps with look-ahead (section 3.2)
QR                   W = I written by the lanes (ZERO, ONE, j on the broadcast) under the
                     tridiagonal load, then QR as revision 1
Source selection     As revision 1
Back-transform       N vectors interleaved on each reflector (section 3.3)
``lcov``             Load of n+1 and start of its covariance, as soon as a slot is ready
Least squares        Both axes, Gram passes on the lanes, Gauss-Jordan on the lanes (section 3.4)
Pairing              Rotations on the lanes, coefficients in the rotation unit (section 3.5)
Angles and results   As revision 1
===================  =============================================================================

At N = 0 the program issues ``lcov`` right after the source selection and goes to the
results, so that the next covariance then has no lane work of detection n beside it.

3.2 Householder step with look-ahead
------------------------------------

Step k works on m = 15 - k entries. A prologue pass reads row 0 once, puts x(j) into
VR and sends abs(x(j))^2 to the tree, since the covariance uses neither, and sets
DFIN from a(0,0). For k > 0
the row x = conj(a(k, k+1..15)) is written in step k-1 by the first pass of the
rank-two update, which updates row k before the
other rows, writes each new entry to its bank and its conjugate to the VR of its lane
as x(j), and sends abs(x(j))^2 to the reduction tree, which sums the squared norm into
a VA entry. The step then runs these passes:

1. Scalar chain: the squared norm from VA, its reciprocal square root, alpha, the
   phase of x0 + tiny, abs(x0), v0 = ph (abs(x0) + alpha), tau = 1/(alpha (alpha +
   abs(x0))), D(k+1), b_k and the side words. v0 goes into the VR of the lane that
   owns column k+1; x0 reaches the scalar register file by the lane-to-scalar write
   of revision 1. The chain runs while the lanes finish the update of step k-1.
2. Product pass: p' = A22 v as in revision 1, one pass over all column groups, with
   v(i) on the lane broadcast and v(j) in VR. The lane parts of p' are added into VA
   one lane a cycle, since the tree adds into one VA entry a cycle, in the tree-free
   cycles of the next group or in cycles of their own.
3. p, K and q: the VA entries return to the lanes (VA return, one a cycle); each lane
   forms p(j) = tau p'(j) with tau on the broadcast, the dot product v^H p goes through
   the tree, the rotation unit forms K = tau/2 Re(v^H p), and each lane forms q(j) =
   p(j) - K v(j) into VR.
4. New diagonal: each lane forms a(j,j) - 2 Re(v(j) conj(q(j))) for its columns,
   writes it back and updates DMAX. The column bound unit then forms the exponents.
5. Update, first pass: row k+1 of A22, as above, so that step k+1 may start.
6. Update, second pass: the remaining rows, at two cycles an entry as revision 1. The
   vector v_k goes into row k of the triangle from VR in cycles of its own, since at
   two and four lanes the lane of the higher bank has no idle cycle in this pass.

Step k+1's scalar chain (item 1) runs under item 6 of step k, so that a step costs its
lane passes plus the latencies between them, and the chain only where it is longer
than the second update pass.

3.3 Back-transform
------------------

The start u_m = D w_m of the Specification, section 3.5, is a lane pass over the N
signal rows of W, with D_j in free VR words, written there with the side words. For each reflector k = 13 down to 0 the lanes run the dot products
v_k^H u_m of all N vectors back to back, the rotation unit forms c_m = -tau_k v_k^H
u_m as each VA entry completes, and the lanes then run the N updates u_m = u_m + c_m
v_k. v_k stays in VR for the reflector. The dot products of reflector k-1 start on
each vector as soon as its update of reflector k has been written.

3.4 Least squares
-----------------

The Gram passes of both axes run as in revision 1, with the partner vector entries in
VR rather than loaded one lane a cycle. [G | C] of each axis is held in words 24 to 31
of the eigenvector banks by the map of section 4.1, and the Gauss-Jordan steps are
lane passes: the pivot reciprocal in the rotation unit, then the scaling of the pivot
row and the elimination of each other row with the factor on the broadcast. Lane
sub-programs run in the order queued, so the elimination of the azimuth axis follows
its Gram passes and precedes those of the elevation axis.

3.5 Pairing
-----------

Psi_az and Psi_el stand in words 24 to 31 of the eigenvector banks. Each rotation is
applied to the two rows and the two columns of both matrices by a lane pass. The
rotation unit forms the entries of M = Psi_az + w Psi_el that the next rotation
needs as soon as the lanes have written them, and the next coefficients while the
lanes apply the rest of the current rotation; entries that the current pass does not
write reach the rotation unit by lane read groups. The shifts take two reciprocal
square roots and one reciprocal each (section 2.3), and both forms of the root are
formed and joined with the weights (1 + sign)/2 and (1 - sign)/2 of the sign of Re z,
which keeps the chain free of branches; it takes about 180 cycles. The angle codes are as in revision 1. At N sources the
pairing runs, as revision 1, three Hessenberg rotations at N = 3 or 4, then for m =
N-1 down to 1, m+1 shifted iterations of m rotations each: 23 rotations and 9 shifts
at N = 4, 11 and 5 at N = 3, 2 and 2 at N = 2.

4. Two detections
=================

4.1 Bank and register ownership
-------------------------------

The following table gives the owner of each store from phase to phase. "n" is the
current detection, "n+1" the next one, whose covariance runs beside the phases of n
from ``lcov`` on.

=========================  ==============================  =================================
Store                      Owner                           From and to
=========================  ==============================  =================================
Snapshot queue slot        Input queue, then loader        As revision 1
Loader channel registers   n+1                             ``lcov`` to the end of its covariance
Matrix banks, words 0-31   n                               ``wcov`` to ``lcov``
Matrix banks, words 0-31   n+1                             ``lcov`` on
Eigenvector banks          n                               Always; n+1 writes none of them
XE16 to XE31               n until ``lcov``                then n+1 (column exponents)
DMAX, DFIN, bound unit     n until ``lcov``                then n+1
ACC2 of each lane          n+1                             Only ever the covariance
ACC0, ACC1, VR, VA         n                               Always
Scalar registers           n                               Always; the covariance reads none
Context register 2         n+1                             load to ``wcov``
=========================  ==============================  =================================

W = I is written at the start of QR, not by the covariance, so that the covariance
never writes an eigenvector bank. The matrix banks are free at ``lcov`` because the
back-transform is the last phase that reads v_k, tau_k, e_k and D_k; at N = 0
``lcov`` follows the source selection, and no later phase of n reads a matrix bank.

The least squares and the pairing use words 24 to 31 of the eigenvector banks. Entry
c (0 to 7) of row r (0 to 3) of [G | C] of axis a (0 azimuth, 1 elevation) stands in
bank 4a + c/2 at word 24 + 2r + c%2, so that the two axes use disjoint banks and
Psi_a = G^-1 C of axis a ends in banks 4a + 2 and 4a + 3. Before each elimination
the pivot row is copied into VR, so that no step reads the pivot row and a target
row from one bank in one cycle.

4.2 Lane sharing
----------------

A lane cycle goes to detection n whenever n issues a micro-operation group in it;
otherwise it goes to the covariance of n+1, on all lanes at once (section 2.4). The
covariance never uses ACC0, ACC1, VR, the tree or the broadcast, so a cycle that it
takes holds nothing of n. Bank ports do not conflict: in any cycle after ``lcov``, n
reads and writes only eigenvector banks, and the covariance reads only the loader
and writes only matrix banks, with the mirrored writes of revision 1 inside its own
cycles. The covariance's diagonal, bounds and off-diagonal parts follow each other in
its sub-program as in revision 1, with the bounds as the barrier across lanes.

4.3 Order, configuration and flags
----------------------------------

Results leave in detection order, since only the current detection runs a result
phase. The load of n+1 clears the flags of context register 2 and captures the tag
at its end. ``wcov`` copies context 2 into the current context and captures the
threshold, source limit and sweep limit from the compute copy of the configuration.
``wcov`` follows the last result word of n in program order, so a detection captures
its configuration at the point that section 6.6 of the Interfaces document gives,
after the previous detection has queued its last result word. The sentence of that
section on the start of the snapshot load changes: the load of n+1 may start at
``lcov`` of n. A saturation in the covariance of n+1 sets the flag of context 2, not
that of n. The sweep count is cleared at the start of QR, as in revision 1. A
sweep-limit detection therefore carries its flag only in its own words, and the next
detection starts with its flags clear.

4.4 Resets
----------

A reset of the compute domain clears, as in revision 1, the input queue, the
schedule and the result queue, and with them both detections: both contexts, the
lane queue, the lane sub-programs and the covariance stop. The first detection after
the reset starts with a full covariance, without overlap. A reset of the ring domain
alone leaves both detections running; the current one keeps the configuration that
it captured at ``wcov``, and the next configuration poll brings the reset values,
which the first detection to pass ``wcov`` after that poll uses. The first access after either
reset follows the rules of sections 8.4 and 8.5 of the Specification.

4.5 Back-pressure
-----------------

The result phase of n waits for four free result words as in revision 1. The
covariance of n+1 does not depend on the result queue and runs to its end while n
waits. ``lcov`` is issued before the result phase, so that back-pressure never stops
the next covariance. ``wcov`` waits only for the covariance, and it comes after n's
last result instruction in program order, so back-pressure holds the next
Householder step until n's last word is queued. With the input queue full,
det_ready falls as in revision 1.

5. Scalar registers by phase
============================

The 32 words of the scalar register file hold the following in each phase.

=================  ==========================================================================
Phase              Contents
=================  ==========================================================================
Every phase        ZERO, ONE, TINY, MAXIMUM, PHASE, epsilon and the weight w (7 words)
Householder        alpha, abs(x0)^2, y, phase, tau, K, v0 and temporaries (12 words)
QR                 d, then e, through 16 words into the tridiagonal registers (two loads of 16)
Back-transform     tau_k, c_m (4 words) and temporaries
Least squares      Pivot reciprocal and factors (8 words)
Pairing            The entries of M for the next rotation, c, s, shift terms (16 words)
=================  ==========================================================================

The tridiagonal load of revision 1 reads d and e from 31 scalar words at once. In
revision 2 it reads them in two groups through 16 scalar words, which adds about 20
cycles to QR.

6. Arithmetic that changes
==========================

1. The squared norm abs(x)^2 of a Householder row is the sum in the reduction tree
   of the exact squares, each aligned (by truncation, section 4.10 of the
   Specification) to the accumulator exponent 2 E, where E is the largest column
   exponent of the row, and one normalisation. Revision 1 sums
   normalised squares in the scalar pipeline with truncated adds. The exponent of the
   row, not of the largest diagonal, keeps small rows exact (the failure of the tree
   norm noted in the cycle-budget run record came from the largest diagonal).
2. The dot products K and v_k^H u_m are tree sums of aligned products with one
   normalisation, where revision 1 adds normalised products. The sum for K is taken
   at the exponent of the largest diagonal plus 8, the bound that revision 1 uses
   for the update.
3. The Wilkinson shift of the pairing takes its root as in section 2.3, with the
   rounding of each of its operations, where revision 1 takes five reciprocal square
   roots.
4. The element-wise work that moves to the lanes (p = tau p', q = p - K v, the new
   diagonal, the Gauss-Jordan scaling and elimination and the pairing rotations)
   aligns its terms to the larger exponent of the two and normalises once, where
   revision 1 rounds each scalar operation.

The rounding points of section 4.10 of the Specification gain these rows: tree sum of
a norm or dot product, truncation at alignment, wraps at 48 bits; normalisation of a
tree sum, round half to even, 19 bits with the flag; sign operation, exact, none.

7. Budget by phase
==================

7.1 Cycles of each phase
------------------------

With L = LANES, g(m) the cycles of one pass over the m columns k+1..15 of step k
(column groups of L columns, each running the rows down to its last column, as in
revision 1), and N the source count, the phases take the following lane cycles and
chain latencies.

=================  =========================================================================
Phase              Cycles
=================  =========================================================================
Load (overlapped)  20, at ``lcov``
Covariance         400/L on the 8 accumulated diagonal entries, 3,200/L on the 64 others,
                   30 for bounds; in the lane cycles that n leaves from ``lcov``, the rest
                   exposed at ``wcov``
Householder        Prologue ceil(15/L) + 60. Per step, with c = ceil(m/L): product 2 g(m) - c
                   (two products an off-diagonal entry), lane parts into VA c + 7, VA return
                   m, p c, dot c, K 21, q c, diagonal c, bounds m + 6, first update pass
                   2 c, its squares c + 7, then the larger of the second update pass 2 (g(m)
                   - c) and the next step's chain of 53; about 52 of pass latencies
QR                 Revision 1's QR phase of the same detection, measured in its cycle model
                   at loop 14 (1,638 mean in the workload, attempt 4 of the cycle-budget run
                   record), plus 20 for the tridiagonal load in two groups; W = I hidden
Source selection   74
Back-transform     2 N ceil(16/L) + 20 start; per reflector: v_k into VR c, then 2 N c +
                   max(0, 26 - (N-1) c) + 8
Least squares      Per axis 8 N ceil(12/L) Gram and cross, 4 pivots of about 40 each (lane
                   work, which shares the lane cycles with the other axis's Gram passes)
Pairing            Per rotation about 50 (coefficient chain and the entries it needs), per
                   shift about 85 (section 2.3), rotation and shift counts of section 3.5;
                   angles 23 per code
Results            About 24
=================  =========================================================================

7.2 Estimate
------------

The estimate of this section (``model/estimate_r2.py``) places the passes of sections
3 and 4 on the lane cycles and on the scalar pipeline, cycle by cycle, with the counts
of section 7.1 and the latencies of sections 5.2 and 5.3 of the Specification. The
sequencer issues in program order, the lane queue holds four instructions, and the
covariance of the next detection takes only the lane cycles that the current one
leaves from ``lcov`` on. The QR cycles, the source selection, the source count and
the pairing counts of each detection come from the revision-1 cycle model on the
workload of its budget report (twelve detections, Givens loop 14). It is an estimate
of the plan, not a run of a cycle model. Where the formulas leave a term out or give
a count that the lanes cannot reach, it takes the slower reading; it also keeps one
VA exponent, which makes the least-squares passes serial, and revision 1's shift
chain of 180 cycles, where sections 2.3 and 6 now give an exponent per VA entry and a
shorter shift.

The following table gives the mean and the worst cycles a detection over detections
2 to 12 of the workload, since the first has no overlap.

=====  ======  ======  ======  ======
Lanes  Mean    Worst   Budget  Margin
=====  ======  ======  ======  ======
2      10,658  14,520  10,800  +142
4      9,110   13,102  8,000   -1,110
6      9,319   13,316  7,067   -2,253
=====  ======  ======  ======  ======

The following table splits the mean by phase. The covariance column gives only the
part exposed at ``wcov``.

=====  ==========  ===========  =====  =========  ==============  =============  =======  =======
Lanes  Covariance  Householder  QR     Selection  Back-transform  Least squares  Pairing  Results
=====  ==========  ===========  =====  =========  ==============  =============  =======  =======
2      346         3,863        1,524  115        934             1,055          2,809    12
4      56          3,146        1,524  115        805             818            2,634    12
6      34          3,432        1,524  115        815             753            2,634    12
=====  ==========  ===========  =====  =========  ==============  =============  =======  =======

At two lanes the plan meets the budget by 1.3% in this estimate and misses the aim of
10,200 by 458 cycles; with the readings of the formulas wherever they differ, it
gives 9,518 at two lanes and 8,177 at four. The Householder steps and the pairing
take 62% of a detection at two lanes. A Householder step is one serial chain of its
passes, and the lanes are busy in 58% of its cycles at two lanes and 45% at four, so
more lanes shorten it little; six lanes take longer than four, because the column
groups of revision 1 leave longer passes. The pairing is bound by the rotation unit:
each shift is a chain of 180 cycles in the estimate and each rotation waits about 70
cycles for its coefficients, while the lanes are busy in 17% of its cycles. Four and
six lanes miss their budgets by 14% and 32% in any reading, so the revision aims at
two lanes. Over a detection the lanes are busy in 65% of the cycles at two lanes.

7.3 Cycle model
---------------

The cycle model of revision 2 (``model/r2``, report ``budget_r2.py``) runs whole
detections by the rules of this document, with its own bit-exact arithmetic, and
counts every bank port. On the workload of the budget report (twelve detections,
seed 1, Givens loop 14) it gives the mean cycles of the following table over
detections 2 to 12. The covariance column is the wait at ``wcov``.

=====  =====  ======  ======  ==========  ===========  =====  ==============  =============  =======  =======
Lanes  Mean   Worst   Budget  Covariance  Householder  QR     Back-transform  Least squares  Pairing  Results
=====  =====  ======  ======  ==========  ===========  =====  ==============  =============  =======  =======
2      9,055  12,442  10,800  604         3,113        1,499  880             572            2,334    23
4      7,974  11,430  8,000   207         2,724        1,499  720             421            2,238    23
6      7,953  11,436  7,067   109         2,857        1,499  672             383            2,238    23
=====  =====  ======  ======  ==========  ===========  =====  ==============  =============  =======  =======

Two lanes meet the aim of 10,200 with 1,145 cycles to spare, and four lanes meet
their budget by 26 cycles. Six lanes miss theirs by 887, since the Householder steps
gain nothing beyond four lanes with the column ownership of revision 1. The
covariance of the next detection needs 1,806 lane cycles at two lanes, of which 604
are exposed. The figures above come from the program run as an unrolled list of
instructions. Run from its encoded tables (745 words of the 1,024 of the main table
and 40 of the 256 of the sub-program table, with loops and index registers), every
detection takes one cycle more, 9,056, 7,975 and 7,954 at two, four and six lanes,
with results identical bit for bit. The cycle-budget run record gives the checks of
the model and their results.

8. Cells
========

The revision must not grow the block. The following table gives the cells that it
frees and adds at two lanes. The scalar register file figures are measured: a
synthesis of the release RTL gave 110,585 cells, the same RTL with the scalar
register file cut to 32 words gave 100,730, and with 32 words and the broadcast read
sharing the second read port 98,665 (cell study of the cycle-budget run record). The
other rows are estimates from those figures, at about 240 cells a word of a two-port
register file.

=========================================  ============  ======================
Change                                     Cells         Source
=========================================  ============  ======================
Scalar registers, 64 words with three      -11,920       measured (cell study)
read ports to 32 words with two
VR, 24 words with two read ports, each     +11,700       estimate
of two lanes
ACC2, DMAX, lane broadcast                 +1,100        estimate
Lane queue of four, sub-program table      +2,300        estimate
Second context, VA return, column bound    +800          estimate
unit, less the scalar column bound
Total                                      about +4,000  estimate
=========================================  ============  ======================

The release RTL stands at 110,585 synthesized cells against the sign-off command's
capacity of about 110,000, so an increase of about 4,000 is a risk that the first
synthesis of the revision decides. The VR size follows from the three words a
column that the cycle model needs (section 2.1); with two words a column it would
cost about 3,900 cells less and one idle cycle in some second update passes. The
main table also grows if the encoded program needs more than its 1,024 words.

9. Verification and the steps to a built revision
=================================================

The order of work is the following. The cycle model is changed first and must show a
mean of at most 10,200 cycles at two lanes on the workload before any RTL changes.

1. Review of this document against the cases of the design review (done; design
   review rows R-15 to R-20).
2. The cycle model of revision 2 in the reference model: the new instructions, VR, VA
   return, the column bound unit, the second context and the lane sharing rule, with
   every bank port counted, and the program as encoded tables within their sizes
   (done, section 7.3). The sub-program words name whole passes, so the lane control
   needs one expansion for each of the 28 pass codes; a ROM generator for both tables
   is still to be written.
3. RTL of the changes with unit benches, then the top-level bench bit-exact in every
   run, and a run for each case of the review.
4. Synthesis, LANES set again from the cell count, the second RTL freeze, the outline
   at 63% utilization within the die-area goal, and the layout closed again.
