..  ---------------------------------------------------------------------------
..  r22_householder_schedule.rst : Householder schedule after the exponent mend
..  ---------------------------------------------------------------------------

=========================================================
R22, R23 and S9, the Householder schedule after the mend
=========================================================

The Householder mend of run R21 aligns the squares of a row at twice the largest
exponent of the row's own words, which the lane control takes from the VR writes of the
row. The squares pass of every step therefore waits until the last word x(j) of the row
can be read, about ten cycles after the last group of the first update pass, and in the
program of commit ``a2134ed`` no group issued in that wait. The budget report gave
9,185, 8,075 and 8,045 cycles a detection at two, four and six lanes, against 9,089,
8,005 and 7,983 listed in *Riftia-DOA Engine Revision 2*, section 7.3, before the mend.

Diagnosis
=========

A trace of the model's issue over one workload detection (the fourth of the budget
report's) gave the cycles of every group and scalar operation of the Householder steps.
At four lanes, step 1 ran its first update pass from cycle 522 to 534 of the phase, its
squares pass from 544 to 547 and its second update pass from 548 to 607; the nine cycles
from 535 to 543 issued no group. The scalar chain of the next step ended at 588, so the
second update pass, not the chain, set the start of the next product pass, and every
idle cycle before it added to the step. The same held at six lanes (first update pass to
571, squares at 581, second update pass from 584 to 659, chain ended at 624) and at two.
Two more losses showed in the traces: the product pass of each step was queued only
after the last operation of the chain, although it needs only v0 and its exponent, so
that in the later steps, where the chain ends last once the wait is filled, it started
about ten cycles after v0 was ready (step 2 at four lanes, with row k+2 in the first
update pass: v0 ready at 820, its group at 830); and at two and four lanes the second
update pass ended with rounds that moved only the columns of v_k left on the lanes of
the higher banks.

Part of the rise is not in the schedule. The mend changed the tridiagonal that QR loads,
and the QR phase of the budget report rose from 1,478 to 1,520 cycles a detection
(1,521 after this change) through its sweep counts, at every lane count. The Householder
phase at commit ``1e8afc6``, before the mend, was 3,121, 2,734 and 2,866 cycles at two,
four and six lanes.

Model studies
=============

Each idea was first run in the cycle model by replacing its pass functions or program
in a scratch script, and judged on the budget report (mean cycles a detection, twelve
workload detections, seed 1).

=====================================================  ======  ======  ======
Schedule                                               2       4       6
=====================================================  ======  ======  ======
Commit ``a2134ed``                                     9,185   8,075   8,045
Product pass queued once v0 and its exponent are set   9,143   8,024   7,997
and the first update pass takes row k+2 as well        9,082   7,987   7,958
or rows k+2 and k+3                                    9,093   7,991   7,939
or rows k+2 to k+4                                     9,118   8,012   7,937
Product queued, row k+2, leftover moves in the next    9,026   7,950   7,959
step after the dot product
Product queued, row k+2 (k+3 as well from five lanes   9,026   7,950   7,940
on), leftover moves after the dot product (built)
=====================================================  ======  ======  ======

An extra row fills the wait only while its groups fit in it: at two lanes row k+2 alone
takes up to 14 groups, and a third row delays the squares pass and the chain behind it.
At six lanes the rows have half the rounds, and a third row pays. Rows taken while the
groups after row k+1 number fewer than eight gave 9,027, 7,951 and 7,940, the same as
the fixed rule, which is simpler in the lane control. The leftover moves were placed in
the next step's ``product_finish`` sub-program before its VA return, after it, and after
its dot product: 9,071, 9,067 and 9,026 cycles at two lanes and 7,969, 7,955 and 7,950
at four. They must come before the side word of D_j, which writes the VR word of one of
the columns.

Taking the squares exponent at the lane's exponent stage rather than at issue would let
the squares pass start one or two cycles earlier a step, by reading of the lane
pipeline; it was neither modelled nor built, since the fill above recovers more and
changes no datapath.

Change
======

Commit ``103f098`` (model, program, lane control, tables, case files, tests): the first
update pass takes rows k+1 to k+F, F = 2 below five lanes and 3 from five, and only row
k+1 writes VR and x0; the second update pass takes the rows below and keeps the move
ranks that its idle lanes reached; the new pass ``vector_row`` (0x0F) moves the rest, in
the next step's ``product_finish`` sub-program after the dot product and for step 13 in
the last side-word sub-program; the program queues the product sub-program after
``smul V0`` and ``sxew XE_PRODUCT``. Commit ``40885c3`` runs ``vector_row`` through the
second update pass's own state and field logic. The alignment rule and every value stay
as they were:

* ``model/r2/budget_r2.py --checks --against`` the result words of the model of
  ``a2134ed``: 14 case sets bit-identical. The report's 27 listed differences to revision
  1 and its accuracy table are those of ``a2134ed``.
* Case files generated again: 191 lines changed, all in their cycle fields.
* ``tests/unit/test_householder_similarity.py``: 244 snapshots, worst error 9.08e-5 of
  lambda_max, as before.
* ``model/r2/bound_check_r2.py``: 168 bound runs at each lane count, no exception.
* Unit benches, lane control at two, four and six lanes (``vector_row`` cycle-exact, 134,
  82 and 28 groups), the engine store trace at two, four and six lanes, the mutant unit
  benches and the top-level bench (18 runs) pass on the RTL of ``40885c3``.

New checks
==========

``tests/unit/test_cycle_budget.py`` holds the budget report at or under 9,089, 8,005 and
7,983 cycles a detection at two, four and six lanes. ``tests/unit/r2/run_engine_cycles.sh``
runs the engine store trace over the first fourteen detections of the workload case file
(the twelve of the budget report and two more) at four and six lanes, requires every
stored value equal to the model's, and holds the RTL's mean cycles a detection between
the Householder starts of detections 2 and 13, the budget report's mean taken on the
RTL, at or under 8,005 and 7,983. Both ran on the tree of ``a2134ed`` with the new files
copied in, and both failed there.

==========================================  ========  =========  ============  ============
Cycles a detection                          1e8afc6   a2134ed    40885c3       Limit
==========================================  ========  =========  ============  ============
Budget report, 2 lanes                      9,067     9,185      9,026         9,089
Budget report, 4 lanes                      7,983     8,075      7,950         8,005
Budget report, 6 lanes                      7,961     8,045      7,940         7,983
Engine store trace (RTL), 4 lanes           8,005.6   8,098.1    7,974.1       8,005
Engine store trace (RTL), 6 lanes           7,982.7   8,067.2    7,963.2       7,983
Top-level bench workload run, 2 lanes       8,873     9,008      8,869         10,800
==========================================  ========  =========  ============  ============

The RTL runs 23 cycles a detection behind the model at four and six lanes (38 at two
lanes over the same detections), as before this change: the lane control releases the
stores of a queued sub-program at its end (design review, row R-32). Four lanes now meet
their budget of 8,000 in the model (7,950) and in the RTL (7,974); six lanes miss 7,067
by 873 in the model.

Layout
======

R22 is ``make gds`` with 8 threads on the RTL of commit ``103f098`` before one change
(the first update pass took its row from the step operand plus the row count): setup
-1.7 ps at the route check, on the path from the lane control's pass word through the
first update's row and rank to the read address of matrix bank 6. With the row held in
the pass state's row register (commit ``103f098`` as landed), run R22b gave setup +7.5
ps and hold +10.2 ps at the route check. Its synthesis gave 100,784 cells and 15,184.6
um2 of cells on their abstracts, and the floorplan, which sized the core from each
netlist at 63%, rounded the core width to the next placement step, 211.68 um: a die of
216.00 by 134.73 um, 29,101 um2, over the die-area goal of 29,044. Neither was kept.

The netlist of commit ``40885c3`` synthesized to 15,214.3 um2 of cells, 71.5 um2 over
R21's 15,142.8. Synthesized alone, the lane control of ``40885c3`` is 1,662.2 um2 against
1,668.3 um2 at ``a2134ed``, and the main table 163.3 against 165.4 um2; the difference
lies in how the flat block maps (fewer AO32 and AO332 cells, more OA332 and OAI22) and
moves by a few tenths of a percent from build to build. Commit ``02cb545`` sizes the core
from the cells of the RTL freeze (15,151 um2) for every netlist, which gives the freeze's
die of 215.57 by 134.73 um (29,044 um2), and the floorplan check still holds each
netlist's cells and banks within one point of 63% (63.2% here).

R23 is ``make gds`` with 8 threads on commit ``02cb545``.

========================================  ===================  ===================
Figure                                    R21                  R23
========================================  ===================  ===================
Synthesis, cells and area on abstracts    100,829, 15,142.8    101,314, 15,214.3
Die                                       215.57 x 134.73 um   215.57 x 134.73 um
Setup WNS, route check (ps)               +5.6                 +6.7
Hold WNS, route check (ps)                +10.9                +13.6
Cells at the cell check, SLVT share       131,049, 23.4%       131,273, 25.5%
Utilization of the core                   78.6%                79.0%
Clock skew (clk), insertion               62.2 ps, 261-323 ps  62.9 ps, 267-330 ps
GR overflow, first / after repair         25 / 26              35 / 43
Scan chains on clk                        1,274 to 1,276       1,270 to 1,278
========================================  ===================  ===================

After the repair, 41 of the 42 overflowing edges of R23 are one track over and 35 lie
along the west side of lane 0's register columns (x of 79.2 to 80.4 um, the columns
span 79.2 to 89.2 um). Detailed routing resolves them with no violation in either router
report.

Sign-off
========

S9 is ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="-j 4 --record"`` from a clean clone of
commit ``02cb545``, 107 minutes in all, run beside CI on a second clean clone of the same
commit (9 of 9 steps passed). Its layout repeats R23 exactly (the same DEF, setup +6.7
ps and hold +13.6 ps at the route check), every own check, the scan shift simulation,
the four-state reset simulation and the equivalence of the routed netlist with the RTL
passed, and the sign-off command ended with ``SIGNOFF PASS riftia_doa: 28 passed``; frozen,
antenna, rebuilt, levels and faults had nothing to judge, and record wrote its 16 figures
to ``runs/signoff.csv`` (committed from the run) without comparing them.

=======================================  =============================  ========================
Figure                                   S8 (R21)                       S9 (R23)
=======================================  =============================  ========================
Setup slack, func SS                     +14.2 ps                       +14.8 ps
Hold slack, func FF                      +11.7 ps                       +12.9 ps
IR drop, VDD / VSS                       1.20% / 1.03%                  1.20% / 1.03%
Power, workload at TT                    143.9 mW                       144.0 mW
Port skew (clk), limit 47.6 ps           18.6 ps                        9.9 ps
Die area, goal 29,044 um2                29,043 um2                     29,043 um2
Bench workload run, cycles a detection   9,008                          8,869
RTL check, compare points on random      839 of 65,728                  999 of 65,770
Mutants, all / control                   26 of 30, 16 of 20             26 of 30, 16 of 20
Coverage, lines / branches               98.5% / 98.0%                  98.5% / 98.1%
Gate-level simulation                    24 of 24                       24 of 24
DRC windows                              62 of 308                      62 of 308
=======================================  =============================  ========================

The eight surviving mutants are the points of S8, at the same statements (two lane
control lines moved by the change).

A check of the RTL check alone, started in the working tree on the R23 build while S9
and CI ran, was killed by the machine's memory limit (17.6 GB) after its size and
structure checks and was not repeated; S9's own RTL check passed.
