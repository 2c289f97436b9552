..  ---------------------------------------------------------------------------
..  r2_first_layout.rst : first layout at four lanes
..  ---------------------------------------------------------------------------

======================================
R2, first layout at four lanes (12:53)
======================================

The R1 netlist was taken through every layout stage. The floorplan gave a core of
239.76 x 148.50 um (die 244.08 x 152.82 um, 1.597:1) from 20,241 um2 of cells and
2,196 um2 of register files at 63%. All 18 banks were found and placed, 1,136 lane
registers were fixed in bit order, and 1,272 of 3,814 M7 tracks were reserved.

The scan stitching step stopped on the chain limit::

    scan_stitch: 1334 flip-flops a chain, over 600

The plan's 16 chains of at most 600 hold 9,600 flip-flops, against 21,662 on clk.
The remaining stages ran in a scratch copy with the limit lifted. Two stitching
faults were found and fixed there: a synchronizer's second stage reached through
its reset gate was not found, and a second stage that fell in another chain's strip
was stitched twice. The clock check also found a bank clock pin hung on the
ring_clk tree, which the tree step's port test allowed.

The following table gives the result after extraction.

=========================  ==========================
Figure                     Value
=========================  ==========================
Setup WNS, slow            +31.8 ps (TNS 0)
Hold WNS, fast             +12.5 ps (TNS 0)
Router violations          0
Cells                      168,989 (SLVT 21.0%)
Utilization                73.6% of 35,604 um2
Clock skew, insertion      66.8 ps, 308 to 375 ps
Hold buffers               6,756
=========================  ==========================

Decision. The flow reaches a routed, timed layout at full size in about 15 minutes.
The chain limit was derived from the flip-flop count (R3), and the size decision of
R1 stood.
