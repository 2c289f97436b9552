..  ---------------------------------------------------------------------------
..  r11_overflow.rst : global-route overflow against router seeds
..  ---------------------------------------------------------------------------

===============================================
R11, global-route overflow against router seeds
===============================================

R11 took the netlist and scripts of release 1.1 (commit ``6a4d003``, as R9) to the
clock tree on 6 threads, saved the database and ran the global routing part of
``flow/route.tcl`` (first route, repair, route again) on it for each try, about 25 s
a route. The rebuild gave the die of R9 and its overflow, 2 tracks at the first route
and 4 after the repair. No detailed routing, extraction or sign-off was run, and the
slacks below are the route log's estimates on global routes after the repair, worst
over both corners.

Noise
=====

The router's own seed moves the overflow of the unchanged scripts between 2 and 5
tracks and the setup estimate between +8.8 and +15.7 ps, and two placer seeds gave 8
and 5 tracks. One route a try therefore decides nothing, and every try below was
routed with the default seed and with router seeds 1 to 3.

Causes
======

* The gcell grid is fixed at 0.57 um (15 M2 pitches) from the die origin. Neither
  ``-grid_origin`` of the global router nor a grid written into the database moves it.
  The banks sit on a 2.16 um step, which puts the eigenvector row's top edge at
  18.96 um, 0.15 um into the gcell row from 18.81 to 19.38 um. The only place on the
  step that lines up (y = 4.32 um) puts the row off the south edge that the floorplan
  check requires.
* That gcell row also holds the VSS strap on M6 (19.116 to 19.404 um). An edge there
  keeps about 5 M2, 5 M4 and 3 M6 tracks, 13 in all, which is the edge at the mouth of
  the channel between eigenvector banks 2 and 3 that R10 found.
* The edge at x = 117.99 um, y = 25.65 um (capacity 21) lies under the M5 strap pair at
  x = 118.50 to 118.81 um. The column of rail-to-M5 via stacks under it straddles the
  gcell boundary at 118.56 um, and their M4 pads take one or two tracks from each
  horizontal edge there. With those via stacks deleted in a scratch database the
  column was clear.
* Most other residual edges lie in gcell rows that hold an M6 strap, with 11 to 17
  tracks against 21 to 24 elsewhere. The placer raised its density target from 0.68 to
  0.78 (GPL-0302), so the bands along the bank rows carry about 80% cell density.

Tries
=====

The following table gives the overflow of the first route and after the repair, in
tracks, and the mean estimates of the four routes.

=========  ===============================================  =============  ===================  ==========  =========
Try        Change                                           Default seed   Seeds 1, 2, 3        Setup (ps)  Hold (ps)
=========  ===============================================  =============  ===================  ==========  =========
Base       release scripts                                  2 / 4          4/1, 5/5, 2/2        +12.8       +12.5
Halo M2    M2 uncut in the halo strips of both bank rows    2 / 2          2/3, 3/5, 3/3        +15.2       +11.5
           (the change of R10)
Halo M2 S  the same, eigenvector strip only                 3 / 4          1/4, 3/3, 1/2        +14.4       +12.8
Band 50%   placement density of 50% in the band above the   4 / 1          not routed           +13.7       +13.0
           eigenvector row                                                                      (one)       (one)
Join 50%   50% over the joining cells only                  3 / 8          not routed           +20.7       +11.6
Early adj  layer adjustments set before global placement    2 / 2          4/5, 2/5, 9/4        +15.2       +12.1
Middle     upper half of the middle stretch at 21%          2 / 3          1/0, 4/3, 1/0        +11.9       +11.8
Mid+halo   both of the above                                1 / 1          5/0, 4/0, 3/3        +11.7       +12.0
Middle 68  upper half of the middle stretch at 68%          12 / 7         not routed           n/r         n/r
Pin edge   banks moved so that each pin edge lies inside a  5 / 9          7/7, 5/0, 10/8       +9.9        +12.1
           channel gcell
Strap M5   halo M2 and the M5 strap offset 0.4 um           2 / 4          3/1, 2/0, 1/1        +13.9       +9.0
M2 45%     M2 cut 45% in place of 50% (capacity probe)      2 / 4          2/1, 3/0, 1/3        +13.6       +12.5
=========  ===============================================  =============  ===================  ==========  =========

The halo change removes every overflowing edge from the halo rows, 0 of 46 edges over
its four routes against 6 of 25 for the base, but the router leaves its last tracks
elsewhere and the total does not fall. No try reaches zero in all four routes.

Decision
========

No change was taken, and the release scripts stay as they are. The remaining causes lie
in the power grid: the M6 straps in the gcell rows beside the bank rows and the via
stacks under the M5 straps among the joining cells. Moving or narrowing them needs a
static IR drop check of each variant, which R11 did not run. They are the next step
toward zero overflow, together with the new floorplan that the engine revision needs.
