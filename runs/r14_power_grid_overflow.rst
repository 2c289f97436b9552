..  ---------------------------------------------------------------------------
..  r14_power_grid_overflow.rst : power grid against global-route overflow
..  ---------------------------------------------------------------------------

==================================================
R14, power grid against global-route overflow
==================================================

R14 took the netlist of release 1.1 (as R11) and changed only the power grid, in
``flow/pdn.tcl`` and the grid settings of ``flow/config.tcl``. Each try was either a
probe, in which supply shapes were deleted from R11's clock-tree database before the
global route, or a rebuild from the floorplan to the clock tree on 2 or 3 threads. Every
try was then routed as in R11 (first route, repair, route again) with the default
router seed and seeds 1 to 3. A change of the grid moves the placement, since the
placer is routability driven, so the release grid and the grids kept longest were also
placed with placer seeds 2 and 3. Slacks are the route script's estimates on global
routes after the repair, worst over both corners, as means of the four routes.

Causes
======

The router's track count of each layer, before and after the layer adjustments, shows
what the release grid takes. With every M6 strap of the core deleted, M6 rose from
638,134 to 766,184 track-gcells, so the straps take 17% of the layer, and most of the
residual edges of R11 lie in gcell rows that hold one. The rail via stacks under the M5
straps take M4, and 19,249 of the 104,139 via boxes have pads that cross a gcell column
boundary (the 2.7 um pitch is 4.74 gcells). Deleting those gave M4 6,459 more tracks
before the adjustment and 3,556 after.

A pad that lies wholly inside one gcell still takes tracks from it. Cutting the M6
straps back to pads in the gcell of each M5 via (tries Stub1 and Stub2) left 46,000 to
60,000 of the 128,000 M6 track-gcells taken, and putting the VDD and VSS straps of an
M5 pair into columns of their own (Rule3) cut M4 after the adjustment from 737,346 to
679,035 tracks. What the grid takes therefore grows with the number of gcells that hold
a supply shape, and the grid is best drawn with as few such gcells as it can.

The placement moves the overflow as much as the grid does. The release grid gave 25,
32 and 45 tracks of overflow summed over its eight routes with placer seeds 1, 2 and 3,
and the residual edges move with the seed, for example::

    comment: capacity:18 usage:19 congestion:1
    bbox = (102.0300, 111.1500) - (102.6000, 111.7200) on Layer -

which stood in all four routes of Stub2 and in none of Stub2 with placer seed 2.

Change
======

The core grid is laid out on the router's gcells, which are 15 M2 track pitches square
from the die origin (0.570 um). ``flow/pdn.tcl`` reads the gcell from the M2 track grid
and places the straps by the following rules.

* Each M5 strap pair stands in the middle of a gcell column, with the pads of its rail
  via stacks, and the pitch is the planned one rounded to whole gcells (5 gcells,
  2.85 um).
* Each M6 strap lies in the middle of a gcell row, with its M8 strap centred above it.
  VDD and VSS rows are at least the M8 width plus the M8 spacing of wide straps apart,
  read from the technology (1.6 plus 1.0 um, so 5 gcells), and the pitch is a whole
  number of gcells next to the planned one (10 gcells, 5.70 um).
* Of those layouts, the one whose M6 straps stand farthest from the gcell rows that
  hold the inner edge of a bank row is taken. At a pitch of 10 gcells with rows 5 apart
  no layout keeps 2 rows clear of both edges (rows 33 and 200), so the straps lie in
  rows 34 and 199, beside the edges, where the release had a strap in row 33.

The rules use the track grid, the core and the placed banks only, so they carry to a
new outline without a coordinate. A change of the bank step or of the die height moves
the bank edges against the gcells, and the phase of the M6 rows then follows them.
The script prints the layout it chose::

    pdn: gcells of 0.570 um, M5 pairs every 5 gcells, M6 straps every 10, 5 apart, 1 from the bank row edges

Tries
=====

The following table gives the overflow of the first route and after the repair, in
tracks, for the default router seed and seeds 1, 2 and 3, with the sum over the eight
routes. P marks a probe on R11's database, and the placer seed of a rebuild is 1
unless the name gives another.

============  ============================================  ====================  ===  ======  ======
Try           Change                                        Seeds 0, 1, 2, 3      Sum  Setup   Hold
============  ============================================  ====================  ===  ======  ======
Base          release grid (R11's routes)                   2/4 4/1 5/5 2/2       25   +12.8   +12.5
Base, 2       release grid, placer seed 2                   8/5 3/4 1/4 3/4       32   +9.7    +11.1
Base, 3       release grid, placer seed 3                   5/3 6/5 7/4 9/6       45   +10.2   +8.6
P Vias        via boxes whose pads cross a gcell column     1/2 1/1 1/3 1/1       11   +16.5   +11.4
              boundary deleted
P Edge        M6 strap of the bank-edge gcell rows deleted  3/3 5/2 2/3 4/4       26   +14.0   +12.5
P Vias+Edge   both of the above                             5/4 2/0 3/3 2/4       23   +9.8    +8.7
P M6          every M6 strap of the core deleted            1/3 0/0 2/1 1/0       8    +15.0   +9.9
P M6+Vias     P M6 and P Vias                               0/0 0/0 1/0 1/0       2    +11.9   +7.9
P Narrow      M6 straps of 0.144 um, and P Vias             2/2 4/4 3/4 2/2       23   +12.0   +13.6
P Half        every other M6 pair deleted, and P Vias       1/2 0/0 4/0 1/2       10   +12.8   +10.7
Rule1         M5 pairs in column middles (5 gcells), M6     2/3 2/0 2/2 1/4       16   +10.3   +8.0
              in row middles (9 gcells, 4 apart)
Rule1, 2      Rule1, placer seed 2                          1/2 1/0 1/0 2/0       7    +7.4    +9.8
Stub1         Rule1, M6 cut to pads of 0.288 um             5/7 3/9 6/6 5/6       47   +9.1    +11.4
Stub2         Rule1, M6 cut to pads of 0.160 um             3/3 1/1 3/2 4/3       20   +4.6    +10.7
Stub2, 2      Stub2, placer seed 2                          2/0 2/0 4/6 2/1       17   +11.6   +12.2
Rule2         Rule1 with M6 at 10 gcells, 5 apart           3/0 1/3 3/4 3/2       19   +12.1   +12.7
Rule2, 2      Rule2, placer seed 2                          1/0 2/0 2/0 2/0       7    +12.6   +13.7
Rule2, 3      Rule2, placer seed 3                          1/1 2/0 1/2 1/1       9    +11.4   +12.7
Rule3         Rule2, VDD and VSS M5 straps in columns of    5/2 3/0 1/1 2/1       15   +13.7   +12.5
              their own (1.02 um apart)
Rule4         Rule2 with the M6 rows chosen for clearance   2/2 4/1 1/5 2/1       18   +13.8   +11.3
              on the cell side of the edges
Rule4, 2      Rule4, placer seed 2                          3/1 1/3 2/0 2/0       12   -1.5    +8.8
============  ============================================  ====================  ===  ======  ======

Rule4 kept the straps 3 rows clear of both edges on the side of the cells (rows 36
and 196) and put the nearest ones over the banks (rows 31 and 201). It gave no less
overflow than Rule2, lost the setup estimate with placer seed 2 and was dropped.

Rule1 and the stubs put the M8 straps 0.68 um apart, under the 1.0 um that the
technology asks between wide M8 straps, and the detailed route of Rule1 ended with 25
spacing markers on M8. Rule2 keeps the rule and is the change taken. The stubs of Stub2
also left 38 spacing markers between pads of one net that the run to the M8 strap ends
had brought 20 nm apart. The script was then changed to merge such pads, which was not
routed again.

Rule2 was built through detailed routing and finish, so that its static IR drop could
be measured. The scripts of the change, built again from the floorplan, gave the same
grid, the same clock-tree figures and the same first route as Rule2. Its figures against
release 1.1 are the following.

=====================================  ==================  ==================
Figure                                 R9 / S4 (release)   Rule2
=====================================  ==================  ==================
Overflow, first route, default seed    2                   3
Overflow after repair, default seed    4                   0
Overflow summed over eight routes      25                  19
Same, placer seeds 2 and 3             32, 45              7, 9
M4 / M6 track-gcells after adjustment  737,688 / 552,479   737,346 / 560,114
M6 to M8 via stacks                    25,664              24,104
Detailed route                         0 violations        0 violations
Setup / hold, route check              +20.6 / +11.1 ps    +15.5 / +12.5 ps
Static IR drop, VDD / VSS              1.19% / 1.03%       1.20% / 1.03%
=====================================  ==================  ==================

The sign-off command's IR drop check on Rule2 reported the following::

    PASS  ir           2 of 2 items passed
    drop/VDD  1.2037 % (at most 3), 8.43 mV at u_engine.u_bank_array.g_matrix[3].u_bank.u_macro
    drop/VSS  1.0281 % (at most 3), 7.2 mV at u_engine.u_bank_array.g_vector[1].u_bank.u_macro

Stub2's IR drop was measured too, at 2.55% on VDD (at eigenvector bank 7) and 1.59% on
VSS, of the 3% allowed. The pads had 7,048 M6 to M8 via stacks against 25,664 in the
release, and that margin was judged too thin for the gain.

The own checks passed on the finished layout of Rule2::

    FLOORPLAN CHECK PASS
    pass no M7 shape on a reserved track
    pass setup worst slack 15.5 ps
    pass hold worst slack 12.5 ps
    ROUTE CHECK PASS

Open
====

Zero overflow is not reached. No grid gave zero at the first route in all four router
seeds, and Rule2's first route keeps 1 to 3 tracks with every placer seed tried. After
the repair Rule2 reached zero in 6 of its 12 routes with placer seeds 1 to 3. Over
those three placements Rule2 left 35 tracks in 24 routes against 102 for the release
grid, and less than the release grid with each seed, but three placements are few. The
probe with no M6 straps and no straddling vias came nearest (2 tracks in 8 routes), so
the M6 straps remain the largest cost, and taking them out costs IR drop. Some residual
edges of Rule2 are now vertical, in the gcell columns that hold an M5 pair.

Not run: the sign-off command beyond its IR drop check, extracted timing at the
corners beyond the route check, the DRC deck, and IR drop for the grids other than
Rule2 and Stub2. The slacks of the tries are estimates, and Rule2's route check slack
comes from one placement.
