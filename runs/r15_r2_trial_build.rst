..  ---------------------------------------------------------------------------
..  r15_r2_trial_build.rst : revision 2 built as the block in a trial copy
..  ---------------------------------------------------------------------------

====================================================
R15 and R16, revision 2 built as the block in a copy
====================================================

R16 built the revision-2 engine as the whole block, through synthesis, layout to GDS
and the project's own checks, to see whether it can replace revision 1. It ran on a
scratch copy of the tree in which the files of ``rtl/r2`` at commit ``5a65772``
replaced those of ``rtl/``, the revision-1 schedule ROM was removed and the three
tables that ``model/r2/rom_gen_r2.py`` writes were added. In ``flow/config.tcl`` the
lane register groups of the slice placement became ``operand_q multiplier_q result_q``
and the schedule table's register pattern ``u_engine.u_sequencer.u_main_rom.word*/D``.
The power grid is that of R14. Everything else, the constraints included, is that of
the repository. The flow ran with ``make gds`` on 4 threads, LANES = 2.

R15 is the same trial one step earlier, with the reworked lane control and the
rotation unit's cuts but before the loader's beat gates, the lanes' three-product
multiplier, the broadcast's own read port and the R14 grid. Its RTL is not kept.

Changes since R12
=================

The following table gives the units that changed between R12 (commit ``f053f67``) and
R16 (commit ``5a65772``), each synthesized alone at 952 ps with the unit script (cells,
slack by the synthesis estimate). The loader and lane figures are areas, since the die follows the area.

==================================  =====================  =====================
Unit                                Before                 After
==================================  =====================  =====================
Lane control, alone                 33,093 cells, -146 ps  15,620 cells, +6 ps
Rotation unit, alone                38,703 cells, 0 ps     31,866 cells, +18 ps
Rotation unit with port C           31,866 cells           32,963 cells, +15 ps
Loader, alone                       1,566.3 um2, +106 ps   1,232.6 um2, +74 ps
Lane with its submodules            2,188.9 um2, +6 ps     2,049.5 um2, +11 ps
==================================  =====================  =====================

The lane control takes each pass from its word buffer (25 cycles a detection in the
model), keeps bank reservations as landing pipes of each lane and releases the
registers of queued sub-programs by counts from a generated table of each start
word's stores. The rotation unit drops ``strld1``, shares one normaliser among the
scalar pipeline, ``sva`` and the VA return, gates the Givens registers and forms the
scalar product with three multipliers. The broadcast got a read port of its own, and
a pass that returns VA entries holds the normaliser and the VA port, so that neither
the sequencer nor the rotation unit takes the lane control's issue of the same cycle
(design review rows R-22 and R-31). The loader gates each beat's channels, which
removes the hold multiplexer of its 2,048 flip-flops.

Results
=======

The following table gives the block against release 1.1 (R9 and S4) and the two
trial steps. Setup and hold are the route check's worst slacks after extraction.

===============================  ================  ================  ================
Figure                           R9, release 1.1   R15               R16
===============================  ================  ================  ================
Synthesized cells                108,047           109,456           104,036
Flip-flops                       17,690            21,818            21,440
Cell area at synthesis (um2)     16,796.3          17,952.5          17,398.6
Cell area at floorplan (um2)     14,927.3          16,083.5          15,529.6
Die (um)                         213.84 x 133.92   221.18 x 138.24   217.73 x 136.08
Die area (um2), goal 29,044      28,637.5          30,575.9          29,628.7
Cells at the cell check          123,576           137,508           132,759
Setup WNS (ps)                   +20.6             -738.1            -734.1
Hold WNS (ps)                    +11.1             -5.2              +0.5
GR overflow, first / repair      2 / 4             99 / 131          29 / 39
Router DRC                       0                 0                 0
Cycles a detection (bench)       22,684            8,873             8,873
===============================  ================  ================  ================

The floorplan, slice, cell and clock checks passed in both trial steps: 16 compute
chains of 1,318 to 1,319 flip-flops under the derived limit of 1,350, 376 slice
registers at their sites, 11.9% SLVT cells and a clock skew of 29.0 ps in R16. The
route check failed on setup alone in R16. The synthesis of R16 gives its latest path
from the lane control's ``busy_q`` to the loader's port index, and the synthesis of
R15 from the same register to the rotation unit's clock gate.

The picture ``r15_layout.png`` shows the routed trial, drawn by ``make picture`` and
reduced in size. The global router's tightest area lies at (38.8, 118.6) um, under the
matrix row.

Sign-off checks
===============

The sign-off checks of the RTL and bench ran on the R15 tree, with a bench run list of
12 (the 17 runs joined in pairs): design 14 of 14, bench 16 of 16 and coverage 3 of 3
passed. The mutant check had not finished after more than an hour and was stopped. The
early sign-off of the placed R15 design gave ``SIGNOFF PARTIAL`` with placement,
exceptions, constrained and sdc passed. The project's equivalence check (``make
equivalence``) of the routed R15 netlist with the RTL ended ``INCONCLUSIVE`` when its
1,800 s budget ran out, with 28,319 compare points undecided. On R16 it ended
``INCONCLUSIVE`` as well, finding no relation between the registers and 12,197
registers of the reference unknown, with the advice to name the reset; release 1.1
passes the same check in under a minute.

A whole sign-off run was started on the R15 build and had not ended when this record
was written. Of the checks it had judged, size, placement, design, structure, grid,
crossings, LVS, equivalence (6 of 6), bench (16 of 16), electrical, parasitics and
corners passed. Slack failed in 7 of 36 items, the worst setup at SS by 724 ps inside
the scalar pipe and the worst hold by 4.8 ps at FF into a lane's scan input. The rtl
check ended in an error, its reader killed with exit status -9:

.. code-block:: text

   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.72443 ns (at least 0), u_engine.u_rotation_unit.u_scalar_pipe
           .operation_5_q[2] to u_engine.u_rotation_unit.u_scalar_pipe.u_multiplier.first_q[37];
           4664 of 44787 endpoints miss
   ERROR rtl          0 of 1 items passed
         error run: read_slang: yosys exited with -9: no output

Decision
========

Revision 2 fits the sign-off capacity and meets the cycle budget, but its die is 2.0%
above the die-area goal, it misses setup by 734 ps and the project's equivalence check does not
decide, so it does not replace revision 1, and LANES stays at two. The next work is
the lane control's issue paths into the loader, the bank array and the covariance
control, the Givens datapath, about 370 um2 of cell area at floorplan, and the
equivalence check. Nothing of the trial copy is committed besides this record and its
picture.
