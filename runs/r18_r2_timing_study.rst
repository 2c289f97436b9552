..  ---------------------------------------------------------------------------
..  r18_r2_timing_study.rst : where revision 2 lost its setup slack
..  ---------------------------------------------------------------------------

===============================================
R18, the setup miss of revision 2 and its cause
===============================================

R16 built revision 2 as the block and missed setup by 734 ps, with failing paths in
every unit: the lane control, the scalar multiplier, the lanes' complex multipliers
and the Givens datapath, although each of them meets the clock when it is synthesized
alone. R18 is a series of synthesis runs and two layouts on scratch copies of the R16
trial tree (``rtl/r2`` installed as the block, see ``r15_r2_trial_build.rst``), each
step changing one thing. The studies R18c, R18d and R18i break the function on purpose
and were never simulated.

Cause
=====

When one path lies out of reach of the clock, the synthesis aims at what is in reach
and builds every other path to the same miss, so that the whole netlist comes out
slow. In R16 that path ran from the lane control's ``busy_q`` through its issue logic,
about 1.6 ns long in R18a. The lane control met the clock when it was synthesized
alone (R18e, +2 ps) but not inside the flat block, even with every port registered
(R18c, R18d). Its elaborated form was the reason: the Gram-row round scheduler was
called with run-time axis and part bits, so that its whole search was built as logic,
and the lane control elaborated into 112,357 coarse cells against 2,500 or fewer for
every other unit. Once the scheduler and the other run-time calls became tables built
at elaboration (commit ``2203f1e``), the flat block met the clock by the synthesis
estimate to within 14 ps (R18k) and its layout to within 12 ps (route check of R18k).
The shorter round selection of the pairing control (commit ``03ecbcf``) and the
loader's registered port address (commit ``9fb02df``) are part of R18k.

Steps
=====

The following table gives each step's synthesis figures, from the synthesis estimate
of the layout, with LANES = 2. Unless the step says otherwise, the flow's synthesis
script of commit ``2203f1e`` was used, with the registers kept by name and medium
effort.

=====  ==================================================  =======  =========  ========  ========================================
Run    Change                                              Cells    Registers  Area      Estimate (ps), latest path
=====  ==================================================  =======  =========  ========  ========================================
R18a   R16 tree                                            104,036  21,440     17,398.6  -719, busy_q to loader port index
R18b   R18a, loader registers its port address             104,386  21,452     17,436.7  -725, busy_q to lane control store count
R18c   R18b, every lane control output registered          104,779  21,892     17,530.4  -706, inside the lane control
R18d   R18c, every lane control input registered too       105,711  22,456     17,715.4  -723, inside the lane control
R18e   lane control and pairing control alone              17,714   2,557      2,232.4   +2, busy_q to pairing round state
R18f   R18b, lane control built as its own module          108,196  21,493     17,759.3  -296, read enable to a bank's address
R18g   R18f, bank read clocks 200 ps late                  108,474  21,493     17,784.1  -188, inside the lane control
R18h   R18g, registers free to merge                       106,279  20,911     17,454.5  -244, lane control to covariance control
R18i   R18d, lane control core built as its own module     111,935  22,505     18,254.5  -234, inside the lane control core
R18j   R18g, new pairing control                           105,921  21,493     17,538.8  -233, scalar pipe multiplier
R18k   R18b, new pairing and lane control, flat            109,152  21,452     17,869.9  -14, a result data port
R18l   R18k, clock gates in nine units                     108,181  21,372     17,762.5  -17, the result valid port
R18m   R18l, registers free to merge                       106,783  20,739     17,461.1  -3, a result data port
R18n   R18m, goal area                                     106,783  20,739     17,461.1  -3, as R18m
R18o   R18m, high effort                                   100,629  20,739     16,968.8  -3, a result data port
=====  ==================================================  =======  =========  ========  ========================================

In R18g the banks' read clock pins were clocked 200 ps after their write clock pins, by
a clock latency in synthesis and a chain of eight ``BUFx2_ASAP7_75t_L`` in the layout.
R18i showed that, with the lane control's ports registered and its core built apart,
every path outside the lane control met the clock by the estimate (worst register path
+3.4 ps, worst port path -5.2 ps). Neither of these is used, since R18k needs neither.

Layouts
=======

R18g and R18k were laid out to GDS with the flow of commit ``2203f1e`` on 4 threads,
R18g with the read clock chains, and the project's own checks were run on both.

========================================  ===================  ===================
Figure                                    R18g                 R18k
========================================  ===================  ===================
Cell area at floorplan (um2)              15,915.1             16,000.9
Die (um)                                  220.32 x 137.43      220.32 x 137.97
Die area (um2), goal 29,044               30,279               30,398
Setup WNS, route check (ps)               -132.9               -12.0
Hold WNS, route check (ps)                +4.4                 +2.6
GR overflow, first / after repair         84 / 69              95 / 79
Router DRC                                0                    0
Cells at the cell check, SLVT share       140,144, 26.6%       139,032, 22.8%
Clock skew (clk), insertion               40.4 ps              26.0 ps, 285 to 311 ps
========================================  ===================  ===================

In R18k the failing paths run from the lane control's ``busy_q`` to the banks' read
addresses (-12.0 ps) and from a lane's multiplier register into its complex
multiplier (-11.8 ps). The floorplan, slice, cell and clock checks passed on it; the
clock check of R18g failed on the read clock offset, which was intended. On R18k the
sign-off command's RTL and bench checks passed (design 14 of 14, bench 16 of 16,
coverage 3 of 3, and mutants 2 of 2 in 828 s on 4 cores, with 8 survivors within the
bars), where they had not finished on R15.

Decision
========

Revision 2 becomes the block with the lane control, pairing control and loader of
R18k. The die of R18k is 4.7% above the goal, so the build takes the clock gates of
R18l, registers free to merge and high effort (R18o), which by the ratio of floorplan
to synthesis area seen in R18k (0.895) give about 15,190 um2 at the floorplan, at the
limit that the goal allows. The first layout of that netlist is run R19.
