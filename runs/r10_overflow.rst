..  ---------------------------------------------------------------------------
..  r10_overflow.rst : overflow at the eigenvector row edge
..  ---------------------------------------------------------------------------

=====================================
R10, overflow at the eigenvector row
=====================================

Release 1.1 (run R9) leaves 2 tracks of overflow after the first global route and 4
after the repair on global routes. R10 takes the netlist of commit ``6a4d003`` through
the scripts of R9 and changes only the routing script. Every build ran on 8 threads,
and R9 was first built again in R10's build folder, which gave the same figures (2
and 4 tracks, 858,644 um of wire).

Cause
=====

In the first route of R9, one of the two tracks lies on the edge at x = 86.1 um,
y = 18.8 to 19.4 um, at the east corner of the mouth of the channel between
eigenvector banks 2 and 3. The report gives it as follows::

    comment: capacity:13 usage:14 congestion:1
    bbox = (86.0700, 18.8100) - (86.6400, 19.3800) on Layer -

The gcell row of that edge straddles the top of the bank row (18.96 um), so the
bank's obstructions take 10 of the 23 horizontal tracks that an edge has elsewhere.
Of the 185 nets whose routes cross x = 86.1 um between y = 18.2 and 24.5 um, 120 feed
the write multiplexers of the eigenvector banks (42 of them reach all eight banks),
about 40 more are buffered write data or selects, 19 are read data of banks 0 to 2
and 9 are read addresses. The write multiplexers of banks 2 and 3 stand at the mouth
(median y = 20.0 and 20.8 um), so the write data turn into the channel on the lowest
gcell rows of the band. Over the banks only M6 is free, and it carried 7 to 8 of its 8
tracks a row there. In the route after the repair the same place overflowed one row
higher (capacity 23, usage 24).

The cut of 50% on M2 keeps room for pin access. Beside the banks the strip of one
halo (1.08 um) along a bank row holds no cell, as the floorplan check requires, and
the cut took 5 of the 10 M2 tracks of each edge there.

Fix
===

``flow/route.tcl`` cuts M2 by the share of ``layer_adjustments`` everywhere but in the
strips of one halo above the eigenvector row and below the matrix row, which are found
from the banks. The strips run the width of the die, so they also leave M2 uncut
between the pairs and beyond the rows, where cells stand. The other layers keep their cuts. The change gave the global router about
5,600 M2 tracks more.

Runs
====

The following table gives the tries. The overflow is that of the first global route
and of the route after the repair, and the slacks are the estimates on global routes
after the repair, all from the route log.

=====  ==================================================  ==========  =============  ==========  =========
Try    Change                                              First (tr)  Repaired (tr)  Setup (ps)  Hold (ps)
=====  ==================================================  ==========  =============  ==========  =========
R9     rebuilt in R10's folder                             2           4              +17.3       +12.4
R10a   R9, eigenvector write multiplexers padded a site    13          18             +10.3       +6.0
R10    R9, M2 uncut in the bank-row halo strips            2           2              +14.9       +8.3
R10b   R10, strips only beside the pairs                   8           4              +17.9       +11.9
=====  ==================================================  ==========  =============  ==========  =========

R10a padded the 368 cells that drive the eigenvector banks' write data by one site a
side. The placement then spread into the band, the setup estimate after the clock
tree fell from +17.8 to +2.3 ps, and the try was dropped.

R10b kept the cut in the strips between the pairs and beyond the rows. The router then
had 374,819 M2 tracks, fewer than the 375,182 of R9, and the try was dropped.

In R10 no edge at the channel mouths overflows in either route. The 2 tracks of each
route lie on two edges inside the joining cells of the eigenvector row's read data::

    comment: capacity:21 usage:22 congestion:1
    bbox = (117.9900, 25.6500) - (118.5600, 26.2200) on Layer -

R10 was built through detailed routing (``make route``), which ended with no
violation and 859,075 um of wire, against 858,644 um in R9. The database holds
128,150 instances, and the repair left a design area of 19,892 um2 at 73%.

Open
====

Zero overflow is not reached. The edges in the joining cells (x = 118.0 um) have
21 tracks, one fewer than their neighbours, and carry the read data of all eight
eigenvector banks beside the write data of the row. No fix was tried there. The setup
estimate after the repair fell by 2.4 ps and the hold estimate by 4.1 ps against the
rebuilt R9, with the same placement and clock tree, so the lower figures come from
the other routes that the repair timed. R10 was not taken to GDS. No own check,
extracted slack or sign-off run was made on it, and one try decides little, since
seeds moved the first route of R8 by up to 6 tracks.

The change of R10 was not taken into the flow scripts, because it reached no zero and
cost slack in the estimate; the routing script of release 1.1 stands. Its change to the
routing script, as built in R10, was the following::

    diff --git a/flow/route.tcl b/flow/route.tcl
    index df1221d..828f5c8 100644
    --- a/flow/route.tcl
    +++ b/flow/route.tcl
    @@ -11,6 +11,33 @@ read_stage cts
     foreach {layer adjustment} $layer_adjustments {
       set_global_routing_layer_adjustment $layer $adjustment
     }
    +
    +# The M2 cut leaves room for pin access. The gcell rows over the edge of the eigenvector row overflowed
    +# where the write data of the row turn into the channels, so M2 keeps all its tracks in the strip of one
    +# halo along each bank row. Beside the banks that strip holds no cell, but between the pairs and beyond
    +# the rows it does.
    +set block [ord::get_db_block]
    +set dbu   [$block getDbUnitsPerMicron]
    +set die   [$block getDieArea]
    +set south_top    [$die yMin]
    +set north_bottom [$die yMax]
    +foreach inst [$block getInsts] {
    +  if {![[$inst getMaster] isBlock]} continue
    +  set box [$inst getBBox]
    +  if {[string match $vector_bank_pattern [$inst getName]]} { set south_top [expr {max($south_top, [$box yMax])}] }
    +  if {[string match $matrix_bank_pattern [$inst getName]]} { set north_bottom [expr {min($north_bottom, [$box yMin])}] }
    +}
    +set halo    [expr {round($macro_halo * $dbu)}]
    +set pin_cut [dict get $layer_adjustments M2]
    +set die_lx  [expr {[$die xMin] / double($dbu)}]
    +set die_ux  [expr {[$die xMax] / double($dbu)}]
    +set_global_routing_layer_adjustment M2 0.0
    +foreach {low high} [list [$die yMin] $south_top [expr {$south_top + $halo}] [expr {$north_bottom - $halo}] \
    +                      $north_bottom [$die yMax]] {
    +  set region [list $die_lx [expr {$low / double($dbu)}] $die_ux [expr {$high / double($dbu)}]]
    +  set_global_routing_region_adjustment $region -layer M2 -adjustment $pin_cut
    +}
    +
     global_route -congestion_report_file $build/congestion.rpt -verbose

     estimate_parasitics -global_routing

