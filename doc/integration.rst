.. ----------------------------------------------------------------------------
.. integration.rst : hand-off views and chip integration rules
.. ----------------------------------------------------------------------------

=================================
Riftia-DOA Integration Notes
=================================

Riftia-DOA is delivered as one flat hard macro in ASAP7 with its own power grid,
clock trees and scan chains. The chip places it, connects its supplies on M9,
routes its ports at the west, east and south edges, and may route its own buses
across it on the reserved M7 tracks.

The figures in this document come from the build of release 1.1, run R9, and from
the whole sign-off run on it, S4, which implemented engine revision 1. Each figure
names its run. The block now implements engine revision 2 (run R23 and sign-off run
S9): its outline is 215.568 by 134.730 um, and its pin positions, strap positions,
insertion delays and power differ from the tables below, which have not been
measured again on it. The rules of this document, the ports and their budgets are
unchanged. The block is signed off on that layout (run S9).

1. Views
========

The views in the following table are written by ``make views`` from the routed
database of a build, each timing model and each mode's constraints in a layout
session of its own. ``VIEW_DIR`` sets their folder (default ``build/riftia_doa/views``).

================================  ==================================================
File                              Content
================================  ==================================================
``riftia_doa.gds``                layout, with the kit's cells merged in
``riftia_doa.lef``                abstract: outline, pins, every shape as blockage
                                  except on the reserved M7 tracks
``riftia_doa_slow.lib``           timing model at SS, 0.63 V, 100 C
``riftia_doa_typical.lib``        timing model at TT, 0.70 V, 25 C
``riftia_doa_fast.lib``           timing model at FF, 0.77 V, 0 C
``riftia_doa.v``                  scan-inserted netlist, with fill, decap and tap cells
``riftia_doa_CORNER.spef``        extracted parasitics, one file a corner
``riftia_doa_func.sdc``           functional constraints, values resolved
``riftia_doa_shift.sdc``          scan shift constraints, values resolved
================================  ==================================================

Each timing model is written by a timer session that loads only its own corner,
from the functional constraints without the port driver, so that the chip's own
drivers are not counted twice. A model carries both clock pins (``clock : true``),
setup and hold arcs from each input to its clock, clock-to-output arcs, the clock
tree's minimum and maximum insertion, the outline as its area, and the supplies as
``pg_pin`` entries (VDD primary power, VSS primary ground), to which every signal
pin is related. The models are written in functional mode with ``scan_en`` held at
0, so ``scan_en`` has no arc in them, while the scan inputs keep theirs. Shift mode
is timed on the netlist with its SPEF and the shift constraints.

The two SDC files are written from the block's own constraints, which sign-off
reads, with every value resolved and every exception, case analysis and derate
kept with its reason. They need no script of the build machine. Their port budgets
count from the register named by ``-reference_pin``: of the registers outside every
clock gate, the one whose clock arrival is nearest the mean of all registers at the
slow and fast corners. A register behind a clock gate is avoided because OpenSTA
passes no clock edge through a gate whose test enable is held at 1, as ``scan_en``
is in shift mode. Sign-off's own constraints take the register nearest the mean at
each corner, so the two differ by the spread between the registers (section 10).

``make views`` then runs two checks, which fail the build:

* The abstract check compares the abstract with the routed DEF and the GDS. It
  fails if an abstract M7 shape touches a reserved track or comes closer to one
  than the M7 spacing, if any M7 shape of the GDS is not covered by the abstract,
  if the supply pins are not exactly the M9 straps of the GDS, if the outline
  differs from the DEF, or if a signal pin is missing, on another edge or layer
  than section 2 gives, or ``det_data`` is out of bit order, or ``clk`` is more
  than 2 um from the center of the south edge or a ring pin is west of it.
* The path check fails if any hand-off file, the GDS included, names an absolute
  path of the build machine.

2. Outline and pins
===================

The R9 outline is a rectangle of 213.840 by 133.920 um (28,637.5 um2, aspect ratio
1.597). Its origin is the lower left corner. Signal pins are 24 nm wide and 84 nm
deep, on M4 on the west and east edges and on M5 on the south edge, as the
following table gives with the R9 positions. The north edge has no pin.

=========  =====  ======================  ================================================
Edge       Layer  Position (um)           Ports
=========  =====  ======================  ================================================
west       M4     y 4.236 to 9.324        ``det_tag[15:0]``
west       M4     y 10.476, 10.764        ``det_first``, ``det_ready``
west       M4     y 61.068                ``det_valid``
west       M4     y 61.164 to 73.356      ``det_data[127]`` to ``det_data[0]``, in bit
                                          order at a 96 nm step
east       M4     y 23.820 to 39.180      ``res_data[63:0]``, with ``res_ready`` at
                                          29.772 and ``res_valid`` at 29.868
south      M5     x 2.028 to 3.180        ``scan_in[0]``, ``scan_in[10]`` to ``[16]``,
                                          ``scan_in[1]`` to ``[5]``
south      M5     x 103.692 to 105.900    ``scan_out[16:0]``
south      M5     x 108.876               ``clk``, 1.956 um east of the center
south      M5     x 114.060, 186.828      ``scan_en``, ``rst_n``
south      M5     x 193.164 to 197.676    ``ring_rst_n`` at 193.164, then ``ring_in_frame``
                                          and ``ring_in_data`` with ``ring_out_frame``
                                          among them, then ``ring_out_data`` with
                                          ``ring_clk`` (195.948) among them
south      M5     x 211.500 to 211.788    ``scan_in[6]`` to ``[9]``
=========  =====  ======================  ================================================

Only ``det_data`` is placed in bit order. The other buses follow their logic, and
the abstract gives each pin's exact position. Every signal port meets a buffer at
its pin, a BUFx2 placed by the flow before placement and resized by timing repair
in some places, and some inputs pass through hold buffers ahead of it. Sign-off run
S4 found no port that meets logic without a buffer. The pin capacitances are given
in the timing models.

3. Supplies and power grid
==========================

The supplies are VDD and VSS, sets of M9 straps of 1.6 um running the full height
of the core, at a pitch of 10.8 um. In R9 VDD has 19 straps and VSS has 20. The
whole length of every strap is the pin, and the chip must connect every strap. The
R9 strap positions are given in the following table.

=====  ======================  ======================  =============================
Net    First strap (x, um)     Last strap (x, um)      Extent (y, um)
=====  ======================  ======================  =============================
VSS    3.36 to 4.96            208.56 to 210.16        1.604 to 131.769
VDD    6.96 to 8.56            201.36 to 202.96        2.151 to 131.769
=====  ======================  ======================  =============================

Below M9 the grid holds M8 straps over the M6 straps, M5 and M6 straps and a ring,
and the M1 and M2 rails. M7 carries only the via stacks between M6 and M8, on free
tracks (section 4). The abstract carries every shape of M8 and below as blockage,
apart from the signal pins.

The static drop limit of the specification is 3% of each rail, and it is shared
between the levels: the block keeps its own drop within 3% of the supply measured
at its M9 straps, and the chip's drop up to the straps adds to it. On the R9 layout,
fed at its M9 straps, sign-off run S4 read a worst drop of 8.33 mV (1.19%) on VDD and
7.20 mV (1.03%) on VSS at 0.70 V, with 0.5 mW for each 32x46 register file and
1.2 mW for each 128x64 register file.

On the bench's workload run at TT, sign-off run S4 read 143.1 mW, as the following
table gives. The register-file share rests on their typical-only views and is an
estimate (section 9). The workload lasted 258.6 us and took 37.0 uJ.

=========================  ==========
Group                      Power (mW)
=========================  ==========
Register files             114.5
Registers                  16.1
Clock networks             7.1
Combinational logic        5.5
Total                      143.1
=========================  ==========

Leakage is 2.7 mW of the total at TT (S4).

4. Reserved M7 tracks
=====================

M7 runs north to south. Its tracks start 16 nm from the west edge at a pitch of
64 nm, and the R9 outline holds 3,341 of them. Every third track from the first,
at x = 0.016 + 0.192 k um (k = 0 to 1,113), is reserved for the chip: 1,114 tracks,
each 32 nm wide, which no shape of the block touches over the whole height.

The chip can route buses across the block on these tracks, on its own M7, from the
north edge to the south edge or over any part of the height. The abstract leaves
the reserved tracks open and blocks every other M7 shape of the block, signal
wires and the supply via stacks alike, so a chip router that follows the abstract
keeps its M7 wires on the reserved tracks. Every M7 shape of the abstract keeps at
least the layer's spacing of 32 nm to the reserved tracks, so a chip wire of the
minimum width of 32 nm centered on a reserved track keeps the spacing rule to the
block. The abstract also blocks the block's M8 straps, and the chip should keep its
own M8 off the block, since the block is joined on M9 only.

5. Clocks
=========

``clk`` and ``ring_clk`` are asynchronous. Each has its own tree from its pin on the
south edge, and the register files are clocked from the ``clk`` register tree. The
chip must drive each clock pin with a clock of the period in the following table,
and should balance its own registers against the block's insertion delay.

========  ===========  ============  ======================================
Clock     Func period  Shift period  Uncertainty (setup, hold)
========  ===========  ============  ======================================
clk       0.952 ns     10 ns         3% of the period, 8 ps
ring_clk  4.0 ns       10 ns         3% of the period, 8 ps
========  ===========  ============  ======================================

The insertion delay at each corner is given in the following table. The mean is
the clock arrival at the reference register of the budgets, midway between early
and late. Sign-off run S4 measured it from the input of the BUFx2 port driver of
the constraints. The integration trial on the R9 views measured it from the pin,
at the reference register of the hand-off SDC. The range is that of the R9 timing
models' minimum and maximum clock-tree arcs, from the pin, for a rising clock at
the smallest input slew.

========  ======  ==============  =======================  =====================
Clock     Corner  Mean, S4 (ps)   Mean from the pin, R9    Range in the R9
                                  trial (ps)               model (ps)
========  ======  ==============  =======================  =====================
clk       SS      261.7           251.1                    222.1 to 283.2
clk       TT      195.3           not run                  168.4 to 209.5
clk       FF      158.3           154.0                    138.0 to 173.0
ring_clk  SS      138.1           130.8                    118.0 to 130.5
ring_clk  TT      102.0           not run                  88.4 to 97.5
ring_clk  FF      81.9            77.3                     71.7 to 79.0
========  ======  ==============  =======================  =====================

Sign-off run S4 read a clock skew of 43.7 ps, and the registers on port paths lay
within 32.1 ps of the mean. The clock pins present 3.4 fF (``clk``) and 2.5 fF
(``ring_clk``) at SS, as the R9 models give.

6. Port budgets
===============

The budgets are those of *Riftia-DOA Interfaces*, section 3.2, and the hand-off
constraints carry them. They count from the mean clock arrival at the block's
registers, so that the chip's share of a path is measured from the clock edge at
the block's registers, not from the clock pin. The timing models give their arcs
from the clock pin and carry the insertion delay as clock-tree arcs. With ideal
clocks, a timer that reads those arcs (OpenSTA does) places the block's clock pin
ahead by the insertion delay, so that the block's registers and the chip's
registers share the ideal edge, from which the budgets then count. With a built
chip tree, the chip must reach the block's clock pin earlier than its own
registers by the insertion delay of section 5, and the budgets count from the
pin's arrival plus that delay. The shares are given in the following table, in
percent of the period of the port's clock.

=============================  ======  ============  =============  ===================
Ports                          Clock   Input delay   Output delay   Outside, at 952 ps
=============================  ======  ============  =============  ===================
det_valid, det_first,          clk     0 to 40%                     380.8 ps
det_data, det_tag
det_ready                      clk                   0 to 50%       476.0 ps
res_ready                      clk     0 to 55%                     523.6 ps
res_valid, res_data            clk                   0 to 55%       523.6 ps
ring_in_*, ring_rst_n          ring    0 to 50%                     2,000 ps of 4 ns
ring_out_*                     ring                  0 to 50%       2,000 ps of 4 ns
rst_n, scan_en, scan_in[15:0]  clk     0 to 40%                     380.8 ps
scan_out[15:0]                 clk                   0 to 50%       476.0 ps
scan_in[16], scan_out[16]      ring    0 to 40%      0 to 50%       1,600 / 2,000 ps
=============================  ======  ============  =============  ===================

In shift mode every port has an input delay of 40% and an output delay of 50% of the
10 ns period. The constraints drive every input with a BUFx2 (RVT) and load the
outputs with 4 fF, the res_* outputs with 10 fF. The minimum delays are 0, so an
input may change at the clock edge at the block's registers, but not before it.

The results of the integration trial on the R9 views are recorded in section 10.

7. Reset and scan
=================

Each clock domain has a synchronous reset, ``rst_n`` for ``clk`` and ``ring_rst_n``
for ``ring_clk``, active low, each registered twice at its pin. A reset must be held
low for at least four cycles of its clock. What a reset of one domain alone does is
given in *Riftia-DOA Interfaces*, section 7.

Scan is full and muxed with synchronous reset, in 17 chains: ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 are on ``clk`` and chain 16 on ``ring_clk``. In R9
chains 0 to 12 and 14 hold 1,085 flip-flops each, chain 13 holds 1,087, chain 15
holds 1,076 and chain 16 holds 337. At the shift frequency of 100 MHz on both clocks
a load of the longest chain takes 10.87 us. The chains are stitched by placement, so
their order changes with each build and is listed with it (``scan_chains.txt`` of the
build). Scan flip-flops give only an inverted output, so each chain inverts at every
stage.

``scan_en`` is high in shift mode and low in functional mode and capture. It also
opens every clock gate. The chip must hold it low in functional mode, and it is
timed against ``clk`` with the budget of section 6. The routed netlist was flushed
through every chain by the project's scan shift simulation on R9.

8. Ring interface
=================

The ring interface is the 8-bit register ring of *Riftia-DOA Interfaces*, section
6: ``ring_in_data`` and ``ring_in_frame`` from the previous slice, ``ring_out_data``
and ``ring_out_frame`` to the next, all on ``ring_clk``. Every byte passes the slice
through one ``ring_clk`` register, so each slice adds one cycle to the ring. The
ring pins stand together on the south edge east of ``clk`` (section 2), so that
slices can be chained along the chip's ring by short wires. Each ring port has its
own BUFx2 at the pin, and the 50% budgets leave 2 ns of the 4 ns period to the chip
on each side.

9. Estimates
============

The register files (fakeregfile_32x46 and fakeregfile_128x64) come with a typical
Liberty view only. The block's timing holds every arc through them with a 10%
derate at every corner, and its timing models, the power on the workload and the
static drop rest on those views. Every figure that depends on them, in particular
the register-file power of section 3 and any slack of a path through a register
file, is an estimate. The header of each Liberty model states this. The port paths
do not pass through the register files.

10. Integration trial
=====================

``make integration-trial`` uses the views as an integrator would. It times the
scan-inserted netlist in OpenSTA with its SPEF and the hand-off SDC of each mode at
SS and FF, one session each, places the abstract and timing models in a small chip
with a register 3 um outside every signal pin at SS and FF, and compares the port
slacks with those of a sign-off run (``TRIAL_SIGNOFF``). It fails on a missing
result or a negative slack. On the R9 views against S4 it passed, with the figures
below. Its run record gives the full tables and the causes of the differences.

* In functional mode the hand-off netlist and SDC give the port slacks of S4 within
  10 ps at SS and FF, except ``rst_n`` (90 ps at SS), whose worst path sign-off's
  list does not show, and ``scan_out[15:0]`` (17 ps at SS, 14 ps of it from the
  layout tool's extraction in the views' SPEF). The worst port setup slack at SS is
  +27.6 ps in S4 and +28.2 ps here, both at ``res_ready``, and the worst port hold
  slack is +29.6 ps in S4 and +30.5 ps here at FF (``det_*``).
* The mean clock arrivals at the reference registers of the hand-off SDC lie from
  0.1 ps earlier to 1.6 ps later than at sign-off's. At SS sign-off's ``clk``
  register is behind a clock gate, and the budgets of the two differ by about 3.4 ps.
* In shift mode, OpenSTA passes no clock edge through a clock gate whose test
  enable is held at 1, so with the hand-off files alone only 3,377 of the 17,708
  registers are clocked (R9), and shift timing of the gated registers must come
  from the sign-off run. In R9 this leaves ``scan_out[15:0]`` and ``scan_in[0]`` to
  ``[9]`` without a shift-mode path in plain OpenSTA. The shift setup slacks of the
  other ports are all above 4.4 ns.
* In the chip, every port meets its budget at SS and FF. With ideal clocks OpenSTA
  takes the model's largest clock-tree delay for a hold check at a block input,
  about 45 ps more than the mean insertion from which the budgets count, so hold at
  the block's inputs reads up to 72 ps better on the models than in S4. Hold at the
  ports must be judged from the netlist timing, or the chip must keep a margin of
  that size at the block's inputs.
