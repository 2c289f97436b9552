.. ----------------------------------------------------------------------------
.. integration.rst : hand-off views and chip integration rules
.. ----------------------------------------------------------------------------

=================================
Riftia-DOA Integration Notes
=================================

Riftia-DOA is delivered as one flat hard macro in ASAP7 with its own power grid,
clock tree and scan chains. The chip places it, connects its supplies on M9 and
routes its ports and the chip's own buses over it.

1. Views
========

The views in the following table are built by ``make views`` from the routed
database of one build, and the GDS by ``make gds``.

================================  ==================================================
File                              Content
================================  ==================================================
``riftia_doa.gds``                layout, with the kit's cells merged in
``riftia_doa.lef``                abstract with pins, obstructions and M7 tracks
``riftia_doa_slow.lib``           timing model at SS, 0.63 V, 100 C
``riftia_doa_typical.lib``        timing model at TT, 0.70 V, 0 C
``riftia_doa_fast.lib``           timing model at FF, 0.77 V, 25 C
``riftia_doa.v``                  scan-inserted netlist
``riftia_doa_CORNER.spef``        extracted parasitics, one file a corner
``riftia_doa_func.sdc``           functional constraints as resolved on the layout
``riftia_doa_shift.sdc``          scan shift constraints
================================  ==================================================

Each timing model is written by a timer run that loads only its own corner, and
without the port driver of the constraints, so that the chip's own drivers are
not counted twice. The register files have a typical Liberty view only, so
every path through them is held with a 10% derate at all corners, and figures
that rest on them are estimates.

2. Outline and pins
===================

The outline is a rectangle 1.6 times as wide as it is tall. Signal pins are on
M4 (west and east edges) and M5 (south edge), grouped by interface as the
following table gives.

===========  ============================================================================
Edge         Ports
===========  ============================================================================
west         ``det_valid``, ``det_ready``, ``det_first``, ``det_data``, ``det_tag``
east         ``res_valid``, ``res_ready``, ``res_data``
south        ``clk`` (within 2 um of the center), ``rst_n``, ``scan_en``, ``scan_in``,
             ``scan_out``, and the ring ports east of ``clk``
===========  ============================================================================

3. Routing layers and supplies
==============================

Signal and clock wires of the block use M1 to M7. Every third M7 track, starting
with the first track of the layer's grid (16 nm from the west edge at a pitch of
64 nm), is blocked inside the block and free in the abstract, so that the chip
can route buses across the macro on those tracks. M7 holds no supply strap. The
grid joins M6 to M8 through single via stacks, each on one of the two tracks
between reserved ones, and no shape of the block touches a reserved track.

The grid inside the block is given in the following table.

=======  ==========  ==========  ==========================================
Layer    Width       Pitch       Use
=======  ==========  ==========  ==========================================
M1, M2   18 nm       0.54 um     rails along the rows
M5       0.12 um     2.7 um      straps down to the rails and the register
                                 files' M4 supply pins
M5, M6   0.50 um     ring        ring in the margin around the core
M6       0.288 um    5.4 um      straps, VSS half a pitch from VDD
M8       1.6 um      5.4 um      straps over the M6 straps of the same net
M9       1.6 um      10.8 um     straps, the block's supply pins
=======  ==========  ==========  ==========================================

VDD and VSS are M9 straps of 1.6 um at a pitch of 10.8 um, and the whole strap
is the pin. The chip must connect every strap. The static drop inside the block
is held to 3% of the supply with 0.5 mW for each 32x46 register file and 1.2 mW
for each 128x64 register file. The chip's own drop adds to it.

4. Clocks and scan
==================

``clk`` and ``ring_clk`` are asynchronous. Port budgets count from the mean
arrival of the clock at the block's registers, as the constraints state. The
tree root sits at the center of the core, and the register files are clocked
from the register tree.

The block has 17 muxed scan chains, 16 on ``clk`` and one on ``ring_clk``. The
16 chains on ``clk`` hold the compute flip-flops in equal shares, within 10% of
each other, and no chain is longer than that share rounded up to the next 50.
The chains are stitched by placement, so their order follows the layout and is
listed with each build. Scan flip-flops give only an inverted output, so each
chain inverts at every stage, and a pattern must be loaded with that in mind.
``scan_en`` also opens every clock gate. In functional mode ``scan_en`` must be
held low.
