..  ---------------------------------------------------------------------------
..  engine_revision.rst : engine revision 2, planned changes and budget
..  ---------------------------------------------------------------------------

============================
Riftia-DOA Engine Revision 2
============================

1. Status and scope
===================

This document specifies revision 2 of the engine of Riftia-DOA, which the block
implements; revision 1 is the engine that *Riftia-DOA Specification* describes. The
cycle model of revision 2 (``model/r2``, section 7.3) is the reference of its RTL, bit
for bit and cycle for cycle. Subsections 2.1.1 to 2.3.3 and 2.6.6 give what the RTL of
the units settled. Where this document is silent, the Specification holds. Where they
differ, this document gives revision 2.

Revision 2 exists for one target, the throughput of section 2 of the Specification:
at most 5,200 + 11,200/LANES cycles a detection on average, 10,800 at two lanes.
Revision 1 takes 22,684 cycles a detection at two lanes in the bench's workload run.
The cycle-budget run record gives the four attempts made on revision 1 and the cause
of the miss: scalar element operations issued one a cycle, the serial chain of each
Householder step, and lane passes that move their operands one lane a cycle.

The following stay as they are: the units of section 1.1 of the Specification, the
eighteen macros, the number formats of section 4.1, the lane pipeline of section 5.2,
the Givens loop of section 5.3, the reciprocal square root, the angle unit, the
ports and registers of *Riftia-DOA Interfaces*, and the rule that the block is
bit-exact against the reference model. Section 6 lists the points at which the
arithmetic of revision 2 differs from revision 1; the reference model changes with
them, so that revision 2 is bit-exact against the new model.

The aims are these.

=================================  ==============================================================
Aim                                Value
=================================  ==============================================================
Cycles a detection, two lanes      At most 10,200 in the cycle model (5% under 10,800)
Cycles at four and six lanes       Reported against 8,000 and 7,067
Synthesized cells                  Under 110,000, the capacity of the sign-off command
Die                                Within the die-area goal of the sign-off limits, 29,044 um2
Clock                              1.05 GHz at SS, as revision 1
=================================  ==============================================================

2. Changes by unit
==================

2.1 Lanes
---------

Each lane gains the following.

1. A vector register file VR of three words for each column that the lane owns (24
   words at two lanes, 12 at four and at six, where lanes 0 and 1 own four columns),
   which replaces LR0 to LR3 (they become VR0 to VR3). In a Householder step it holds
   v(j) and x(j) in two words that change roles from step to step, since the first
   update pass of step k writes x(j) of step k+1 while the second still reads v(j)
   of step k, and p'(j), p(j) and q(j) in place in the third, v_k(j) in the back-transform, and the
   partner entries of one signal vector or the pivot row in the least-squares passes.
   VR has one write
   port, fed by the lane normaliser or by the broadcast, and two read ports: the first
   feeds the lane's first multiplier operand or its preload, the second its second
   operand or the lane broadcast below. A lane can therefore multiply two of its own
   VR words (a dot product v^H p, a new diagonal term v(j) conj(q(j))) or preload one
   and multiply the other by the broadcast (q = p - K v) in one cycle. A normalised
   word can go to a bank and to VR in the same cycle.
2. A third accumulator ACC2 of the same format, used only by the covariance of the
   next detection (section 4).
3. One diagonal maximum register DMAX beside the lanes, fed by the normalisers of all
   lanes. Each diagonal entry that a lane writes back in a new-diagonal pass is
   compared exactly with DMAX, which keeps the larger (the lower column on a tie, as
   revision 1's maximum). A second register DFIN holds the largest diagonal entry of
   the finished columns 0 to k, and the pass starts DMAX from DFIN, so that DMAX ends
   as the largest entry of the whole diagonal, as the maximum of revision 1 does.
4. The lane broadcast: in any cycle one lane may drive a word of its VR onto the
   broadcast bus in place of the rotation unit. A Householder vector entry v(i) then
   reaches every lane from the lane that owns column i, and the scalar register file
   no longer holds the vectors.

The lane pipeline, its latencies and the ownership of columns (lane l owns the
columns of the banks that the column groups of revision 1 give it) stay as they are.
A product that is normalised in the next cycle, as in p = tau p', is written in
cycle t + 9 and holds that lane's next cycle.

2.1.1 Lane control fields
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane takes the fields of a micro-operation group in its operand cycle c, one cycle
after the group's issue cycle t, together with the bank, loader and broadcast words of
that cycle. The normalise fields of the group come in a later cycle n, which is c + 1
for a group that writes through the normaliser. The normaliser reads the accumulator in
n + 4 and gives the word in n + 7, which is t + 9 for n = c + 1. The bank write port,
the lane-to-scalar write and the VR write all take the word in that cycle. A broadcast
word taken into VR in cycle c is written at the end of c + 1. A VA return word comes on
the lane's own input return_word, apart from the broadcast, and is taken into VR with the
same timing, so that a group can load a returned word while its product uses the
broadcast. The tree output of a product or of an accumulator dump comes in c + 4.

VR has 6 ceil(8/LANES) words (24 at two lanes, 18 at three, 12 at four to six). Its
read port A feeds the first operand or the preload, and its read port B the second
operand or the lane broadcast. The following table gives the fields sampled in c.

=====================  =====  ==========================================================================
Field                  Bits   Encoding
=====================  =====  ==========================================================================
mac_valid              1      A product is issued
x_select               3      First operand: 0 bank, 1 loader, 2 VR port A, 3 broadcast, 4 ONE, 5 j,
                              6 ZERO
x_part                 2      0 whole word, 1 real part only, 2 imaginary part as a real word
x_conj, y_conj         1, 1   Conjugate the first or the second operand in the product
y_select               3      Second operand: 0 broadcast, 1 VR port B, 2 ONE, 3 the first operand,
                              4 second loader sample
vr_read_a, vr_read_b   5, 5   VR words of read ports A and B
pair                   2      Givens pair capture and fields, as revision 1
acc_index              2      0 ACC0, 1 ACC1, 2 ACC2
acc_op                 2      0 hold, 1 load, 2 add, 3 subtract
acc_exponent_select    2      0 acc_exponent for a load, preload or tree product, else the exponent
                              that the accumulator holds; 1 the product exponent; 2 the larger of the
                              preload exponent and the product exponent
acc_exponent           9      Signed, -256 to 255
preload                1      The sum starts from the preload term
preload_select         2      0 bank word, 1 VR port A, 2 the accumulator itself at the new exponent
                              (rebase)
preload_negate         1      The preload term is negated after its alignment
hermitian              1      The product term is P + conj(P), each term aligned separately
tree                   1      The aligned product goes to the tree
acc_close              1      The sum into ACC2 also goes to the ACC2 result register
dump, dump_acc         1, 2   The raw accumulator dump_acc goes to the tree
drive                  1      Port B drives the lane broadcast in this cycle
vr_load                1      The broadcast word of this cycle goes into VR
vr_load_index          5      VR word that vr_load writes
vr_load_return         1      vr_load takes the return_word of this cycle in place of the broadcast
=====================  =====  ==========================================================================

The following table gives the fields sampled in n.

=====================  =====  ==========================================================================
Field                  Bits   Encoding
=====================  =====  ==========================================================================
norm_valid             1      Normalise
norm_acc               2      0 ACC0, 1 ACC1, 2 ACC2 result register, 3 ACC2
norm_pair              2      Givens part pairs of ACC0 and ACC1, as revision 1
norm_exponent_select   2      0 norm_exponent, 1 automatic, 2 the accumulator exponent (exact copy)
norm_exponent          8      Signed output exponent
norm_to_vr             1      The register word goes into VR word norm_vr_index
norm_vr_index          5      VR word
register_conj          1      The register word is the conjugate, -2^18 saturating to 2^18 - 1
register_tight         1      The register word is renormalised at the automatic exponent
norm_diagonal          1      The word is a diagonal entry for the maximum
=====================  =====  ==========================================================================

The register word goes to VR and to the scalar registers. The bank takes the
normalised word. A rebase must not follow a write into the same accumulator from the
operand cycle c - 1, and the two VR write sources must not land in one cycle.

2.1.2 Accumulators
~~~~~~~~~~~~~~~~~~

The lane control uses the accumulators as the following table gives.

===============================  ========================================================================
Pass                             Accumulator
===============================  ========================================================================
Product pass                     Column group g sums its column parts in ACC(g mod 2); the parts of
                                 group g - 1 are dumped from the other one
Rotation pair                    X1 in ACC0, X2 in ACC1. The first product of each is loaded at its own
                                 exponent, and the second rebases it to the larger exponent, with
                                 the negated base for X2
Update entry, two groups         ACC0
Every other lane pass            ACC0
Covariance                       ACC2, closed into the ACC2 result register with the last product of an
                                 entry, so that both written words of the entry are normalised from it
                                 while the next entry accumulates
===============================  ========================================================================

2.2 Column bound unit
---------------------

A column bound unit beside the lanes forms the exponent of section 4.4 of the
Specification from DMAX and one diagonal entry a cycle, with a latency of five cycles,
and writes it into the exponent register of that column. Once DMAX is final it reads
the new diagonal entries back from the banks through the shared read port, one a
cycle, so that the bounds of a new-diagonal pass of m columns are ready m + 6 cycles
after the last diagonal write. A lane group that would read a bank in the cycle of
one of these reads is held for a cycle. The scalar pipeline's column bound operation is
removed.

2.2.1 Diagonal maximum
~~~~~~~~~~~~~~~~~~~~~~

The column bound unit holds DMAX and DFIN. It takes the words of a new-diagonal pass from
the lanes in their bank write cycle W, one word a lane, with flags from the lane control.
A word replaces DMAX only where its real part is strictly larger, compared exactly. Within
one cycle the words are compared in lane order after the register that the cycle starts
from, so that the first of equal values is kept, in the order in which the model compares
them (round order, then lane order within a round). In the first write cycle of a pass
DMAX starts from DFIN. The word of column k+1, marked finished, replaces DFIN where it is
larger than DFIN before the pass.

The covariance of the next detection feeds its diagonal words the same way. Its first
write cycle starts DMAX from the zero word, and DFIN takes the new DMAX in every write
cycle of the covariance, so that both end as the largest diagonal entry. The two copies
of a covariance diagonal entry are the same word, so their order does not change the
result.

The dfin pass reads a(0,0) through the read port of lane 0, and the unit takes that
read word unchanged, without normalisation. The following table gives the cycles.

=====================================  ==========================================
Event                                  Register holds it from
=====================================  ==========================================
Diagonal words written in cycle W      W + 2 (DMAX and DFIN)
Last write of a pass in cycle W        DMAX final from W + 1, read by ``sdmax``
                                       in W + 2
Lane 0 read of a(0,0) data in cycle c  c + 3 (DFIN)
=====================================  ==========================================

A new-diagonal pass must start no earlier than three cycles after the read data of its
dfin pass. In the program the dfin pass and the first new-diagonal pass are hundreds of
cycles apart.

2.2.2 Start of a bound run
~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``xbnd`` run starts when the diagonal pass before it has written its last word. The
lane control marks the first and the last write cycle of every new-diagonal pass. The
last one leaves a token in the unit, and a run takes it. A run therefore reads its first
column in the cycle after the later of the ``xbnd`` issue and the pass's last write,
which is the cycle that the cycle model gives. A covariance run of columns 0 to 15 starts
in the cycle after the covariance's last diagonal write without an ``xbnd``.

The program must keep two rules, which the program of section 3 keeps. Each ``xbnd``
follows exactly one new-diagonal pass since the previous ``xbnd``, and that pass is the
last lane pass before the ``xbnd`` that writes a matrix bank. An ``sdmax`` that must see
the maximum of a pass follows that pass's ``xbnd``. The unit gives the sequencer a DMAX
final flag, which is low from the first write of a pass to its last and while an
``xbnd`` waits for its pass.

The unit does not wait for the lane writes in flight to the bank that it reads. The
writes of the passes before the ``xbnd`` land by the last diagonal write, since the lanes
issue in order. The writes of later passes may be in flight, and waiting for them would
delay the run beyond the cycle model (the first update pass writes rows k+1 on into the
same banks in those cycles).

2.2.3 Reads and holds
~~~~~~~~~~~~~~~~~~~~~

A run reads a(j,j) for j from its first column to 15, one a cycle in column order, through
its own read requester on the shared read port. The read of cycle r takes priority over
any lane group and scalar load that would read the same bank in r. The unit drives a
one-hot bank mask from a register in r, and the lane control holds such a group for a
cycle. The unit raises its write of XE(16+j) in r + 5, and the register is usable from
r + 6. While a run of the current detection writes an exponent register in the next
cycle, the unit raises a hold for ``sxew`` and ``sxei``, as the cycle model delays them.
The covariance run raises no such hold.

The unit keeps a pending bit for each column exponent. An ``xbnd`` sets the bits of its
columns from the cycle after its issue and the covariance sets all sixteen from its first
diagonal write. Each bit clears in the cycle in which its register becomes usable. A
write of an older run never clears a bit that a newer run has set.

2.2.4 Bound arithmetic
~~~~~~~~~~~~~~~~~~~~~~

The bound is the exponent of section 4.4 of the Specification, with the floor at DMAX
times 2^-12, as revision 1 forms it. The unit takes five pipeline stages from the read.
The following table gives them.

=====  ======================================================================
Cycle  Work
=====  ======================================================================
r      Read of a(j,j)
r+1    Bank word registered (exponent and real part)
r+2    Floor test against DMAX times 2^-12, partial products of m1 m2
r+3    Product m1 m2 (36 bits)
r+4    Bit length, exponent sum, halving with rounding up, clamp to -128..127
r+5    Write of XE(16+j)
=====  ======================================================================

Where the floor applies, the bound is ceil((len(m1^2) + 2 E1 - 46) / 2). The bit length
of m1^2 is 2 len(m1) - 1 or 2 len(m1), and both give the same bound, so no square is
formed. A DMAX of zero or below gives the exponent -128.

2.2.5 Checks
~~~~~~~~~~~~

The following table gives the checks of these rules against the cycle model on the
workload of section 7.3 (twelve detections, seed 1), at two, four and six lanes.

==============================================  =====================================
Check                                           Result
==============================================  =====================================
Bound reads of every ``xbnd`` from the cycle    168 runs at each lane count, no
after the later of its issue and the pass's     exception; no bank write or exponent
last diagonal write, one a cycle                read delays a read
Covariance bound reads from the cycle after     Every detection
the last diagonal write, one a cycle
Cycles a detection with these rules             9,026, 7,950 and 7,940 (mean), the same
                                                as the model, results identical
Scalar load and bound read in one cycle         None
Lane order and column order of DMAX differ      None in the workload
==============================================  =====================================

2.3 Rotation unit
-----------------

1. The scalar register file shrinks from 64 words with three read ports to 32 words
   with two read ports. Section 5 gives the scalars that remain in it by phase.
2. The scalar vector operations of revision 1 (count above 1 on multiply, add,
   subtract, magnitude, maximum and move) are removed. A scalar instruction is one
   operation on one word.
3. VA return: the rotation unit can drive one VA entry a cycle, normalised with the
   automatic exponent, onto the broadcast, to be written into the VR of the lane that
   owns the entry's column or into a scalar register. The scalar pipeline's normaliser
   serves the VA return and ``sva`` as well (section 2.3.3).
4. Each VA entry gets its own exponent (EVA0 to EVA15 in place of the one EVA), so
   that the dot products of two reflectors of the back-transform may be in flight at
   once. The exponents are 9 bits wide, -256 to 254, since a squared norm sums at
   twice a column exponent.
5. A sign operation: the word ONE or its negation by the sign of the real part of
   the operand (zero counts as positive), with latency 2, in place of the reciprocal
   square roots that revision 1 spends on signs.
6. The Wilkinson shift of the pairing takes two reciprocal square roots and one
   reciprocal, where revision 1 takes five and one. With z = h^2 + bc: s = abs(z) as
   abs(z)^2 times its reciprocal square root; u = (s + abs(Re z))/2 and r =
   1/sqrt(u); t = u r; the root is t + j Im(z) r/2 for Re z >= 0, and abs(Im z) r/2 +
   j sign(Im z) t otherwise. The sign of Re(conj(h) root) and that of Im z come from
   the sign operation, and the two forms are joined as section 3.5 gives. A single
   reciprocal square root cannot give the complex root:
   for h = 0.3j and bc = 0.02, z = -0.07, whose root is 0.2646j.

The Givens datapath, the tridiagonal registers and the QR state are unchanged in
function. The tridiagonal load reads its 31 words from S1 to S31 at once (section 5).

2.3.1 Scalar register file and ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rotation unit holds S0 to S31 in one register array with three read ports and one
write port. Read port A serves operand a of a scalar instruction, the angle operand
and the tridiagonal load of the Givens datapath, read port B serves operand b, and read
port C the broadcast. The write port takes the scalar pipeline's result, a
lane-to-scalar write and a VA return, at most one of them in a cycle. A word written in
cycle w is read by any port from w + 1.

No input of the unit depends on the lane control's issue decision of the same cycle,
because that decision ends the lane control's longest path. Port C loads the broadcast
register in every cycle in which the group that the lane control presents reads a
scalar, whether the group issues or not. A group that issues in t is the last to load
the register before t + 1, the only cycle in which it uses the word, so the extra loads
change no result. A scalar instruction that reads b never waits for a broadcast. In the
cycle model this takes one cycle off the mean at two, four and six lanes against the
former rule of a shared port B, and three cycles off the worst detection (Design Review,
row R-22).

The normaliser of the scalar pipeline imposes one issue rule. It takes the operands of
``smul``, ``smulc``, ``smag``, ``sadd``, ``ssub``, ``sscale``, ``sxn`` and ``strst``
in the third cycle after their issue, and the VA entry of ``sva`` or of a VA return
read in cycle t in t + 3 (section 2.3.3). A pass that returns VA entries (``va_return``
and ``gram_row``) holds the normaliser and the VA read port in every cycle in which it
stands in the lane control's pass state, and none of these instructions, nor ``sva``,
issues in such a cycle. The sequencer takes the hold on its input ``return_held``,
which the lane control forms from its pass registers alone (section 2.6.6). The cycle
model applies the same rule, which changes neither the mean nor the worst detection of
the workload at two, four or six lanes.

``srecip`` forms its word without the normaliser: the complex multiplier of the pipeline squares
the root in the fifth cycle after the issue, and the word is rounded from the square,
whose exponent never clamps low. A multiply issued four cycles after ``srecip`` would
write in the cycle of the ``srecip``, which the write port never allows, so the two
never meet in the multiplier.

The ports of the unit are given in the following table. The cycle t is the issue cycle
of the instruction or of the lane group.

==============================  ===  ========  =================================================================
Port                            Dir  Bits      Function
==============================  ===  ========  =================================================================
command_valid                   in   1         Scalar, QR or ``angle`` instruction issues in t
command_op                      in   6         Opcode
command_dst, _a, _b             in   5 each    Register fields after the index is added
command_imm                     in   8         Signed immediate
command_word                    in   46        Word of ``sldi``
command_exponent                in   8         XE[b] for ``sxn``
load_word                       in   46        Bank word of ``sld``, in t + 1
dmax_word                       in   46        DMAX, sampled by ``sdmax`` in t + 1
operand_word                    out  46        S[a] in t + 1, for the angle unit
broadcast_load, _index          in   1, 5      The presented lane group reads S[index] if it issues in t
broadcast_word                  out  46        S[index] in t + 1 for a group that issued in t
lane_write, _index, _word       in   1, 5, 46  Lane-to-scalar write in its write cycle
return_held                     in   1         A pass that returns VA entries holds the VA read port in t
return_entry                    in   4         VA entry of the presented lane group in t
return_issued                   in   1         In t + 1: the group of t returned VA[return_entry]
return_scalar, return_register  in   1, 5      In t + 1: the returned word also goes to S[register] in t + 7
return_valid, return_word       out  1, 46     Returned word in t + 6
tree_valid, _index              in   1, 4      Tree total added into VA[index] at the end of t + 7
tree_real, _imaginary           in   48 each   Tree total
tree_first, _exponent           in   1, 9      First add of a pass: the total replaces the sum, EVA = exponent
exponent_write, _index, _value  out  1, 5, 8   XE write of ``sxew`` and ``sxei`` in t + 1
context_start                   in   1         ``wcov``: NSRC and IDX0 to IDX3 read zero until the next ``ssrc``
write_slots                     out  10        Bit d: the scalar pipeline writes in the cycle d from now
saturated                       out  1         Pulse after a saturating result, return or tridiagonal load
==============================  ===  ========  =================================================================

The QR ports (threshold, source limit, sweep limit, G, GP, rotation count, QR done,
sweep-limit flag, QR busy, NSRC, IDX0 to IDX3) are those of revision 1. Two saturations
in one cycle give one pulse, which is enough for the flag of a detection.

2.3.2 Scalar operations
~~~~~~~~~~~~~~~~~~~~~~~

A scalar instruction works on one word. The latencies of section 5.3 of the
Specification hold for the operations that revision 2 keeps, and the new ones take the
latencies of the following table, from the issue cycle to the first cycle in which a
dependent instruction may issue.

==============  ========  ========================================================================
Operation       Latency   Result
==============  ========  ========================================================================
``ssign``       2         ONE (exponent 0, field0 2^17), or field0 -2^17 where field0 of S[a] is
                          negative. The exponent and field1 of S[a] are ignored
``sdmax``       2         DMAX as the column bound unit holds it in the cycle after the issue
``sva``         6         VA[a] normalised at EVA[a] with the automatic exponent
==============  ========  ========================================================================

``strld`` takes d from S[a] to S[a+15] and e from S[b] to S[b+14] through read port A.
Every word lies in S0 to S31, so a is at most 16 and b at most 17. The program places d
in S16 to S31 and e in S1 to S15.

2.3.3 VA entries and VA return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

VA0 to VA15 keep two 48-bit parts each, and EVA0 to EVA15 a 9-bit exponent each, -256 to
254. The lane control marks the first tree total of a pass into an entry, which replaces
the old sum and sets EVA from the pass (XE[b], or twice the row exponent of section 2.6.6
for the squares pass). Later totals
add with wrap at 48 bits. A total added at the end of cycle t + 7 is read from t + 8, and a
read in the cycle of an add sees the old sum.

One read port serves ``sva`` and VA return. The normaliser rule of section 2.3.1 keeps
``sva`` out of every cycle in which a pass that returns VA entries stands in the pass
state, and the port takes the lane control's entry in those cycles. Either reads the entry in t, holds it for
two cycles and normalises it at EVA with the automatic exponent in the scalar pipeline's
normaliser in t + 3 to t + 5. The entry must be read in t, because a tree total may land
in it at the end of t. ``sva`` writes its word into a scalar register in t + 5. A VA
return drives the word on return_word in t + 6, so that a lane writes it into VR in
t + 7 and a bank in t + 8, and the rotation unit writes it into a scalar register in
t + 7.

return_word is a separate output from broadcast_word, and every lane takes it on an input
of its own (vr_load_return, section 2.1.1), because the cycle model lets the VA return of
p' and the broadcast of tau for the scaled product meet in one cycle (136 cycles in four
workload detections at two lanes). In the lane the returned word goes only into VR, so the
lane needs no second operand path for it, and the model needs no issue rule.

2.4 Lane control
----------------

1. The lane instruction queue grows from one to four entries. A lane instruction may
   be a lane sub-program: a sequence of lane passes held in a second table of at most
   256 words of 64 bits, started by one instruction of the main program (``vsub``,
   with three 6-bit arguments) with its index registers captured at the start. Each
   word names one pass by its code (28 codes and the covariance), with up to three
   operands, each a captured index register or an argument plus an offset, and an end
   bit; the lane control expands a pass into its micro-operation groups as revision 1
   expands a vector instruction over its blocks and steps. The Householder passes, the back-transform
   passes, the least-squares passes, the pairing rotations and the covariance are
   lane sub-programs.
2. A pass covers all its column groups in one instruction. There is no bubble
   between the groups of a pass, and the triangle masks of revision 1 stay.
3. Lane cycles are shared between the two detections by whole cycles: in a cycle in
   which the current detection's queue issues a micro-operation group on any lane, the
   covariance of the next detection issues nothing; in a cycle in which it issues
   none, the covariance, if running, issues its next group on all lanes. The rule is
   fixed; no other arbitration exists. Within one detection, passes interleave only
   by whole cycles as well, so that one cycle's micro-operations always come from one
   pass, whose bank use follows the ownership rules of revision 1.

2.4.1 Scoreboard
~~~~~~~~~~~~~~~~

The lane control keeps the conditions of section 2.6.3 in the stores of the following
table. The bank reads and writes of a group are checked lane by lane, from the same
bank port fields that go to the lanes.

==================================  =========================================================
Condition                           Kept as
==================================  =========================================================
Bank writes in flight               Landing pipe of 9 slots for each lane write port and of 8
                                    slots for the VA return store (bank, word, own mark),
                                    which also drive the bank write ports
VR words and VR write ports         Frame of 9 slots a lane (valid, word)
Row words of the squares pass       Frame of 9 slots a lane (valid), beside the VR frame
Scalar write port                   Frame of 12 slots
Scalar registers, VA entries        4-bit count of each to its last write
Exponent registers read             3-bit count of each, to the normaliser's read in t + 6
Stores of queued sub-programs       3-bit count of each scalar register, VA entry and bank
                                    (section 2.6.6)
==================================  =========================================================

A bank read waits while a pipe slot holds a write to its bank of an earlier sub-program,
or a write of its own sub-program to the same word. A write keeps its own mark until the
first group of the next sub-program issues, and that group treats every write in flight
as earlier. A bank write waits while a slot of another write to the same bank lands in
the same cycle. A VR read waits while a later slot of its lane's frame holds the word.
This equals the ready cycle of the last write to the word, because two writes to one VR
word must land in the order of their groups, or the earlier would overwrite the later. A
squares group waits while any slot of the row frame of any lane holds a write.

2.5 Sequencer
-------------

1. A second detection context register (tag and flags) holds the next detection's
   tag from the end of its load, and the flags that its covariance raises, until it
   becomes the current detection. The threshold, source limit and sweep limit are
   captured from the compute copy of the configuration at ``wcov``.
2. New instructions: ``lcov`` posts the load of the next snapshot and the start of
   its covariance sub-program, ``wcov`` waits until that covariance has ended and then
   makes the next context current, and ``vsub`` starts a lane sub-program. ``lcov``
   never waits: the load starts when a slot of the input queue is ready, at ``lcov``
   or in any later cycle up to ``wcov``, and the current detection's program goes on
   meanwhile, so that the last detection of a burst returns its results without a
   next one. ``wcov`` makes the next context current at once if the covariance has
   ended, waits for its end if it is running, and otherwise waits for a ready slot,
   starts the load and the covariance, which then has every lane cycle, and waits for
   its end. After a reset the program starts at ``wcov``, so that the first detection
   takes the last path.
3. The scoreboard tracks VR words, VA entries and exponent registers as it tracks
   scalar registers in revision 1, so that the main program may issue scalar work
   while lane sub-programs run. It also counts the lane writes in flight to each
   bank, and an instruction of another unit that reads a bank (scalar load, column
   bound unit) waits until the count of that bank is zero. ``result`` and ``vrot``
   wait until the exponent writes of the current detection have landed, its own
   ``sxew`` and ``sxei`` and the bounds of its ``xbnd`` runs. The sequencer counts
   the columns of each ``xbnd`` that it issues and takes one off for each bound
   write that the column bound unit announces a cycle ahead as the current
   detection's. The unit's pending bits are not used for this wait, because from
   the next covariance's first diagonal write on they also hold that covariance's
   bounds (design review, row R-29).
4. The words that the rotation unit stores in revision 1 (tau_k, e_k and D_k of the
   side words) are written by a lane micro-operation with the word on the broadcast,
   so that no scalar store meets a lane write at a bank's write port.

2.6 Encoding
------------

Revision 2 keeps the schedule table of section 5.5 of the Specification, at most 1,024
words of 64 bits built into the sequencer as a case statement, and adds the sub-program
table of section 2.4, at most 256 words of 64 bits built into the lane control in the
same way. The program of section 3 fills 745 main words and 40 sub-program words, which
hold 26 sub-programs. The cycle model runs the encoded words of both tables, and its
table generator writes them as two ROM modules for one lane count and compares the
written files word for word with the model. The words are the same at every lane count
from 2 to 6, and only the expansion of a pass into groups depends on the lane count.
Fields are given by their bits in the one word of an instruction. Bits that no field
names are written as zero and are ignored.

2.6.1 Main table
~~~~~~~~~~~~~~~~

Every instruction of revision 2 is one word, with its opcode in bits 63:58. Revision 2
drops the revision-1 instructions of the following table, and their opcodes are unused.

=========  ======  ======================================================================
Dropped    Opcode  Replaced by
=========  ======  ======================================================================
load       0x08    ``lcov`` and ``wcov``
sst        0x20    The side pass (0x02), which writes the word from the broadcast
svaclr     0x22    An exponent for each VA entry, set by the pass that starts its sum
sxeb       0x23    The column bound unit (``xbnd``)
vmac       0x30    Lane passes in sub-programs, so no instruction takes two words
vlr        0x31    VR words written by the lane passes
=========  ======  ======================================================================

The other instructions of revision 1 keep their opcodes and fields, as the sequencer of
revision 1 decodes them, with the changes of the following table.

===============================================  ==========================================================
Instructions (opcodes)                           Change in revision 2
===============================================  ==========================================================
nop, jmp, br, loop, setx, addx, waitrq, done     None. ``done`` returns to word 0, which holds ``wcov``
(0x00 to 0x06, 0x09)
smov, sneg, sconj, sre, sadd, ssub, smul,        One operation on one word. count must be zero and the
smulc, smag, smax, sscale, srsqrt, srecip,       strides are unused. dst, a and b address S0 to S31 after
sldi, sld, sva, sxew, sxei, sxn (0x10 to 0x13,   the index is added (a of sva names a VA entry, and sld
0x15 to 0x1F, 0x21, 0x24, 0x25, 0x2C)            does not read a)
sva (0x21)                                       Normalises VA[a] at its own exponent EVA[a]
sxew, sxei (0x24, 0x25)                          Must not write XE16 to XE31 between ``lcov`` and ``wcov``
strld (0x26)                                     Takes d from S[a] to S[a+15] and e from S[b] to
                                                 S[b+14], with a at most 16 and b at most 17
strst, sqrinit, sqrsweep, sgivens, ssrc          None
(0x27 to 0x2B)
vrot, angle, result (0x32, 0x38, 0x3A)           None
===============================================  ==========================================================

The scalar instructions, including the two new ones, share the format of the
following table, except ``sldi``, which keeps dst in 57:52 and its word in 45:0.

========  =====  ==========================================================================
Field     Bits   Use
========  =====  ==========================================================================
dst       57:52  Destination register
a         51:46  First operand register (VA entry of ``sva``)
b         45:40  Second operand register
count     39:36  Zero in revision 2
strides   35:30  Unused in revision 2 (dstride 35:34, astride 33:32, bstride 31:30)
x         29:27  Index register X[x], where X0 reads zero
xmask     26:24  Adds X[x] to dst (bit 2), to a or the address of ``sld`` (bit 1), to b (bit 0)
imm       23:16  Signed immediate, as revision 1
bank      15:12  Bank of ``sld``
address   11:7   Word of ``sld``
========  =====  ==========================================================================

The new instructions take the free opcodes of the following table.

==========  ======  =====================  =========================================================
Name        Opcode  Fields (bits)          Operation
==========  ======  =====================  =========================================================
``wcov``    0x0A    start 57:50            Waits for the end of the next detection's covariance,
                                           starting the load and the covariance first where
                                           ``lcov`` has not (section 2.5), then makes context 2
                                           current and clears the source count and signal
                                           indices. start names the sub-program word that holds
                                           the covariance pass (0x01).
``lcov``    0x0B    start 57:50            Posts the load of the next snapshot, with the
                                           covariance from 20 cycles after the load starts, and
                                           hands the matrix banks, XE16 to XE31, DMAX, DFIN and
                                           the column bound unit to the next detection. Never
                                           waits. start as for ``wcov``.
``vsub``    0x33    start 57:50,           Queues the sub-program that begins at word start, with
                    a0 49:44, a1 43:38,    X1 to X7 and the arguments a0 to a2 (unsigned)
                    a2 37:32               captured in its issue cycle. Waits while four
                                           sub-programs are queued and not started. The first
                                           group issues no earlier than the second cycle after
                                           the start word is read (section 2.6.6) and the cycle
                                           after the last group of the previous sub-program.
                                           The sequencer goes on.
``xbnd``    0x34    x 57:55, first 54:51   Column bounds of columns X[x] + first to 15. The column
                                           bound unit reads a(j,j) through the bank's read port,
                                           one column a cycle in column order, from the cycle
                                           after DMAX is final and after the lane writes in
                                           flight to that bank have landed, and writes XE(16+j)
                                           through the exponent write port. XE(16+j) is usable 6
                                           cycles after its read. The sequencer goes on.
``sdmax``   0x2E    Scalar format, dst     S[dst] = DMAX, latency 2, from the cycle after DMAX is
                                           final (the cycle after the last diagonal write of a
                                           new-diagonal pass or of the covariance).
``ssign``   0x14    Scalar format, dst, a  S[dst] = ONE, or -ONE where the real part of S[a] is
                                           below zero (zero counts as positive), latency 2.
==========  ======  =====================  =========================================================

2.6.2 Sub-program words
~~~~~~~~~~~~~~~~~~~~~~~

A sub-program word names one lane pass and its operands in the fields of the following
table. Bits 29:21 and 5:0 are unused.

========  =====  ========================================================================
Field     Bits   Use
========  =====  ========================================================================
op        63:58  Pass code (section 2.6.4)
end       57     Last word of the sub-program
asel      56:53  Source of operand a
aimm      52:48  Offset of operand a, signed
bsel      47:44  Source of operand b
bimm      43:39  Offset of operand b, signed
csel      38:35  Source of operand c
cimm      34:30  Offset of operand c, signed
reg       20:16  Scalar register S0 to S31
bank      15:12  Bank 0 to 15 (side pass only)
address   11:7   Word 0 to 31 (side pass only)
vr        6      Side word also into VR (side pass only)
========  =====  ========================================================================

Operand a, b or c is P[sel] + offset, with P as the following table gives. The sum is
formed without wrapping. In the workload runs of section 7.3 every operand of the
program lies between 0 and 15.

=========  ====================================================================
sel        P[sel]
=========  ====================================================================
0          Zero
1 to 7     X1 to X7 as captured at ``vsub`` (8 bits, signed)
8, 9, 10   Arguments a0, a1 and a2 of the ``vsub`` word
11 to 15   Not used, and an error of the table
=========  ====================================================================

The lane control runs the passes of a sub-program in order, from its first word to the
word with the end bit. A pass reads only the operands and fields that its row in section
2.6.4 names, and the others are zero. The covariance word (op 0x01, end bit set) is
named only by ``lcov`` and ``wcov``. A sub-program that reaches it, an unknown pass code
and an unused operand source are errors of the table, at which the cycle model stops.

2.6.3 Groups and timing
~~~~~~~~~~~~~~~~~~~~~~~

A micro-operation group takes one cycle on all lanes. In one group a lane reads at most
two VR words and writes at most one, each bank is read at most once, the reduction tree
adds into at most one VA entry, and the scalar writes of the group fall in different
cycles. The groups of a sub-program issue in order, at most one a cycle, each in the
first cycle in which the following hold:

1. Every VR word, scalar register, exponent register and VA entry that it reads is
   ready (table below).
2. No lane write of an earlier sub-program to a bank that it reads is in flight, and no
   write of its own sub-program to a word that it reads.
3. Every VR word, VA entry and scalar register that it writes has been read by every
   earlier reader of the old value when the write lands.
4. The bank read ports in its cycle, and the bank write ports, the VR write port of each
   lane, the scalar write port and the tree input in the cycles of its writes, are free.

A group that writes a bank or a scalar register, or writes VR through the normaliser,
also holds the next cycle, in which its normaliser works, so that the covariance of the
next detection cannot take that cycle. A group that sends several words to scalar
registers also holds the cycle before each later normalise of its words. The results of a group issued in cycle t reach
their stores in the cycles of the following table.

=========================================  ===============  ===============
Result of a group in cycle t               Port used in     Usable from
=========================================  ===============  ===============
Bank word through the normaliser           t+9              t+10
Bank word by VA return (Gram row pass)     t+8              t+9
VR word through the normaliser             t+9              t+9
VR word from a scalar on the broadcast     t+2              t+2
VR word by VA return                       t+7              t+7
VA entry through the tree                  t+8              t+8
Scalar register from a lane                t+9              t+10
Scalar register by VA return               t+7              t+8
=========================================  ===============  ===============

A group that sends several words to scalar registers (the pairing passes) sends each
one cycle after the one before; each word is taken from its lane when the normaliser
gives it and held until its slot. The Givens rotation of W (``vrot``) writes its words
in t + 8, as revision 1 does, with its normalise fields in the operand cycle c. The normaliser reads the exponent registers of a group
in t+6, so a later write of such a register (column bound unit, ``sxew``, ``sxei``) must
land after t+6.

2.6.4 Pass codes
~~~~~~~~~~~~~~~~

The table below uses the following terms. L is LANES, N the source count (NSRC), and k
the Householder step or reflector given by operand a, which works on the columns k+1 to
15. Lane (j/2) mod L owns column j. R(j) is the largest number of the columns j to 15
that one lane owns, and one round is a group in which each lane takes its next such
column. Role r of column j is VR word 3i + r of the lane that owns column j, where i is
the rank of j among that lane's columns. Roles 0 and 1 hold v of step k (role k mod 2)
and x of step k+1 (the other role), and role 2 holds p', p and q in turn. A and B are
Psi_az and Psi_el, and [G | C], A and B stand in the eigenvector banks as section 4.1
gives. XE[b] is the exponent register named by operand b, and S[reg] the scalar named
by the reg field. A rotation with c and s maps a pair (X1, X2) to (c X1 + s X2, c X2 -
conj(s) X1) for rows and to (c X1 + conj(s) X2, c X2 - s X1) for columns. Sums in the
tree are aligned to the VA entry's exponent by truncation and normalised when read. A
pass that sums into a VA entry sets the entry's exponent, and its first add into the
entry replaces the old sum. The ready column counts from the cycle t of the last group that forms the result, as in
section 2.6.3. Where the table names a register or a location, the model holds it fixed
in the pass, and the sub-program word cannot change it.

====  ===============  ===============  ===========================================  ======================  ========================================  ==============
Code  Pass             Operands         Computes                                     Groups                  Stores and broadcast                      Ready
====  ===============  ===============  ===========================================  ======================  ========================================  ==============
0x01  covariance       None             Covariance of the next detection: the 8      ceil(8/L) x 50 cycles   Loader lane ports, ACC2, matrix banks     End at the
                                        diagonal entries (25 subarrays forward and   for the diagonal, 16    (writes, and the 16 diagonal reads for    last write + 1
                                        backward), mirrored to (15-i, 15-i); DMAX    bound reads, ceil(64/   the bounds), XE16 to XE31, DMAX, DFIN.    (``wcov``); XE
                                        and DFIN set to the largest; bounds of all   L) x 50 for the 64      No VR, VA, tree, broadcast or scalar      6 after the
                                        16 columns; the 64 other entries at the      others, then cycles     register                                  last bound
                                        bound of their column, each written to       for the writes left                                               read
                                        a(i,j) and a(15-j, 15-i)                     (1,806, 909 and 659
                                                                                     at L = 2, 4, 6)
0x02  side             a, b; reg,       S[reg] into bank, word address + a; with     1                       Broadcast S[reg]; one bank write; role    Bank +10,
                       bank, address,   vr = 1 also into role (b mod 2) of column b                          (b mod 2) of column b                     VR +2
                       vr               (D_j for the back-transform)
0x03  dfin             None             DFIN = a(0,0)                                1                       Matrix bank 0, word 0                     Not timed in
                                                                                                                                                       the model
0x04  row_zero         reg              x(j) = conj a(0,j) at the automatic          R(1)                    Matrix banks (row 0), role 0, S[reg]      VR +9, S +10
                                        exponent into role 0, j = 1 to 15; x(1)
                                        also into S[reg]
0x05  squares          a, b             VA0 = sum of abs(x(j))^2 over j >= a, from   R(a), from the cycle    Role (b mod 2), one read a column for     VA +8
                                        role (b mod 2), exact squares at 2E, where   after the last x(j) is  both factors; the row exponent; tree
                                        E is the largest exponent of the words       ready                   into VA0
                                        x(j), j >= a; EVA0 = 2E, within -256 to 254
0x06  vector_head      a; reg           v0 = S[reg] into role (k mod 2) of column    1                       Broadcast S[reg]                          VR +2
                                        k+1
0x07  product          a, b             p'(j) = sum over i of conj a(i,j) v(i) for   Sum over the column     Matrix banks; role (k mod 2), v(i) on     VA +8
                                        i <= j, plus sum of a(j,i) v(i) for i > j,   groups G of 2 (max G    the lane broadcast from the lane of
                                        into VA[j], j = k+1 to 15, EVA[j] = XE[b].   - k) - 1, plus one for  column i, v(j) from the own VR; XE[b];
                                        Column groups are the columns of one parity  each column part that   two accumulators (parts of consecutive
                                        in one block of L banks, odd parity first.   finds no row group of   column groups); tree into VA[k+1] to
                                        For each row i of a group a row group        the next column group   VA[15] (entry = column)
                                        accumulates the column parts; for i below    (table below)
                                        the group's last column a second group
                                        sends a(i,j) v(j), j > i, to VA[i]. Column
                                        parts go to VA[j] on the row groups of the
                                        next column group or in groups of their
                                        own
0x08  va_return        a                Role 2 of column j = VA[j] at EVA[j],        15 - k                  VA[k+1] to VA[15]; VA return on the       VR +7
                                        automatic exponent, one entry a cycle                                broadcast; role 2
0x09  scaled_product   a; reg           p(j) = S[reg] p'(j) in role 2, rounded as    R(k+1)                  Broadcast S[reg] (tau); role 2            VR +9
                                        the scalar multiply
0x0A  vector_dot       a, b             VA0 = sum of conj v(j) p(j), EVA0 = XE[b]    R(k+1)                  Roles (k mod 2) and 2; XE[b]; tree into   VA +8
                                                                                                             VA0
0x0B  q_vector         a; reg           q(j) = p(j) - S[reg] v(j) in role 2,         R(k+1)                  Broadcast S[reg] (K); roles 2 and         VR +9
                                        aligned to the larger exponent of the two                            (k mod 2)
                                        terms, one normalisation
0x0C  new_diagonal     a, b             DMAX starts from DFIN; a(j,j) = a(j,j) -     R(k+1)                  Matrix banks (diagonal read and write);   Bank +10;
                                        v(j) conj q(j) - q(j) conj v(j) at XE[b],                            roles (k mod 2) and 2; XE[b]; DMAX, DFIN  DMAX final
                                        automatic output exponent, written back;                                                                       +9
                                        DMAX keeps the larger, DFIN takes
                                        a(k+1, k+1) where larger (exact compare of
                                        the real parts)
0x0D  first_update     a, b; reg        Rows i = k+1 to k+F of A22 (F = 2, or 3      2 R(i+1) a row i, two   Matrix banks; v(i), then q(i), on the     Bank +10, VR
                                        from L = 5): a(i,j) = a(i,j) - v(i) conj     a round                 lane broadcast from the lane of column    +9, S +10
                                        q(j) - q(i) conj v(j), j = i+1 to 15,                                i; roles 2 and (k mod 2) of column j;
                                        accumulated at XE[b] and written at                                  role (1 - k mod 2) written; XE[b],
                                        XE(16+j); the conjugate of row k+1 at the                            XE(16+j); S[reg]
                                        automatic exponent into role (1 - k mod 2)
                                        as the next x; the entry of column k+2 also
                                        into S[reg]
0x0E  second_update    a, b             Rows k+F+1 to 14 of A22 as first_update,     2 x (sum over the       As first_update, without the VR and       Bank +10
                                        without the VR and scalar writes, by column  column groups G of      scalar writes; role (k mod 2) of idle
                                        groups (as product) of columns k+F+2 to 15,  columns k+F+2 to 15 of  lanes
                                        in rounds of the columns j > i; lanes idle   (max G - k - F - 1))
                                        in a group move v_k(j) from role (k mod 2)
                                        into a(k,j), j = k+1 to 15, and the columns
                                        left are kept for vector_row
0x0F  vector_row       None             The columns of v_k that the last             The rounds of the       Matrix banks (row k); role (k mod 2)      Bank +10
                                        second_update pass kept, from role (k mod    columns kept (table
                                        2) into a(k,j), k being that pass's step, a  below)
                                        column a lane a group; no group where it
                                        kept none
0x10  identity         None             W = I in words 0 to 15 of the eigenvector    16 ceil(8/L)            Eigenvector banks (writes); ONE, j and    Bank +10
                                        banks: word 2b of bank 8+b holds ONE, word                           ZERO formed in the lane, not taken
                                        2b+1 holds the word j, the rest zero; lane                           from the broadcast
                                        l writes the banks b with b mod L = l, one
                                        word a cycle
0x11  signal_start     None             u_m(j) = W(IDX_m, j) D_j for m < N, zero     8 ceil(8/L), for any N  Eigenvector banks (word IDX_m, words 16   Bank +10
                                        for m >= N, into words 16 to 23; the W                               to 23); role (j mod 2) of column j
                                        field is taken as a real word at its                                 (D_j); IDX0 to IDX3, NSRC
                                        exponent and rounded as the scalar multiply
0x12  vector_load      a                v_k(j) = a(k,j) at the automatic exponent    R(k+1)                  Matrix banks (row k); VR of v_k: role 2   VR +9
                                        into VR, j = k+1 to 15                                               for even k, role (1 - j mod 2) for odd k
0x13  dots             a, b, c          VA[c+m] = sum of u_m(j) conj v_k(j), EVA =   N R(k+1)                Eigenvector banks (words 16 to 23); VR    VA +8
                                        XE[b], for m = 0 to N-1, back to back                                of v_k; XE[b]; tree into VA[c] to
                                                                                                             VA[c+N-1]
0x14  updates          a, b; reg        u_m(j) = u_m(j) + v_k(j) S[reg+m] at XE[b],  N R(k+1)                Broadcast S[reg] to S[reg+N-1] (c_m);     Bank +10
                                        m = 0 to N-1                                                         eigenvector banks; VR of v_k; XE[b]
0x18  augmented_zero   a                Zero into the entries (r, c) of [G | C] of   Largest count of such   Eigenvector banks 4a to 4a+3, words 24    Bank +10
                                        axis a with r >= N or c mod 4 >= N           entries in the banks    to 31
                                                                                     of one lane: 16, 16,
                                                                                     10, 0 at L = 2 and 8,
                                                                                     8, 5, 0 at L = 4 and
                                                                                     6, for N = 1 to 4
0x19  gram_row         a, b, c          Row r = b of [G | C] of axis a. For G and    2 (B' + N (B + 1)):     Eigenvector banks (words 16 to 23 read,   Bank +9, S +8
                                        then C, the 12 partner entries u_r(e)        12 + 14 N, 6 + 8 N and  24 to 31 written); VR words 0 to B-1 of
                                        (azimuth e mod 4 < 3, elevation e < 12)      4 + 6 N at L = 2, 4, 6  every lane (lane = place in the round);
                                        into VR in B' rounds, then for m < N                                 XE[c]; tree into VA[8] to VA[15]; VA
                                        VA[8 + 4 part + m] = sum of u_m(e + s)                               return to banks; S9 or S(11+r) for
                                        conj u_r(e) in B rounds (s = 0 for G, 1                              azimuth, S20 or S(22+r) for elevation
                                        azimuth and 4 elevation for C), each entry
                                        returned into [G | C]; column 0 also into
                                        S (pivot for r = 0, factor otherwise)
0x1A  pivot_copy       a                Row 0 of [G | C] of axis a, columns c mod 4  P: 2, 4, 4, 4 at L = 2  Eigenvector banks; pivot-row VR words     VR +9
                                        < N, into the pivot-row VR words of parity   and 1, 2, 2, 2 at L =   (table below)
                                        0                                            4 and 6 (N = 1 to 4)
0x1B  eliminate        a, b             Pivot p = b: the pivot row (VR words of      N P                     Broadcast S8 or S19 (reciprocal), then    Bank +10,
                                        parity p mod 2) times the reciprocal into                            S(11+r), S(15+r), S(22+r) or S(26+r)      VR +9, S +10
                                        VR and row p; then each row r /= p less its                          (factor by axis and parity); eigenvector
                                        factor times the pivot row, aligned to the                           banks; pivot-row VR words; S9, S10, S20,
                                        larger exponent; row p+1 also into the VR                            S21 (next pivot)
                                        words of the other parity; the new entries
                                        of column p+1 to the next pivot and factor
                                        registers
0x20  pivot_entries    a, b             A(i,c), B(i,c), A(i+1,c), B(i+1,c) into S14  4                       Eigenvector banks; S14 to S17             S +10
                                        to S17, i = a, c = b, one a cycle
0x21  similarity       a, b             Rotation of rows i, i+1 of A and B over      4 a round of at most L  Broadcast c and s in turn; eigenvector    Bank +10
                                        columns 0 to 3, then of columns i, i+1       pairs in different      banks 4a+2, 4a+3; two accumulators
                                        over rows 0 to 3, i = a, with c = S(8 + 2b)  banks: 32 at L = 2, 24
                                        and s = S(9 + 2b)                            at L = 4 and 6
0x22  corner           a                The trailing 2 x 2 of window m = a of A and  8                       Eigenvector banks; S14 to S21             S +10
                                        B into S14 to S21 (A even, B odd)
0x23  iteration_start  a, b, c          Shift off: A(r,r) = A(r,r) - S22, r < N = a  N, plus 3 in the first  Broadcast S22; eigenvector banks; S14,    Bank +10,
                                        (rounded as the scalar add), A(0,0) also     iteration               S6, S7, S30                               S +10
                                        into S14; in the first iteration (window
                                        b = N-1, iteration c = 0) also B(0,0),
                                        A(1,0), B(1,0) into S6, S7, S30
0x24  row_pass         a, b, c          Row rotation k = a of an iteration on rows   4 a round of pairs,     Broadcast S(8 + 2k), S(9 + 2k);           Bank +10,
                                        k, k+1 of A and B over the N = b columns,    plus 2 where k+1 < m:   eigenvector banks; S14 to S17             S +10
                                        column k+1 first; where k+1 < m = c,         8 to 18 at L = 2, 8 or
                                        A(k+2,k+1), B(k+2,k+1) into S16, S17 first,  10 at L = 4 and 6
                                        and the new A(k+1,k+1), B(k+1,k+1) into
                                        S14, S15
0x25  iteration_end    a, b, c          Column rotations k = 0 to m-1 (m = b) over   N (4 m + 1)             Broadcast S(8 + 2k), S(9 + 2k), S22;      Bank +10,
                                        rows 0 to N-1 (N = a), then the shift back                           eigenvector banks; S14 to S21, S6, S7,    S +10
                                        on; the corner of the next iteration's                               S30
                                        window and B(0,0), A(1,0), B(1,0) into
                                        S14 to S21, S6, S7, S30 from the groups
                                        that write them last
====  ===============  ===============  ===========================================  ======================  ========================================  ==============

The passes whose groups depend on more than R take the counts of the following table at
each Householder step k, which the budget report prints. vector_row stands under the
step whose columns it moves; it runs in the next step's product_finish sub-program, and
for step 13 in the sub-program of the last side words. R(k+1) also gives the scaled
product, the dot product, q, the new diagonal and the vector load.

====  ===============  ===============  ===============  ===============  ===============
Step  R(k+1)           product          first_update     second_update    vector_row
k     L = 2, 4, 6      L = 2, 4, 6      L = 2, 4, 6      L = 2, 4, 6      L = 2, 4, 6
====  ===============  ===============  ===============  ===============  ===============
0     8, 4, 4          130, 84, 98      30, 16, 18       90, 60, 68       8, 4, 0
1     8, 4, 4          115, 76, 90      26, 16, 14       78, 52, 60       8, 4, 0
2     7, 4, 3          99, 68, 82       24, 16, 12       66, 44, 52       7, 4, 0
3     6, 4, 2          86, 61, 74       24, 16, 12       54, 36, 44       6, 4, 0
4     6, 4, 2          74, 54, 66       22, 14, 12       44, 30, 36       6, 4, 0
5     6, 4, 2          63, 47, 58       18, 10, 12       36, 26, 28       6, 4, 0
6     5, 3, 2          51, 37, 50       16, 8, 12        28, 22, 20       5, 3, 0
7     4, 2, 2          42, 32, 42       16, 8, 12        20, 18, 14       4, 2, 2
8     4, 2, 2          34, 27, 34       14, 8, 12        14, 14, 10       4, 2, 2
9     4, 2, 2          27, 23, 27       10, 8, 12        10, 10, 6        4, 2, 2
10    3, 2, 2          19, 18, 19       8, 8, 12         6, 6, 2          3, 2, 2
11    2, 2, 2          14, 14, 14       8, 8, 10         2, 2, 0          2, 2, 2
12    2, 2, 2          9, 9, 9          6, 6, 6          0, 0, 0          2, 2, 2
13    2, 2, 2          5, 5, 5          2, 2, 2          0, 0, 0          2, 2, 2
====  ===============  ===============  ===============  ===============  ===============

The least-squares passes keep the pivot rows in VR by the layout of the following
table, with Z = 2 ceil(4/L) words a region. The Gram row pass uses words 0 to B-1 of
every lane before them, with B = 6, 3 and 2 at L = 2, 4 and 6.

===========================  ==================================================================
Item                         VR word
===========================  ==================================================================
Pivot row of axis a,         Lane (4a + c/2) mod L, word Z (2a + parity) + 2 i + c mod 2, where
parity 0 or 1, entry c       i is the rank of bank 4a + c/2 among the banks of axis a on that
                             lane
Householder, step k          Roles of column j as above (3 words a column, 24 words a lane at
                             L = 2, 12 at L = 4 and 6)
D_j                          Role (j mod 2) of column j, written by the side pass
v_k in the back-transform    Role 2 for even k, role (1 - j mod 2) for odd k
===========================  ==================================================================

Where a pass forms its groups in rounds of entries in different banks, the model fixes
the order. The zero, Gram, pivot and elimination passes form each round from the
entries left, taken in the order of their banks' remaining counts, largest first (list
order on a tie), with at most L entries, one a bank, and one a lane where the entry
goes to a lane's own store. The pairing rotations take the pairs in list order, each
round the first pairs whose banks are still free. The lane control must form the same
rounds to run cycle for cycle with the model.

2.6.5 Points the model leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model gives what a pass computes and which stores and cycles each group uses, but
not the following, which the RTL design of the lane control settles and the model must
then follow.

1. The internal format of a micro-operation group. The model describes a group by the
   stores it reads and writes and their delays, not by a control word, and revision 1's
   vector fields do not cover VR, the lane broadcast or VA return.
2. The covariance. Its word carries no operand, and the model places its products,
   writes, write-only cycles and bound reads after the fact at ``wcov``, from the lane
   cycles that the current detection left free.
3. The exponent E of the squares pass, the largest exponent of the words x(j), which the
   model reads from up to 15 VR words at once.
4. The accumulator that each group uses. The model holds two column parts of the product
   pass, the two sums of a rotation pair, and an update entry across its two groups,
   without naming ACC0 or ACC1.
5. The timing of DFIN and of the start of DMAX, which the model sets in program order
   without a cycle.
6. The width of the operand adder and the response to an operand, pass code or opcode
   outside the tables, at which the model stops.
7. The Gram row pass writes the VR of a lane from a bank that the lane does not own and
   returns VA entries into a bank, which section 2.3 (item 3) does not list.
8. Section 3.1 puts the words of W = I on the broadcast, while the identity pass of the
   model forms ZERO, ONE and j in the lanes.

2.6.6 Lane control (settled points)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane control holds four sub-programs that have not started, each with its start word,
X1 to X7 and the three arguments captured in the ``vsub`` cycle. It reads the sub-program
table one word a cycle, from the ``vsub`` cycle on, into a buffer of two words, and reads
a word only while fewer than two words are read and not yet taken by the pass state. A
pass is taken from the buffer only, no earlier than the cycle after the last group of
the pass before it and the second cycle after its word is read, so that no group is
expanded from the table output in the cycle of its read. An idle lane control reads
the start word in the ``vsub`` cycle, and the first group can issue in the second cycle
after it. A pass that issues no group also takes its cycle. Within these rules passes of
a sub-program and sub-programs follow each other without an idle cycle. The cycle model
applies the same rules, which cost 25 cycles a detection at two lanes against a first
group in the cycle after ``vsub``.

Point 6 of section 2.6.5 is settled as follows. An operand is formed by a 10-bit signed
adder from P[sel] (X1 to X7 sign-extended, arguments zero-extended) and the 5-bit offset.
The following conditions are errors of the table.

===========================================  ==============================================
Condition                                    Response
===========================================  ==============================================
Unknown pass code, covariance word in a      Sticky error flag with the word address; the
sub-program                                  word issues no group, the sub-program goes on
sel 11 to 15 in any operand                  As above
Operand outside 0 to 31                      As above
===========================================  ==============================================

The pairing passes 0x20 to 0x25 are expanded by a pairing control beside the lane
control, which gives each group's resource use and fields to the lane control's issue
logic and delays. It settles the following points.

* In a rotation round, lane l takes the pair of rank l in the round, through the bank
  read crossbar, since the two entries of a column rotation at an odd column lie in
  two banks.
* A rotation takes four groups. The first two load c X1 into ACC0 and s X1 into ACC1 at
  the product exponent, the next two rebase them to the larger exponent, with the
  negated base for X2, and write X1 and then X2. A rebase therefore never follows a
  write into its own accumulator in the cycle before.
* Entry copies to scalar registers and the shift groups use lane 0 and ACC0. A copy is
  the bank word times ONE, loaded at the product exponent and normalised at the
  accumulator's exponent, so the copy is exact. A shift is S22 on the broadcast times
  ONE with the bank word as preload, added or subtracted at the larger exponent and
  normalised at the automatic exponent, which is the scalar add.
* N comes from the pass operands, as in the model, not from the source count register.
  A pass with N = 0 issues no group. Operands outside the 4 x 4 matrices wrap their
  addresses and are not reported.
* A group that sends several words to scalar registers gives them in t + 9 to t + 12,
  one a cycle. Each word is taken from its lane in t + 9 and held until its slot.

The covariance of the next detection has a control of its own beside the lane control
(point 2). It issues in every cycle in which the current detection neither issues a
group nor holds the cycle for a normalise, in the order of the model: the eight
diagonal entries in batches of L, each 50 products into ACC2 with the loader's
addresses for the next product formed one cycle ahead, then, once the column bound unit
has no bound pending after the last diagonal write, the 64 other entries. Both written
words of an entry are normalised from the ACC2 result register in covariance cycles in
which the lane's normaliser is free and the bank's write port is free eight cycles
later, the diagonal at the automatic exponent and the others at the exponent register
of their target column. A lane holds one result register, so the words of a batch must
all be placed before the next batch closes, which the model's placement always gives
(at least one word a covariance cycle, at most 2 L words a batch, 50 products an
entry); the RTL asserts it. The control drives no bound reads: the column bound unit
starts its run of the 16 columns on the last diagonal write. Its lane fields are zero
outside its own cycles, so the engine combines them with the lane control's.

Point 4 (accumulators) is settled by section 2.1.2 for the passes above. For point 7, the
Gram row pass reads the partner entries through the bank read crossbar into the VR words
0 to B-1 of every lane and returns its VA entries into the eigenvector banks through the
return write port in t + 8.

The scoreboard outputs to the sequencer (scalar registers read and written, VA entries
and bank writes pending) cover the sub-programs that have not started, since a scalar
load of the pairing would otherwise read eigenvector words that a queued pass has not
yet written. Each scalar register, VA entry and bank keeps a count of the accepted
sub-programs that have not ended and read or write it. A table generated with the
sub-program table gives the stores of each start word, as the union over its passes for
any operand values: the product pass counts VA entries 1 to 15, the dots pass all
entries, and the elimination and pairing passes fixed register ranges. The counts rise
in the cycle of ``vsub`` and fall with the last group of the sub-program, and a ``vrot``
counts for the eigenvector banks. The release is therefore later than the model's exact
cycles, which only the sequencer's timing shows, never a value. The cycle model does not
apply this wait. On the workload of the top-level testbench it costs 7 cycles a detection
at two lanes against counts for each pass from a second table port that reads the queued
sub-programs ahead, which it replaces at about a sixth of the cells.

A pass that may send words to scalar registers holds the scalar write port slots of the
following table in every cycle in which it stands in the pass state, as well as the
slots of its issued groups. The sequencer takes the held slots from registers, so that
no path runs from the group logic into its issue. Of the scalar operations only
``srecip`` (latency 10) meets a held slot. The cycle model applies the same rule, which
costs 6 cycles a detection at two lanes.

=====================================================  ================================
Passes                                                 Slots t + delay - 1 held
=====================================================  ================================
row_zero, first_update, eliminate                      9
gram_row                                               7
pivot_entries, similarity, corner, iteration_start,    9 to 12
row_pass, iteration_end
=====================================================  ================================

Point 3 of section 2.6.5 is settled as follows. The lane control keeps a row exponent
register. The first group of a ``row_zero`` pass, or of row k+1 in a ``first_update``
pass, sets it to -128, and every tight VR write of such a pass (the words x(j), which
only row k+1 writes) raises it to the exponent of the
lane's register word in the write cycle, t + 9 for a group issued in t, when its mark
stands in slot 0 of the row frame (section 2.4.1). A squares group waits until the frame
holds no mark, the cycle after the last word x(j) can be read, and takes E from the
register, so that no comparison lies between the lanes' register words and the fields of
the group. The cycle model starts the squares pass in the same cycle. No other pass
writes tight words into VR between a row pass and its squares pass.

In the same way ``va_return`` and ``gram_row`` assert ``return_held`` in every cycle in
which they stand in the pass state, which keeps ``sva`` and the normalising scalar
operations out of those cycles (section 2.3.1). The lane control gives the sequencer and
the rotation unit no output that depends on its issue decision of the same cycle. The
broadcast load and index and the VA entry come from the presented group, and a VA return
reaches the rotation unit on ``return_issued`` and ``return_scalar``, registered one
cycle after the issue.

3. Schedule
===========

3.1 Order of one detection
--------------------------

The main program runs the phases of the following table for detection n, in order.
The covariance of detection n+1 runs beside it from the point given.

===================  =============================================================================
Phase                Work
===================  =============================================================================
Start                ``wcov`` (section 2.5), capture of threshold, source limits and sweep limit
Householder          Row 0 prologue, 14 steps with look-ahead (section 3.2)
QR                   W = I written by the lanes (ZERO, ONE, j on the broadcast) under the
                     tridiagonal load, then QR as revision 1
Source selection     As revision 1
Back-transform       N vectors interleaved on each reflector (section 3.3)
``lcov``             Load of n+1 and start of its covariance, as soon as a slot is ready
Least squares        Both axes, Gram passes on the lanes, Gauss-Jordan on the lanes (section 3.4)
Pairing              Rotations on the lanes, coefficients in the rotation unit (section 3.5)
Angles and results   As revision 1
===================  =============================================================================

At N = 0 the program issues ``lcov`` right after the source selection and goes to the
results, so that the next covariance then has no lane work of detection n beside it.

3.2 Householder step with look-ahead
------------------------------------

Step k works on m = 15 - k entries. A prologue pass reads row 0 once, puts x(j) into
VR and sends abs(x(j))^2 to the tree, since the covariance uses neither, and sets
DFIN from a(0,0). For k > 0
the row x = conj(a(k, k+1..15)) is written in step k-1 by the first pass of the
rank-two update, which updates row k before the
other rows, writes each new entry to its bank and its conjugate to the VR of its lane
as x(j). The same pass then updates the row below it (the two rows below it from five
lanes on), whose groups issue while the last words x(j) pass the normaliser. Once the
whole row is in VR, a squares pass sends abs(x(j))^2 to the
reduction tree, which sums the squared norm into a VA entry at twice the largest
exponent of the row (section 6, item 1). The step then runs these passes:

1. Scalar chain: the squared norm from VA, its reciprocal square root, alpha, the
   phase ph of x0 + tiny, c = x0 conj(ph), v0 = ph (alpha + c), tau = 1/(alpha Re(alpha
   + c)), D(k+1), b_k and the side words (section 6, item 2). v0 goes into the VR of
   the lane that owns column k+1; x0 reaches the scalar register file by the
   lane-to-scalar write of revision 1. The chain runs while the lanes finish the
   update of step k-1. The product pass needs only v0 and its exponent, so the
   program queues it as soon as both are set, and the chain forms tau, D(k+1) and
   b_k while it runs.
2. Product pass: p' = A22 v as in revision 1, one pass over all column groups, with
   v(i) on the lane broadcast and v(j) in VR. The lane parts of p' are added into VA
   one lane a cycle, since the tree adds into one VA entry a cycle, in the tree-free
   cycles of the next group or in cycles of their own.
3. p, K and q: the VA entries return to the lanes (VA return, one a cycle); each lane
   forms p(j) = tau p'(j) with tau on the broadcast, the dot product v^H p goes through
   the tree, the rotation unit forms K = tau/2 Re(v^H p), and each lane forms q(j) =
   p(j) - K v(j) into VR.
4. New diagonal: each lane forms a(j,j) - 2 Re(v(j) conj(q(j))) for its columns,
   writes it back and updates DMAX. The column bound unit then forms the exponents.
5. Update, first pass: row k+1 of A22, as above, so that step k+1 may start, and the
   row or two rows below it.
6. Update, second pass: the remaining rows, at two cycles an entry as revision 1. The
   vector v_k goes into row k of the triangle from VR on the lanes that a group of
   this pass leaves idle. The columns left, on the lanes of the higher banks, which
   have no idle cycle in this pass at two and four lanes, go in a pass of their own
   (vector_row) in step k+1, after its dot product, where the lanes wait for K.

Step k+1's scalar chain (item 1) runs under item 6 of step k, so that a step costs its
lane passes plus the latencies between them, and the chain only where it is longer
than the second update pass.

3.3 Back-transform
------------------

The start u_m = D w_m of the Specification, section 3.5, is a lane pass over the N
signal rows of W, with D_j in free VR words, written there with the side words. For each reflector k = 13 down to 0 the lanes run the dot products
v_k^H u_m of all N vectors back to back, the rotation unit forms c_m = -tau_k v_k^H
u_m as each VA entry completes, and the lanes then run the N updates u_m = u_m + c_m
v_k. v_k stays in VR for the reflector. The dot products of reflector k-1 start on
each vector as soon as its update of reflector k has been written.

3.4 Least squares
-----------------

The Gram passes of both axes run as in revision 1, with the partner vector entries in
VR rather than loaded one lane a cycle. [G | C] of each axis is held in words 24 to 31
of the eigenvector banks by the map of section 4.1, and the Gauss-Jordan steps are
lane passes: the pivot reciprocal in the rotation unit, then the scaling of the pivot
row and the elimination of each other row with the factor on the broadcast. Lane
sub-programs run in the order queued, so the elimination of the azimuth axis follows
its Gram passes and precedes those of the elevation axis.

3.5 Pairing
-----------

Psi_az and Psi_el stand in words 24 to 31 of the eigenvector banks. Each rotation is
applied to the two rows and the two columns of both matrices by a lane pass. The
rotation unit forms the entries of M = Psi_az + w Psi_el that the next rotation
needs as soon as the lanes have written them, and the next coefficients while the
lanes apply the rest of the current rotation; entries that the current pass does not
write reach the rotation unit by lane read groups. The shifts take two reciprocal
square roots and one reciprocal each (section 2.3), and both forms of the root are
formed and joined with the weights (1 + sign)/2 and (1 - sign)/2 of the sign of Re z,
which keeps the chain free of branches; it takes about 180 cycles. The angle codes are as in revision 1. At N sources the
pairing runs, as revision 1, three Hessenberg rotations at N = 3 or 4, then for m =
N-1 down to 1, m+1 shifted iterations of m rotations each: 23 rotations and 9 shifts
at N = 4, 11 and 5 at N = 3, 2 and 2 at N = 2.

4. Two detections
=================

4.1 Bank and register ownership
-------------------------------

The following table gives the owner of each store from phase to phase. "n" is the
current detection, "n+1" the next one, whose covariance runs beside the phases of n
from ``lcov`` on.

=========================  ==============================  =================================
Store                      Owner                           From and to
=========================  ==============================  =================================
Snapshot queue slot        Input queue, then loader        As revision 1
Loader channel registers   n+1                             ``lcov`` to the end of its covariance
Matrix banks, words 0-31   n                               ``wcov`` to ``lcov``
Matrix banks, words 0-31   n+1                             ``lcov`` on
Eigenvector banks          n                               Always; n+1 writes none of them
XE16 to XE31               n until ``lcov``                then n+1 (column exponents)
DMAX, DFIN, bound unit     n until ``lcov``                then n+1
ACC2 of each lane          n+1                             Only ever the covariance
ACC0, ACC1, VR, VA         n                               Always
Scalar registers           n                               Always; the covariance reads none
Context register 2         n+1                             load to ``wcov``
=========================  ==============================  =================================

W = I is written at the start of QR, not by the covariance, so that the covariance
never writes an eigenvector bank. The matrix banks are free at ``lcov`` because the
back-transform is the last phase that reads v_k, tau_k, e_k and D_k; at N = 0
``lcov`` follows the source selection, and no later phase of n reads a matrix bank.

The least squares and the pairing use words 24 to 31 of the eigenvector banks. Entry
c (0 to 7) of row r (0 to 3) of [G | C] of axis a (0 azimuth, 1 elevation) stands in
bank 4a + c/2 at word 24 + 2r + c%2, so that the two axes use disjoint banks and
Psi_a = G^-1 C of axis a ends in banks 4a + 2 and 4a + 3. Before each elimination
the pivot row is copied into VR, so that no step reads the pivot row and a target
row from one bank in one cycle.

4.2 Lane sharing
----------------

A lane cycle goes to detection n whenever n issues a micro-operation group in it;
otherwise it goes to the covariance of n+1, on all lanes at once (section 2.4). The
covariance never uses ACC0, ACC1, VR, the tree or the broadcast, so a cycle that it
takes holds nothing of n. Bank ports do not conflict: in any cycle after ``lcov``, n
reads and writes only eigenvector banks, and the covariance reads only the loader
and writes only matrix banks, with the mirrored writes of revision 1 inside its own
cycles. The covariance's diagonal, bounds and off-diagonal parts follow each other in
its sub-program as in revision 1, with the bounds as the barrier across lanes.

4.3 Order, configuration and flags
----------------------------------

Results leave in detection order, since only the current detection runs a result
phase. The load of n+1 clears the flags of context register 2 and captures the tag
at its end. ``wcov`` copies context 2 into the current context and captures the
threshold, source limit and sweep limit from the compute copy of the configuration.
``wcov`` follows the last result word of n in program order, so a detection captures
its configuration at the point that section 6.6 of the Interfaces document gives,
after the previous detection has queued its last result word. A saturation in the
covariance of n+1 sets the flag of context 2, not that of n. The sweep count is
cleared at the start of QR, as in revision 1. A sweep-limit detection therefore
carries its flag only in its own words, and the next detection starts with its flags
clear.

4.4 Resets
----------

A reset of the compute domain clears, as in revision 1, the input queue, the
schedule and the result queue, and with them both detections: both contexts, the
lane queue, the lane sub-programs and the covariance stop. The first detection after
the reset starts with a full covariance, without overlap. A reset of the ring domain
alone leaves both detections running; the current one keeps the configuration that
it captured at ``wcov``, and the next configuration poll brings the reset values,
which the first detection to pass ``wcov`` after that poll uses. The first access after either
reset follows the rules of sections 8.4 and 8.5 of the Specification.

The configuration crossing of revision 2 raises its first request after a compute
reset only from the third cycle on, when its acknowledge synchronizer shows the ring
side, so that an acknowledge left high by a transfer that the reset cut is seen to fall
first (design review, row R-27). The restart delay of *Riftia-DOA Interfaces*, section
6.7, still holds.

The clock gates in front of registers that have no reset (the VR words, the scalar
registers, the VA entries and the rotation unit's held words) open only for a write and
stay shut during a reset.

4.5 Back-pressure
-----------------

The result phase of n waits for four free result words as in revision 1. The
covariance of n+1 does not depend on the result queue and runs to its end while n
waits. ``lcov`` is issued before the result phase, so that back-pressure never stops
the next covariance. ``wcov`` waits only for the covariance, and it comes after n's
last result instruction in program order, so back-pressure holds the next
Householder step until n's last word is queued. With the input queue full,
det_ready falls as in revision 1.

5. Scalar registers by phase
============================

The 32 words of the scalar register file hold the following in each phase.

=================  ==========================================================================
Phase              Contents
=================  ==========================================================================
Every phase        ZERO, and outside QR ONE, TINY, MAXIMUM, PHASE, epsilon and the weight w
Householder        alpha, x0, y, phase, tau, K, v0 and temporaries (12 words)
QR                 d in S16 to S31 and e in S1 to S15, one load into the tridiagonal registers
Back-transform     tau_k, c_m (4 words) and temporaries
Least squares      Pivot reciprocal and factors (8 words)
Pairing            The entries of M for the next rotation, c, s, shift terms (16 words)
=================  ==========================================================================

The tridiagonal load reads d and e from 31 scalar words at once, as in revision 1. It
overwrites ONE, which the program loads again before the pairing. An earlier form of
revision 2 loaded the words in two groups of 16 through a holding register in the
rotation unit, which cost 21 cycles a detection and about 700 cells more.

6. Arithmetic that changes
==========================

1. The squared norm abs(x)^2 of a Householder row is the sum in the reduction tree
   of the exact squares, each aligned (by truncation, section 4.10 of the
   Specification) to the accumulator exponent 2E, where E is the largest exponent of
   the words x(j) of the row, and one normalisation. The words x(j) stand in VR at
   their automatic exponent, so E is the size of the row itself: the largest square
   keeps at least 30 bits above the alignment step, and the truncation of 15 squares
   costs less than 2^-26 of the sum. Revision 1 sums normalised squares in the scalar
   pipeline with truncated adds. The column exponents are not used here, because they
   are bounds from the diagonal, and the rows of a covariance with repeated
   eigenvalues can lie 2^-15 to 2^-20 under them.
2. The scalar chain takes c = x0 conj(ph), a complex word formed as x0 conj(y) times
   1/abs(y), where the Specification takes abs(x0), with ph = y/abs(y) the phase of y
   = x0 + tiny. Then v0 = ph (alpha + c) = ph alpha + x0, and the reciprocal, which
   reads the real part, gives tau = 1/(alpha Re(alpha + c)). Since abs(v)^2 =
   abs(x)^2 - abs(x0)^2 + abs(alpha + c)^2 = 2 alpha (alpha + Re c), tau abs(v)^2 = 2
   holds to rounding for any ph of unit magnitude, and the reflector is unitary
   however far tiny turns the phase. The turn only leaves x(j) Im(c) / (alpha + Re c)
   in the reduced row, at most tiny (2^-24 of the largest diagonal entry) in size.
3. The dot products K and v_k^H u_m are tree sums of aligned products with one
   normalisation, where revision 1 adds normalised products.
4. The Wilkinson shift of the pairing takes its root as in section 2.3, with the
   rounding of each of its operations, where revision 1 takes five reciprocal square
   roots.
5. The element-wise work that moves to the lanes (p = tau p', q = p - K v, the new
   diagonal, the Gauss-Jordan scaling and elimination and the pairing rotations)
   aligns its terms to the larger exponent of the two and normalises once, where
   revision 1 rounds each scalar operation.

The other exponents of a Householder step and of the back-transform are bounds, which
hold once alpha is formed from its own row. Every product of a sum then has an
exponent at or below that of its accumulator, and the bound costs no more than a few
bits of the 48-bit sum. Each exponent is given in the following table, with the reason
why no alignment shift is below zero. E(w) is the exponent of a word w, MAX the largest
diagonal entry and A22 the trailing block of the step, whose norm is at most 15 MAX
(its trace, to rounding).

================================  =======================  =============================================
Sum                               Accumulator exponent     Largest product exponent
================================  =======================  =============================================
Product pass p' = A22 v           E(alpha MAX) + 3         XE(16+j) <= E(MAX) + 1, E(v(i)) <= E(alpha) +
                                                           1 since abs(v(i)) <= alpha + abs(x0), and
                                                           E(alpha) + E(MAX) <= E(alpha MAX) + 1
K = tau/2 Re(v^H p)               E(MAX) + 8               abs(v(j) p(j)) <= tau abs(v)^2 abs(A22) =
                                                           2 abs(A22) <= 30 MAX, so E(v(j)) + E(p(j))
                                                           <= E(MAX) + 7
Rank-two update and diagonal      E(MAX) + 8               abs(q) <= tau abs(A22) abs(v), so
                                                           abs(v(i) q(j)) <= 30 MAX as for K
Back-transform v_k^H u_m          E(alpha_k) + 3           abs(u_m(j)) <= 1, so E(u_m(j)) <= 1, and
                                                           E(v_k(j)) <= E(alpha_k) + 1
================================  =======================  =============================================

The accumulator step of the product pass is then at most 2^-27 of alpha MAX, and that
of K and of the update 2^-26 of MAX. The update writes its entries at their column
exponents, whose step is at least 2^-23 of MAX (the floor of section 4.4 of the
Specification), so its truncation stays under half a stored step. The diagonal keeps
the accumulator's step, and K adds at most 2^-22 of MAX to any entry of the update.

Each step is therefore a similarity to the rounding of its stored words. The model
test of the Householder phase (``tests/unit/test_householder_similarity.py``) checks
this on two directed columns (one of them at half scale), two three-channel
snapshots and 240 random sparse snapshots (one to three channels, or one or two
array columns, at full scale or of one LSB). Every snapshot must pass without an
alignment shift below zero, and each eigenvalue of the loaded tridiagonal must lie
within 2 x 10^-4 of lambda_max of the covariance's. The tolerance follows from the
rounding of the stored words: each of the 14 steps rounds every entry of A22 by at
most 2^-17 of MAX <= lambda_max, one step moves an eigenvalue by about sqrt(15)
such roundings, and 14 independent steps add to sqrt(14 x 15) x 2^-17 = 1.1 x
10^-4, taken twice for margin (an estimate, not a bound). The model gives at most
9.1 x 10^-5.

The rounding points of section 4.10 of the Specification gain these rows: tree sum of
a norm or dot product, truncation at alignment, wraps at 48 bits; normalisation of a
tree sum, round half to even, 19 bits with the flag; sign operation, exact, none.

7. Budget by phase
==================

7.1 Cycles of each phase
------------------------

With L = LANES, g(m) the cycles of one pass over the m columns k+1..15 of step k
(column groups of L columns, each running the rows down to its last column, as in
revision 1), and N the source count, the phases take the following lane cycles and
chain latencies.

=================  =========================================================================
Phase              Cycles
=================  =========================================================================
Load (overlapped)  20, at ``lcov``
Covariance         400/L on the 8 accumulated diagonal entries, 3,200/L on the 64 others,
                   30 for bounds; in the lane cycles that n leaves from ``lcov``, the rest
                   exposed at ``wcov``
Householder        Prologue ceil(15/L) + 60. Per step, with c = ceil(m/L): product 2 g(m) - c
                   (two products an off-diagonal entry), lane parts into VA c + 7, VA return
                   m, p c, dot c, K 21, q c, diagonal c, bounds m + 6, first update pass
                   2 c, its squares c + 7, then the larger of the second update pass 2 (g(m)
                   - c) and the next step's chain of 53; about 52 of pass latencies. These
                   are the terms of the estimate; the passes of the built program, rows
                   below k+1 in the first update pass among them, are those of section
                   2.6.4
QR                 Revision 1's QR phase of the same detection, measured in its cycle model
                   at loop 14 (1,638 mean in the workload, attempt 4 of the cycle-budget run
                   record), plus the tridiagonal load by one strld; W = I hidden
Source selection   74
Back-transform     2 N ceil(16/L) + 20 start; per reflector: v_k into VR c, then 2 N c +
                   max(0, 26 - (N-1) c) + 8
Least squares      Per axis 8 N ceil(12/L) Gram and cross, 4 pivots of about 40 each (lane
                   work, which shares the lane cycles with the other axis's Gram passes)
Pairing            Per rotation about 50 (coefficient chain and the entries it needs), per
                   shift about 85 (section 2.3), rotation and shift counts of section 3.5;
                   angles 23 per code
Results            About 24
=================  =========================================================================

7.2 Estimate
------------

The estimate of this section (``model/estimate_r2.py``) places the passes of sections
3 and 4 on the lane cycles and on the scalar pipeline, cycle by cycle, with the counts
of section 7.1 and the latencies of sections 5.2 and 5.3 of the Specification. The
sequencer issues in program order, the lane queue holds four instructions, and the
covariance of the next detection takes only the lane cycles that the current one
leaves from ``lcov`` on. The QR cycles, the source selection, the source count and
the pairing counts of each detection come from the revision-1 cycle model on the
workload of its budget report (twelve detections, Givens loop 14). It is an estimate
of the plan, not a run of a cycle model. Where the formulas leave a term out or give
a count that the lanes cannot reach, it takes the slower reading; it also keeps one
VA exponent, which makes the least-squares passes serial, and revision 1's shift
chain of 180 cycles, where sections 2.3 and 6 now give an exponent per VA entry and a
shorter shift.

The following table gives the mean and the worst cycles a detection over detections
2 to 12 of the workload, since the first has no overlap.

=====  ======  ======  ======  ======
Lanes  Mean    Worst   Budget  Margin
=====  ======  ======  ======  ======
2      10,658  14,520  10,800  +142
4      9,110   13,102  8,000   -1,110
6      9,319   13,316  7,067   -2,253
=====  ======  ======  ======  ======

The following table splits the mean by phase. The covariance column gives only the
part exposed at ``wcov``.

=====  ==========  ===========  =====  =========  ==============  =============  =======  =======
Lanes  Covariance  Householder  QR     Selection  Back-transform  Least squares  Pairing  Results
=====  ==========  ===========  =====  =========  ==============  =============  =======  =======
2      346         3,863        1,524  115        934             1,055          2,809    12
4      56          3,146        1,524  115        805             818            2,634    12
6      34          3,432        1,524  115        815             753            2,634    12
=====  ==========  ===========  =====  =========  ==============  =============  =======  =======

At two lanes the plan meets the budget by 1.3% in this estimate and misses the aim of
10,200 by 458 cycles; with the readings of the formulas wherever they differ, it
gives 9,518 at two lanes and 8,177 at four. The Householder steps and the pairing
take 62% of a detection at two lanes. A Householder step is one serial chain of its
passes, and the lanes are busy in 58% of its cycles at two lanes and 45% at four, so
more lanes shorten it little; six lanes take longer than four, because the column
groups of revision 1 leave longer passes. The pairing is bound by the rotation unit:
each shift is a chain of 180 cycles in the estimate and each rotation waits about 70
cycles for its coefficients, while the lanes are busy in 17% of its cycles. Four and
six lanes miss their budgets by 14% and 32% in any reading, so the revision aims at
two lanes. Over a detection the lanes are busy in 65% of the cycles at two lanes.

7.3 Cycle model
---------------

The cycle model of revision 2 (``model/r2``, report ``budget_r2.py``) runs whole
detections by the rules of this document, with its own bit-exact arithmetic, and
counts every bank port. On the workload of the budget report (twelve detections,
seed 1, Givens loop 14) it gives the mean cycles of the following table over
detections 2 to 12. The covariance column is the wait at ``wcov``.

=====  =====  ======  ======  ==========  ===========  =====  ==============  =============  =======  =======
Lanes  Mean   Worst   Budget  Covariance  Householder  QR     Back-transform  Least squares  Pairing  Results
=====  =====  ======  ======  ==========  ===========  =====  ==============  =============  =======  =======
2      9,026  12,368  10,800  604         3,028        1,521  895             579            2,335    23
4      7,950  11,357  8,000   207         2,649        1,521  735             425            2,239    23
6      7,940  11,374  7,067   109         2,793        1,521  687             386            2,239    23
=====  =====  ======  ======  ==========  ===========  =====  ==============  =============  =======  =======

Two lanes meet the aim of 10,200 with 1,174 cycles to spare, and four lanes meet their
budget on that workload with 50 cycles to spare. Six lanes miss theirs by 873, since
the Householder steps gain nothing beyond four lanes with the column ownership of
revision 1. The project's tests hold the report at or under 9,089, 8,005 and 7,983
cycles a detection at two, four and six lanes (``tests/unit/test_cycle_budget.py``),
and the RTL at or under 8,005 and 7,983 at four and six lanes, over the same
detections in the engine store trace (``tests/unit/r2/run_engine_cycles.sh``). The
covariance of the next detection needs 1,806 lane cycles at two lanes, of which 604
are exposed. The figures above come from the program run from its encoded tables (745
words of the 1,024 of the main table and 42 of the 256 of the sub-program table, with
loops and index registers), with the lane control's word buffer and held scalar slots
of section 2.6.6, which cost 25 and 6 cycles a detection at two lanes. The
cycle-budget run record gives the checks of the model and their results.

8. Cells
========

The revision must not grow the block. The following table gives the cells that it
frees and adds at two lanes. The scalar register file figures are measured: a
synthesis of the release RTL gave 110,585 cells, the same RTL with the scalar
register file cut to 32 words gave 100,730, and with 32 words and the broadcast read
sharing the second read port 98,665 (cell study of the cycle-budget run record). The
other rows are estimates from those figures, at about 240 cells a word of a two-port
register file.

=========================================  ============  ======================
Change                                     Cells         Source
=========================================  ============  ======================
Scalar registers, 64 words with three      -11,920       measured (cell study)
read ports to 32 words with two
VR, 24 words with two read ports, each     +11,700       estimate
of two lanes
ACC2, DMAX, lane broadcast                 +1,100        estimate
Lane queue of four, sub-program table      +2,300        estimate
Second context, VA return, column bound    +800          estimate
unit, less the scalar column bound
Total                                      about +4,000  estimate
=========================================  ============  ======================

The release RTL stands at 110,585 synthesized cells against the sign-off command's
capacity of about 110,000, so an increase of about 4,000 is a risk that the first
synthesis of the revision decides.

That synthesis (run R12, commit ``f053f67``) gave 153,339 cells and missed the clock by
812 ps by the synthesis estimate. The estimate above missed the lane control: it holds
48,540 cells with the pairing control, against 4,054 for revision 1, because it searches
the least-squares rounds in the issue cycle, keeps an address and a tag for 16 slots of
every bank, reads queued sub-programs ahead and searches the pairing rounds. The following
table gives the measured units against the estimate.

=========================================  ============  ======================================
Unit                                       Cells         Source
=========================================  ============  ======================================
Lane, each, revision 1 to revision 2       +4,458        unit synthesis (commit ``f14f16f``)
Rotation unit, revision 1 to revision 2    -9,956        unit synthesis (commit ``6b6cbfa``),
                                                         49,480 to 39,524
Column bound unit                          +3,410        unit synthesis
Covariance control                         +970          unit synthesis
Lane control with pairing control          +44,486       R12, hierarchy kept
=========================================  ============  ======================================

The rotation unit reached its figure by a clock gate for each word of its register files
in place of a load multiplexer on every bit. The cuts of the following table took it
further, and its last row adds the broadcast's read port of section 2.3.1. The figures are of the unit synthesized alone at the slow corner and 952 ps
(flat), after each cut in the order made, from commit ``f7c80c9``, whose unit gives 38,703
cells where the table above gives 39,524.

============================================  ========  ===========  =========  =========
Cut                                           Cells     Flip-flops   Slack ps   Change
============================================  ========  ===========  =========  =========
Commit ``f7c80c9``                            38,703    7,955        0
Clock gates on the Givens registers           36,016    7,955        13         -2,687
``strld1`` dropped (section 5)                35,295    7,484        6          -721
One normaliser for the pipeline and VA        33,576    7,493        29         -1,719
strst through read port C of the Givens unit  33,327    7,467        22         -249
Square of the root on the complex multiplier  32,218    7,403        1          -1,109
Three multipliers for the complex product     31,866    7,259        18         -352
Scalar read port C for the broadcast          32,963    7,252        15         +1,097
============================================  ========  ===========  =========  =========

Each of the 31 tridiagonal registers has a clock gate of its own, and so has each group of
held operands and products of the rotation, shift and selection. The scalar pipeline's
normaliser takes a VA entry three cycles after its read, beside the pipeline's own third
cycle, under the issue rule of section 2.3.1. The entry waits in two registers of 105
bits, which cost less than a second normaliser. ``srecip`` rounds its word from the
square of the root, which the pipeline's complex multiplier forms (section 2.3.1). The
complex multiplier forms a b as k1 - k3 + j (k1 + k2), with k1 = Re b (Re a + Im a),
k2 = Re a (Im b - Re b) and k3 = Im a (Re b + Im b), three exact products in place of
four. Dropping ``strld1`` changes the program and saves 21 cycles a detection, the
normaliser adds an issue rule to the model that waits in no cycle of the workload, and
the other cuts keep every cycle. The first three had been estimated at about 5,700 cells
from synthesis of unsimulated variants, and the six give 6,837. Each figure is of one
synthesis, and a change of a few hundred cells can come from the path that the
synthesis finds critical: with the hierarchy kept, the last row gives 32,417 cells.

A lane control of three stages (fetch, expansion from tables, issue against landing
pipes) is estimated at 12,000 to 15,000 cells and needs the first group of a sub-program
to issue no earlier than the second cycle after its start word is read (9,081 cycles a
detection at two lanes in the model). The block would then stand near 96,000 cells by
the hierarchical count, which runs about 11% under the flat one. The VR size follows
from the three words a column that the cycle model needs (section 2.1); with two words
a column it would cost about 3,900 cells less and one idle cycle in some second update
passes. The main table also grows if the encoded program needs more than its 1,024
words.

9. Verification and the steps to a built revision
=================================================

The order of work is the following. The cycle model is changed first and must show a
mean of at most 10,200 cycles at two lanes on the workload before any RTL changes.

1. Review of this document against the cases of the design review (done; design
   review rows R-15 to R-20).
2. The cycle model of revision 2 in the reference model: the new instructions, VR, VA
   return, the column bound unit, the second context and the lane sharing rule, with
   every bank port counted, and the program as encoded tables within their sizes
   (done, section 7.3). The sub-program words name whole passes, so the lane control
   needs one expansion for each of the 28 pass codes and the covariance, which section
   2.6 specifies. The table generator of the model (``model/r2/rom_gen_r2.py``) writes
   the tables as ROM modules for every lane count into ``rtl/``, where they are
   committed, and fails on any word of the written files that differs from the model;
   ``make ci`` runs it in its checking mode.
3. RTL of the changes with unit benches, then the top-level bench bit-exact in every
   run, and a run for each case of the review.
4. Synthesis, LANES set again from the cell count, the second RTL freeze, the outline
   at 63% utilization within the die-area goal, and the layout closed again (done
   but for setup, run R19).

The following table gives the bench of each unit of revision 2. Each bench compares
the unit with the revision-2 model. All run in ``make ci``, the engine store trace as
the cycle check of section 7.3 at four and six lanes, and every one passes on the RTL
of this document.

====================  ==========================================================  =========================
Unit                  Bench                                                       Result
====================  ==========================================================  =========================
Lane                  Directed passes and 6,000 random cycles at 2, 3 and 4       Pass, bit-exact
                      lanes, every control field used, VA return input
Rotation unit         The model's scalar issue of four workload detections,       Pass, bit- and
                      every kept opcode, VA return, both read ports               cycle-exact
Column bound unit     Bound runs of the model at 2, 4 and 6 lanes                 Pass, bit- and
                                                                                  cycle-exact
Lane control          Groups of two workload detections at 2 and 4 lanes, codes   Pass, cycle-exact
                      0x02 to 0x1B
Pairing control       1,846 pairing passes of 94 detections at 2, 4 and 6 lanes,  Pass, bit-exact, groups
                      groups and lanes with behavioural banks                     as the model
Covariance control    17 covariances at 2 and 4 lanes with lanes, column bound    Pass, bit- and
                      unit, behavioural banks and loader                          cycle-exact
Sequencer             50,102 cycles of the model's issue, reset mid-program,      Pass; other units'
                      sweep-limit, N = 0 and N = 4 detections, port-B rule        conditions from the model
Configuration         Compute resets of 4 to 20 cycles across transfers           Pass
crossing
Engine and top        Lint at 2, 4 and 6 lanes; smoke bench; store trace of       Pass; every store value
                      eight detections at 2 lanes, three at 4, two at 6,          equal, cycles within a
                      against the model, of the four snapshots of the             few tens of the model's
                      Householder model test (section 6) at 2, 4 and 6 lanes,
                      and of fourteen workload detections at 4 and 6 lanes
                      (cycle check, section 7.3)
Top-level bench       18 runs with revision-2 expected words, at 2 lanes          Pass, 18 of 18; workload
                                                                                  8,869 cycles a detection
====================  ==========================================================  =========================

The store trace of the engine bench matches every stored value of the model, while its
cycles trail the model's by up to a few tens of cycles a detection. One cause is known:
the lane control counts the stores of queued sub-programs per sub-program and releases
them at its end, where the model releases each register after its last pass (section
2.6.6, design review R-32), which costs about 23 cycles a detection at four and six
lanes in the cycle check (38 at two lanes over the same detections). The workload run of the top-level bench gives
8,869 cycles a detection at two lanes against a budget of 10,800, and the model 9,026
over the workload of the budget report.

Run R16 built the revision as the block in a trial copy and missed setup by 734 ps in
every unit. Run R18 traced that to the lane control, whose Gram-row round scheduler,
called with run-time arguments, elaborated into about 100,000 coarse cells; once its
rounds and the other run-time calls became tables built at elaboration, the flat block
met the clock by the synthesis estimate (design review, row R-33). The revision is the
built block from commit ``84e5fbe``. With the Householder schedule of section 3.2 (run
R23, commit ``02cb545``) synthesis gives 101,314 cells and 17,083.3 um2, which with the
banks fill 63.2% of the core of the RTL freeze, in its die of 215.57 x 134.73 um (29,044
um2), the die-area goal. LANES stays at
two, the lowest value of its range. The cycle model at one lane (run R17) gives 12,822
cycles a detection against a budget of 16,400 with every result word unchanged, but the
RTL needs 6-bit vector-register indices and lane-control counts for it.
