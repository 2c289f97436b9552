..  ---------------------------------------------------------------------------
..  r6_overflow.rst : global-route overflow of the R5 layout
..  ---------------------------------------------------------------------------

=========================
R6, global-route overflow
=========================

R5 left 308 tracks of overflow after the first global route and 242 after the repair
on global routes, all on horizontal edges, which detailed routing then cleared. R6
takes the same synthesized netlist (that of R5) through changed floorplan, placement
and routing scripts. Every try was built to global route or beyond on 8 threads, and
R5 itself was built again first with the same scripts, which gave the same figures,
so that every difference below comes from the scripts.

Cause
=====

The congestion report of R5 and a separate global route of its clock-tree database
(284 tracks) put the overflow in three places. The following table gives them, from
the separate route.

==============================  =================================  ========
Place                           Edges                              Tracks
==============================  =================================  ========
Lane 0 register columns         x = 80.4 um, y = 55 to 75 um       67
Lane 1 register columns         x = 134.5 to 135.1 um              77
Eigenvector row, pair 4 and 5   x = 118 to 146 um, y = 0 to 25 um  127
==============================  =================================  ========

By layer it was 201 tracks on M2, 41 on M4 and 66 on M6, and none on a vertical
layer (route log of R5)::

    M2   381868   173214   45.36%   2 / 0 / 201
    M4   748049   358925   47.98%   1 / 0 / 41
    M6   497054   230316   46.34%   1 / 0 / 66

The lane columns overflowed on the one edge of each column band that faces the lane
logic. The four register groups of a lane stood 2.16 um apart with one bit a row, so
every row sent the data input and output of four registers across that edge, and
their scan links after stitching, against about 12 horizontal tracks a row after the
router's layer cuts, of which the registers' own pin access takes the M2 share.

In the eigenvector row the wires run along the row and cross the banks. Of the 192
nets with a horizontal route over bank 4 (try R6c), 156 had pins on both sides of the
pair. They are the write-data buses from the lanes to the input multiplexers of the
eight banks, whose repair buffers stood beside the back edges of banks 1 and 6, and
rotation-unit logic that had spread into the row. A bank obstructs M1 to M4, so over
it only M6 is free, which is 30% of the horizontal tracks after the cuts. The edges
over banks 4 and 5 had a capacity of 5 to 7 tracks (R6c) and overflowed, and the rest
went into the 2.16 um margin under the row.

Global routing rounds each gcell edge (0.57 um here) down to whole tracks. A cut of
15% left 7 of the 8.9 M6 tracks of an edge, a cut of 22%, while M4 and M5 kept 10 of
11.9, a cut of 16%. M6 carries no pin access, and its supply straps are blockages
already. A global route of the R6j placement with M6 cut by 10% gave 6 tracks instead
of 83.

Fixes
=====

Each fix is derived in the scripts from the design's own data, so that it follows a
new netlist and outline.

1. ``flow/slice_place.tcl`` spaces the bits of a column by whole rows. A register
   sends three nets sideways, so a row of a lane's columns puts three nets a group
   across the band edge. The tracks a row are summed over the horizontal signal layers
   above the pin-access layer, after the router's cuts (8.6 tracks above M2), and the
   columns may take half of them (``slice_track_share``). This gives one bit every
   three rows, 77.8 um for the 96-bit accumulators, and the pitch is reduced where the
   tallest column would not fit between the bank rows. Lanes west of the core center
   get their columns in mirrored order, so that the operand and broadcast registers,
   fed from the bank crossbar and the rotation unit at the center, face the center.
2. ``flow/place.tcl`` fills the parts of each bank row between two pairs only to
   ``place_density`` times the share of horizontal tracks that pass over a bank (31%,
   from the layers that the bank's obstructions leave free), which is 21%. The
   partial blockages bound global placement alone and are removed after it, since
   the taps and row ends inside them are fixed and the legality check refuses fixed
   cells under a blockage.
3. ``flow/config.tcl`` holds the router's layer cuts by layer (``layer_adjustments``),
   which ``flow/route.tcl`` and the two scripts above read. M6 is cut by 10%, which
   leaves 8 of its 8.9 tracks on an edge, and every other layer keeps its cut.

Runs
====

The following table gives every try, in order. The overflow is that of the first
global route and of the route after the repair, and the slack is the setup estimate
on global routes after the repair, both from the route log.

=====  =============================================================  ==========  =============  ============
Try    Change                                                         First (tr)  Repaired (tr)  Setup (ps)
=====  =============================================================  ==========  =============  ============
R5     rebuilt in R6's build folder                                   308         242            +17.8
R6a    bit pitch from the tracks a row, two rows                      124         71             +18.1
R6b    R6a, eigenvector row flipped to put read data at the channel   200         91             +6.0
R6c    R6b, placement given the router's layer cuts                   226         161            +12.5
R6d    R6b, bank input drivers held in regions at the channel mouths  631         436            +9.4
R6e    R6a, rotation unit held between the bank rows                  stopped     stopped        n/a
R6f    R6a, bank rows between pairs filled to 20%                     104         72             +12.9
R6g    R6f, eigenvector row flipped                                   133         100            +11.7
R6h    R6f, scan link and pin-access layer counted, three rows        143         84             +15.1
R6i    R6h, placement given the router's layer cuts                   187         157            +9.9
R6j    R6h, column order mirrored west of the center                  133         64             +11.5
R6     R6j, M6 cut by 10%                                             25          29             +11.0
R6l    R6, crossbar inputs padded by one site a side                  26          26             +9.1
R6m    R6, lane crossbar inputs padded by two sites a side            52          70             +4.7
R6n    R6, bank rows between pairs left open                          37          35             +2.4
=====  =============================================================  ==========  =============  ============

R6d made the write-data buses run along the channel mouths, where M2 and M4 then
overflowed. R6e stopped in global placement (``GPL-0301``, 278% in the rest of the
core), because a region that holds cells is closed to every other cell in this placer,
so a unit cannot be steered by a region as large as the core's center. Flipping the
eigenvector row (R6b, R6g) and giving the placer the router's cuts (R6c, R6i) were
worse both times that they were tried and were dropped. Padding the crossbar changed
nothing at one site and lengthened its wires at two. Small changes moved the overflow
by up to a third in either direction, so one try decides little. The fixes kept are
those whose cause the congestion maps showed.

R6 was built to GDS and checked (``make run-checks CHECK_STAGE=finish``). The
following table compares it with R5, from the flow's own reports. The run times of R5
are those of its rebuild in R6's build folder.

==================================  ==================  ==================
Figure                              R5                  R6
==================================  ==================  ==================
Overflow, first global route        308                 25
Overflow, after repair              242                 29
Overflow by layer, first route      M2 201, M4 41,      M2 14, M4 9, M3 2
                                    M6 66
Setup WNS, slow, extracted          +24.6 ps            +14.1 ps
Setup TNS                           0                   0
Hold WNS, fast, extracted           +13.2 ps            +11.0 ps
Utilization at floorplan            63.0%               63.0%
Utilization after routing           73.4%               72.8%
SLVT share                          16.4%               16.3%
Clock skew (clk)                    43.7 ps             49.9 ps
Router violations                   0                   0
First global route, wall            6.4 s               5.7 s
Detailed route, wall                31.1 s              22.3 s
Floorplan to route, 8 threads       3 min 8 s           n/r
Floorplan to GDS, 8 threads         n/r                 5 min 5 s
==================================  ==================  ==================

The floorplan, slice, cell, clock and route checks pass on R6, with 1,123 of 3,368 M7
tracks reserved, 568 lane registers at their scripted sites and 16 compute chains of
1,077 to 1,086 flip-flops.

Open
====

R6 does not reach zero. The first route leaves 25 tracks, on M2 (14), M4 (9) and M3
(2). Of the 29 tracks left after the repair, 20 lie on one column of edges at
x = 99.2 um, y = 62 to 79 um, inside the bank read crossbar, as they did in R6b, R6h
and R6l. The crossbar's first level, 2,552 cells that take the read data of the
sixteen matrix and eigenvector banks and feed both lanes, forms one strip of
15 x 35 um west of the core center, where the read data of all banks meets. A global
route of the R6 placement with M4 cut by 7% instead of 15% still left 9 tracks, so the
layer cuts do not remove it. A crossbar that joins each bank row's data before it
leaves the row, or one crossbar for each half of the lanes, would spread it. That is a
change of the RTL, which R6 leaves as it is.

The sign-off slack and electrical checks were run on R6 (``signoff run --only
slack,electrical``, 11 minutes), and both passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.952 setup_slack_ns=0.017126 hold_slack_ns=0.00704

The following table compares the sign-off slacks with those of S2 on R5.

=========================  ==========  ==========
Slack                      S2 (R5)     R6
=========================  ==========  ==========
Setup, func, SS            +28.9 ps    +17.1 ps
Setup, func, TT            +144.0 ps   +118.1 ps
Hold, func, FF             +12.3 ps    +7.0 ps
Hold, func, SS             +26.5 ps    +32.2 ps
=========================  ==========  ==========

Setup at the slow corner lost 11.8 ps and hold at the fast corner 5.3 ps. The worst
setup paths of R6 in the flow's report lie inside the rotation unit (``u_rsqrt``), the
angle unit and the lane multiplier, not on the lane columns. The partial blockages of
the bank rows raise the density of the rest of the core (minimum feasible density
0.78 against 0.71 in global placement), but R6n, without them, had a worse estimate
(+2.4 ps), so the loss was not traced to one fix and stays open.

No whole sign-off, scan-shift simulation or equivalence check was run on R6. The RTL
in the working tree had changed since the synthesis of R5, so an equivalence run from
it would not compare R6 with its own source.
