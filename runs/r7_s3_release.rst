..  ---------------------------------------------------------------------------
..  r7_s3_release.rst : release 1.0 build and its whole sign-off run
..  ---------------------------------------------------------------------------

=========================================
R7 and S3, release 1.0 from a clean clone
=========================================

Release 1.0 is commit ``be878c0``. A fresh clone of it, with an empty build folder
and a scratch HOME, was built and signed off by one command::

    make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="-j 4 --record"

The command synthesized the RTL, built the layout to GDS (run R7), wrote the
hand-off views and ran their checks, the own layout checks, the scan shift
simulation, the four-state reset simulation and the equivalence check, and then the
whole sign-off run S3. It took 103 minutes, of which the sign-off run took 88.

R7 and the layout checks
========================

R7 reproduces run R6, whose scripts the release carries, figure for figure: the same
synthesized netlist of 110,567 cells, the same first global-route overflow of 25
tracks, and the same route-check slacks. The own checks of the run reported the
following lines::

    pass scan: 16 compute chains of 1077 to 1086 (limit 1100) and one ring chain, 17690 flip-flops
    FLOORPLAN CHECK PASS
    slice check: 568 registers in 2 lanes (284, 284 a lane)
    SLICE CHECK PASS
    cell check: 125519 cells, 20398 SLVT (16.3%), utilization 72.8% of 27549 um2
    CELL CHECK PASS
    clock check: clk, 17353 registers, insertion 260.5 to 310.5 ps, skew 49.9 ps
    clock check: ring_clk, 337 registers, insertion 142.1 to 147.9 ps, skew 5.8 ps
    CLOCK CHECK PASS
    pass setup worst slack 14.1 ps
    pass hold worst slack 11.0 ps
    ROUTE CHECK PASS
    ABSTRACT CHECK PASS
    HANDOFF PATHS PASS
    SCAN SHIFT PASS

The reset simulation ended with ``BENCH PASS``, and the equivalence check proved the
routed netlist equal to the RTL with ``scan_en`` at 0.

S3
==

S3 ended as follows::

    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        14 of 14 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        1 of 2 items passed
    SIGNOFF OPEN riftia_doa (not signed off): 26 passed; open: goals; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

The goals report gives ``detection_cycles_over_budget`` at 11,884 (at most 0) and
``die_area_um2`` at 29,043 (at most 29,044). The lock check found no locked limits
beside the clone, which stood outside the project's workspace, and reported itself
not applicable. It was run on its own in the main checkout, on the same limit files,
and passed 2 of 2 items. The figures of S3 are recorded in ``signoff.csv``.

The following table compares S3 with S2, the whole sign-off run on R5.

=================================  ==================  ==================
Figure                             S2 (R5)             S3 (R7)
=================================  ==================  ==================
Setup slack, func, SS              +28.9 ps            +17.1 ps
Setup slack, shift, SS             +771.7 ps           +791.3 ps
Hold slack, func and shift, FF     +12.3 ps            +7.0 ps
Static IR drop, VDD / VSS          1.19% / 1.03%       1.19% / 1.03%
Power on the workload run          144.0 mW            143.3 mW
Clock insertion (clk), SS          248.8 ps            250.3 ps
Placed cells                       126,500             125,519
Utilization after routing          73.4%               72.8%
Coverage, lines / branches         99.1% / 98.8%       99.2% / 98.9%
Mutants, all / control             29 of 30, 17 of 20  29 of 30, 17 of 20
DRC markers in stock-block rules   53,613              58,879
Mean cycles a detection            22,684              22,684
=================================  ==================  ==================

The setup and hold margins are those of R6's layout changes, which traded margin for
a global-route overflow of 25 instead of 308 tracks (``r6_overflow.rst``). The DRC
markers lie in rule classes that stock blocks break too, which sign-off does not
judge.

Not run in S3: antenna (the kit has no antenna rules) and levels (the block has no
hardened partition). The register files' figures rest on their typical-only views
and are estimates.
