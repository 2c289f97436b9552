..  ---------------------------------------------------------------------------
..  r2_unit_cells.rst : cells of the engine revision's units
..  ---------------------------------------------------------------------------

==========================================
Cells of the revision-2 units, first count
==========================================

The units of *Riftia-DOA Engine Revision 2* that pass their benches were synthesized
alone, each with the block's synthesis script at the slow corner, the unit as the top
and one 952 ps clock with inputs and outputs at the clock edge. The revision-1 unit was
synthesized the same way for comparison. The RTL is that of commits ``f14f16f`` (lane,
rotation unit, column bound unit) and ``6a4d003`` (revision 1), at two lanes.

=====================  ===========  ===========  =======  ==================
Unit                   Revision 1   Revision 2   Change   Flip-flops (rev 2)
=====================  ===========  ===========  =======  ==================
Lane (each)            10,294       14,752       +4,458   2,901
Rotation unit          49,673       46,969       -2,704   8,142
Column bound unit      none         3,410        +3,410   613
=====================  ===========  ===========  =======  ==================

Each unit met the clock by the synthesis estimate (lane +3 ps, rotation unit +2 ps,
column bound unit +4 ps). At two lanes the three units add 9,622 cells to the 108,047
of the release netlist, against about +4,000 for the whole revision in the estimate of
section 8 of the revision. The rotation unit gives back far less than the 11,920 cells
that a 32-word scalar file saved in the cell study of the cycle-budget record, because
revision 2 adds a holding register of sixteen words for ``strld1`` (736 flip-flops), a
second normaliser for the VA return and sixteen VA exponents. The column bound unit is
four times its estimate, mostly for its compare keys and the full words that DMAX and
DFIN hold.

The lane control and the sequencer were not synthesized, and the revision's top does
not build yet, so no count of the whole block exists. With these figures the block
would exceed the sign-off capacity of about 110,000 cells, which design review row R-26
keeps open.

Second count
============

Three later counts used the same settings, with the unit alone at the slow corner and
two lanes. The rotation unit of commit ``6b6cbfa`` puts each scalar register word, each
VA entry and each held register group behind a clock gate of its own in place of a load
multiplexer on every bit, and keeps 27 of the 46 bits of the ``strld1`` words. Its script
counted the unit of ``f14f16f`` at 46,879 cells rather than 46,969, with the same 8,142
flip-flops, and the same RTL varies by about 150 cells between runs.

=====================  ===========  ===========  ===========  ==================
Unit                   Before       After        Commit       Clock, estimate
=====================  ===========  ===========  ===========  ==================
Rotation unit          46,879       39,524       ``6b6cbfa``  met (+1 ps)
Covariance control     none         970          ``66da2ac``  met (+2.4 ps)
Lane control           39,266       33,093       ``ea4fd8c``  missed by 146 ps
                                                              (954 ps before)
=====================  ===========  ===========  ===========  ==================

The lane control's count before is that of commit ``884bdde``. The revision-1 rotation
unit gives 49,480 cells with the same script. The count of the
whole block is run R12 (``r12_r2_block_cells.rst``).
