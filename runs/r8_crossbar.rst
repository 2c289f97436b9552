..  ---------------------------------------------------------------------------
..  r8_crossbar.rst : bank read crossbar joined by bank row
..  ---------------------------------------------------------------------------

====================================
R8, bank read crossbar joined by row
====================================

Release build R7 left 25 tracks of overflow after the first global route and 29 after
the repair on global routes. R8 changes the structure of the bank read crossbar, so
that each bank row's read data are joined before they leave the row, and changes the
placement and routing scripts where the congestion maps of the tries showed a cause.
Function and cycle timing are those of R7. Every try was built to detailed routing on
8 threads, the tries on one RTL from one synthesized netlist, and the figures of R7 are
those of the release build itself.

Cause
=====

The run record "R6, global-route overflow" (section Open) traced 20 of the 29 tracks
to one column of edges at x = 99.2 um, inside the first level of the read crossbar.
A separate global route of the R7 clock-tree database gave 21 of its 25 tracks on that
column, all horizontal::

    H x= 99.2 y= 60..  15
    H x= 99.2 y= 70..   6

The crossbar chose one of the sixteen banks for each of the three requesters (two
lanes and the shared read port) in one 16-way choice. Synthesis built it as and-or
gates and or trees over all sixteen banks, so the 736 read data wires of both bank
rows met in one place. The 1,228 cells of the first two levels of the read data's fan-out stood
in a strip of 9 x 26 um (10th to 90th percentile) west of the core center, between
the operand columns of the two lanes. Global routes of the R7 netlist with the
placer's seed set to 2 and to 3 overflowed in and below the same strip (30 and 31
tracks at the first route), so the strip does not come from one placement.

Changes
=======

1. The bank array's read data are joined in two levels. Each bank row chooses one
   word for each requester among its eight banks, and the requester then chooses
   between the two row words. The row words carry a keep attribute, so that
   synthesis cannot fold both levels back into one. The registered bank numbers, the
   ports and the cycle of the read data are those of R7. Synthesis gives 108,047
   cells against 110,585, and a core of 209.52 x 129.60 um against 211.25 x 130.41 um
   at the same 63% utilization.
2. The placement script keeps the middle stretch of a bank row empty where the row's
   read pins face the die edge. The read pins lie along the lower 4.4 um of a bank,
   so those of the matrix row face the core and those of the eigenvector row face the
   south edge. With the joining cells in the middle stretch of the eigenvector row
   (R8a), the read data of the inner pairs ran along the south edge and under banks 3
   and 4, and the edges there overflowed (6 of 23 tracks). With the stretch empty
   (R8d), the joining cells stand just north of the row and those edges are clear.
   The rule is found from the banks' pin positions, so the matrix row keeps its
   stretch at the 21% of R6.
3. The placement script pads the cells of the schedule table, found as the fan-in of
   its output registers, by two sites a side. The table overflowed inside its own
   cloud of gates (11 tracks in R8a). With one site a side it still overflowed after
   the repair (4 tracks in R8d), and with two none of its edges overflowed in R8e.
4. The routing script repairs slew and load once more after the timing repair, with a
   margin of 10%. The layout of R8e failed the sign-off electrical check with one pin,
   a buffer that setup repair had put on a 170 um wire from the snapshot write address
   register to both snapshot banks::

       fail slew/func/SS: 1 pins over; worst rebuffer609/Y 0.3366 ns (at most 0.32)

   With the new netlist the tag slot registers of the snapshot queue stand at the east
   edge (x = 177 to 200 um in the R8 builds that were looked at, against 2 to 10 um in
   R7), and the write address registers that feed them follow in part, so the address
   wires to the snapshot banks at the west edge grow long.

Runs
====

The following table gives every try, in order. The overflow is that of the first
global route and of the route after the repair, and the slack is the setup estimate
on global routes after the repair, all from the route log.

=====  ==============================================================  ==========  =============  ============
Try    Change                                                          First (tr)  Repaired (tr)  Setup (ps)
=====  ==============================================================  ==========  =============  ============
R7     release build                                                   25          29             +11.0
R8a    read data joined by row, row words kept                         23          24             +14.9
R8b    read data joined by half row, four words a requester            159         169            +12.7
R8c    R8a, schedule table padded by one site a side                   18          21             +14.4
R8d    R8c, middle stretch of the eigenvector row kept empty           1           6              +15.3
R8e    R8d, schedule table padded by two sites a side                  2           11             +17.8
R8f    R8e, joining cells padded by one site a side                    31          30             +11.0
R8g    R8e, eigenvector row joined by halves, all its stretches empty  42          68             +13.2
R8h    R8e, slew repair before the hold repair                         2           11             +17.8
R8     R8e, slew repair after the hold repair                          2           11             +17.8
=====  ==============================================================  ==========  =============  ============

R8b and R8g brought more joined words to the center than they saved along the rows,
and both overflowed around the final choices between the lanes. Padding the joining
cells (R8f) spread the eigenvector row's cluster into the band above the row, where
the write data of that row also run. R8h and R8 differ from R8e only after the repair
on global routes, and the slew repair left the repaired overflow as it was in both
places.

The placement was also built with the placer's seed set to 2 and to 3, on the settings
of R8e and of R7, to see how much of a figure comes from one placement. The seed is
not a setting of the scripts. The following table gives these probes.

===========  ==========  =============  ============
Probe        First (tr)  Repaired (tr)  Setup (ps)
===========  ==========  =============  ============
R7, seed 2   30          27             +17.0
R7, seed 3   31          38             +9.2
R8e, seed 2  8           6              +13.9
R8e, seed 3  5           6              +13.2
===========  ==========  =============  ============

R8 was built to GDS and checked (``make run-checks CHECK_STAGE=finish``). The following
table compares it with R7, from the flow's own reports and from sign-off runs.

==================================  ==================  ==================
Figure                              R7                  R8
==================================  ==================  ==================
Overflow, first global route        25                  2
Overflow, after repair              29                  11
Overflow by layer, first route      M2 14, M4 9, M3 2   M2 2
Overflow at x = 99.2 um, first      21                  0
Setup estimate after repair         +11.0 ps            +17.8 ps
Setup WNS, slow, extracted          +14.1 ps            +21.0 ps
Hold WNS, fast, extracted           +11.0 ps            +11.4 ps
Synthesized cells                   110,585             108,047
Cell area at floorplan              15,151 um2          14,927 um2
Die                                 215.57 x 134.73 um  213.84 x 133.92 um
Utilization after routing           72.8%               73.3%
SLVT share                          16.3%               16.8%
Clock skew (clk)                    49.9 ps             46.4 ps
Wire length, detailed route         891,044 um          858,931 um
Router violations                   0                   0
Sign-off setup, func, SS            +17.1 ps            +28.1 ps
Sign-off setup, func, TT            +118.1 ps           +139.5 ps
Sign-off hold, func, FF             +7.0 ps             +12.0 ps
Sign-off hold, func, SS             +32.2 ps            +31.2 ps
Sign-off setup, shift, SS           +791.3 ps           +756.4 ps
Sign-off electrical                 13 of 13            13 of 13
==================================  ==================  ==================

The R7 sign-off figures are those of S3, and those of R8 come from a sign-off run of the
slack and electrical checks alone (``signoff run --only slack,electrical``, 15 minutes),
which passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.952 setup_slack_ns=0.028103 hold_slack_ns=0.012029

The same run on R8e had failed on the slew of one pin, as given under Changes, with a
setup slack of +29.7 ps and a hold slack of +12.7 ps. The floorplan, slice, cell, clock
and route checks pass on R8, with 1,114 of 3,341 M7 tracks reserved, 568 lane registers
at their scripted sites and 16 compute chains of 1,076 to 1,087 flip-flops. Floorplan to
GDS took 6 min 11 s on 8 threads.

Verification
============

The equivalence check proved the R7 bank array, as written, equal to a synthesis of
the new one alone, with the banks compared at their pins and no input held. It was
seen to fail once, on a copy of the new array in which the lanes take the other row's
word. The routed netlist of R8 was proved equal both to the new RTL and to the RTL of
release 1.0, each with ``scan_en`` at 0, as ``make equivalence`` does. All ten runs of
the top-level bench passed on the new RTL, each matching the reference model on every
detection, and the workload run gave 22,684 cycles a detection, as in S3.

Open
====

R8 does not reach zero. The first route leaves 2 tracks on M2, one at the mouth of the
eigenvector row's second channel (x = 86.1 um, y = 18.8 um), where read data of the two
western pairs and write data of the row pass the corner of bank 3, and one inside the
eigenvector row's joining cells (x = 118.0 um, y = 26.2 um). After the repair 11 tracks
remain, on six edges below the matrix row (x = 83 to 167 um, y = 105 to 114 um), three
at the eigenvector row's second channel and joining cells (x = 86 to 118 um, y = 19 to
28 um) and two near the core center (x = 113 to 118 um, y = 48 to 52 um). What the
repair added there was not traced. Across the seed probes the first route left 2 to 8
tracks, not all of them at the bank rows (seed 3 left 5 beside the columns of lane 0),
so a difference of a few tracks between two builds decides little.

The write data of both rows run along the rows to the input multiplexers of every
bank. In the global routes of R8e they made up most of the wires that cross the band
north of the eigenvector row beside its read data, where the first route still
overflows. The write side was not changed.

Why the tag slot registers of the snapshot queue moved from the west edge to the east
edge with the new netlist was not traced. Their tag input and write address wires now
cross the core, the first ones along the south edge.

The specification's floorplan figures (cell area, core size) and the table of runs
are those of R7 and were not brought to R8. The four-state reset simulation passed on
the new RTL, and the scan shift simulation passed on the routed netlist of R8 in both
simulators. No whole sign-off was run on R8.

Round 2
=======

A second round looked for the cause of the overflow that R8 leaves, on the RTL and the synthesized
netlist of R8, with every try built on 8 threads. It brought the overflow after the repair on global
routes from 11 tracks to 4 with a change of the routing script alone. The first route still leaves
2 tracks, so zero was not reached.

Cause
-----

The nets on the 11 edges that overflow after the repair in R8 were listed with their drivers from the
routed database and compared with the nets of the clock-tree database. Of the 203 nets that cross those
edges, one is the output of a buffer that the repair added, and all others were there before the
repair. The update of the global routes after the repair starts from the routes of the first route. Its
log gives no net as routed anew and an overflow of 711 tracks at its start, which its passes over the
nets around the congestion brought down to 11. The repair before it made 14,564 changes of cell size,
removed 464 buffers and added 1,480 (412 for setup and 1,068 for hold).

Opening the update before the repair, so that it records the nets that the repair changes (R8i), made no
difference, and its log again gave no net and 711 tracks. A new global route of the repaired netlist on
the clock-tree database of R8 (R8j) gave 3 tracks, two at the eigenvector row and one below the matrix
row (x = 166.4 um, y = 106.6 um). The other edges below the matrix row and the two near the core center
did not overflow after a new route.

The 2 tracks of the first route stay where R8 left them: at the mouth of the channel between banks 2
and 3 of the eigenvector row (x = 86.1 um, y = 18.8 um), where the gcell loses the tracks that bank 3
obstructs, and inside the row's joining cells (x = 118.0 um, y = 26.2 um). Of the 14 nets on the first
edge, 4 are read data of banks 0 and 1 on their way to the joining cells and 10 are buffered write
data, each reaching the write multiplexers of several banks.

The write side of the bank array was traced from the drivers of the banks' write data pins in R8. The
write multiplexers of the outer pairs stand 20 to 45 um from their banks, toward the core center (those
of eigenvector banks 0 and 1, at x = 26 and 39 um, stand at x = 65 to 71 um, and those of banks 6 and 7
at x = 142 to 156 um). The wires that pass x = 86 um above the eigenvector row are the write data of the
lanes and the scalar store (138 wires) on their way to the multiplexers of the western banks, and the
read data of the western pairs. The RTL lets each of the three sources write any bank in the same cycle,
so each row needs all three sources. A structure that selects per row, or multiplexers kept by their banks,
would still carry the 138 source wires past x = 86 um, and the RTL was left as it is.

The tag slot registers of the snapshot queue stand at the east edge because of where the tag goes. The
tag enters at the west port, is written into one of eight slots, and is read out to the sequencer, whose
tag register drives the result port at the east edge. In R8 the 128 slot registers stand at x = 190 to
199 um and the 16 read-out registers at x = 199 to 202 um, while the snapshot write data registers stand
by the banks (x = 12 to 15 um). Sixteen tag wires cross the core wherever the slots stand, so the placer
has no reason to prefer either edge, and a new netlist can move them. The slot is chosen by the upper
three bits of the snapshot write address, which is why some of the write address registers follow the
slots east. No placement rule was added for them, since it would move the crossing from one side of the
slots to the other and gain no track.

Changes
-------

1. The routing script routes all nets again after the repair on global routes, in place of the
   incremental update.

Runs
----

The following table gives every try of this round. R8i and R8j ran the routing stage alone on the
clock-tree database of R8, up to the route after the repair; the other tries were built to detailed
routing. The columns are those of the first table.

=====  ==============================================================  ==========  =============  ============
Try    Change                                                          First (tr)  Repaired (tr)  Setup (ps)
=====  ==============================================================  ==========  =============  ============
R8     as built in the first round                                     2           11             +17.8
R8i    R8, update opened before the repair                             2           11             +17.8
R8j    R8, new global route after the repair                           2           3              +16.8
R8k    R8j, each pair's channel kept empty one halo past the banks     2           4              +13.9
R8l    R8j, built in full                                              2           4              +17.3
=====  ==============================================================  ==========  =============  ============

R8k extended the soft blockage of each pair's channel by the bank halo (1.08 um) on the core side, to
keep cells out of the channel mouths. The crossing wires then ran over bank 3 itself, where two edges at
y = 12.5 um (capacity 8) overflowed after the repair, and the setup estimate fell by 3.4 ps, so the
change was dropped. R8l has the placement, clock tree and repair of R8 (the same counts of resized and
added cells) and differs from it only in the route after the repair. Its 4 tracks lie at the channel
mouth of bank 3 (x = 86.1 um, y = 19.4 um), in the joining cells (x = 118.0 um, y = 26.8 um) and in two
clouds of logic above the row (x = 126.0 and 183.5 um, y = 32 to 33 um), the first among the scalar
registers of the rotation unit. The detailed route of R8l ended with no violation and 858,644 um of
wire.

The placement of R8l was also built with the placer's seed set to 2 and to 3, in a scratch copy, as in
the first round. The following table gives these probes beside those of R8e, which has the placement
settings of R8 and the incremental update.

===========  ==========  =============  ============
Probe        First (tr)  Repaired (tr)  Setup (ps)
===========  ==========  =============  ============
R8e, seed 2  8           6              +13.9
R8e, seed 3  5           6              +13.2
R8l, seed 2  8           5              +9.1
R8l, seed 3  5           3              +14.0
===========  ==========  =============  ============

The first route is that of R8e in both, since the placement settings are the same. The new route after
the repair left 5 and 3 tracks, against 6 and 6 with the update, on edges near the core center
(seed 2, x = 108 to 113 um, y = 56 to 65 um) and at bank 6 and below the matrix row (seed 3). Both
probes routed in detail with no violation. With seed 2 the setup estimate after the repair fell from
+13.9 to +9.1 ps, so a new route can give up some of the slack that the update kept. Neither probe was
taken to sign-off.

R8l was built to GDS and checked (``make run-checks CHECK_STAGE=finish``). The following table compares
it with R8.

==================================  ==================  ==================
Figure                              R8                  R8l
==================================  ==================  ==================
Overflow, first global route        2                   2
Overflow, after repair              11                  4
Setup estimate after repair         +17.8 ps            +17.3 ps
Setup WNS, slow, extracted          +21.0 ps            +20.6 ps
Hold WNS, fast, extracted           +11.4 ps            +11.1 ps
Clock skew (clk)                    46.4 ps             44.8 ps
Wire length, detailed route         858,931 um          858,644 um
Router violations                   0                   0
Utilization after routing           73.3%               73.3%
SLVT share                          16.8%               16.8%
Sign-off setup, func, SS            +28.1 ps            +27.6 ps
Sign-off setup, func, TT            +139.5 ps           +138.5 ps
Sign-off hold, func, FF             +12.0 ps            +11.8 ps
Sign-off hold, func, SS             +31.2 ps            +30.8 ps
Sign-off setup, shift, SS           +756.4 ps           +743.0 ps
Sign-off electrical                 13 of 13            13 of 13
==================================  ==================  ==================

The sign-off figures of R8l come from a run of the slack and electrical checks alone
(``signoff run --only slack,electrical``, 12 minutes), which passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.952 setup_slack_ns=0.027568 hold_slack_ns=0.011808

The worst slew is 0.209 ns against the limit of 0.32 ns. The slacks differ from those of R8 by 1 ps
or less at every corner but the shift mode's setup, which has over 740 ps in hand.

Verification
------------

The RTL was not changed. The routed netlist of R8l was proved equal to the RTL with ``scan_en`` at 0
(``make equivalence``). The design and bench checks of the sign-off command passed on the RTL, with 14 of 14
items each and 22,684 cycles a detection. The floorplan, slice, cell, clock and route checks pass on R8l,
with 1,114 of 3,341 M7 tracks reserved, 568 lane registers at their scripted sites and 16 compute chains
of 1,076 to 1,087 flip-flops.

Open
----

Zero overflow is not reached. The first route leaves 2 tracks at the eigenvector row, and the probes
with other seeds leave 5 and 8, so the first route depends on the placement by more than the tracks
that remain. The route after the repair leaves 3 to 5 tracks across the three placements, at places
that differ from one placement to the next. The band above the eigenvector row carries
the write data of the three sources and the read data of the western pairs, and no change of structure
was found that takes wires out of it. The scan shift and reset simulations, the views and a whole
sign-off were not run on R8l.
