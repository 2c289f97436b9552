..  ---------------------------------------------------------------------------
..  r21_householder_mend.rst : Householder mend, lane accumulator columns, layout
..  ---------------------------------------------------------------------------

==================================================================
R21, S7 and S8, the Householder exponent mend and the lane columns
==================================================================

Two snapshots showed that the Householder reduction of engine revision 2 was not a
similarity. Array column 1 alone (rows 0 to 7 at 25019+30690j, 5969-19836j,
24690+17923j, 12520+20410j, -12181-9397j, -24492-16824j, 26506-8254j, 8461-30418j)
returned exponent 0 where the covariance's largest eigenvalue, 0.38239, gives -1, and
the tridiagonal that QR loaded had a largest eigenvalue 47% high. Channels 1, 54 and 60
alone stopped the model at a negative alignment shift in the product pass of step 3,
and the lane assertion on the product exponent fired in the RTL. The squares of a row
were aligned at twice its largest column exponent, a bound taken from the diagonal,
while the rows of a covariance with repeated eigenvalues are rounding residue 2^-15 to
2^-20 below it. Their squares lost most or all of their bits, alpha came out low or
zero, and tau no longer matched v. A third snapshot (channels 19, 38 and 63) moved an
eigenvalue at step 10 with alpha exact: abs(x0) was formed as x0^2 / abs(x0 + tiny),
whose phase differs from that of x0 + tiny by up to tiny/alpha.

Fix and tests
=============

The squares pass now aligns at twice the largest exponent of the row's own words, which
the lane control records from the VR writes of the row (commit ``8ef7eac``), and the
chain takes abs(x0) as x0 conj(y) / abs(y), so that tau abs(v)^2 = 2 to rounding for any
phase (commit ``39a041c``). The squares exponent ESQ of the column bound unit is
removed. The exponents of the product pass (alpha times the largest diagonal plus 3),
of K and the update (largest diagonal plus 8) and of the back-transform dots (alpha_k
plus 3) keep their bounds. Once alpha comes from the row they bound every term, so no
shift is negative. The product pass then loses at most 3 bits, and the step of the
K and update sums is 2^-26 of the largest diagonal against the stored step of at least
2^-23 that the column floor gives (*Riftia-DOA Engine Revision 2*, section 6).

``tests/unit/test_householder_similarity.py`` runs the three snapshots, the column at
half scale and 240 seeded sparse random snapshots through the model and requires no
negative shift and every tridiagonal eigenvalue within 2e-4 of lambda_max. On the model
before the mend it failed 72 of 244 (18 negative shifts, 54 eigenvalue errors, 0.474
of lambda_max on the column); on the mended model the worst error is 9.1e-5. The bench
run ``householder`` checks the words of the column, its half-scale copy and the three
channels, and holds the exponent field of every word to that of the largest eigenvalue
of the exact covariance. On the RTL before the mend it failed on the exponent field (0
against -1) and on the lane assertion, 2.8 us after beat 15 at two lanes and 1.55 us at
six. Every case file was generated again, and every bench run, unit bench and the
engine store trace pass on the mended RTL. The cycle model gives the following cycles a
detection (budget report, twelve workload detections).

=======================  =========  ======  =================================
Lanes                    Before     After   Budget
=======================  =========  ======  =================================
2                        9,067      9,185   10,800
4                        7,983      8,075   8,000 (not met, reported only)
6                        7,961      8,045   7,067 (not met, reported only)
Bench workload, 2 lanes  8,873      9,008   10,800
=======================  =========  ======  =================================

Model studies
=============

Three runs of the mended model at two lanes give the revision-2 figures of the
Specification and the Interfaces document, on commit ``a09ce27`` (the model of
``8ef7eac`` and ``39a041c``, with the studies' options).

* ``model/r2/budget_r2.py --checks``: 9,185, 8,075 and 8,045 cycles a detection at two,
  four and six lanes; the accuracy check (40 detections at each noise level, seed 21)
  gives a median code error of 1, 0.5, 0, 0.5 and 1, a 90th percentile of 1, 2, 1, 1
  and 1 and a worst of 8, 27, 1, 6 and 1 at noises of 300, 100, 30, 10 and 3 LSB. The
  report ends with its 27 listed differences to revision 1, as before the mend, and its
  checks on bad inputs failed as they must.
* ``model/r2/budget_r2.py --lanes 2 --givens-loop 15``: 9,256 cycles a detection against
  9,185 with the loop at 14, so each cycle of the loop costs 71.
* ``model/r2/sweep_count_r2.py`` (100 snapshots of each kind, SWEEP_LIMIT 63):

  =======  =========  ======  =======  ============
  Kind     Snapshots  Median  Largest  Above 63
  =======  =========  ======  =======  ============
  full     100        27      32       0
  column   100        23      57       3
  sparse   100        0       27       1
  =======  =========  ======  =======  ============

  The column-1 snapshot that revision 2 flagged at SWEEP_LIMIT 40 to 42 before the
  mend needs exactly 40 sweeps after it and is not flagged at 40.

Layout
======

The same change set scripts the three accumulators of each lane into the slice columns
with the lane operand and the broadcast operand (commit ``df19103``), and the route
check reads the ECO's router report as well as the route stage's (commit ``dd35ff9``).
Run R20e put the accumulators into the columns on the R20 netlist before the mend. Its
global placement moved the lane control from (145, 48) to (164, 92) and the sequencer to
the east edge, and after the ECO 27 endpoints at the matrix bank addresses and 26 at the
vector bank addresses missed, all from the lane control's ``buffer_q``, to -13.1 ps,
where the useful skew had found the net ahead of their leaf full (12 registers). R20e
was not kept.

R21 is ``make gds`` with 8 threads on commit ``4d83fb1``, the mended RTL with the
accumulator columns (synthesis 100,829 cells). The slice script placed 380 registers
a lane in five columns at one bit every three rows, since the four rows that half the
tracks would need do not fit the 96-bit accumulator columns. The ECO stage swapped 29
cells, clocked 14 registers one buffer earlier and inserted 333 hold buffers, and the
threshold swap stage 5 more cells. The following table compares R21 with R20.

========================================  ===================  ===================
Figure                                    R20                  R21
========================================  ===================  ===================
Setup WNS, route check (ps)               -2.2 on 7            +5.6
Hold WNS, route check (ps)                +10.8                +10.9
Cells at the cell check, SLVT share       129,718, 22.3%       131,049, 23.4%
Utilization of the core                   78.4%                78.6%
Clock skew (clk), insertion               65.4 ps, 251-317 ps  62.2 ps, 261-323 ps
GR overflow, first / after repair         11 / 49              25 / 26
Scripted lane registers                   376                  760
Scan chains on clk                        1,275 to 1,277       1,274 to 1,276
========================================  ===================  ===================

Most overflowing edges of R21 lie beside the register columns of lane 1 (x of 127 to
134 um) and of lane 0, horizontal edges where the five columns take 58% of the tracks.
Detailed routing resolves them with no violation in either router report.

Sign-off
========

S6b was ``signoff run --only drc,routing,antenna,gatesim,goals`` on the R20 layout of
S6, run in the working tree. Routing passed (6 of 6 items, 1,530 s) and DRC passed (3 of
3, 2,419 s, 59,533 markers of 14 rules that stock blocks break too). The gate-level check
failed ``hold,single`` from two of its four starts, but those two runs started after the
mended case files had been merged into the same tree, and they compared the netlist of
commit ``1e8afc6`` with the mended model's words: from the case files of ``1e8afc6`` the
same netlist passes from both starts, and the RTL of ``1e8afc6`` gives the same words as
the netlist. The run is not a run of either commit, and its gate-level result is not
counted. The goals reported no figure, since the run left out the checks that measure
them. Every later sign-off run starts from a clean clone.

S7 is ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="-j 4 --record"`` from a clean clone of
commit ``718baaf``, whose RTL, flow and cases are those of R21. Its layout repeats R21
exactly (setup +5.63 ps and hold +10.95 ps at the threshold swap stage).
It took 109 minutes with 8 layout threads and 4 sign-off jobs. Every own check, the
scan shift simulation in both simulators, the four-state reset simulation and the
equivalence of the routed netlist with the RTL passed before the sign-off command,
which ended as follows:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2271 s
   PASS  routing      6 of 6 items passed, 4289 s
   PASS  rtl          7 of 7 items passed, 4749 s
   PASS  drc          3 of 3 items passed, 5000 s
   PASS  gatesim      24 of 24 items passed, 5055 s
   PASS  mutants      2 of 2 items passed, 5667 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row riftia_doa:record: remove the row
         note: 16 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=2 bench_detection_cycles=9008 synth_cells=1.0081e+05 die_area_um2=29043
   core_area_um2=27549 cell_area_um2=19323 wire_length_um=9.4984e+05 power_mw=143.89
   period_ns=0.952 setup_slack_ns=0.014227 hold_slack_ns=0.011713 timed_endpoints=85758
   SIGNOFF FAIL riftia_doa (not signed off): 27 passed; failed: record; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults

The worst setup path runs from ``res_ready`` to the result queue's ``port_word``
register. The RTL check proved 20,636 of 21,475 registers' next states and left 839 of
65,728 compare points to 20,000 random cycles. The mutant check caught 26 of 30 and 16
of 20 in control logic. Its eight survivors are the column bound's run start, the
sequencer's lane saturation input, a scalar file write index and a scalar multiplier
product bit, and in control logic the pairing control's remaining count, two terms of
the lane control's hazard (a VR read port and the scalar write slot) and a bank read
select. These are the points that the benches of ``tests/unit/mutants`` address, which
pass in CI; they were not run against these eight mutated copies here. DRC left 62,306 markers in the 14 rules that
stock blocks break too, on 62 of the die's 308 windows. The lock check had no copy of
the locked limits beside the clone and reported N/A; ``signoff run --only lock`` in the
working tree passed it.

The figures are recorded in ``runs/signoff.csv`` and the record's pending row is
removed (commit ``b35b8a7``). Nothing was left unchecked by the run but the items that
it reports as not applicable.

S8 is ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="-j 4"`` from a clean clone of commit
``b35b8a7``, which adds the recorded figures and removes the record's pending row. It
rebuilt the same layout in 99 minutes, passed every own check, the scan shift
simulation in both simulators, the four-state reset simulation and the equivalence of
the routed netlist with the RTL, and the sign-off command ended as follows:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1553 s
   PASS  routing      6 of 6 items passed, 4056 s
   PASS  drc          3 of 3 items passed, 4067 s
   PASS  gatesim      24 of 24 items passed, 4302 s
   PASS  mutants      2 of 2 items passed, 4903 s
   PASS  rtl          7 of 7 items passed, 5118 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS riftia_doa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of S7. The clone stood beside the locked limits, so the lock
check compared them. The DRC deck ran, as in S7, on 62 of the die's 308 windows, which
the command draws, and 62,306 markers of the 14 rules that stock blocks break too were
not judged.
