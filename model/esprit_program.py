# ----------------------------------------------------------------------------
# esprit_program.py : ESPRIT schedule of the block, bit-exact
# ----------------------------------------------------------------------------
"""The detection program in the schedule instruction set, and its runner."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith   # noqa: E402
import engine  # noqa: E402
from engine import (  # noqa: E402
    ACC_ADD, ACC_TREE, BRANCH_QR_DONE, BRANCH_SOURCES_EQ, COUNT_QR, MATRIX_BANK, VECTOR_BANK, VLR_SCALAR,
    W1_BANK, W2_SCALAR, X_BANK, X_LREG, Y_ONE)

# ----------------------------------------------------------------------------
# Scalar registers
# ----------------------------------------------------------------------------
ZERO        = 0
ONE         = 1
TINY        = 2     # max diagonal * 2^-24, gives a zero x0 the unit phase
PHASE       = 3     # running D_k of the phase scaling
TAU         = 4
ALPHA       = 5
MAXIMUM     = 6     # max diagonal of the matrix in the banks
MINUS_J     = 5     # -j after the Householder steps (shares ALPHA)
TEMP        = 8     # S8..15, reductions
WORK        = engine.DIAGONAL_BASE      # S16..31: diagonal, p', scratch
VECTORS     = engine.VECTOR_BASE        # S32..63: v(r) at 32 + 2r, p(r) then q(r) at 33 + 2r

# ----------------------------------------------------------------------------
# Exponent registers
# ----------------------------------------------------------------------------
XE_EXACT    = 0     # covariance accumulation, exact at exponent 0
XE_W        = 1     # eigenvector words
XE_PRODUCT  = 2     # p' = A v
XE_UPDATE   = 3     # new diagonal and rank-two update
XE_VECTOR   = 4     # row and Householder vector moves
XE_RESULT   = 5     # eigenvalue exponent of the result words
XE_COLUMN   = engine.COLUMN_EXPONENT    # XE16..31: column exponents

# ----------------------------------------------------------------------------
# Index registers
# ----------------------------------------------------------------------------
X_STEP      = 1     # k
X_DOUBLE    = 2     # 2k

# ----------------------------------------------------------------------------
# Bank words
# ----------------------------------------------------------------------------
TAU_BANK    = MATRIX_BANK + 0   # tau_k at word 16 + k
ALPHA_BANK  = MATRIX_BANK + 1   # e_k = |b_k| at word 16 + k
PHASE_BANK  = MATRIX_BANK + 2   # D_k at word 16 + k
SIDE_BASE   = 16                # free in matrix banks 0..2 (their columns end at word 10)
SIGNAL_BASE = 16                # u_m(j) in eigenvector bank j/2 at word 16 + 2m + j%2


def column_base(column):
    """Address of a(0, column) in its matrix bank."""
    return column if column & 1 else 0


# ----------------------------------------------------------------------------
# Reductions on scalar registers
# ----------------------------------------------------------------------------
def reduce16(p, operation, source, result):
    """result <- operation over S[source..source+15], through TEMP."""
    getattr(p, operation)(TEMP, source, source + 8, count=8)
    getattr(p, operation)(TEMP, TEMP, TEMP + 4, count=4)
    getattr(p, operation)(TEMP, TEMP, TEMP + 2, count=2)
    getattr(p, operation)(result, TEMP, TEMP + 1)


# ----------------------------------------------------------------------------
# Covariance
# ----------------------------------------------------------------------------
def covariance(p):
    engine.emit_covariance(p, XE_EXACT, scratch=0)
    p.smov(MAXIMUM, 0)


# ----------------------------------------------------------------------------
# Householder tridiagonalisation
# ----------------------------------------------------------------------------
def move_row(p, exponent, conjugate, target, step_register, low):
    """S[target + 2j] <- (conj) a(row, j) for j >= low + row, others unchanged."""
    for first, count in engine.column_groups(p.lanes, range(1, 16)):
        fields = engine._column_fields(first)
        p.vmac(lanes=count, xsrc=X_BANK, xconj=conjugate, ysrc=Y_ONE, accop=ACC_ADD, fresh=1,
               eacc=exponent, axr=step_register, tri=1, limit=first - low, tstride=2, trix=1,
               w2=W2_SCALAR, w2idx=target + 2 * first, w2stride=4, e2=engine.AUTOMATIC_EXPONENT,
               **fields)


def householder_step(p):
    lanes = p.lanes

    # x = conj(row k) right of the diagonal into the even slots, zero elsewhere
    p.sxew(XE_VECTOR, MAXIMUM, imm=1)
    p.smov(VECTORS, ZERO, count=16, dstride=2, astride=0)
    move_row(p, XE_VECTOR, 1, VECTORS, X_STEP, 1)

    # phase of x0 (y = x0 + tiny), |x0|, and |x|^2; ordered so that the long
    # latencies overlap
    scratch = WORK + 1
    p.sadd(scratch, VECTORS + 2, TINY, x=X_DOUBLE, xmask=2)       # y
    p.smag(scratch + 1, scratch)                                  # |y|^2
    p.smag(scratch + 4, VECTORS + 2, x=X_DOUBLE, xmask=2)         # |x0|^2
    p.srsqrt(scratch + 2, scratch + 1)
    p.smag(VECTORS + 1, VECTORS, count=16, dstride=2, astride=2)
    p.smul(scratch + 3, scratch, scratch + 2)                     # phase
    p.smul(scratch + 4, scratch + 4, scratch + 2)                 # |x0|, zero for x0 = 0
    p.sadd(TEMP, VECTORS + 1, VECTORS + 17, count=8, astride=2, bstride=2)
    p.sadd(TEMP, TEMP, TEMP + 4, count=4)
    p.sadd(TEMP, TEMP, TEMP + 2, count=2)
    p.sadd(WORK, TEMP, TEMP + 1)                                  # |x|^2

    # alpha, tau, v0
    p.srsqrt(scratch + 5, WORK)
    p.smul(ALPHA, WORK, scratch + 5)                              # alpha
    p.sadd(scratch + 6, ALPHA, scratch + 4)                       # alpha + |x0|
    p.smul(scratch + 7, ALPHA, scratch + 6)                       # |v|^2 / 2
    p.smul(VECTORS + 2, scratch + 3, scratch + 6, x=X_DOUBLE, xmask=4)   # v0
    p.srecip(TAU, scratch + 7)
    p.smul(scratch + 8, ALPHA, MAXIMUM)

    # D_{k+1} = -D_k * phase, side values to the banks
    p.smul(scratch + 9, PHASE, scratch + 3)
    p.sneg(PHASE, scratch + 9)
    p.sst(a=TAU, bank=TAU_BANK, address=SIDE_BASE, x=X_STEP, xmask=2)
    p.sst(a=ALPHA, bank=ALPHA_BANK, address=SIDE_BASE, x=X_STEP, xmask=2)
    p.sst(a=PHASE, bank=PHASE_BANK, address=SIDE_BASE + 1, x=X_STEP, xmask=2)

    # p' = A v into VA; |v(j)| <= |v| <= 2 alpha
    p.sxew(XE_PRODUCT, scratch + 8, imm=3)
    p.svaclr(imm=XE_PRODUCT)
    engine.emit_householder_product(p, XE_PRODUCT, X_STEP, X_DOUBLE)

    # p = tau p' into the odd slots, K = tau/2 Re(v^H p), q = p - K v
    p.sva(WORK, 0, count=16)
    p.smul(VECTORS + 1, WORK, TAU, count=16, dstride=2, astride=1, bstride=0)
    p.smulc(WORK, VECTORS + 1, VECTORS, count=16, dstride=1, astride=2, bstride=2)
    reduce16(p, "sadd", WORK, WORK)
    p.smul(WORK + 1, WORK, TAU)
    p.sre(WORK + 2, WORK + 1)
    p.sscale(WORK + 3, WORK + 2, imm=-1)

    # K sits in WORK + 3, so K v fills WORK + 4..15 and then WORK + 0..3
    p.smul(WORK + 4, VECTORS, WORK + 3, count=12, dstride=1, astride=2, bstride=0)
    p.smul(WORK, VECTORS + 24, WORK + 3, count=4, dstride=1, astride=2, bstride=0)
    p.ssub(VECTORS + 1, VECTORS + 1, WORK + 4, count=12, dstride=2, astride=2, bstride=1)
    p.ssub(VECTORS + 25, VECTORS + 25, WORK, count=4, dstride=2, astride=2, bstride=1)

    # |v| |q| <= |v| |p| + |K| |v|^2 <= 4 |A| <= 64 max diagonal, so the update
    # exponent needs no norm of q
    p.sxew(XE_UPDATE, MAXIMUM, imm=8)

    # new diagonal, max, column exponents, update
    engine.emit_new_diagonal(p, XE_UPDATE)
    reduce16(p, "smax", WORK, MAXIMUM)
    p.sxeb(XE_COLUMN, MAXIMUM, WORK, count=16, astride=0, bstride=1)
    engine.emit_rank_two_update(p, XE_UPDATE, X_STEP, X_DOUBLE)

    # v_k into row k, columns k+1..15
    p.sxew(XE_VECTOR, ALPHA, imm=2)
    for first, count in engine.column_groups(lanes, range(1, 16)):
        fields = engine._column_fields(first)
        p.vlr(2, VLR_SCALAR, lanes=count, idx=VECTORS + 2 * first, lstride=4)
        p.vmac(lanes=count, xsrc=X_LREG, lreg=2, ysrc=Y_ONE, accop=ACC_ADD, fresh=1,
               eacc=XE_VECTOR, axr=X_STEP, tri=1, limit=first - 1, tstride=2, trix=1,
               w1=W1_BANK, w1auto=1, **fields)

    p.addx(X_STEP, 1)
    p.addx(X_DOUBLE, 2)


def householder(p):
    p.setx(X_STEP, 0)
    p.setx(X_DOUBLE, 0)
    p.smov(PHASE, ONE)
    p.sst(a=PHASE, bank=PHASE_BANK, address=SIDE_BASE)
    with p.loop(14):
        householder_step(p)

    # last subdiagonal b_14 = conj(a(14, 15)) and D_15
    scratch = WORK
    p.sld(scratch, bank=MATRIX_BANK + 7, address=column_base(15) + 14)
    p.sconj(scratch + 1, scratch)
    p.sadd(scratch + 2, scratch + 1, TINY)
    p.smag(scratch + 3, scratch + 2)
    p.srsqrt(scratch + 4, scratch + 3)
    p.smul(scratch + 5, scratch + 2, scratch + 4)
    p.smul(ALPHA, scratch + 3, scratch + 4)
    p.smul(PHASE, PHASE, scratch + 5)
    p.sst(a=ALPHA, bank=ALPHA_BANK, address=SIDE_BASE + 14)
    p.sst(a=PHASE, bank=PHASE_BANK, address=SIDE_BASE + 15)


# ----------------------------------------------------------------------------
# Tridiagonal QR
# ----------------------------------------------------------------------------
def eigenvector_identity(p):
    """W = I in words 0..15 of the eigenvector banks, every word at exponent 0."""
    p.sldi(WORK, arith.pack(0, 0, 0))
    p.sldi(WORK + 1, arith.pack(0, 0, 1 << 17))
    p.sldi(WORK + 2, arith.pack(0, 1 << 17, 0))
    for k in range(8):
        p.sst(a=WORK, bank=VECTOR_BANK + k, address=0, count=16, dstride=1, astride=0)
    for k in range(8):
        p.sst(a=WORK + 1, bank=VECTOR_BANK + k, address=2 * k)
        p.sst(a=WORK + 2, bank=VECTOR_BANK + k, address=2 * k + 1)


def tridiagonal_qr(p):
    for column in range(16):
        bank = MATRIX_BANK + column // 2
        p.sld(WORK + column, bank=bank, address=column_base(column) + column)
    p.sld(VECTORS, bank=ALPHA_BANK, address=SIDE_BASE, count=15, dstride=1, astride=1)
    p.strld(a=WORK, b=VECTORS)
    p.sqrinit()
    p.label("sweep")
    p.sqrsweep()
    p.br(BRANCH_QR_DONE, "qr_end")
    with p.loop(source=COUNT_QR):
        p.sgivens()
        p.vrot(XE_W)
    p.jmp("sweep")
    p.label("qr_end")
    p.ssrc()
    p.strst(WORK, 0, count=16)
    reduce16(p, "smax", WORK, WORK)
    p.sxew(XE_RESULT, WORK, imm=0)


# ----------------------------------------------------------------------------
# Back-transform of the signal eigenvectors
# ----------------------------------------------------------------------------
XE_DOT      = 6     # v_k^H u_m
XE_AXPY     = 7     # u_m + c_m v_k
SIGNAL_D    = 16    # S16..31: D_j during the back-transform
SIGNAL_TAU  = 32    # S32..45: tau_k
SIGNAL_C    = 48    # S48..51: c_m = -tau_k v_k^H u_m
SIGNAL_WORK = 52    # S52..63


def signal_start(p, source):
    """u_m = D * row IDX[m] of W, stored at words 16 + 2m + j%2."""
    words = VECTORS + 24
    reals = VECTORS
    product = VECTORS + 16
    p.setx(X_STEP, imm=source, source=engine.INDEX_SIGNAL)
    for k in range(8):
        p.sld(words + k, bank=VECTOR_BANK + k, address=0, x=X_STEP, xmask=2)
    p.sre(reals, words, count=8, dstride=2, astride=1)
    p.smul(product, words, MINUS_J, count=8, dstride=1, astride=1, bstride=0)
    p.sre(reals + 1, product, count=8, dstride=2, astride=1)
    p.smul(product, reals, SIGNAL_D, count=16, dstride=1, astride=1, bstride=1)
    for k in range(8):
        p.sst(a=product + 2 * k, bank=VECTOR_BANK + k, address=SIGNAL_BASE + 2 * source,
              count=2, dstride=1, astride=1)


def masked_vector(p, first, count, register):
    """LR[register] of each lane <- v_k(j) from row k, zero for j <= k."""
    fields = engine._column_fields(first)
    p.vlr(register, VLR_SCALAR, lanes=count, idx=ZERO, lstride=0)
    p.vmac(lanes=count, xsrc=X_BANK, ysrc=Y_ONE, accop=ACC_ADD, fresh=1, eacc=XE_DOT,
           axr=X_STEP, tri=1, limit=first - 1, tstride=2, trix=1, w1=engine.W1_LREG, w1auto=1,
           lreg=register, **fields)


def back_transform(p):
    # D into S, u_m = 0
    p.sldi(MINUS_J, arith.pack(0, -(1 << 17), 0))
    p.sld(SIGNAL_D, bank=PHASE_BANK, address=SIDE_BASE, count=16)
    for k in range(8):
        p.sst(a=ZERO, bank=VECTOR_BANK + k, address=SIGNAL_BASE, count=8, astride=0)
    for source in range(4):
        p.br(engine.BRANCH_SOURCES_LT, "signal_ready", imm=source + 1)
        signal_start(p, source)
    p.label("signal_ready")
    p.sld(SIGNAL_TAU, bank=TAU_BANK, address=SIDE_BASE, count=14)

    # reflectors k = 13..0
    p.sxei(XE_AXPY, imm=5)
    p.setx(X_STEP, 13)
    with p.loop(14):
        p.sld(SIGNAL_WORK, bank=ALPHA_BANK, address=SIDE_BASE, x=X_STEP, xmask=2)
        p.sxew(XE_DOT, SIGNAL_WORK, imm=3)
        p.svaclr(imm=XE_DOT)
        groups = engine.column_groups(p.lanes, range(1, 16))
        kept = len(groups) <= engine.LANE_REGISTERS
        for index, (first, count) in enumerate(groups):
            register = index if kept else 0
            masked_vector(p, first, count, register)
            p.vmac(lanes=count, blocks=4, xsrc=X_BANK, ysrc=engine.Y_LREG, lreg=register, yconj=1,
                   accop=ACC_TREE, eacc=XE_DOT, vbase=0,
                   abank=VECTOR_BANK + first // 2, abank_stride=1, aaddr=SIGNAL_BASE + first % 2,
                   ablock=2)
        p.sva(SIGNAL_WORK, 0, count=4)
        p.smul(SIGNAL_WORK + 4, SIGNAL_WORK, SIGNAL_TAU, count=4, bstride=0, x=X_STEP, xmask=1)
        p.sneg(SIGNAL_C, SIGNAL_WORK + 4, count=4)
        for index, (first, count) in enumerate(groups):
            register = index if kept else 0
            if not kept:
                masked_vector(p, first, count, register)
            p.vmac(lanes=count, blocks=4, xsrc=X_LREG, lreg=register, ysrc=engine.Y_BROADCAST,
                   bsrc=engine.B_SCALAR, bidx=SIGNAL_C, bstride=1, accop=ACC_ADD, preload=1,
                   eacc=XE_AXPY, abank=VECTOR_BANK + first // 2, abank_stride=1,
                   aaddr=SIGNAL_BASE + first % 2, ablock=2, w1=W1_BANK, w1auto=1)
        p.addx(X_STEP, -1)


# ----------------------------------------------------------------------------
# Least-squares rotation per axis
# ----------------------------------------------------------------------------
XE_GRAM     = 8     # sums of products of signal vector entries
X_SOURCE    = 3     # 2m
X_ROW       = 4     # 8m
AUGMENTED   = 32    # S32..63: row r of [G | C] at 32 + 8r
AZIMUTH     = 16    # S16..31: Psi_az, row-major


def lane_chunks(lanes, banks):
    """Runs of at most `lanes` banks from a list of equally spaced banks."""
    return [banks[index:index + lanes] for index in range(0, len(banks), lanes)]


def gram_pass(p, groups):
    """VA[n] += sum over the groups' elements of conj(u_m(e - shift)) u_n(e), m = X_SOURCE / 2.

    A group is (lane banks, element parity, banks of the partner elements, their
    parity); the lanes read u_n(e) from their own bank and hold u_m of the partner.
    """
    for banks, parity, partner_banks, partner_parity in groups:
        count = len(banks)
        stride = banks[1] - banks[0] if count > 1 else 1
        partner_stride = partner_banks[1] - partner_banks[0] if count > 1 else 1
        p.vlr(0, engine.VLR_OWN, lanes=count, bank=VECTOR_BANK + partner_banks[0],
              bstride=partner_stride, idx=SIGNAL_BASE + partner_parity, x=X_SOURCE, lstride=0)
        p.vmac(lanes=count, blocks=4, xsrc=X_BANK, ysrc=engine.Y_LREG, lreg=0, yconj=1,
               accop=ACC_TREE, eacc=XE_GRAM, vbase=0,
               abank=VECTOR_BANK + banks[0], abank_stride=stride, aaddr=SIGNAL_BASE + parity, ablock=2)


def axis_groups(lanes, axis):
    """Element groups of the first selection (Gram) and of the shifted one (cross)."""
    gram = []
    cross = []
    if axis == "azimuth":
        # elements with column e%4 < 3; lane banks two apart keep e%4 fixed
        for bank_parity, parity in ((0, 0), (0, 1), (1, 0)):
            for banks in lane_chunks(lanes, list(range(bank_parity, 8, 2))):
                gram.append((banks, parity, banks, parity))
        for bank_parity, parity in ((0, 1), (1, 0), (1, 1)):
            for banks in lane_chunks(lanes, list(range(bank_parity, 8, 2))):
                if parity == 1:
                    partner = (banks, 0)
                else:
                    partner = ([bank - 1 for bank in banks], 1)
                cross.append((banks, parity, partner[0], partner[1]))
    else:
        # elements of rows 0..2 (e < 12) against rows 1..3 (e + 4)
        for parity in (0, 1):
            for banks in lane_chunks(lanes, list(range(0, 6))):
                gram.append((banks, parity, banks, parity))
            for banks in lane_chunks(lanes, list(range(2, 8))):
                cross.append((banks, parity, [bank - 2 for bank in banks], parity))
    return gram, cross


def gauss_jordan(p):
    """[G | C] -> [I | G^-1 C] in place, pivots in order, no exchange."""
    for pivot in range(4):
        row = AUGMENTED + 8 * pivot
        p.srecip(TEMP, row + pivot)
        p.smul(row, row, TEMP, count=8, bstride=0)
        for other in range(4):
            if other == pivot:
                continue
            target = AUGMENTED + 8 * other
            p.smul(TEMP, row, target + pivot, count=8, bstride=0)
            p.ssub(target, target, TEMP, count=8)


def least_squares(p, axis):
    """Row m of [G | C] for m = 0..3, then the Gauss-Jordan solve."""
    gram, cross = axis_groups(p.lanes, axis)
    p.sxei(XE_GRAM, imm=2)
    p.setx(X_SOURCE, 0)
    p.setx(X_ROW, 0)
    with p.loop(4):
        p.svaclr(imm=XE_GRAM)
        gram_pass(p, gram)
        p.sva(AUGMENTED, 0, count=4, x=X_ROW, xmask=4)
        p.svaclr(imm=XE_GRAM)
        gram_pass(p, cross)
        p.sva(AUGMENTED + 4, 0, count=4, x=X_ROW, xmask=4)
        p.addx(X_SOURCE, 2)
        p.addx(X_ROW, 8)
    gauss_jordan(p)


def rotations(p):
    least_squares(p, "azimuth")
    for row in range(4):
        p.smov(AZIMUTH + 4 * row, AUGMENTED + 8 * row + 4, count=4)
    least_squares(p, "elevation")


# ----------------------------------------------------------------------------
# Pairing: Schur form of Psi_az + w Psi_el, applied to both
# ----------------------------------------------------------------------------
EPSILON     = 2     # 2^-60, gives a zero pivot the unit phase
WEIGHT      = 3     # w = 0.375 + 0.25j
IMAGINARY   = 4     # j
MATRIX_A    = 16    # S16..31: Q^H Psi_az Q, row-major
MATRIX_B    = 32    # S32..47: Q^H Psi_el Q
COEFFICIENT = 48    # S48..59: rotation k as c, s, conj(s), -conj(s) at 48 + 4k
SHIFT       = 60
COLUMN_C    = 61    # S61..63: c, s, conj(s) of the column rotation
X_ROW4      = 3     # 4k
X_PIVOT     = 4     # 4i + c of the pivot entry
X_ELEMENT   = 5     # 4r + k
X_WINDOW    = 6     # m, last row of the active window
X_CORNER    = 7     # 5 (m - 1)
X_ITERATIONS = 2    # m + 1, iterations of window m


def pair_entry(p, target, offset, x):
    """S[target] <- A(entry) + w B(entry), entry at offset + X."""
    p.smul(target, MATRIX_B + offset, WEIGHT, x=x, xmask=2)
    p.sadd(target, target, MATRIX_A + offset, x=x, xmask=1)


def givens(p):
    """Rotation of rows i, i+1 that zeroes H(i+1, c) against H(i, c).

    X_PIVOT = 4i + c, X_ROW4 = 4i. c = |a|/r, s = phase(a) conj(b)/r; a zero pair
    gives the identity through EPSILON.
    """
    t = TEMP
    p.smul(t, MATRIX_B, WEIGHT, x=X_PIVOT, xmask=2)
    p.smul(t + 1, MATRIX_B + 4, WEIGHT, x=X_PIVOT, xmask=2)
    p.sadd(t, t, MATRIX_A, x=X_PIVOT, xmask=1)
    p.sadd(t + 1, t + 1, MATRIX_A + 4, x=X_PIVOT, xmask=1)
    p.sadd(t, t, EPSILON)
    p.smag(t + 2, t)
    p.smag(t + 3, t + 1)
    p.srsqrt(t + 4, t + 2)
    p.sadd(t + 5, t + 2, t + 3)
    p.smul(t + 6, t + 2, t + 4)
    p.smul(t + 2, t, t + 4)
    p.srsqrt(t + 7, t + 5)
    p.smulc(t + 3, t + 2, t + 1)
    p.smul(COEFFICIENT, t + 6, t + 7, x=X_ROW4, xmask=4)
    p.smul(COEFFICIENT + 1, t + 3, t + 7, x=X_ROW4, xmask=4)
    p.sconj(COEFFICIENT + 2, COEFFICIENT + 1, x=X_ROW4, xmask=6)
    p.sneg(COEFFICIENT + 3, COEFFICIENT + 2, x=X_ROW4, xmask=6)


def rotate_rows(p, base):
    """Rows i, i+1 (X_ROW4 = 4i) of a matrix by the rotation at 48 + 4i."""
    t = TEMP
    p.smul(t, base, COEFFICIENT, count=4, bstride=0, x=X_ROW4, xmask=3)
    p.smul(t + 4, base + 4, COEFFICIENT + 1, count=4, bstride=0, x=X_ROW4, xmask=3)
    p.sadd(t, t, t + 4, count=4)
    p.smul(t + 4, base, COEFFICIENT + 3, count=4, bstride=0, x=X_ROW4, xmask=3)
    p.smul(base + 4, base + 4, COEFFICIENT, count=4, bstride=0, x=X_ROW4, xmask=7)
    p.sadd(base + 4, base + 4, t + 4, count=4, x=X_ROW4, xmask=6)
    p.smov(base, t, count=4, x=X_ROW4, xmask=4)


def rotate_columns(p):
    """Columns k, k+1 of both matrices by G^H; X_ELEMENT runs 4r + k over the rows."""
    t = TEMP
    p.smov(COLUMN_C, COEFFICIENT, count=3, x=X_ROW4, xmask=2)
    with p.loop(4):
        for base, scratch in ((MATRIX_A, t), (MATRIX_B, t + 4)):
            p.smul(scratch, base, COLUMN_C, count=2, bstride=0, x=X_ELEMENT, xmask=2)
            p.smul(scratch + 2, base + 1, COLUMN_C + 2, count=2, astride=-1, bstride=-1, x=X_ELEMENT, xmask=2)
        for base, scratch in ((MATRIX_A, t), (MATRIX_B, t + 4)):
            p.sadd(base, scratch, scratch + 2, x=X_ELEMENT, xmask=4)
            p.ssub(base + 1, scratch + 1, scratch + 3, x=X_ELEMENT, xmask=4)
        p.addx(X_ELEMENT, 4)
    p.addx(X_ELEMENT, -15)


def similarity(p):
    """One rotation of the Hessenberg reduction, rows and columns i, i+1.

    X_PIVOT = 4i + c, X_ROW4 = 4i, X_ELEMENT = i; X_ELEMENT leaves as i + 1.
    """
    givens(p)
    rotate_rows(p, MATRIX_A)
    rotate_rows(p, MATRIX_B)
    rotate_columns(p)


def wilkinson(p):
    """SHIFT <- eigenvalue of the window's trailing 2x2 of H nearer its last entry.

    X_CORNER = 5 (m - 1). mu = d - bc / (h + sigma root), h = (a - d)/2,
    root = sqrt(h^2 + bc), sigma = sign Re(conj(h) root). Independent chains
    are interleaved, since every dependent operation waits for its operand.
    """
    t = TEMP
    q = COEFFICIENT

    # a, b, c, d of H = A + w B
    for index, offset in enumerate((0, 1, 4, 5)):
        p.smul(q + index, MATRIX_B + offset, WEIGHT, x=X_CORNER, xmask=2)
    for index, offset in enumerate((0, 1, 4, 5)):
        p.sadd(q + index, q + index, MATRIX_A + offset, x=X_CORNER, xmask=1)

    # h, bc, z = h^2 + bc
    p.ssub(q + 4, q, q + 3)
    p.smul(q + 6, q + 1, q + 2)                 # bc
    p.sscale(q + 4, q + 4, imm=-1)              # h
    p.smul(q + 5, q + 4, q + 4)
    p.sadd(q + 7, q + 5, q + 6)                 # z

    # root of z: |z| and the sign of Im z side by side
    p.smag(t, q + 7)
    p.smul(t + 4, q + 7, MINUS_J)
    p.srsqrt(t + 1, t)
    p.sre(t + 4, t + 4)
    p.sre(t + 3, q + 7)                         # Re z
    p.sadd(t + 4, t + 4, EPSILON)               # Im z, zero taken as positive
    p.smul(t + 2, t, t + 1)                     # |z|
    p.smul(t + 5, t + 4, t + 4)
    p.sadd(t + 6, t + 2, t + 3)
    p.ssub(t + 7, t + 2, t + 3)
    p.srsqrt(t + 5, t + 5)
    p.sscale(t + 6, t + 6, imm=-1)
    p.sscale(t + 7, t + 7, imm=-1)
    p.smul(t + 4, t + 4, t + 5)                 # sign Im z
    p.srsqrt(t, t + 6)
    p.srsqrt(t + 1, t + 7)
    p.smul(t + 6, t + 6, t)                     # Re root
    p.smul(t + 7, t + 7, t + 1)                 # |Im root|
    p.smul(t + 7, t + 7, t + 4)
    p.smul(t + 7, t + 7, IMAGINARY)
    p.sadd(q + 8, t + 6, t + 7)                 # root

    # sign choice and mu
    p.smulc(t, q + 8, q + 4)
    p.sre(t, t)
    p.sadd(t, t, EPSILON)
    p.smul(t + 1, t, t)
    p.srsqrt(t + 2, t + 1)
    p.smul(t + 1, t, t + 2)                     # sigma
    p.smul(t + 3, q + 8, t + 1)
    p.sadd(t + 4, q + 4, t + 3)                 # denominator
    p.smag(t + 5, t + 4)
    p.smulc(t + 7, q + 6, t + 4)
    p.srecip(t + 6, t + 5)
    p.smul(t + 7, t + 7, t + 6)
    p.ssub(SHIFT, q + 3, t + 7)


def shift_diagonal(p, operation):
    for index in range(4):
        getattr(p, operation)(MATRIX_A + 5 * index, MATRIX_A + 5 * index, SHIFT)


def pairing(p):
    p.sldi(EPSILON, arith.pack(-59, 0, 1 << 16))
    p.sldi(WEIGHT, arith.pack(0, 1 << 15, 3 << 14))
    p.sldi(IMAGINARY, arith.pack(0, 1 << 17, 0))
    p.sldi(MINUS_J, arith.pack(0, -(1 << 17), 0))
    for row in range(4):
        p.smov(MATRIX_B + 4 * row, AUGMENTED + 8 * row + 4, count=4)

    # one source: the 1x1 matrices are their own diagonals
    p.br(BRANCH_SOURCES_EQ, "pairing_codes", imm=1)

    # Hessenberg form for three or four sources: rows 2,3 then 1,2 on column 0, rows 2,3 on column 1
    p.setx(X_WINDOW, 1)
    p.setx(X_CORNER, 0)
    p.br(BRANCH_SOURCES_EQ, "pairing_windows", imm=2)
    p.setx(X_PIVOT, 8)
    p.setx(X_ROW4, 8)
    p.setx(X_ELEMENT, 2)
    with p.loop(2):
        similarity(p)
        p.addx(X_PIVOT, -4)
        p.addx(X_ROW4, -4)
        p.addx(X_ELEMENT, -2)
    p.setx(X_PIVOT, 9)
    p.setx(X_ROW4, 8)
    p.setx(X_ELEMENT, 2)
    similarity(p)
    p.setx(X_WINDOW, 2)
    p.setx(X_CORNER, 5)
    p.br(BRANCH_SOURCES_EQ, "pairing_windows", imm=3)
    p.setx(X_WINDOW, 3)
    p.setx(X_CORNER, 10)

    # shifted QR on the windows [0, m], m = count-1 .. 1, with m + 1 iterations each
    p.label("pairing_windows")
    p.setx(X_ITERATIONS, 0, source=engine.INDEX_SOURCES)
    with p.loop(source=engine.COUNT_INDEX, x=X_WINDOW):
        with p.loop(source=engine.COUNT_INDEX, x=X_ITERATIONS):
            wilkinson(p)
            shift_diagonal(p, "ssub")
            p.setx(X_ROW4, 0)
            p.setx(X_PIVOT, 0)
            with p.loop(source=engine.COUNT_INDEX, x=X_WINDOW):
                givens(p)
                rotate_rows(p, MATRIX_A)
                rotate_rows(p, MATRIX_B)
                p.addx(X_ROW4, 4)
                p.addx(X_PIVOT, 5)
            p.setx(X_ROW4, 0)
            p.setx(X_ELEMENT, 0)
            with p.loop(source=engine.COUNT_INDEX, x=X_WINDOW):
                rotate_columns(p)
                p.addx(X_ROW4, 4)
            shift_diagonal(p, "sadd")
        p.addx(X_WINDOW, -1)
        p.addx(X_CORNER, -5)
        p.addx(X_ITERATIONS, -1)

    # codes from the diagonals
    p.label("pairing_codes")
    for index in range(4):
        p.angle(2 * index, MATRIX_A + 5 * index)
        p.angle(2 * index + 1, MATRIX_B + 5 * index)


def results(p):
    p.waitrq(4)
    for count in range(1, 4):
        p.br(BRANCH_SOURCES_EQ, "results_%d" % count, imm=count)
    for count in (4, 3, 2, 1):
        if count < 4:
            p.label("results_%d" % count)
        for index in range(count):
            p.result(index=index, last=int(index == count - 1), exponent=XE_RESULT)
        p.done()
    p.label("empty")
    p.waitrq(4)
    p.result(empty=1, exponent=XE_RESULT)
    p.done()


# ----------------------------------------------------------------------------
# Program
# ----------------------------------------------------------------------------
def constants(p):
    p.sldi(ZERO, arith.zero_word())
    p.sldi(ONE, arith.pack(0, 0, 1 << 17))
    p.sscale(TINY, MAXIMUM, imm=-24)


def build_program(lanes=4):
    p = engine.Program(lanes)
    p.label("start")
    p.load()
    p.sxei(XE_EXACT, imm=0)
    p.sxei(XE_W, imm=0)
    eigenvector_identity(p)
    p.label("phase_covariance")
    covariance(p)
    constants(p)
    p.label("phase_householder")
    householder(p)
    p.label("phase_qr")
    tridiagonal_qr(p)
    p.br(BRANCH_SOURCES_EQ, "empty", imm=0)
    p.label("phase_back_transform")
    back_transform(p)
    p.label("phase_least_squares")
    rotations(p)
    p.label("phase_pairing")
    pairing(p)
    p.label("phase_results")
    results(p)
    return p


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------
_PROGRAMS = {}


def program_words(lanes):
    if lanes not in _PROGRAMS:
        _PROGRAMS[lanes] = build_program(lanes).words()
    return _PROGRAMS[lanes]


def run(detections, lanes=4, givens_loop=engine.GIVENS_LOOP):
    """Runs engine.Detection objects back to back; returns (machine, words per detection)."""
    machine = engine.Machine(program_words(lanes), lanes, givens_loop=givens_loop)
    machine.run(detections)
    grouped = []
    current = []
    for _, word in machine.results:
        current.append(word)
        if (word >> 53) & 1:
            grouped.append(current)
            current = []
    return machine, grouped


def decode_word(word):
    """(azimuth, elevation, index, count, last, sweep limit, saturation, exponent) of a result word."""
    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value
    return (signed(word & 0xFFFF, 16), signed((word >> 16) & 0xFFFF, 16), (word >> 48) & 3,
            (word >> 50) & 7, (word >> 53) & 1, (word >> 54) & 1, (word >> 55) & 1,
            signed((word >> 56) & 0xFF, 8))


# ----------------------------------------------------------------------------
# Accuracy against the floating-point reference
# ----------------------------------------------------------------------------
def accuracy(detections_per_level, seed, lanes=4):
    """Code errors of the program against esprit_float and the true angles."""
    import numpy as np

    import esprit_float
    import gen_cases

    rng = np.random.default_rng(seed)
    print("%-8s %-6s %-6s %-10s %-8s %-6s %-10s %-10s" % (
        "noise", "runs", "count", "exact-ref", "p90", "max", "exact-true", "ref-true"))
    for noise in (300.0, 100.0, 30.0, 10.0, 3.0):
        cases = []
        for _ in range(detections_per_level):
            sources = gen_cases.separated_sources(rng, int(rng.integers(1, 5)))
            cases.append((sources, gen_cases.synthesize(sources, noise, rng)))
        _, grouped = run([engine.Detection(channels, index) for index, (_, channels) in enumerate(cases)],
                         lanes)
        to_reference = []
        to_truth = []
        reference_truth = []
        count_differences = 0
        for (sources, channels), words in zip(cases, grouped):
            fields = [decode_word(word) for word in words]
            count = fields[0][3]
            exact = [(field[0], field[1]) for field in fields[:count]]
            result = esprit_float.run_detection(gen_cases.to_complex(channels))
            reference = list(zip(result.azimuth_codes, result.elevation_codes))
            truth = [(source.azimuth, source.elevation) for source in sources]
            if result.count != count:
                count_differences += 1
                continue
            if count:
                to_reference.append(esprit_float.match_sources(exact, reference))
            if count == len(truth):
                to_truth.append(esprit_float.match_sources(exact, truth))
                reference_truth.append(esprit_float.match_sources(reference, truth))
        print("%-8.0f %-6d %-6d %-10.0f %-8.0f %-6d %-10.0f %-10.0f" % (
            noise, len(cases), count_differences, np.median(to_reference),
            np.percentile(to_reference, 90), max(to_reference), np.median(to_truth),
            np.median(reference_truth)))


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(description="code errors of the program against the float reference")
    parser.add_argument("--detections", type=int, default=40)
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()
    accuracy(arguments.detections, arguments.seed, arguments.lanes)
