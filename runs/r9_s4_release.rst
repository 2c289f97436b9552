..  ---------------------------------------------------------------------------
..  r9_s4_release.rst : release 1.1 build and its whole sign-off run
..  ---------------------------------------------------------------------------

=========================================
R9 and S4, release 1.1 from a clean clone
=========================================

Release 1.1 is commit ``6a4d003``. It differs from release 1.0 in the bank read
crossbar, which joins each bank row's read data before they leave the row, and in
the placement and routing scripts of run R8l (``r8_crossbar.rst``). A fresh clone of
it inside the project's workspace, with an empty build folder, was built and signed
off by one command::

    make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="-j 4 --record"

The command synthesized the RTL, built the layout to GDS (run R9), wrote the hand-off
views and ran their checks, the own layout checks, the scan shift simulation, the
four-state reset simulation and the equivalence check, and then the whole sign-off
run S4. It took 111 minutes, of which the sign-off run took about 99.

R9 and the layout checks
========================

R9 reproduces run R8l figure for figure: 108,029 synthesized cells, a first
global-route overflow of 2 tracks and 4 after the repair on global routes, and the
same route-check slacks. The own checks of the run reported the following lines::

    pass scan: 16 compute chains of 1076 to 1087 (limit 1100) and one ring chain, 17690 flip-flops
    FLOORPLAN CHECK PASS
    slice check: 568 registers in 2 lanes (284, 284 a lane)
    SLICE CHECK PASS
    cell check: 123576 cells, 20772 SLVT (16.8%), utilization 73.3% of 27154 um2
    CELL CHECK PASS
    clock check: clk, 17353 registers, insertion 274.0 to 318.7 ps, skew 44.8 ps
    clock check: clk, 18 bank clock pins, -23.2 to 18.5 ps from the register mean
    clock check: ring_clk, 337 registers, insertion 151.0 to 153.8 ps, skew 2.8 ps
    CLOCK CHECK PASS
    pass setup worst slack 20.6 ps
    pass hold worst slack 11.1 ps
    ROUTE CHECK PASS
    ABSTRACT CHECK PASS
    HANDOFF PATHS PASS
    SCAN SHIFT PASS

The reset simulation ended with ``BENCH PASS``, and the equivalence check proved the
routed netlist equal to the RTL with ``scan_en`` at 0.

S4
==

S4 ended as follows::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        1 of 2 items passed
    SIGNOFF OPEN riftia_doa (not signed off): 27 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The goals report gives ``detection_cycles_over_budget`` at 11,884 (at most 0), open as
listed in ``signoff/pending``, and ``die_area_um2`` at 28,637 (at most 29,044). The
lock check ran this time, since the clone stood inside the workspace, and passed. The
run wrote its figures to ``signoff.csv``.

The following table compares S4 with S3.

=================================  ==================  ==================
Figure                             S3 (R7)             S4 (R9)
=================================  ==================  ==================
Setup slack, func, SS              +17.1 ps            +27.6 ps
Setup slack, func, TT              +118.1 ps           +138.5 ps
Setup slack, shift, SS             +791.3 ps           +743.0 ps
Hold slack, func and shift, FF     +7.0 ps             +11.8 ps
Hold slack, func, SS               +32.2 ps            +30.8 ps
Static IR drop, VDD / VSS          1.19% / 1.03%       1.19% / 1.03%
Power on the workload run          143.3 mW            143.1 mW
Clock arrival (clk), SS, mean      250.3 ps            261.7 ps
Clock skew (clk), sign-off         45.3 ps             43.7 ps
Synthesized cells                  110,567             108,029
Placed cells                       125,519             123,576
Die                                215.57 x 134.73 um  213.84 x 133.92 um
Die area                           29,043.5 um2        28,637.5 um2
Utilization after routing          72.8%               73.3%
Wire length                        891,044 um          858,645 um
Coverage, lines / branches         99.2% / 98.9%       99.2% / 98.9%
Mutants, all / control             29 of 30, 17 of 20  29 of 30, 17 of 20
DRC markers in stock-block rules   58,879              57,384
Mean cycles a detection            22,684              22,684
=================================  ==================  ==================

The mutants that survive are the same four as in S3 (28, 97, 99 and 100, design
review row R-14); two of them lie in the bank array's read enables, which the
crossbar change left as they were. The DRC markers lie in 15 rule classes that stock
blocks break too, which sign-off does not judge; the deck ran on 62 of the die's 308
windows of 10 um.

Not run in S4: antenna (the kit has no antenna rules) and levels (the block has no
hardened partition). The register files' figures rest on their typical-only views
and are estimates. The hand-off views of R9 were tried as an integrator would use
them (``integration_trial.rst``).

Continuous integration
======================

``.ci/run`` ran on clean clones with an empty HOME and passed every step (``ci: 9
passed, 0 failed``) on commit ``6a4d003``, the release, and again on commit
``78a5b82``, whose later changes are documents and the planned revision's model
scripts. It passed every step again on commit ``71c8be4``, which adds the units of
the engine revision and their benches to the unit step, and on commit ``4b07811``, which
adds the revision's top-level wiring (outside the build) and documents.
