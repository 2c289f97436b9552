..  ---------------------------------------------------------------------------
..  r12_r2_block_cells.rst : first synthesis of the revision-2 block
..  ---------------------------------------------------------------------------

============================================
R12, first synthesis of the revision-2 block
============================================

R12 is the first synthesis of the whole block with the RTL of *Riftia-DOA Engine
Revision 2*, at commit ``f053f67`` and two lanes. The revision-2 files of ``rtl/r2``
stood in for the revision-1 files of the same name, with the two tables written by the
model's table generator, and the block's synthesis script ran at the slow corner with
the constraints of the release (``make synth`` with the file list given, 4 threads).
The covariance control was not yet instantiated, so its 970 cells (synthesized alone)
are not in the count. No layout was run.

Results
=======

The following table gives the block against release 1.1.

==========================  ===============  ===============
Figure                      Release 1.1      Revision 2, R12
==========================  ===============  ===============
Cells                       108,047          153,339
Flip-flops                  17,690           26,427
Cell area (um2)             16,796.3         23,033.6
Clock of 952 ps, estimate   met by 18 ps     missed by 812 ps
==========================  ===============  ===============

The release column comes from the synthesis of the CI run on the same commit, whose
revision-1 RTL is that of release 1.1.

The block is 43,000 cells over the sign-off capacity of about 110,000 cells, and the
synthesis estimate misses the clock by 812 ps on a path that starts at the lane
control's word buffer. A second synthesis of the same RTL with the hierarchy kept gave
137,917 cells and the cells of each module. The following table groups them by unit.

=================================================  ========  ===============================
Unit                                               Cells     Largest parts
=================================================  ========  ===============================
Lane control with pairing control and sub-program  48,540    lane control 42,060, pairing
tables                                                       control 6,045
Rotation unit                                      about     Givens datapath 14,157, VA file
                                                   39,300    4,666, scalar registers 4,285,
                                                             scalar pipe 4,148
Lanes (two)                                        about     each: lane 5,600, VR 2,840,
                                                   27,400    multiplier 3,380, normaliser
                                                             1,885
Sequencer with its table                           6,912     sequencer 4,380, table 2,532
Column bound unit                                  3,460
Bank array, queues, ring, angle unit, crossings,   about     result queue 1,911, ring slice
tree, engine                                       12,300    1,317, CORDIC 1,310
=================================================  ========  ===============================

Lane control
============

An intermediate version of the lane control, before commit ``f053f67``, synthesized
alone to 40,339 cells and 5,868 flip-flops and missed the clock by 1,680 ps, against
4,054 cells for the lane control of revision 1, which meets it. Variants of that
version, synthesized alone and not simulated, showed where the cells and the time go.

* The least-squares rounds are found by a search over 32 entries in the issue cycle,
  six times over (the resource use and the fields of three passes). Taking them from a
  table of 72 rows alone brought the miss from 1,680 ps to 136 ps and the cells to
  36,075.
* The reservation frames keep an address and a tag for each of 16 slots of each of 16
  banks (2,063 flip-flops), while no bank write lands later than 9 cycles. The
  read-ahead of queued sub-programs costs about 9,300 cells and the pairing control
  5,400 to 6,600.
* The least-squares table, reservations kept as landing pipes of 9 slots a lane with a
  count a bank, and the first group of a sub-program expanded from the word buffer met
  the clock at 26,793 cells (21,223 without the read-ahead). The last needs the rule
  that the first group issues no earlier than the second cycle after its start word is
  read, which the cycle model gives as 9,081 cycles a detection at two lanes, 25 more
  than now, 8,002 at four and 7,980 at six.

With pairing rounds from a table, one Givens word in the queue and one group
descriptor shared by the resource check and the fields, the lane control is estimated
at 12,000 to 15,000 cells. That estimate was not built.

A first step that keeps every group in its cycle followed at commit ``ea4fd8c``: the
least-squares rounds from tables built at elaboration, the reservation frames sized to
the latest delays (9 slots, 12 for scalars) and one Givens copy fewer. Synthesized
alone at two lanes, the lane control of commit ``884bdde`` gave 39,266 cells, 5,950
flip-flops and a miss of 954 ps, and that of ``ea4fd8c`` 33,093 cells, 5,052 flip-flops
and a miss of 146 ps. The remaining path runs from the table word through the first
group of an idle lane control into the scalar reservations, which only the rule on the
first group removes. The top-level bench, the group bench and the engine store trace
passed on it.

Decision
========

The revision-2 block as written does not fit the sign-off capacity and does not meet
its clock, so LANES is not set again and no outline is derived. With a lane control of
about 13,000 cells the block would stand near 102,000 cells by the hierarchical count,
and further near 96,000 with the cuts of the rotation unit that need a model or program
change (one normaliser for the scalar pipe, ``sva`` and the VA return, about 2,200;
``strld1`` dropped, about 1,050; clock gates on the Givens registers, up to 2,450).
The flat count runs about 11% above the hierarchical one, so the margin is small. The
rework of the lane control, its issue rule in the model and the rotation unit's cuts
are the next work.
