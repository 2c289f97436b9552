..  ---------------------------------------------------------------------------
..  specification.rst : function, arithmetic, schedule and physical plan
..  ---------------------------------------------------------------------------

========================
Riftia-DOA Specification
========================

1. Design
=========

Riftia-DOA is the ESPRIT angle solver of the 4D imaging radar SoC, one per chip. It
is hardened in ASAP7 as one flat macro with a 1.05 GHz compute clock. For each
detection it takes a 64-channel snapshot of the 8x8 virtual array and returns up to
four sources, each with a paired azimuth and elevation code.

Each detection runs one fixed sequence. The forward-backward smoothed 16x16
covariance is accumulated over the 25 4x4 subarrays of the snapshot. Fourteen
Householder steps reduce it to Hermitian tridiagonal form, and a diagonal phase
scaling makes the tridiagonal real. Implicit QR with Wilkinson shifts and deflation
finds the eigenvalues while the Givens rotations are accumulated into the
eigenvector matrix. The source count is taken from the eigenvalues, and the signal
eigenvectors are carried back through the phase scaling and the Householder
reflectors. A least-squares rotation is solved for each axis, and a small eigen step
on a weighted sum of the two rotations pairs the axes. A CORDIC arctangent turns the
phase of each paired eigenvalue into a 16-bit code.

The covariance, Householder and QR sequence follows *Development of Parallel
Architectures for Sensor Array Processing*, in the symposium paper of 1993 that it
contains (section 3, computation of the covariance matrix, section 4, Householder
hardware unit, and section 5, QR hardware unit). Its 8-bit arithmetic does not carry
over. This block computes in complex block floating point with 18-bit mantissas, and
its results are bit-exact against the reference model of the repository.

Data enters on the west edge, flows east through the lanes and leaves on the east
edge. The ports, registers, result words and ring packets are specified in the
interface document, *Riftia-DOA Interfaces*.

1.1 Units
---------

The block contains the units of the following table. LANES is the number of
multiply-accumulate lanes, 2 in the standard build and 2 to 6 by parameter.

===============  ==================================================================
Unit             Contents
===============  ==================================================================
Input queue      Two 128x64 snapshot banks, tag FIFO of eight, slot control
Subarray loader  64 channel registers, subarray window select, LANES + 1 read ports
Lanes            Operand registers, 19x19 complex multiplier, alignment, two 48-bit
                 accumulators, normaliser, four lane registers
Lane control     Micro-operations and addresses of the vector instructions, one
                 queued instruction
Reduction tree   Adder tree from the lanes to the rotation unit
Bank array       Sixteen 32x46 banks, lane read crossbar, write-back select
Rotation unit    Givens datapath, scalar registers, vector accumulators,
                 tridiagonal registers, scalar pipeline, reciprocal square root
Angle unit       CORDIC arctangent, code registers, result formatting
Sequencer        Schedule table, loop stack, index and exponent registers,
                 scoreboard
Result queue     FIFO of eight result words
Ring slice       Ring stage, packet decode, registers, counters
Crossings        Configuration and event handshakes
===============  ==================================================================

At two lanes the routed block of the first full build has 126,500 cells, 16.4% of
them SLVT, with 17,690 flip-flops. Synthesis gave 110,585 cells, and placement, the
clock tree, port buffers and hold repair added the rest. The first synthesis at four
lanes had 144,637 cells in the split of the following table (hierarchy kept, 149,546
in all), which led to two lanes and a smaller Givens datapath. The rotation unit was
planned at 10,000 cells.

===================================================  ======
Unit                                                 Cells
===================================================  ======
Rotation unit, Givens datapath                       29,757
Rotation unit, registers and control                 22,071
Rotation unit, scalar pipeline and square root core  8,862
Lanes (4)                                            44,800
Subarray loader                                      12,132
Sequencer and schedule table                         6,044
Lane control                                         5,671
Bank array                                           4,303
Angle unit                                           2,155
Result queue                                         1,914
Reduction tree                                       1,907
Ring slice and crossings                             2,003
Input queue                                          1,178
===================================================  ======

2. Targets
==========

The block is built to the targets of the following table. The sign-off limits of the
block hold the same values.

==============================  ==================================================================
Target                          Value
==============================  ==================================================================
Compute clock clk               1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C
Ring clock ring_clk             250 MHz (4.0 ns), asynchronous to clk
Scan shift                      100 MHz on both clocks
Clock uncertainty               Setup 3% of the period, hold 8 ps
Input delay                     40% of the period on det_*, 55% on res_ready, 50% on ring_*
Output delay                    50% on det_ready, 55% on res_*, 50% on ring_*
Modes                           func and shift, full scan with synchronous reset
Throughput                      At most 5,200 + 11,200/LANES cycles per detection on average
Size                            About 80,000 placed instances and 18 SRAM macros
Outline                         Rectangle 1.6 times as wide as tall, 63% utilization at RTL freeze
Routing                         M1 to M7, one M7 track in three reserved for SoC buses
Power routing                   M8 and M9, supply pins on M9
Threshold voltage               LVT unrestricted, SLVT at most 28% of cells
Static IR drop                  At most 3% per rail, with 0.5 mW per 32x46 and 1.2 mW per 128x64
==============================  ==================================================================

The throughput target covers the 4,096 detections of a 50 ms radar frame, which
allow 12,817 cycles each at 1.05 GHz.

3. Function
===========

3.1 Snapshot and covariance
---------------------------

The snapshot x(r,c) has rows r = 0 to 7 along the elevation axis and columns c = 0
to 7 along the azimuth axis, and channel 8r+c of the detection holds x(r,c).
Subarray s (0 to 24) has its origin at row s/5 and column s%5, with integer
division. Its element k (0 to 15) is x(s/5 + k/4, s%5 + k%4), so that k%4 runs along
the azimuth axis and k/4 along the elevation axis. With y_s the 16-element vector of
subarray s and J the exchange matrix that maps element k to 15-k, the
forward-backward covariance is::

    R = sum over s of ( y_s y_s^H + (J conj(y_s)) (J conj(y_s))^H )

without division, since a common scale does not change the angles. R is Hermitian
and persymmetric, R(i,j) = R(15-j, 15-i). Only the 72 entries with i <= j and i + j
<= 15 are accumulated, each from its 50 products, and each is written to a(i,j) and
to its partner a(15-j, 15-i), which fills the upper triangle. The sums are exact at
exponent 0. The diagonal is formed first, so that each column is written at the
exponent of section 4.4.

3.2 Tridiagonal reduction
-------------------------

Householder step k (0 to 13) works on x = A(k+1..15, k), the conjugate of row k
right of the diagonal, and on the trailing block A22 = A(k+1..15, k+1..15). With
alpha = abs(x), the phase ph = y / abs(y) of y = x0 + tiny, where tiny is 2^-24 of
the largest diagonal entry so that a zero x0 gets the phase 1, and c = x0 conj(ph),
which is abs(x0) where tiny leaves the phase exact, it forms::

    v   = x, with v0 replaced by ph (alpha + c) = ph alpha + x0
    tau = 1 / (alpha Re(alpha + c))
    p   = tau A22 v
    K   = tau/2 Re(v^H p)
    q   = p - K v
    A22 = A22 - v q^H - q v^H

and the subdiagonal entry b_k = -ph alpha. Since abs(v)^2 = 2 alpha Re(alpha + c),
the reflector I - tau v v^H is unitary to rounding for any phase that tiny gives.
Where alpha is zero, tau is zero and the reflector is the identity. The squared norm
is summed at twice the largest exponent of the words of x, and the exponents of the
other sums of a step are chosen so that no product is aligned with a negative shift
(Riftia-DOA Engine Revision 2, section 6). After step 13, b_14 is A(15,14). The
matrix is then the Hermitian tridiagonal with diagonal A(k,k) and subdiagonal b_k.

The phase scaling D = diag(D_0 ... D_15) with D_0 = 1 and D_(k+1) = D_k b_k /
abs(b_k) = -D_k ph turns the subdiagonal into the real e_k = abs(b_k) = alpha, so
that QR works on the real symmetric tridiagonal (d, e).

3.3 Eigenvalues and eigenvectors
--------------------------------

QR works on the real tridiagonal and deflates from the bottom. Each sweep scans
upward from the bottom of the last block, clears the negligible e_i it meets
(section 4.7) and finds the lowest unreduced block [low, high]. That block gets one
implicit bulge chase with the Wilkinson shift of its trailing 2x2 block, which is
high-low Givens rotations. Each rotation of rows k and k+1 is applied to the same
rows of W, the transpose of the real eigenvector matrix. QR ends when no unreduced
block is left. Sweeps are counted over the whole QR phase of a detection. A
detection that has run the captured sweep limit (40 after reset) while a block is
still unreduced stops there, sets its sweep_limit flag and goes on with d and W as
they stand.

3.4 Source count
----------------

Eigenvalue lambda_k counts as a source when lambda_k > 0 and lambda_k >= lambda_max
* T / 65536, where lambda_max is the largest eigenvalue and T is the detection's
threshold. The comparison is exact on the eigenvalue registers (section 4.8). The
source count N is the number that count, limited to the detection's source limit and
to 4. A source limit of 0 or a zero covariance gives N = 0. The signal eigenvectors
are those of the N largest eigenvalues in descending order, with ties going to the
lower index.

3.5 Back-transform
------------------

Each signal eigenvector w, a row of W, is carried back to the covariance by::

    u = D w, then for k = 13 down to 0: u(k+1..15) = u(k+1..15) - tau_k v_k (v_k^H u(k+1..15))

and the 16xN matrix Es holds the vectors u as columns.

3.6 Rotational invariance
-------------------------

For the azimuth axis, element (r, c) of the subarray is paired with (r, c+1) for c =
0 to 2. For the elevation axis, (r, c) is paired with (r+1, c) for r = 0 to 2. E1
holds the 12 rows of Es at the first elements of the pairs and E2 the 12 rows at the
second. The least-squares rotation of each axis is::

    G = E1^H E1,  C = E1^H E2,  Psi = G^-1 C

with G^-1 C found by Gauss-Jordan steps without pivoting.

3.7 Pairing
-----------

The eigenvalues of the two rotations belong to the same sources only in a common
basis. The block brings the fixed weighted sum::

    M = Psi_az + w Psi_el,  w = 0.375 + 0.25j

to upper triangular (Schur) form by complex Givens rotations (real c, complex s) and
applies each rotation to Psi_az and Psi_el alike. M itself is never stored. A
rotation of rows i and i+1 that zeroes b against a has r = sqrt(abs(a)^2 +
abs(b)^2), c = abs(a)/r and s = ph(a) conj(b)/r. The steps depend on the source
count N:

* For N = 1 the 1x1 matrices are their own diagonals.
* For N = 3 or 4, three rotations bring M to Hessenberg form.
* For N of 2 to 4, shifted QR runs on the windows [0, m] for m = N-1 down to 1, with
  m+1 iterations each, which is 9 iterations at four sources and 2 at two. Each
  iteration subtracts the Wilkinson shift of the window's trailing 2x2 block of M
  from the diagonal of Psi_az, rotates the rows and columns 0 to m, and adds the
  shift back.

The shift is mu = d - bc / (h + sigma root), with a, b, c and d the trailing 2x2
block, h = (a - d)/2, root = sqrt(h^2 + bc) and sigma the sign of Re(conj(h) root).
A zero pivot or a zero imaginary part is avoided by adding 2^-60. The azimuth value
of source n is then entry (n,n) of the transformed Psi_az and its elevation value
entry (n,n) of the transformed Psi_el.

Because both axes use the same rotations, two sources at the same azimuth or the
same elevation keep their pairing. The weight is complex so that two sources placed
symmetrically, at (a, b) and (-a, -b) or at (a, -b) and (-a, b), do not fall onto
one eigenvalue of M, as they do for a real weight where sin a = w sin b.

3.8 Angle codes and result words
--------------------------------

The code of a value phi is its phase in units of pi/32768, a 16-bit two's complement
number in which 0x8000 stands for -pi. A plane wave x(r,c) = exp(j(ta c + te r))
gives the azimuth code ta 32768/pi and the elevation code te 32768/pi, which are the
phases of x(r,c+1)/x(r,c) and of x(r+1,c)/x(r,c). Source n returns one result word
with its two codes, the detection's tag, count and flags, and the exponent of
lambda_max. The sources are returned in the diagonal order of the Schur form. A
detection with N = 0 returns one word with count 0. The word layout is given in the
interface document.

4. Arithmetic
=============

The bit-exact reference model defines all operations, and the RTL matches it bit for
bit. This section gives the formats, the operations of each unit and all points at
which a value is rounded or saturated. Rounding is always to nearest with ties to
even (round half to even), and any saturation sets the detection's saturation flag.

4.1 Number formats
------------------

Matrix data is complex block floating point in the formats of the following table.

=====================  ======================================================================
Item                   Format
=====================  ======================================================================
Field                  19-bit two's complement mantissa m
Exponent               8-bit two's complement E, one per matrix column or scalar word
Value of a field       m * 2^(E-17)
Word                   46 bits, E in 45:38, field1 in 37:19, field0 in 18:0
Complex entry          Real part in field0, imaginary part in field1, one exponent
Normalised field       In [-2^17, 2^17-1], rounding may reach +-2^17 in the headroom bit
Saturated field        Clipped to [-2^18, 2^18-1]
Zero                   Both fields 0, exponent -128
Snapshot sample        16-bit sample sign-extended into a field, exponent 0 (sample * 2^-17)
Product                Exact 39-bit parts, value P * 2^(EA+EB-34)
Accumulator            48-bit parts, value ACC * 2^(Eacc-34), wrapping
Tridiagonal register   26-bit two's complement D, value D * 2^(ET-25), one ET for all
Givens c and s         Q2.22 in the rotation unit, a word at exponent 0 for the lanes
Angle code             16-bit two's complement, code * pi/32768
=====================  ======================================================================

4.2 Lane arithmetic
-------------------

A lane multiplies two complex operands, either of which can be conjugated. The
product is exact, and its exponent is Ep = EA + EB. Each of the two accumulators of
a lane is given its exponent Eacc when it is loaded. A product is aligned by an
arithmetic right shift of Eacc - Ep bits, which the schedule keeps at zero or above.
A shift of 39 or more leaves only the sign. The aligned product is sign-extended to
48 bits and loaded, added or subtracted. The 48-bit sum wraps, and the schedule's
exponent choices keep the sums within range. A preload takes the bank word w as the
product w * 1, with parts w.field0 * 2^17 and w.field1 * 2^17 at exponent E(w), so
that the rank-two update a(i,j) - v(i) conj(q(j)) - q(i) conj(v(j)) takes two cycles
per entry.

The normaliser turns an accumulator into a word with::

    m = round_half_even(ACC * 2^(Eacc - Eout - 17))

and clips m to 19 bits. The output exponent Eout is given by the instruction, or
chosen automatically as Eout = Eacc + w - 35, where w is the larger two's complement
width of the two parts, clamped to -128 to 127. That is the smallest exponent at
which both parts fit in 18 bits before rounding. Rounding may then carry into the
headroom bit but no further. An automatic normalisation therefore saturates only
where the exponent clamps at 127. An all-zero accumulator gives exponent -128.

4.3 Reduction tree and vector accumulators
------------------------------------------

The reduction tree adds the aligned tree values of all lanes of one cycle exactly,
in 48 bits with wrap, in two register stages. The rotation unit adds the sum into
one of sixteen vector accumulators VA0 to VA15, which share the exponent EVA. Each
VA entry sums one p(i) of the Householder product over the column groups, or one dot
product of the back-transform and the least-squares solve. A VA entry becomes a word
through the normaliser with the automatic exponent.

4.4 Column exponents
--------------------

A block of columns is written back only after its new diagonal is known. The
exponent of column j is then chosen from the bound::

    abs(a(i,j)) <= sqrt(max_i a(i,i) * a(j,j))

which holds for a positive semidefinite matrix, so that no entry can overflow and
the headroom bit takes only rounding. The rounded matrix of a strong clean target is
not exactly positive semidefinite, and a new diagonal entry can come out zero,
negative or far below its rounding noise. Each new diagonal entry a(j,j) is
therefore replaced in the bound by max a(i,i) * 2^-12 where it is below that value
or not above zero, compared exactly. The stored diagonal keeps its value. The floor
keeps the bound of a column at 2^-6 of the largest or more, above the rounding noise
of its entries. A floor of 2^-24 let a detection with four strong sources saturate
in the rank-two update. With mantissas m1 and m2 and exponents E1 and E2 of the
largest diagonal and the floored a(j,j), and L the bit length of m1 * m2, the column
exponent is::

    E = ceil((L + E1 + E2 - 34) / 2), clamped to -128 to 127

so that 2^(2E) >= max a(i,i) * a(j,j), abs(a(i,j)) <= 2^E for all i, and each
mantissa of the column at E is at most 2^17 in magnitude. A largest diagonal of zero
or less gives exponent -128, as does a column of zeros.

4.5 Scalar operations
---------------------

The rotation unit holds 64 scalar words S0 to S63 and works on them with the
operations of the following table. Each result is normalised with the automatic
exponent unless the table says otherwise.

=============  ====================================================================================
Operation      Definition
=============  ====================================================================================
Multiply       Exact complex product, optionally with the second operand conjugated
Add, subtract  Each field times 2^17, shifted right by its exponent's distance from the larger
               exponent (truncation), added exactly
Magnitude      re^2 + im^2 exact, as a real word
Compare        Sign of the difference of the real parts aligned as for an add. Values closer
               than the truncation compare equal
Maximum        The operand with the larger real part, the first on a tie
Negate         Exact negation of both fields, -2^18 saturates
Conjugate      Negation of field1, -2^18 saturates
Real part      field1 cleared
Scale          Multiply by 2^k (k from -128 to 127) through the normaliser
Renormalise    The word at a given exponent, rounded and clipped
1/sqrt(x)      Section 4.6, on field0. Zero or negative input gives zero with no flag
1/x            Square of 1/sqrt(x), normalised. Zero or negative input gives zero with no flag
Column bound   Exponent of section 4.4 from the largest diagonal and a(j,j)
=============  ====================================================================================

4.6 Reciprocal square root
--------------------------

The operand mantissa is shifted to u in [1, 4) (U2.22) with an even power of two
left over. The range is cut into 128 segments, 64 on [1, 2) and 64 on [2, 4). For
the segment of u, a table gives y0 = 1/sqrt(mid) at its midpoint (24 bits), y0^3/2
(24 bits) and 3 y0^5/8 (18 bits), each rounded once from the exact root. With h the
offset of u from the midpoint, one second-order correction step gives::

    y = y0 - (y0^3/2) h + (3 y0^5/8) h^2

with h^2 formed from h truncated to 2^-18 and taken to 2^-28 by truncation. The
result is U1.23, truncated, and its worst relative error is 2^-21.5. A plain Newton
step from the seed leaves a one-sided error of 2^-17.4, which makes the two diagonal
updates of a Givens rotation inconsistent and stalls the bulge chase. The
second-order term avoids this. The same core serves 1/sqrt(x), 1/x, the Givens
rotation and the Wilkinson shift.

4.7 Tridiagonal QR
------------------

The tridiagonal d(0..15), e(0..14) is loaded into 26-bit registers at one common
exponent ET = Emax + 4, where Emax is the largest exponent of the 31 words. At that
exponent each entry, the 2-norm of a row pair and a shifted first element fit in 26
bits. A word loads as round_half_even(m * 2^(E - ET + 8)), saturated to 26 bits, and
a register is stored back as a word through the normaliser at ET + 9.

Entry e(k) is negligible when abs(e(k)) <= 4 or abs(e(k)) <= (abs(d(k)) +
abs(d(k+1))) >> 17, in register steps. The floor of 4 steps is about 2^-21 of the
largest entry. Each sweep scans from the last high index upward. It clears each
negligible e it meets until it finds a non-negligible one, which sets high, and then
moves low upward from high-1 while e(low-1) is not negligible. The negligible
e(low-1) that ends the block is cleared. A scan that reaches the top finds the
matrix diagonal and ends QR.

The Wilkinson shift of the block is::

    mu = ((a + c) - sign(a - c) sqrt((a - c)^2 + (2b)^2)) / 2

with a = d(high-1), b = e(high-1), c = d(high) and sign(0) = +1. The root is taken
from the normalised pair of (a - c, 2b) as below, and the root and the halving are
rounded to even. The chase starts with x = (d(low) - mu) and z = e(low), both with
12 fraction bits below the register step. The bulge is never rounded to a register
step, because a chase that starts on a small e would otherwise round its bulge to
zero and repeat for ever.

Each rotation of rows k and k+1 runs these steps:

1. The pair (x, z), 39 bits each, is shifted left together as far as both fit, and
   the top 20 bits of each are taken (Q1.19, truncated). A zero pair is taken as
   (1/2, 0), which gives the identity rotation and a zero root.
2. n = x^2 + z^2 exactly (U2.38). Where n < 1 the reciprocal square root core takes
   4n and its result is doubled, otherwise it takes n. The result y is U2.23.
3. c = x y and s = z y, rounded to Q2.22, and y2 = y^2, rounded to U3.23.
4. With a = d(k), b = e(k), dd = d(k+1): p = x a + z b and q = x b + z dd, then A1 =
   x p + z q and E1 = x q - z p, each rounded to register steps.
5. d(k) = y2 A1 and e(k) = y2 E1, rounded to registers, and d(k+1) = a + dd - d(k).
   The next x is y2 E1 with its 12 fraction bits kept.
6. Where k > low, e(k-1) is the root of the pair, n y shifted back and rounded.
7. Where k + 1 < high, the next z is s e(k+1) with 12 fraction bits, and e(k+1) = c
   e(k+1), rounded. Otherwise the next z is zero.
8. The lanes receive c and s rounded to fields at exponent 0 and rotate W(k) = c
   W(k) + s W(k+1) and W(k+1) = -s W(k) + c W(k+1).

The register and intermediate widths are sized so that no value of the Givens
datapath can overflow. The model and the RTL assert this, and the datapath has no
saturation point.

4.8 Source selection
--------------------

The eigenvalues are the 26-bit registers d after QR. They are ordered by value,
descending, with ties to the lower index. Eigenvalue lambda counts while lambda > 0
and lambda * 65536 >= lambda_max * T, both products exact, and at most min(source
limit, 4) count. The exponent field of the result words is the exponent of
lambda_max stored as a word (section 4.7), or -128 for a zero covariance.

4.9 Angle unit
--------------

The angle unit computes the phase of a complex word by vectoring CORDIC. A zero word
gives code 0. Otherwise both fields are shifted left together as far as they fit in
19 bits. A word with a negative real part is negated and its angle starts at pi.
Then x and y are the fields times 8, in 24 bits, and 18 iterations i = 0 to 17 run::

    y >= 0:  x = x + (y >> i),  y = y - (x >> i),  angle = angle + A(i)
    y < 0:   x = x - (y >> i),  y = y + (x >> i),  angle = angle - A(i)

with A(i) = round(atan(2^-i) 2^21 / pi) and a 22-bit angle that wraps. The code is
round_half_even(angle / 64) modulo 2^16. The error is at most 0.61 of a code step
for words of magnitude 100 or more.

4.10 Rounding and saturation points
-----------------------------------

A value of a detection is rounded or saturated only at the points of the following
table.

==================================  ===================================  ======================
Point                               Rounding                             Saturation
==================================  ===================================  ======================
Snapshot sample into a field        exact                                none
Complex product                     exact                                none
Alignment into an accumulator       truncation                           none
Accumulate, tree and VA             exact, wraps at 48 bits              none
Normalise to a word                 round half to even                   19 bits, flag
Scalar add, subtract and compare    truncation of the smaller operand    none before normalise
Negate and conjugate                exact                                19 bits, flag
1/sqrt(x) core                      truncation to U1.23                  none before normalise
Column exponent                     ceiling of the half                  clamp to -128..127
Tridiagonal load                    round half to even                   26 bits, flag
Givens pair                         truncation to 20 bits                none
Givens c, s, y2, update, shift      round half to even                   none
Tridiagonal store                   round half to even                   19 bits, flag
Coefficients for the lanes          round half to even                   19 bits, no flag
CORDIC iterations                   truncation by the shifts             none
Angle code                          round half to even                   wraps at 16 bits
==================================  ===================================  ======================

5. Units and pipelines
======================

5.1 Input queue and loader
--------------------------

The input queue writes each beat into the two snapshot banks, the low 64 bits into
SQ0 and the high 64 bits into SQ1, at address {slot, beat}. The tag goes into an
eight-deep register FIFO beside them. A slot is ready after its beat 15. On a load
request of the sequencer, the queue reads the 16 beats of the oldest ready slot, one
a cycle from both banks, and the loader writes them into its 64 channel registers.
The new snapshot is complete 18 cycles after the request, and the slot is freed when
the load finishes.

The loader serves the covariance through one broadcast port and LANES lane ports.
Each port takes a subarray s and an element k, selects channel (s/5 + k/4)*8 + (s%5
+ k%4), and returns it as a word two cycles later from a register.

5.2 Lanes
---------

Each lane owns columns of the working matrix in banks that no other lane uses in the
same cycle. It reads one operand from the bank of its column, or from the loader or
its four lane registers, and takes the second from the broadcast of the rotation
unit, a bank or the loader. The lane pipeline has the stages of the following table,
counted from the cycle c in which the operands arrive.

=====  ====================================================================  ===================
Cycle  Work                                                                  Register
=====  ====================================================================  ===================
c      Operand select, part and conjugate, alignment shift                   operand_q, broadcast_q
c+1    Multiplier stage 1, partial products in carry-save form
c+2    Multiplier stage 2, carry-propagate, exact 39-bit parts               product_q
c+3    Alignment, preload term                                               aligned_q
c+4    Accumulate, one 48-bit add per part, the only loop of the lane        accumulator0_q, accumulator1_q
c+5    Normaliser stage 1, width and shift
c+6    Normaliser stage 2, shift, round and clip                             word_q
c+7    Word valid
=====  ====================================================================  ===================

The aligned product also goes to the reduction tree in cycle c+4, which adds into a
VA entry at the end of c+6. A normalise issued in cycle c reads the accumulator in
c+4 and sees the products issued before it.

In the Householder product all lanes sit on the same row i of the upper triangle.
Each lane accumulates conj(a(i,j)) v(i) into its own p(j) and sends a(i,j) v(j) to
the reduction tree, which sums p(i). A real rotation of two eigenvector components
is one complex multiply. Each QR rotation of W takes 3 ceil(8/LANES) + 2 cycles of
the lanes (14 at two lanes, 8 at four and six).

5.3 Rotation unit and the Givens loop
-------------------------------------

The rotation unit contains the scalar registers, the vector accumulators, the
tridiagonal registers with the QR state, the Givens datapath and the reciprocal
square root core. Its scalar pipeline accepts one operation a cycle and has one
result write port. The latencies of the following table, from the issue cycle R to
the first cycle in which a dependent operation may issue, are fixed, and the
schedule counts on them.

==============================================  ==============================================
Operation                                       Latency in cycles
==============================================  ==============================================
Move, negate, conjugate, real part, load        2
Maximum                                         3
Column bound                                    5
Multiply, magnitude, add, subtract, scale,      6
renormalise, vector accumulator, store d
1/sqrt(x)                                       6
1/x                                             10
Tridiagonal load                                65
Sweep start (block scan and shift)              16 plus one per deflation test, or 3 plus one
                                                per test when QR is done
Givens rotation                                 14 to the next rotation, 18 to any other QR
                                                operation, G from 12
Source selection                                74
Angle code                                      23, one value at a time
==============================================  ==============================================

The Givens loop, from one rotation's inputs to the next rotation's inputs, bounds
the QR phase and must not exceed 15 cycles. It takes 14 cycles in the stages of the
following table, where one shared multiplier forms the eight products of a rotation
to save area. Each multiply takes two stages and all rounding is to nearest even,
and added pipelining would only lengthen the loop.

=============  ==============================================================================
Cycle          Work
=============  ==============================================================================
R              Sign count of the chase pair
R+1            Shift of the pair to 20 bits
R+2, R+3       Squared norm on the two-multiplier dot-product unit, which then forms p (R+3),
               q (R+4), A1 (R+6) and E1 (R+7)
R+4 to R+6     Reciprocal square root core
R+7 to R+14    Shared multiplier, one product a cycle: y2, s, c, y2 E1, s e(k+1), y2 A1,
               c e(k+1) and the root of the pair, each result two cycles later
R+12 to R+17   Register writes: e(k) and the next x at R+12, the next z at R+13, d(k) at R+14,
               d(k+1) and e(k+1) at R+15, e(k-1) at R+17
=============  ==============================================================================

The next rotation issues at R+14 while the last writes of this one complete. Each
register array has three read ports and one write port.

At two lanes the W rotation takes 14 cycles, as long as the loop.

5.4 Angle unit and result queue
-------------------------------

The angle unit runs the CORDIC of section 4.9, one iteration a cycle, and holds
eight 16-bit codes. The result queue holds eight words and reports its free space to
the sequencer. Before the result phase of a detection the schedule waits until four
words are free. Back-pressure on the result port then fills the input queue and
lowers det_ready rather than losing results.

5.5 Sequencer
-------------

The sequencer runs one schedule table of at most 1,024 instructions of 64 bits,
generated with the schedule's assembler and built into the RTL as a case statement.
The table is generated for each lane count from 2 to 6, and LANES selects one at
elaboration. It issues in program order, at most one instruction a cycle, each in
the first cycle in which its unit can accept it and all registers it reads or writes
is ready. Because all latencies are fixed, the model and the hardware run the same
schedule cycle for cycle. Only the sweep count, deflation and the source count
change the path through the table, through branches and loop counts. The loop stack
has four levels and loops cost no cycle at their end.

The load instruction of a detection starts its snapshot load and captures the
threshold, the source limit and the sweep limit, with the tag at the end of the
load, and clears the flags. They stay with the detection up to its last result word.
The result instruction pushes one word, and the last word of a detection also counts
its sweep-limit and saturation events.

5.6 Ring slice
--------------

The ring slice passes each ring byte through one ring_clk register, decodes the
packets addressed to it, and holds the registers and counters of the interface
document. A read copies the addressed register into a holding register when the
address byte arrives, and the four data bytes are sent from it.

6. Memory maps
==============

6.1 Banks and words
-------------------

The eighteen SRAMs are 1R1W register files with both ports on clk, as the following
table gives. Read data is valid in the cycle after the read, and a read of the
address being written in the same cycle returns the old word.

===================  ===================  =====  ============================================
Store                Macro                Count  Contents
===================  ===================  =====  ============================================
Matrix banks         fakeregfile_32x46    8      Upper triangle, Householder vectors, scalars
Eigenvector banks    fakeregfile_32x46    8      W and the signal vectors
Snapshot queue       fakeregfile_128x64   2      Half a beat a word, address {slot, beat}
===================  ===================  =====  ============================================

A 46-bit bank word holds two fields and an exponent, as the following table gives.
In the working matrix the exponent is that of the entry's column. The Householder
vectors and the scalars carry their own, and W is kept at exponent 0.

=====  ========  ==========================================================
Bits   Field     Matrix banks / eigenvector banks
=====  ========  ==========================================================
45:38  exponent  Exponent, two's complement
37:19  field1    Imaginary part of a(i,j) / W(p, 2k+1)
18:0   field0    Real part of a(i,j) / W(p, 2k)
=====  ========  ==========================================================

6.2 Matrix banks
----------------

Matrix bank k holds columns 2k and 2k+1 of the upper triangle. Entry a(i,j) with i
<= j stands at word i for an even column j and at word j+i for an odd column j, so
bank k uses words 0 to 4k+2. Bank 7 uses 31 of its 32 words. After Householder step
k, row k of the triangle right of the diagonal holds the vector v_k, which the
reduction no longer needs there. Words 16 to 31 of banks 0 to 2 hold tau_k, e_k and
D_k of all steps for the tridiagonal load and the back-transform.

6.3 Eigenvector banks
---------------------

Eigenvector bank k holds W(p,2k) and W(p,2k+1) in word p, for p = 0 to 15, so that a
rotation of rows p and p+1 reads two words from each bank. During the back-transform
words 16 to 23 hold the four signal vectors, entry j of vector m in bank j/2 at word
16 + 2m + j%2, and zero for m at or above the source count.

6.4 Snapshot queue
------------------

Snapshot bank SQ0 holds det_data[63:0] and SQ1 holds det_data[127:64] of each beat,
at address 16*slot + beat. Eight slots of 16 beats fill the 128 words.

6.5 Registers of the engine
---------------------------

Besides the banks, the engine keeps its state in the registers of the following
table.

==================  =================================  =============  ==========================================
Register            Size                               Unit           Use
==================  =================================  =============  ==========================================
Schedule table      1,024 x 64 bits                    Sequencer      Instructions, built in as logic
Loop stack          4 levels                           Sequencer      Start, end and remaining count
X1 to X7            8 bits signed                      Sequencer      Index registers added to addresses
XE0 to XE31         8 bits signed                      Sequencer      Accumulator and output exponents
Context             Tag, threshold, limits, flags      Sequencer      Captured per detection
ACC0, ACC1          2 x 2 x 48 bits and exponent       Each lane      Accumulators
LR0 to LR3          4 words                            Each lane      Lane scalars such as v(j) and q(j)
S0 to S63           64 words                           Rotation unit  Scalar registers
VA0 to VA15         16 x 2 x 48 bits, exponent EVA     Rotation unit  Sums from the reduction tree
d, e, ET            31 x 26 bits, 8 bits               Rotation unit  Tridiagonal registers
QR state            low, high, position, x, z, sweeps  Rotation unit  Bulge chase
G, GP               Word, row index                    Rotation unit  Last Givens coefficients and their row
NSRC, IDX0..IDX3    3 bits, 4 x 4 bits                 Rotation unit  Source count and signal indices
CODE0 to CODE7      16 bits each                       Angle unit     Angle codes
==================  =================================  =============  ==========================================

7. Schedule and cycle budget
============================

7.1 Schedule
------------

The schedule runs one detection after another, through the phases of table 7.3 in
order. The load starts the snapshot load, captures the context and sets W to the
identity. The covariance follows, then the 14 Householder steps in one hardware
loop, the tridiagonal load and QR with the W rotations, the source selection, the
back-transform, the least-squares solve of both axes, the pairing step and the angle
codes. The schedule then waits until four result words are free and pushes the words
of the detection. The load of the next detection follows its last word.

Two detections do not overlap. An overlap of the next covariance with the current QR
would need a queue of lane instructions, so that a long covariance block does not
hold the Givens chain behind it, W rotations that leave the accumulators alone, and
a second detection context. An overlap of the next covariance with the current
pairing, with the Householder passes queued as lane sub-programs, was modelled and
gains 13% at two lanes (cycle-budget run record, attempt 4). It is not built, since it
leaves the schedule bound by the lane cycles of one detection.

7.2 Budget
----------

At four lanes a detection may average 8,000 cycles, of which 2,800 scale with the
lane count. The budget is therefore::

    cycles per detection <= 5,200 + 11,200 / LANES

which gives 10,800 cycles at two lanes, 8,000 at four and 7,067 at six.

7.3 Cycles at two, four and six lanes
-------------------------------------

The cycle model of the schedule gives the length of each detection, cycle for cycle
as the RTL runs it. Its budget report (``model/budget.py``) runs twelve detections
of the workload set, with one to four sources, five of them with four, and gives the
mean cycles in steady state of the following table, with the Givens loop at 12
cycles. The phase columns leave out the few cycles between phases, which the totals
include.

=====  ====  ==========  ===========  =====  ==============  =============  =======  =======  ======  ======
Lanes  Load  Covariance  Householder  QR     Back-transform  Least squares  Pairing  Results  Total   Budget
=====  ====  ==========  ===========  =====  ==============  =============  =======  =======  ======  ======
2      150   2,137       9,211        1,521  4,363           1,412          3,740    24       22,909  10,800
4      150   1,309       8,110        1,521  2,231           1,176          3,740    24       18,612  8,000
6      150   1,101       8,471        1,521  2,245           1,080          3,740    24       18,683  7,067
=====  ====  ==========  ===========  =====  ==============  =============  =======  =======  ======  ======

The schedule misses the budget by a factor of 2.1 at two lanes, 2.3 at four and 2.6
at six. The banks are busy in at most 5.4% of the cycles, and the length is set by
the scalar work. Each dependent scalar operation waits six cycles for its operand,
and a 16-element vector operation holds the sequencer for 16 cycles. The Householder
steps take about 9,200 cycles at two lanes and shrink little with more lanes,
because each column needs its norm, reciprocal square root and reciprocal in one
chain. Meeting the budget needs that chain overlapped across columns or detections.
The workload run of the testbench measured 22,684 cycles a detection on the RTL of
this engine at two lanes, so that a 50 ms frame held about 2,300 detections instead of
4,096, and the cycle-budget run record gives the attempts made on it. The block
implements the engine of *Riftia-DOA Engine Revision 2* instead, which meets the
budget: its cycle model gives 9,026 cycles a detection at two lanes, and the workload
run of the testbench measures 8,869.

7.4 Givens loop
---------------

The Givens loop of the RTL is 14 cycles against a limit of 15. With the loop at 14
the budget report gives 22,936, 18,639 and 18,710 cycles at two, four and six lanes,
and with the loop at 15 it gives 23,010, 18,713 and 18,784. Each cycle of the loop
costs about 34 cycles a detection.

8. Clocks and resets
====================

8.1 Clocks and modes
--------------------

The block has the two clocks of the following table. clk clocks everything but the
ring slice. ring_clk clocks the ring stage, the registers, the counters and the ring
halves of the crossings. In func mode scan_en is held at 0. In shift mode scan_en is
held at 1 and both clocks run at 100 MHz.

========  ========  =================  ================  ======================================
Clock     Period    Setup uncertainty  Hold uncertainty  Derates
========  ========  =================  ================  ======================================
clk       0.952 ns  28.6 ps            8 ps              5% on cells and nets, 10% on the banks
ring_clk  4.0 ns    120 ps             8 ps              5% on cells and nets
========  ========  =================  ================  ======================================

The setup uncertainty is 3% of the period. The banks have a typical view only, and
their arcs carry the wider derate of 10% at all corners.

8.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers, so the insertion
delay of the tree does not count against them. A det_* input arrives up to 40% of
the period after the clock, which leaves 0.952 * 0.60 - 0.029 = 0.543 ns from the
pin to the first register. A res_* output must be valid 55% of the period before the
next edge, which leaves 0.952 * 0.45 - 0.029 = 0.400 ns from the register to the
pin, and res_ready has the same 0.400 ns to its first register. The ring ports have
2.0 ns each way at 4.0 ns. Each port is therefore met by a register next to its pin.
Every output comes straight from a register, and res_ready only selects between next
values that are already computed. The worst setup and hold slack of each layout on
its extracted wires, at the slow and the fast corner, stand in the run table
(``runs/README.rst``).

8.3 Reset structure
-------------------

All flip-flops have a synchronous reset or none. Each reset pin is registered twice.
The port registers of the domain take the pin itself and close the ports at the
first edge at which it is sampled low. The rest of the domain is reset from the
second register, from the second edge after the pin falls, and runs again from the
second edge after it rises. Its ports open only after that, and no port accepts a
transfer while the logic behind it is in reset. Each clock gate is held open while
its domain is in reset, so that the reset reaches all registers behind it. Each
reset must be held low for at least four cycles of its clock. The exact edges are
given in the interface document.

8.4 Compute domain alone
------------------------

A reset of the compute domain clears the input queue, the schedule, the detection in
process and the result queue, and leaves the ring registers and counters as they
were. After it the compute domain keeps det_ready low until its first configuration
poll has completed.

8.5 Ring domain alone
---------------------

A reset of the ring domain clears the ring registers and counters and sends frame
bits with a no-operation header on ring_out while it lasts. The detection in process
keeps running with its captured configuration. The next configuration poll brings
the reset values to the compute domain, which uses them from the next detection that
starts.

8.6 Crossings
-------------

Two crossings join the domains, each a four-phase request and acknowledge pair of
two-flop synchronizers with the data held stable across the handshake.

* The configuration crossing is polled from the compute side. The ring side copies
  the three configuration registers into its data register when it sees a request,
  and the compute side loads its copy when the acknowledge arrives and then starts
  the next poll.
* The event crossing carries five 8-bit counts, one for each counted event, which
  saturate at 255. When the crossing is idle and a count is not zero, the counts are
  copied into the data register and restart from zero, and a request is raised. The
  ring side copies the data and adds it to the counters one ring_clk cycle later.

Each side restarts its half of a handshake from idle after its own reset. A transfer
in flight during a reset of either side may be lost. The data registers of the
crossings have no reset. Their paths into the other domain are bounded with a
maximum delay of one clk period and have no hold check, because the handshake holds
the data for at least two cycles of the receiving clock.

8.7 Clock gating
----------------

Each lane, the loader, the rotation unit, the angle unit and the ring registers have
an integrated clock gate, whose test enable is scan_en. Clock gates, synchronizers
and SRAMs are instantiated only through wrappers.

9. Scan
=======

Scan is full and muxed, with synchronous reset. Flip-flops are swapped to scan
flip-flops after the floorplan and stitched by location after the first global
placement. There are 16 chains on clk, balanced within 10%, and one chain on
ring_clk. No chain crosses a clock domain or ends on the first stage of a
synchronizer. The 17 scan ports are part of the interface and fix the chain count.
The length limit of the clk chains follows from the netlist::

    limit = ceil(flip-flops on clk / 16), rounded up to the next multiple of 50

The flow derives the limit from the netlist and prints it, and its check holds the
chains to the balance and to that limit. The routed block of run R23 has 20,426
flip-flops on clk, so the limit is 1,300, and its chains hold 1,270 to 1,278
flip-flops, which shift in 12.8 us a pattern at 100 MHz. The ring chain holds 337.

10. Floorplan, power grid and clock tree
========================================

10.1 Outline
------------

The die is a rectangle 1.6 times as wide as it is tall, with a margin of 2.16 um
(eight rows) around the core. The core is that of the first RTL freeze, whose 15,151
um2 of synthesized cells, measured on their abstracts, and 2,196 um2 of banks fill 63%
of a core of 211.25 by 130.41 um, in a die of 215.57 by 134.73 um (29,044 um2), the
die-area goal. Every later netlist keeps that outline, since a netlist's area moves by
a few tenths of a percent from build to build, and the floorplan check holds its cells
and banks within one point of 63%. With engine revision 2 at two lanes (run R23,
commit ``02cb545``) synthesis gives 15,214 um2 of cells, which with the banks fill
63.2% of the core. After placement, the clock tree and repair the cells fill 79.0% of
the core (run R23). The bank sizes are those of the kit's abstracts, as the following
table gives.

===================  ================  =======  =====  ==========
Macro                Size (um)         Area     Count  Total area
===================  ================  =======  =====  ==========
fakeregfile_32x46    6.08 x 16.80      102.1    16     1,634 um2
fakeregfile_128x64   8.36 x 33.60      280.9    2      562 um2
===================  ================  =======  =====  ==========

10.2 Bank placement
-------------------

The signal pins of a bank lie on M4 along its west edge as drawn, and along its east
edge when the bank is mirrored (MY). The banks are placed as follows, on steps of
0.432 um across and 2.16 um up, which keep their pins on the tracks and the rows:

* The eight matrix banks stand in a row along the north edge of the core and the
  eight eigenvector banks in a row along the south edge, each row inset 24 um from
  the core's west and east edges.
* Each row is four pairs. The west bank of a pair is mirrored, so that the pin edges
  of both face a channel of 6.48 um between them, which opens into the lane area.
  The channel carries a soft placement blockage, so that it stays free for the
  banks' wires while repair can still put buffers there.
* The two snapshot banks stand at the west edge of the core, one above the other
  around its middle with a gap of 2.16 um, mirrored so that their pins face east
  toward the loader.
* Each bank keeps a halo of 1.08 um free of rows for pin access and tap cells.

10.3 Logic placement
--------------------

The lanes stand as vertical columns between the two bank rows, under the channels of
the bank pairs, half of them on each side of the rotation unit. The rotation unit
sits at the center so that its broadcast reaches all lanes at the same distance.
With more lanes than channels the columns are spread evenly from the first channel
to the last. The sequencer sits beside the rotation unit. The loader stands east of
the snapshot banks. The angle unit and the result queue sit at the east edge beside
the res_* ports, and the ring slice at the south edge beside its ports. Tap cells
stand every 25 um.

Before global placement, a placement script puts each lane's operand registers and
accumulators in bit order in that lane's column and fixes them. These are the lane
operand operand_q and the broadcast operand multiplier_q of 46 bits each, and the
three accumulators accumulator_q[0] to accumulator_q[2] of 96 bits each, 380
flip-flops a lane. The register result_q, which only holds a closed sum, is left to
the placer. Each register group forms a column of its own, bit 0 at the bottom, so
a lane has five columns 2.16 um apart. Every register sends three nets sideways
(data in, data out and its scan link), so the bits of a column are spaced by whole
rows. At most half of the horizontal tracks of a row that global routing counts
above the pin-access layer (8.6 tracks a row) would need one bit every four rows, and
an accumulator column would then not fit between the bank rows, so the script takes
the largest spacing that fits, one bit every three rows. The five columns then take
58% of those tracks in the rows beside the operand columns and the three
accumulator columns 35% above and below them. The columns of lanes west of the
center are in mirrored order, so that the operand registers face the crossbar and
the rotation unit. A check of the routed database then finds each scripted register
at its scripted site, and every lane operand, broadcast operand and accumulator
register among the scripted ones.

The bank read crossbar is built in two levels: each bank row chooses one word for
each requester (both lanes and the shared read port) among its eight banks, and the
requester chooses between the two row words, whose nets synthesis keeps. The
read data of a row therefore leave it as three words rather than eight, where one
choice among all sixteen banks drew the read data of both rows into one strip west
of the core center.

During global placement the stretches of each bank row between two pairs are filled
only to the placement density times the share of horizontal tracks that pass over a
bank (21%), since wires along the row must cross the banks on M6. Where a row's read
pins face the die edge, as in the eigenvector row, its middle stretch is kept empty,
so that the cells that join the row's read data stand on the core side of the row
rather than draw the inner pairs' read data along the edge. The cells of the schedule
table, the fan-in of its output registers, keep two free sites on each side, since
the table's own wires overflowed inside its cloud of gates. After the repair on
global routes the repaired netlist is routed again from the start. Global routing
keeps 8 of the 8.9 M6 tracks of an edge (a cut of 10%) and cuts M2 by 50%, M3 by 30%
and M4, M5 and M7 by 15%. The first global route of run R23 leaves an overflow of
35 tracks and the route after the repair 43 on 42 edges, one track on all but one;
35 of those edges are horizontal ones along the west side of the register columns of
lane 0, where the five columns take 58% of the horizontal tracks. Detailed routing
resolves them with no violation.

10.4 Pins
---------

The det_* ports stand on the west edge, with det_data grouped in bit order. The
res_* ports stand on the east edge. On the south edge, clk stands within 2 um of the
center, the ring ports east of it, and rst_n and the scan ports anywhere. Pins are
on M4 on the west and east edges and on M5 on the south edge. Before placement each
signal port gets a BUFx2 buffer at its pin, scan_en included, and each scan input
and output meets its chain through its own buffer.

10.5 Routing layers and the M7 reservation
------------------------------------------

Signals are routed on M2 to M7 and clocks on M4 to M7. Every third M7 track, the
tracks with an index divisible by three, is blocked across the whole die for the SoC
buses that cross the block, and the abstract leaves those tracks free. With the M7
pitch of 64 nm the die of section 10.1 has 3,368 M7 tracks, of which 1,123 are
reserved and 2,245 are left to the block.

M7 carries no supply strap. The grid reaches from M6 to M8 only through via stacks,
each a V6 and a V7 cut on the first of the two free tracks between reserved ones,
with an M7 pad of track width and 80 nm length. A stack stands on every second such
pair of free tracks where an M8 strap lies over an M6 strap of the same net, 26,362
stacks in all. The pad keeps the 32 nm spacing to the reserved track beside it. A
check compares the reserved tracks with all final M7 shapes.

10.6 Power grid
---------------

The grid has the layers of the following table, with the block's supply pins on M9.
Each pitch holds one VDD and one VSS strap.

=====  ========  ========  =======  ===========================================================================
Layer  Width     Spacing   Pitch    Use
=====  ========  ========  =======  ===========================================================================
M1     0.018 um            0.27 um  Rails along the cell rows
M2     0.018 um            0.27 um  Rails over the M1 rails
M5     0.120 um  0.072 um  2.7 um   Straps across the rows, at half pitch over the banks to reach their M4 pins
M6     0.288 um  2.412 um  5.4 um   Straps along the rows, VSS half a pitch from VDD
M8     1.600 um  1.100 um  5.4 um   Straps over every M6 strap of the same net
M9     1.600 um  2.000 um  10.8 um  Straps and supply pins
=====  ========  ========  =======  ===========================================================================

A ring of M5 (0.504 um) and M6 (0.544 um) in the die margin, 0.3 um from the core,
feeds both ends of every rail and strap.

The static drop at the workload power must stay within 3% of each rail, which is 21
mV at the typical supply of 0.7 V. The sixteen 32x46 banks count 8.0 mW and the two
128x64 banks 2.4 mW. For the flow's own analysis M8 and M9 are given the resistances
of the extraction rules, because the platform gives them none.

The grid was sized on an early layout of 38,000 cells at an estimated 319 mW. A
first grid with M8 over every third M6 strap and M5 at 5.4 um gave an average drop
of 43 mV and 236 mV at worst. M8 over every M6 strap brought the worst to 136 mV, M5
at 2.7 um to 68 mV, and the ring to 54 mV. On the first two-lane layout the flow's
own analysis, with inputs at an activity of 0.1 and 453 mW in all, gives a median
drop of 2 mV, 1% of the cells above 32 mV, and 79 mV at worst above the snapshot
banks in the north-west corner. At the workload power of 143.3 mW, with the supplies
fed over their M9 pins, sign-off finds 8.3 mV (1.19%) on VDD and 7.2 mV (1.03%) on
VSS (release run S3).

10.7 Clock tree
---------------

The clk tree starts from a root buffer at the center of the core, driven from the
clk pin at the south edge. Its buffers are BUFx12f, BUFx8 and BUFx4f, with a BUFx16f
root. The bank clock pins are taken off the clock before the tree is built, because
the tree builder would give the banks a tree of their own, clocked well before the
registers. Afterwards each bank gets a buffer beside its pins, fed two levels above
the nearest ungated leaf of the register tree, so that the bank is clocked about
when its registers are. In run R23 the clk tree reaches its 20,426 registers 267
to 330 ps after the pin, a skew of 63 ps, and the banks within -19 to +19 ps of the
register mean. The ring_clk tree reaches its 337 registers 151 to 155 ps after the
pin. The ring_clk tree serves only the ring slice and the ring halves
of the crossings.

10.8 Cells
----------

The flow uses LVT cells, and SLVT cells only on paths that need them, at most 28% of
all cells. Run R23 has 25.5%. RVT cells are read only for the port driver
of the constraints. Synthesis does not use the smallest drive strengths, latches,
negative-edge flip-flops, flip-flops with an asynchronous set or reset, or DFFHQx4,
which has no scan twin. Scan flip-flops enter only by the scan swap, and clock gates
only through their wrapper.

11. Sizes and margins
=====================

The main sizes follow from the function and the targets, as the following table
gives.

===========================  =====================  ==================================================
Size                         Value                  Derivation
===========================  =====================  ==================================================
Product part                 39 bits                Two 19-bit operands, sum of two products
Accumulator                  48 bits                25 covariance terms of at most 2^37 need 43 bits
Mantissa                     18 bits + 1            Given, the extra bit takes rounding only (4.4)
Tridiagonal register         26 bits                ET = Emax + 4 holds a shifted first element (4.7)
Chase values                 39 bits                27-bit pair with 12 fraction bits (4.7)
Reciprocal square root       128 segments           Error 2^-21.5 against 2^-17.4 of a Newton step
CORDIC                       18 iterations          Error at most 0.61 code for magnitudes of 100 up
Matrix bank depth            32 words               Columns 2k and 2k+1 need 4k+3 words, 31 in bank 7
Eigenvector bank depth       32 words               16 rows of W, then 8 words of signal vectors
Scalar registers             64 words               32 for v and q, 16 for the diagonal, 16 scalars
Vector accumulators          16                     One p(i) for each row of the Householder product
Snapshot queue               128 words              8 slots of 16 beats
Result queue                 8 words                Two detections of four sources
Result wait point            4 free words           One detection of four sources
Event counts                 8 bits                 About 50 results can fall in one crossing time
Angle code step              pi/32768               16-bit code over one turn of phase
Counter width                32 bits                DETECTIONS wraps after 14.6 hours at 4,096 per 50 ms
Givens loop                  14 of 15 cycles        About 71 cycles a detection at two lanes for each cycle
Cycle margin at two lanes    1,774 cycles           9,026 in the cycle model against 10,800
Frame margin at two lanes    30%                    9,026 against 12,817 cycles a detection
Scan chain length            1,300                  20,426 flip-flops on clk over 16, up to the next 50
M7 tracks for signals        2 of 3                 One track in three reserved (10.5)
===========================  =====================  ==================================================

12. Verification
================

The bit-exact reference model and this specification come before the RTL. The model
writes the test cases that the testbench reads, and the testbench is written from
this specification and the interface document. Its workload run keeps the input
queue full and prints the mean cycles per detection in steady state and the lane
count read from the ID register. Further runs cover back-pressure, each reset alone
in mid-traffic, an access in the first cycle after each reset, ring reads and
writes, framing errors, the sweep limit, saturation, detections without a source,
corner cases of the input and two to four sources with shared azimuth or elevation.
A scan shift simulation runs through every chain of the routed netlist, and a
four-state simulation shows that no control output is unknown after reset.

On the RTL of the first full build all ten runs pass, and the coverage check finds
99.0% of the lines and 98.6% of the branches reached. Of the drawn mutants, 29 of 30
and 17 of 20 in control logic are caught, and one and two more are proved equivalent
(sign-off run S2, and the same after the saturation case was added). The scan shift simulation passes on all 17
chains of the routed netlist, and the routed netlist is equivalent to the RTL with
scan_en at 0.

Two weaknesses are known:

* Few inputs are known to set the saturation flag. Channel 11 at -1, channel 47 at
  +1 and channel 61 at 1 + j, with every other channel zero, set it: the Wilkinson
  shift of the pairing meets a denominator abs(h + sigma root)^2 so small that the
  rotation unit's reciprocal of it clips at exponent 127. The saturation run checks
  that input. Channel 27 at -1 + j with channel 52 at +1 set the flag in revision 1
  only, and return saturation 0 in engine revision 2, whose pairing shift takes no
  reciprocal that clips there. Full-scale random and checkerboard snapshots, one
  channel at full scale, a single LSB, clipped two-source inputs, near-coincident
  sources, very low noise and 240 random detections with source amplitudes up to
  40,000 LSB leave the flag clear once the column exponent floor of section 4.4 is
  in place. No input is known that saturates a lane's normaliser, so that report
  path has no test at the ports.
* Four mutants of the sign-off draw survive at two lanes. Two change nothing that
  can be seen at the ports, and two need a held lane register load or two
  eigenvector banks read at different addresses in one cycle, which the two-lane
  schedule never issues. The mutant check runs benches of the block's top only, so
  the engine unit runs at four and six lanes, which exercise those interlocks, do
  not count. Unit benches of the bank array and the lane control at two lanes kill
  all four (``tests/unit/mutants``). One of them, the lane control's idle write
  counts, is caught only by reading the counts inside the unit.

Full-scale random snapshots have needed up to 34 QR sweeps. A snapshot with one array
column or one to three channels active has eigenvalues of multiplicity four or more,
and QR can need far more sweeps. Of 100 random snapshots of each kind, three with one
column and one with a few channels had not converged after 63 sweeps, the largest
SWEEP_LIMIT, and the next largest count was 57 (``model/r2/sweep_count_r2.py``). Such
snapshots are flagged at the reset value of 40. The sweep-limit run lowers
SWEEP_LIMIT to 3.
