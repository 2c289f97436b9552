..  ---------------------------------------------------------------------------
..  r5_s2.rst : frozen-RTL layout and the whole sign-off runs
..  ---------------------------------------------------------------------------

=====================================================
S1, R5 and S2, the first whole sign-off (14:17-16:50)
=====================================================

S1 was a whole sign-off run on the layout of R4, pass 3. It was stopped after the
equivalence check, once R5 was ready, and it found one fault::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 127 ports meet logic with no buffer or pad between:
          det_data[0], det_data[100], det_data[101], det_data[102], det_data[103] and 122 more

The flow had connected the ports straight to the input flip-flops and from the
output flip-flops. Port buffers were added ahead of global placement, the scan ports
meet their chains through buffers of their own, and the route check now fails on an
unbuffered port. Every other check that S1 finished passed: placement, size,
structure, grid, design, crossings, lvs, parasitics, slack (36 of 36), corners,
macros, coverage and equiv.

R5 is the layout of the frozen RTL (commit ``ae7b5a7``) with the port buffers, built
by ``make gds views checks scan-sim equivalence`` in 14 minutes. The following table
gives its figures before and after the fix, against R4, pass 3.

=============================  ==================  ==================
Figure                         R4, pass 3          R5
=============================  ==================  ==================
Synthesized cells              106,751             110,585
Placed cells                   122,856             126,500
SLVT share                     17.2%               16.4%
Utilization after routing      73.9%               73.4%
Setup WNS, slow, extracted     +23.9 ps            +24.6 ps
Hold WNS, fast, extracted      +12.5 ps            +13.2 ps
Clock skew (clk)               38.2 ps             43.7 ps
Global-route overflow          274                 308
Router violations              0                   0
Unbuffered ports               127                 0
=============================  ==================  ==================

S2 is the whole sign-off run on R5 (``signoff run signoff/riftia_doa.toml -j 4
--record``). It took 118 minutes and ended as follows::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        14 of 14 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        0 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN riftia_doa (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures were recorded in ``runs/signoff.csv``: 110,570 synthesized cells,
a die of 29,043 um2 (core 27,549 um2), 17,874 um2 of cells, 904,240 um of signal
wire, 144 mW on the workload, setup slack +28.9 ps (func, SS) and hold slack
+12.3 ps (FF). The static drop is 1.19% on VDD and 1.03% on VSS, against 3%. The
ASAP7 DRC ran on 62 of the die's 308 windows, and its 53,613 markers lie in the 15
rule classes that stock blocks break too. Four mutants survive, as in the bench
runs before: two bank read enables (power only) and two lane-control interlocks
that the two-lane program never exercises.

The run is open on the cycle-budget goal alone, which ``signoff/pending`` lists.
