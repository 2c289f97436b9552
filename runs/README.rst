..  ---------------------------------------------------------------------------
..  README.rst : table of runs
..  ---------------------------------------------------------------------------

====
Runs
====

Each full-size run that decided something is listed in the following table, with a
record beside it. Slacks are after extraction at the slow corner (setup) and the fast
corner (hold), from the flow's own route check unless the run is a sign-off run. The
cell area is that of the placed cells with the register files, fill excluded, and
``n/r`` marks a figure that was not kept.

====  ===================  =============================  ==============  ========  =============  ===========  ==========  ===============  ===========================
Run   RTL                  Stage reached                  Setup WNS (ps)  TNS (ps)  Hold WNS (ps)  GR overflow  Router DRC  Area (um2)       Record
====  ===================  =============================  ==============  ========  =============  ===========  ==========  ===============  ===========================
R1    12:35 tree, LANES 4  synthesis                      +13 (estimate)  0         n/a            n/a          n/a         21,897           r1_first_synthesis.rst
R2    12:35 tree, LANES 4  GDS (scan limit lifted)        +31.8           0         +12.5          n/r          0           35,604 at 73.6%  r2_first_layout.rst
R3    13:38 tree, LANES 2  synthesis                      +19 (estimate)  0         n/a            n/a          n/a         16,690           r3_r4_two_lanes.rst
R4    13:38 tree, LANES 2  GDS (scan limit lifted)        +23.9           0         +12.5          274          0           26,985 at 73.9%  r3_r4_two_lanes.rst
S1    R4 layout            sign-off, stopped after equiv  pass            0         pass           n/a          n/a         as R4            r5_s2.rst
R5    ae7b5a7, LANES 2     GDS and views                  +24.6           0         +13.2          308          0           27,549 at 73.4%  r5_s2.rst
S2    R5 layout            whole sign-off                 +28.9           0         +12.3          n/a          0 (deck)    as R5            r5_s2.rst
R6    R5 netlist           GDS, own checks                +14.1           0         +11.0          25           0           27,549 at 72.8%  r6_overflow.rst
R7    be878c0 (1.0)        GDS, views, own checks         +14.1           0         +11.0          25           0           27,549 at 72.8%  r7_s3_release.rst
S3    R7 layout            whole sign-off                 +17.1           0         +7.0           n/a          0 (deck)    as R7            r7_s3_release.rst
R8    dda5a81, LANES 2     GDS, own checks, slack         +21.0           0         +11.4          2            0           27,154 at 73.3%  r8_crossbar.rst
R8l   6a4d003, LANES 2     GDS, own checks, slack         +20.6           0         +11.1          2            0           27,154 at 73.3%  r8_crossbar.rst
R9    6a4d003 (1.1)        GDS, views, own checks         +20.6           0         +11.1          2            0           27,154 at 73.3%  r9_s4_release.rst
S4    R9 layout            whole sign-off                 +27.6           0         +11.8          n/a          0 (deck)    as R9            r9_s4_release.rst
R10   R9 netlist           detailed route, not kept       +14.9 (GR est)  n/r       +8.3 (GR est)  2 / 2        0           19,892 at 73%    r10_overflow.rst
R11   R9 netlist           global route, 12 tries         +12.8 (GR est)  n/r       +12.5 (GR)     1 to 12      n/a         as R9            r11_overflow.rst
R12   f053f67, rev. 2      synthesis                      -812 (est.)     n/r       n/a            n/a          n/a         23,034           r12_r2_block_cells.rst
R14   R9 netlist           GDS and IR drop, 14 grids      +15.5           n/r       +12.5          3 / 0        0           20,047 at 73.8%  r14_power_grid_overflow.rst
R15   rev. 2 trial copy    GDS, own checks, equivalence   -738.1          n/r       -5.2           99 / 131     0           22,420 at 77.2%  r15_r2_trial_build.rst
R16   rev. 2 trial copy    GDS, own checks                -734.1          n/r       +0.5           29 / 39      0           21,820 at 77.6%  r15_r2_trial_build.rst
R18g  rev. 2 trial copy    GDS, own checks                -132.9          n/r       +4.4           84 / 69      0           22,714 at 79.0%  r18_r2_timing_study.rst
R18k  rev. 2 trial copy    GDS, own checks                -12.0           n/r       +2.6           95 / 79      0           22,517 at 78.0%  r18_r2_timing_study.rst
R19   a0e6a37, LANES 2     GDS, views, own checks         -26.7           n/r       +5.3           48 / 49      0           21,455 at 78.2%  r19_r2_block.rst
R19b  a0e6a37, LANES 2     GDS after ECO, not kept        -23.5 (ECO)     n/r       +8.0 (ECO)     15 / 14      n/r         n/r              r19_r2_block.rst
R19c  e087a65, LANES 2     GDS, views, own checks         -16.6           n/r       +11.6          n/r          0           22,073 at 78.5%  r19_r2_block.rst
R19d  R19 netlist          global route, stopped          -46.6 (GR est)  n/r       +1.8 (GR est)  n/r          n/a         n/r              r19_r2_block.rst
R19e  R19 netlist          global route, stopped          -50.7 (GR est)  n/r       +4.2 (GR est)  n/r          n/a         n/r              r19_r2_block.rst
R19f  lane control only    unit synthesis                 -35 (estimate)  n/r       n/a            n/a          n/a         2,924 (unit)     r19_r2_block.rst
S5    R19 layout, 6a228f8  whole sign-off                 -16.4           -1,299    +5.2           n/a          0 (deck)    as R19           r19_r2_block.rst
R20   f315ace, LANES 2     GDS, own checks, slack, rtl    -2.2            n/r       +10.8          11 / 49      0           21,510 at 78.4%  r20_useful_skew.rst
R20b  R19 netlist          GDS, not kept                  -19.5           n/r       +10.3          7 / 9        n/r         n/r              r20_useful_skew.rst
R20c  R20b placement       global route, 3 more passes    -43.4 (GR est)  n/r       +4.3 (GR est)  9 to 16      n/a         n/r              r20_useful_skew.rst
R20d  R19 netlist          GDS after ECO, not kept        -2.1 (ECO)      n/r       +9.9 (ECO)     11 / 49      n/r         n/r              r20_useful_skew.rst
S6    R20 layout, e2e9f6a  sign-off, stopped unfinished   pass            n/r       pass           n/a          n/r         as R20           r20_useful_skew.rst
S6b   R20 layout           drc, routing, gatesim only     n/a             n/a       n/a            n/a          0 (deck)    as R20           r21_householder_mend.rst
R20e  R20 netlist          GDS, own checks, not kept      -13.1           n/r       +5.9           12 / 17      0           n/r              r21_householder_mend.rst
R21   4d83fb1, LANES 2     GDS, own checks                +5.6            n/r       +10.9          25 / 26      0           21,659 at 78.6%  r21_householder_mend.rst
S7    R21 layout, 718baaf  whole sign-off                 +14.2           0         +11.7          n/a          0 (deck)    as R21           r21_householder_mend.rst
S8    R21 layout, b35b8a7  whole sign-off, PASS           +14.2           0         +11.7          n/a          0 (deck)    as R21           r21_householder_mend.rst
R22   103f098, earlier     GDS, own checks, not kept      -1.7            n/r       n/r            n/r          0           n/r              r22_householder_schedule.rst
R22b  103f098, LANES 2     GDS, die over goal, not kept   +7.5            n/r       +10.2          47 / 61      0           n/r at 78.2%     r22_householder_schedule.rst
R23   02cb545, LANES 2     GDS, own checks                +6.7            n/r       +13.6          35 / 43      0           21,752 at 79.0%  r22_householder_schedule.rst
S9    R23 layout, 02cb545  whole sign-off, PASS           +14.8           0         +12.9          n/a          0 (deck)    as R23           r22_householder_schedule.rst
====  ===================  =============================  ==============  ========  =============  ===========  ==========  ===============  ===========================

Runs R8 and R8l are the last of the tries of ``r8_crossbar.rst`` (R8a to R8l), whose
tables give every try with its overflow after the first route and after the repair;
their slack figures come from the flow's route check, and sign-off was run on them for
slack and electrical only. The cycle-budget attempts are recorded in
``cycle_budget.rst``, with the cycle model and the estimate of the planned engine
revision under attempt 5. ``signoff.csv`` holds
the main figures of the last recorded sign-off run, against which every later run is
compared.

The integration trial on the views of runs R5, R7 and R9, which builds no layout, is
recorded in ``integration_trial.rst``. The runs that set the saturation case, the
assertion guards and the verdict on the surviving mutants, also without layout, are
recorded in ``verification_saturation_mutants.rst``. The first cell count of the engine revision's
units, synthesized alone, is recorded in ``r2_unit_cells.rst``. The unit tests that kill
the four surviving mutants, with the search at the ports that found no input for them,
are recorded in ``mutant_survivors.rst``. R12 is the first synthesis of the whole block
with the RTL of the engine revision, and R13 the first passing runs of its top-level and
engine benches, without synthesis or layout (``r13_r2_bench.rst``). Later unit counts of
the revision are in ``r2_unit_cells.rst``.

R14 moved the power grid onto the global router's gcells on the release netlist
(``r14_power_grid_overflow.rst``). R15 and R16 built revision 2 as the block in a trial
copy that is not committed, R16 with the RTL of ``rtl/r2`` at commit ``5a65772`` and R15
one step earlier (``r15_r2_trial_build.rst``). R17 ran the cycle model of the revision
at one lane, without layout (``r17_one_lane_model.rst``). R18 traced the setup miss of
R16 to the lane control's elaborated form in synthesis runs on trial copies, two of
them laid out (``r18_r2_timing_study.rst``). From R19 on, revision 2 is the block
(``r19_r2_block.rst``); R19b laid out the netlist of R19 again with other repair
margins and the ECO stage, and R19c the netlist with the registers kept by name. R19d
(tree skew bound of 70 ps) and R19e (``busy_q`` clocked one buffer early) were stopped
at global route, and R19f is the lookahead lane control synthesized alone with 300 ps
at its ports. S5 is the whole sign-off run on the layout of R19. R20 is the netlist of
R19 laid out with the threshold swap and useful skew of the ECO stage, and its layout
passed the sign-off slack and RTL checks; R20b to R20d are trials on the overflow and
the ECO's aims that were not kept, and S6 is a whole sign-off run of the R20 layout that
was stopped before it ended (``r20_useful_skew.rst``).

S6b ran the sign-off checks that S6 had not reached on the R20 layout, in the working
tree; its gate-level result is not counted, since case files changed under it. R20e put
the lane accumulators into the slice columns on the R20 netlist, and R21 is the mended
Householder RTL laid out with them; S7 and S8 are whole sign-off runs on the layout of
R21, which each rebuilt identically, and S8 ended with ``SIGNOFF PASS``
(``r21_householder_mend.rst``).

R22 and R22b laid out the Householder schedule change, R22 before its row register
(setup missed) and R22b with it, whose die came out one placement step wider than the
die-area goal; R23 lays out the RTL of ``40885c3`` in the outline of the RTL freeze, and S9
is the whole sign-off run on it (``r22_householder_schedule.rst``).

R24 ran the cycle models, without RTL or layout, on the budget workload and on three
workloads with more four-source detections, and bound the four-lane figure to the budget
workload (``r24_workload_mix_model.rst``).
