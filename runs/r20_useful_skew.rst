..  ---------------------------------------------------------------------------
..  r20_useful_skew.rst : setup closure by threshold swap and useful skew
..  ---------------------------------------------------------------------------

=====================================================
R20, setup closure by threshold swap and useful skew
=====================================================

The worst paths of R19 at the slow corner ran through SLVT cells only. Once the other
cells of the failing paths were swapped to SLVT on R19's routed database, 263 endpoints
still missed, and all but 5 of them started at the lane control's ``busy_q``, whose own
inputs had 43 ps to spare. With ``busy_q`` clocked earlier, the next paths started at the
lane control's ``pass_q``, whose inputs had 150 to 180 ps to spare. The cure is useful
skew: a register that starts failing paths and has room on its inputs is clocked from
the net ahead of its leaf buffer, which moves about 40 ps from its inputs to its
outputs.

Commit ``f315ace`` adds both steps to the ECO stage on the routed block and a stage
``vt_swap`` after it. The ECO stage first swaps cells on the paths under its aim of
5 ps to their SLVT flavor (same footprint and pins, so no wire changes), then moves
registers up the clock tree in rounds, each round timed after the moves of the one
before, with at most two buffers a register and 12 registers a net, and only where the
worse side of the register gains at least 3 ps and its outputs keep their hold. Hold is
then repaired to 5 ps, and the changed nets are routed again. The ``vt_swap`` stage
extracts the ECO's wires again, swaps the last cells, and fails if the worst hold falls
under 2 ps.

R20 is ``make gds`` with 8 threads on commit ``f315ace``, with the netlist of R19 (the
same RTL and synthesis), followed by the project's own checks and the sign-off slack and
RTL checks on its layout.

Results
=======

The ECO stage swapped 650 cells, moved 42 registers by 47 buffers (9 of the lane
control's ``buffer_q``, 8 of ``pass_q``, 5 of ``return_store_q`` and ``busy_q``, 11 of
the lanes' multiplier and operand registers, 5 of the rotation unit's ``pipe_op_q``, and
two others), inserted 719 hold buffers and routed the changed nets again with no router
violation. The following table compares R20 with R19.

========================================  ===================  ===================
Figure                                    R19                  R20
========================================  ===================  ===================
Setup WNS, route check (ps)               -26.7 on 486         -2.2 on 7
Hold WNS, route check (ps)                +5.3                 +10.8
Setup / hold, sign-off slack check (ps)   -16.4 / +5.2 (S5)    +4.2 / +10.3
Cells at the cell check, SLVT share       128,999, 21.8%       129,718, 22.3%
Utilization of the core                   78.2%                78.4%
Clock skew (clk), insertion               33.1 ps, 283-316 ps  65.4 ps, 251-317 ps
GR overflow, first / after repair         48 / 49              11 / 49
========================================  ===================  ===================

The sign-off slack check on the R20 layout (``signoff run --only slack``, 659 s) passed
every item but the pending row of the setup miss, which it asked to remove:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 659 s
         fail pending/setup/func/SS: nothing fails under the pending row riftia_doa:slack:setup/func/SS: remove the row
   figures: period_ns=0.952 setup_slack_ns=0.004224 hold_slack_ns=0.010349

The 7 endpoints that the route check still reads under zero (-2.2 ps at worst) start
at lane-control registers that have been moved already. The flow's extraction reads
these paths about 6 ps slower than sign-off, as it read R19's 10 ps slower. The project's
floorplan, slice, cell, clock and route checks pass, the clock check with a skew of
65.4 ps under its bound of 95 ps.

RTL check with merged registers
================================

The sign-off configuration of commit ``e2e9f6a`` lists the 46 register vectors that hold
the 391 registers of the RTL without a partner in S5 as moved by synthesis. The RTL check
on the R20 layout then passed its registers and bank inputs (2,175 s), with 934 of
65,686 compare points resting on its random runs:

.. code-block:: text

   FAIL  rtl          7 of 9 items passed, 2175 s
         fail pending/registers: nothing fails under the pending row riftia_doa:rtl:registers: remove the row
         fail pending/macros: nothing fails under the pending row riftia_doa:rtl:macros: remove the row
         note: not a full proof: 934 of 65686 compare points rest on 20000 random cycles

The list is that of S5's report, so a synthesis that merges other registers makes the
check fail again until the list is renewed.

S6, whole sign-off of the R20 layout
=====================================

S6 is ``make signoff`` with 8 threads for the flow and ``-j 4 --record`` for the sign-off,
from a clean clone of commit ``e2e9f6a`` with the synthesized netlist of R20 in place
(same content, so synthesis was not rerun). Its flow rebuilt the layout of R20 exactly
(same cell counts and slacks in every stage log), and the own checks, scan shift
simulation, reset simulation and equivalence passed. The sign-off run had not ended when
this record was written and was stopped there. These checks had passed by then:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  design       14 of 14 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 329 s
   PASS  crossings    4 of 4 items passed, 714 s
   PASS  equiv        6 of 6 items passed, 767 s
   PASS  electrical   13 of 13 items passed, 1335 s
   PASS  slack        36 of 36 items passed, 1340 s
   PASS  corners      11 of 11 items passed, 1340 s
   PASS  power        4 of 4 items passed, 1514 s
   PASS  coverage     3 of 3 items passed, 1637 s
   PASS  ir           2 of 2 items passed, 1810 s
   PASS  clocks       16 of 16 items passed, 2838 s
   PASS  sdc          23 of 23 items passed, 2838 s
   PASS  bench        16 of 16 items passed, 2878 s

Size, grid, parasitics, macros, exceptions and constrained passed as well. DRC, routing,
RTL, gate-level simulation, mutants, goals and record had not reported, so S6 gives no
verdict and recorded no figures.

Trials not kept
===============

The global-route overflow of R20 lies in gcells that the repair after the first global
route fills to their last site, most of them in front of the mouth of the channel
between the fifth and sixth eigenvector banks, where lane 1's register columns stand.
Three trials went to global route from the placement on.

* R20b lowered the placement density in front of each bank channel's mouth to 50% for
  30 um into the core. The overflow fell to 7 after the first route and 9 after the
  repair, but the ECO then left -18.7 ps (-19.5 ps with 24 registers allowed a net), on
  paths from the lanes' multiplier registers into the complex multipliers. A depth of
  40 um gave 2 and 14, a density of 40% gave 1 and 7, and the repair after the first
  route aiming at 0 ps instead of 20 ps gave 7 and 17.
* R20c, on the placement of R20b, padded the movable cells in and 2 um around each
  overflowing gcell by a site a side after the repair and routed again, three times. The overflow moved elsewhere
  (9, 10, 16, 10 edges), and with incremental routes it grew (9, 29, 63, 118).
* R20d raised the ECO's aim to 10 ps and the last swap's to 12 ps. The route check read
  -2.1 ps, no better than R20.

None of them is used, so the overflow stays an open item.
