..  ---------------------------------------------------------------------------
..  r19_r2_block.rst : revision 2 as the block, second RTL freeze
..  ---------------------------------------------------------------------------

=====================================
R19 and S5, revision 2 as the block
=====================================

From commit ``84e5fbe`` the block is built from revision 2 of the engine: the files of
``rtl/r2`` replaced those of ``rtl/``, the three schedule tables that
``model/r2/rom_gen_r2.py`` generates stand in ``rtl/`` and are checked against the
model in every CI run, and the top-level testbench and its cases are those of the
revision. Commit ``6118350`` adds the clock gates of R18l and commit ``a0e6a37`` the
synthesis at high effort with registers free to merge (R18o). LANES stays at two, the
lowest value of its range, since the synthesized count of 100,629 cells lies under the
sign-off capacity and every other supported count is larger, so the cycle budget is
that of two lanes, 10,800 cycles a detection.

The RTL of commit ``a0e6a37`` is the second RTL freeze. Its outline at 63% utilization
is the die of 215.136 x 134.460 um, 28,927 um2 against the die-area goal of 29,044.

R19
===

R19 ran ``make signoff`` on commit ``a0e6a37`` with 8 threads for the flow. It stopped
at the project's route check, which failed on setup, and the sign-off run that
followed by hand on its layout (``-j 2``) was stopped after the equivalence check to
free the machine, with size, structure, design, crossings, LVS and equivalence passed.
R19b is the same netlist laid out with the setup margin of the repairs after the tree
and on the global routes raised from 20 to 50 ps, and with the ECO stage of commit
``f6df9a8``.

The following table gives the figures of both runs.

========================================  ===================  ===================
Figure                                    R19                  R19b
========================================  ===================  ===================
Synthesized cells, registers              100,629, 20,739      as R19
Cell area at synthesis (um2)              16,968.8             as R19
Cell area at floorplan (um2)              15,099.8             as R19
Die (um), area (um2)                      215.14 x 134.46,     as R19
                                          28,927
Setup WNS after the tree (ps)             -38.4                -24.7
Setup WNS at global route (ps)            -33.9                -39.3
Setup WNS on extracted routes (ps)        -26.7 (route check)  -23.5 (after ECO)
Hold WNS (ps)                             +5.3 (route check)   +8.0 (ECO start)
GR overflow, first / after repair         48 / 49              15 / 14
Cells at the cell check, SLVT share       128,999, 21.8%       n/r
Clock skew (clk), insertion               33.1 ps, 283-316 ps  n/r
========================================  ===================  ===================

The floorplan, slice, cell and clock checks passed on R19: 16 compute chains of 1,275
to 1,277 flip-flops under the derived limit of 1,300, 376 slice registers at their
sites, 1,121 of 3,362 M7 tracks reserved. Of the 486 endpoints that miss setup in
R19, 301 start at the lane control's ``busy_q``, whose own input has 44 ps to spare, and
end in the lane control's state, the banks' read addresses and the covariance control
(worst -25.9 ps). The rest miss by 15 to 22 ps in the lanes' complex multipliers
(``multiplier_q``, 50 endpoints), the scalar pipe (``pipe_op_q``, 36), the Givens
datapath (35), the reciprocal square root (12), the CORDIC (6) and the column bound (2).
By the synthesis estimate the netlist met the clock to within 3 ps, so the layout
loses about 20 ps on these paths. The repair on the extracted routes found no move
worth its area on R19 and resized 92 cells on R19b.

S5
==

S5 is the whole sign-off run of ``make signoff`` on commit ``6a228f8`` (the RTL and
synthesis of ``a0e6a37`` with the ECO stage of ``f6df9a8``), with 8 threads for the flow
and ``-j 4`` for the sign-off. Its netlist and layout are those of R19, since the ECO
stage found no move worth its area. It ran without ``--record``. It ended with
``SIGNOFF FAIL``, 25 checks passed, and failed on rtl, slack and record:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1412 s
   FAIL  slack        35 of 36 items passed, 1552 s
         fail setup/func/SS: -0.016367 ns (at least 0), u_engine.u_lane_control.busy_q$_SDFFE_PP0P_/QN
           to u_engine.u_lane_control.scalar_wait_q[0]$_SDFFE_PP0P_/D; 236 of 42764 endpoints miss
   FAIL  rtl          4 of 6 items passed, 3595 s
         fail registers: 7354 of 21181 registers' next states differ from the RTL
         note: 391 registers of the RTL have no partner
   PASS  gatesim      24 of 24 items passed, 4193 s
   PASS  mutants      2 of 2 items passed, 4727 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       11 of 18 items passed, 0 s
   SIGNOFF FAIL riftia_doa (not signed off): 25 passed; failed: rtl, slack, record

The following table gives its main figures.

========================================  ==========================================
Figure                                    S5
========================================  ==========================================
Setup slack, func at SS / TT / FF (ns)    -0.0164 / +0.1121 / +0.1762
Hold slack, func at SS / TT / FF (ns)     +0.0129 / +0.0102 / +0.0052
Setup slack, shift at SS (ns)             +0.7419
Clock skew, port skew, clock slew         30.5 ps, 20.5 ps, 30.8 ps
Static IR drop, VDD / VSS                 1.20% / 1.03%
Power on the workload run at TT           143.1 mW, 2.8 mW of it leakage
DRC, LVS                                  0 violations (3 of 3), 7 of 7
Coverage, lines / branches                98.4% / 98.0%
Mutants caught, all / control             26 of 30 / 16 of 20
Goals                                     -1,927 cycles under the budget (8,873
                                          against 10,800), die 28,927 um2 against
                                          29,044
========================================  ==========================================

The RTL check fails because the synthesis was free to merge registers (commit
``a0e6a37``): 391 registers of the RTL have no partner in the netlist, and the check
leaves the next states that depend on them unpaired, undecided or different. The
project's equivalence check proves the routed netlist equal to the RTL (exit 0, in CI
and in ``make signoff``), and the gate-level bench passes on both netlists from random
starts. The record check compares with the figures of release 1.1, which implements
revision 1. The eight mutant survivors of S5 are those of the mutant benches added in
commit ``15d113a``, of which one, in the column bound's run start, is not the one that
its bench drives (design review, row R-34).

Registers kept by name
======================

R19c is the netlist of commit ``e087a65``, which keeps registers by name again, laid out
with the flow of R19 on 6 threads. Its own scripts all passed (floorplan, slice, cells,
clocks, route check with setup listed as open, scan shift simulation, four-state reset
simulation and equivalence). Its sign-off run was stopped after the equivalence check,
since the layout was built again under it.

========================================  ==========================================
Figure                                    R19c
========================================  ==========================================
Synthesized cells, registers, area        103,233, 21,371, 17,396.2 um2
Cell area at floorplan (um2)              15,527.2
Die (um), area (um2)                      217.73 x 136.08, 29,629 (goal 29,044)
Setup / hold WNS, route check (ps)        -16.6 / +11.6
Cells at the cell check, SLVT share       132,353, 24.9%
Clock skew (clk), insertion               38.7 ps, 313 to 352 ps
========================================  ==========================================

Keeping the registers costs 2.4% of the die, 2.0% more than the goal allows, so the
block keeps the merged registers of R19 and the RTL check stays open.

Lookahead of the lane control (R19f)
====================================

A lane control that forms the group that can issue one cycle ahead, with its state,
and takes the inputs of other units in the issue cycle through held selectors, was
written and compared with the lane control of commit ``2203f1e`` at every port and
cycle (unit trace at two to six lanes, all 17 top-level bench runs, random traffic),
with no difference. Synthesized alone with 300 ps of delay at every port, it misses the
clock by 35 ps against 112 ps, on paths from the source count and signal indices
through the hazard check, but its area grows from 1,869 to 2,924 um2, more than the
die allows. It is not used.

Trials not kept
===============

Two more layouts of the R19 netlist, R19d and R19e, were started from its scan-stitched
database and stopped once their global routes were worse than R19's: with the tree's skew bound
raised from 30 to 70 ps, setup read -42.3 ps after the tree and -46.6 ps at global
route, and with ``busy_q`` hung one buffer up the clock tree (its input had 44 ps to
spare), -40.7 and -50.7 ps, the worst paths then in the lanes' complex multipliers and
the reciprocal square root.
