# ----------------------------------------------------------------------------
# program_r2.py : detection program of engine revision 2
# ----------------------------------------------------------------------------
"""The ESPRIT program of engine revision 2, assembled into its two tables, and its runner.

The schedule follows Riftia-DOA Engine Revision 2, section 3. The main table
loops where revision 1 loops (Householder steps, back-transform reflectors,
QR sweeps, pairing windows, iterations and rotations), with the step, window
and rotation in index registers; a loop body holds two steps where a register
or an exponent goes by the parity of the step. The sub-programs take their
step and column operands from the index registers captured at vsub and from
the vsub arguments.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import arith           # noqa: E402
import engine          # noqa: E402
import engine_r2       # noqa: E402
import esprit_program  # noqa: E402
from engine_r2 import (LS_PIVOT, LS_RECIP, P_COSINE, P_ENTRY, P_FIRST, P_SHIFT, VA_NORM,  # noqa: E402
                       argument, operand, psi_location)

# ----------------------------------------------------------------------------
# Scalar registers (32 words)
# ----------------------------------------------------------------------------
ZERO        = 0
ONE         = 1
TINY        = 2
PHASE       = 3
TAU         = 4
ALPHA       = 5
MAXIMUM     = 6
X0          = 7
Y           = 8
Y_SQUARED   = 9
X0_Y        = 10
ROOT_Y      = 11
PHASE_X0    = 12
ABS_X0      = 13
NORM        = 14
ROOT_NORM   = 15
ALPHA_X0    = 16
HALF_NORM_V = 17
V0          = 18
ALPHA_MAX   = 19
PHASE_NEXT  = 20
DOT         = 21
DOT_TAU     = 22
DOT_REAL    = 23
K           = 24
QR_WORDS    = 16    # S16..31, diagonal of the tridiagonal load
QR_OFF      = 1     # S1..15, its off-diagonal

BT_ALPHA    = (8, 9)        # e_k, by reflector parity
BT_TAU      = (10, 11)      # tau_k
BT_DOT      = 12            # S12..15: v_k^H u_m
BT_SCALED   = 16            # S16..19: tau_k v_k^H u_m
BT_C        = 20            # S20..23: c_m = -tau_k v_k^H u_m

P_EPSILON   = 2
P_WEIGHT    = 3
P_IMAGINARY = 4
P_MINUS_J   = 5
P_TEMP      = 23            # S23..31

# ----------------------------------------------------------------------------
# Exponent registers
# ----------------------------------------------------------------------------
XE_W        = esprit_program.XE_W
XE_PRODUCT  = 2
XE_UPDATE   = (3, 9)    # by step parity, so that the next step's may be set early
XE_DOT      = 10        # v^H p, at most 2 |A22| <= 32 MAX
XE_BT_DOT   = (11, 12)  # v_k^H u_m, by reflector parity
XE_AXPY     = esprit_program.XE_AXPY
XE_GRAM     = esprit_program.XE_GRAM

# ----------------------------------------------------------------------------
# Index registers and side words
# ----------------------------------------------------------------------------
X_STEP      = 1     # Householder step k, back-transform reflector k
X_COUNT     = 1     # pairing: source count N
X_WINDOW    = 2     # window m, N-1 down to 1
X_INNER     = 3     # m - 1, rotations after the first
X_ITERATION = 4     # iteration of the window, 0 to m
X_ROUNDS    = 5     # m + 1, iterations of the window
X_ROTATION  = 6     # rotation k of the iteration
X_DOUBLE    = 7     # 2k, coefficient registers of rotation k

TAU_BANK    = esprit_program.TAU_BANK
ALPHA_BANK  = esprit_program.ALPHA_BANK
PHASE_BANK  = esprit_program.PHASE_BANK
SIDE_BASE   = esprit_program.SIDE_BASE


def va_set(k):
    """VA entries of the dot products of reflector k, by parity."""
    return 4 * (k % 2)


# ----------------------------------------------------------------------------
# Sub-programs
# ----------------------------------------------------------------------------
def subprograms(p):
    step = operand(X_STEP)
    after = operand(X_STEP, 1)
    before = operand(X_STEP, -1)
    exponent = argument(0)

    def side(register, bank, offset, column=None):
        fields = {"reg": register, "bank": bank, "address": SIDE_BASE, "a": offset}
        if column is not None:
            fields.update(vr=1, b=column)
        return "side", fields

    p.subprogram("covariance", [("covariance", {})])

    # Householder
    p.subprogram("first_side_word", [side(PHASE, PHASE_BANK, operand(), operand())])
    p.subprogram("prologue", [("dfin", {}), ("row_zero", {"reg": X0}),
                              ("squares", {"a": operand(0, 1), "b": operand()})])
    p.subprogram("product", [("vector_head", {"a": step, "reg": V0}),
                             ("product", {"a": step, "b": operand(0, XE_PRODUCT)})])
    # the rest of v of the step before goes into its triangle row under the K
    # chain, before the side word of D_j, which takes the VR word of one of them
    p.subprogram("product_finish", [("va_return", {"a": step}),
                                    ("scaled_product", {"a": step, "reg": TAU}),
                                    ("vector_dot", {"a": step, "b": operand(0, XE_DOT)}),
                                    ("vector_row", {}),
                                    side(TAU, TAU_BANK, step),
                                    side(ALPHA, ALPHA_BANK, step),
                                    side(PHASE, PHASE_BANK, after, after)])
    p.subprogram("q_and_diagonal", [("q_vector", {"a": step, "reg": K}),
                                    ("new_diagonal", {"a": step, "b": exponent})])
    p.subprogram("first_update", [("first_update", {"a": step, "b": exponent, "reg": X0}),
                                  ("squares", {"a": operand(X_STEP, 2), "b": after})])
    p.subprogram("first_update_last", [("first_update", {"a": step, "b": exponent, "reg": X0})])
    p.subprogram("second_update", [("second_update", {"a": step, "b": exponent})])
    p.subprogram("tail_side_words", [("vector_row", {}),
                                      side(ALPHA, ALPHA_BANK, operand(0, 14)),
                                      side(PHASE, PHASE_BANK, operand(0, 15), operand(0, 15))])

    # QR and back-transform
    p.subprogram("identity", [("identity", {})])
    p.subprogram("signal_start", [("signal_start", {})])
    p.subprogram("first_reflector", [("vector_load", {"a": step}),
                                     ("dots", {"a": step, "b": argument(0), "c": argument(1)})])
    p.subprogram("updates", [("updates", {"a": step, "b": operand(0, XE_AXPY), "reg": BT_C}),
                             ("vector_load", {"a": before}),
                             ("dots", {"a": before, "b": argument(0), "c": argument(1)})])
    p.subprogram("updates_last", [("updates", {"a": step, "b": operand(0, XE_AXPY), "reg": BT_C})])

    # least squares
    p.subprogram("augmented_zero", [("augmented_zero", {"a": argument(0)})])
    p.subprogram("gram_row", [("gram_row", {"a": argument(0), "b": argument(1), "c": operand(0, XE_GRAM)})])
    p.subprogram("pivot_copy", [("pivot_copy", {"a": argument(0)})])
    p.subprogram("eliminate", [("eliminate", {"a": argument(0), "b": argument(1)})])

    # pairing
    count = operand(X_COUNT)
    window = operand(X_WINDOW)
    iteration = operand(X_ITERATION)
    p.subprogram("pivot_entries", [("pivot_entries", {"a": argument(0), "b": argument(1)})])
    p.subprogram("similarity", [("similarity", {"a": argument(0), "b": argument(1)})])
    p.subprogram("corner", [("corner", {"a": window})])
    p.subprogram("iteration_start", [("iteration_start", {"a": count, "b": window, "c": iteration})])
    p.subprogram("first_row_pass", [("row_pass", {"a": operand(), "b": count, "c": window})])
    p.subprogram("row_pass", [("row_pass", {"a": operand(X_ROTATION), "b": count, "c": window})])
    p.subprogram("iteration_end", [("iteration_end", {"a": count, "b": window, "c": iteration})])


# ----------------------------------------------------------------------------
# Householder phase
# ----------------------------------------------------------------------------
def chain(p):
    """Scalar chain of one step from x0 and the squared norm in VA (section 3.2, item 1)."""
    p.sadd(Y, X0, TINY)
    p.smag(Y_SQUARED, Y)
    # abs(x0) is taken as x0 conj(y) / abs(y) = x0 conj(ph), complex, so that
    # v0 = ph alpha + x0 and tau = 1/(alpha Re(alpha + x0 conj(ph))) match for
    # any ph that TINY moves
    p.smulc(X0_Y, X0, Y)
    p.sva(NORM, VA_NORM)
    p.srsqrt(ROOT_Y, Y_SQUARED)
    p.srsqrt(ROOT_NORM, NORM)
    p.smul(PHASE_X0, Y, ROOT_Y)
    p.smul(ABS_X0, X0_Y, ROOT_Y)
    p.smul(ALPHA, NORM, ROOT_NORM)
    p.sadd(ALPHA_X0, ALPHA, ABS_X0)
    p.smul(ALPHA_MAX, ALPHA, MAXIMUM)
    p.smul(V0, PHASE_X0, ALPHA_X0)
    p.sxew(XE_PRODUCT, ALPHA_MAX, imm=3)
    # the product pass needs only v0 and its exponent, so it is queued here and
    # starts while the rest of the chain runs
    p.vsub("product")
    p.smul(HALF_NORM_V, ALPHA, ALPHA_X0)
    p.smul(PHASE_NEXT, PHASE, PHASE_X0)
    p.srecip(TAU, HALF_NORM_V)
    p.sneg(PHASE, PHASE_NEXT)


def householder_step(p, parity, last=False):
    """Step k = X_STEP; the next step's exponents are set under the second update pass."""
    update_exponent = XE_UPDATE[parity]

    # reflector of step k, p' = A22 v, p and v^H p
    chain(p)
    p.vsub("product_finish")

    # K, q and the new diagonal, then the column bounds
    p.sva(DOT, VA_NORM)
    p.smul(DOT_TAU, DOT, TAU)
    p.sre(DOT_REAL, DOT_TAU)
    p.sscale(K, DOT_REAL, imm=-1)
    p.vsub("q_and_diagonal", update_exponent)
    p.xbnd(x=X_STEP, first=1)
    p.sdmax(MAXIMUM)

    # update, row k+1 first; the next step's chain runs under the second pass
    p.vsub("first_update_last" if last else "first_update", update_exponent)
    p.vsub("second_update", update_exponent)
    if not last:
        p.sxew(XE_UPDATE[1 - parity], MAXIMUM, imm=8)
        p.sxew(XE_DOT, MAXIMUM, imm=8)
        p.addx(X_STEP, 1)


def householder(p):
    p.sdmax(MAXIMUM)
    p.sscale(TINY, MAXIMUM, imm=-24)
    p.smov(PHASE, ONE)
    p.vsub("first_side_word")
    p.sxew(XE_UPDATE[0], MAXIMUM, imm=8)
    p.sxew(XE_DOT, MAXIMUM, imm=8)
    p.vsub("prologue")
    p.setx(X_STEP, 0)

    # steps 0 to 11 in pairs, then 12 and the last step 13
    with p.loop(6):
        householder_step(p, 0)
        householder_step(p, 1)
    householder_step(p, 0)
    householder_step(p, 1, last=True)

    # last subdiagonal b_14 = conj a(14, 15) and D_15
    p.sadd(Y, X0, TINY)
    p.smag(Y_SQUARED, Y)
    p.srsqrt(ROOT_Y, Y_SQUARED)
    p.smul(PHASE_X0, Y, ROOT_Y)
    p.smul(ALPHA, Y_SQUARED, ROOT_Y)
    p.smul(PHASE, PHASE, PHASE_X0)
    p.vsub("tail_side_words")


# ----------------------------------------------------------------------------
# QR
# ----------------------------------------------------------------------------
def tridiagonal_qr(p):
    p.vsub("identity")
    for column in range(16):
        bank, address = engine.matrix_location(column, column)
        p.sld(QR_WORDS + column, bank=bank, address=address)
    for index in range(15):
        p.sld(QR_OFF + index, bank=ALPHA_BANK, address=SIDE_BASE + index)
    p.strld(a=QR_WORDS, b=QR_OFF)
    p.sqrinit()
    p.label("sweep")
    p.sqrsweep()
    p.br(engine.BRANCH_QR_DONE, "qr_end")
    with p.loop(source=engine.COUNT_QR):
        p.sgivens()
        p.vrot(XE_W)
    p.jmp("sweep")
    p.label("qr_end")
    p.ssrc()
    for index in range(16):
        p.strst(QR_WORDS + index, index)
    width = 16
    while width > 1:
        width //= 2
        for index in range(width):
            p.smax(QR_WORDS + index, QR_WORDS + index, QR_WORDS + index + width)
    p.sxew(esprit_program.XE_RESULT, QR_WORDS, imm=0)


# ----------------------------------------------------------------------------
# Back-transform
# ----------------------------------------------------------------------------
def reflector_scalars(p, parity, offset):
    """e_k and tau_k of reflector k = X_STEP + offset, and its dot-product exponent."""
    p.sld(BT_ALPHA[parity], bank=ALPHA_BANK, address=SIDE_BASE + offset, x=X_STEP, xmask=2)
    p.sld(BT_TAU[parity], bank=TAU_BANK, address=SIDE_BASE + offset, x=X_STEP, xmask=2)
    p.sxew(XE_BT_DOT[parity], BT_ALPHA[parity], imm=3)


def reflector(p, count, parity, last=False):
    """Reflector k = X_STEP: c_m from the dot products, then the updates of the N vectors."""
    for signal in range(count):
        p.sva(BT_DOT + signal, va_set(parity) + signal)
    for signal in range(count):
        p.smul(BT_SCALED + signal, BT_DOT + signal, BT_TAU[parity])
    for signal in range(count):
        p.sneg(BT_C + signal, BT_SCALED + signal)
    if last:
        p.vsub("updates_last")
    else:
        reflector_scalars(p, 1 - parity, -1)
        p.vsub("updates", XE_BT_DOT[1 - parity], va_set(1 - parity))
        p.addx(X_STEP, -1)


def back_transform(p):
    p.sxei(XE_AXPY, imm=5)
    p.setx(X_STEP, 13)
    for count in range(1, 4):
        p.br(engine.BRANCH_SOURCES_EQ, "back_transform_%d" % count, imm=count)
    for count in (4, 3, 2, 1):
        if count < 4:
            p.label("back_transform_%d" % count)
        reflector_scalars(p, 1, 0)
        p.vsub("signal_start")
        p.vsub("first_reflector", XE_BT_DOT[1], va_set(1))

        # reflectors 13 to 2 in pairs, then 1 and the last 0
        with p.loop(6):
            reflector(p, count, 1)
            reflector(p, count, 0)
        reflector(p, count, 1)
        reflector(p, count, 0, last=True)
        p.jmp("back_transform_end")
    p.label("back_transform_end")


# ----------------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------------
def least_squares(p):
    p.sxei(XE_GRAM, imm=2)
    for count in range(1, 4):
        p.br(engine.BRANCH_SOURCES_EQ, "least_squares_%d" % count, imm=count)
    for count in (4, 3, 2, 1):
        if count < 4:
            p.label("least_squares_%d" % count)
        for axis in (0, 1):
            p.vsub("augmented_zero", axis)
            for row in range(count):
                p.vsub("gram_row", axis, row)
        for axis in (0, 1):
            p.vsub("pivot_copy", axis)
        for pivot in range(count):
            for axis in (0, 1):
                p.srecip(LS_RECIP[axis], LS_PIVOT[axis][pivot % 2])
            for axis in (0, 1):
                p.vsub("eliminate", axis, pivot)
        p.jmp("least_squares_end")
    p.label("least_squares_end")


# ----------------------------------------------------------------------------
# Pairing
# ----------------------------------------------------------------------------
def givens_r2(p, entries=(P_ENTRY, P_ENTRY + 1, P_ENTRY + 2, P_ENTRY + 3), rotation=None):
    """c and s of the rotation that zeroes H(i+1, c) against H(i, c), H = A + w B (section 3.7).

    entries: registers of A(i, c), B(i, c), A(i+1, c) and B(i+1, c). The
    coefficients go to 8 + 2k and 9 + 2k, with 2k in X_DOUBLE unless rotation
    gives k.
    """
    t = P_TEMP
    p.smul(t, entries[1], P_WEIGHT)
    p.smul(t + 1, entries[3], P_WEIGHT)
    p.sadd(t, t, entries[0])
    p.sadd(t + 1, t + 1, entries[2])
    p.sadd(t, t, P_EPSILON)
    p.smag(t + 2, t)
    p.smag(t + 3, t + 1)
    p.srsqrt(t + 4, t + 2)
    p.sadd(t + 5, t + 2, t + 3)
    p.smul(t + 6, t + 2, t + 4)
    p.smul(t + 2, t, t + 4)
    p.srsqrt(t + 7, t + 5)
    p.smulc(t + 3, t + 2, t + 1)
    if rotation is None:
        p.smul(P_COSINE, t + 6, t + 7, x=X_DOUBLE, xmask=4)
        p.smul(P_COSINE + 1, t + 3, t + 7, x=X_DOUBLE, xmask=4)
    else:
        p.smul(P_COSINE + 2 * rotation, t + 6, t + 7)
        p.smul(P_COSINE + 1 + 2 * rotation, t + 3, t + 7)


def wilkinson_r2(p):
    """Shift of the window's trailing 2x2 of H with two reciprocal square roots (section 2.3, item 6)."""
    e = P_ENTRY
    t = P_TEMP
    a, b, c, d = t, t + 1, t + 2, t + 3
    for index, target in enumerate((a, b, c, d)):
        p.smul(target, e + 2 * index + 1, P_WEIGHT)
    for index, target in enumerate((a, b, c, d)):
        p.sadd(target, target, e + 2 * index)
    h, bc, z = e, e + 1, e + 2
    p.ssub(h, a, d)
    p.smul(bc, b, c)
    p.sscale(h, h, imm=-1)
    p.smul(z, h, h)
    p.sadd(z, z, bc)
    square, root_square, modulus = e + 3, e + 4, e + 5
    real, sign_real, absolute_real = e + 6, e + 7, t + 4
    imaginary = t + 5
    p.smag(square, z)
    p.sre(real, z)
    p.smul(imaginary, z, P_MINUS_J)
    p.ssign(sign_real, real)
    p.srsqrt(root_square, square)
    p.sre(imaginary, imaginary)
    p.smul(absolute_real, real, sign_real)
    p.smul(modulus, square, root_square)
    half, root_half, root_t = square, root_square, real
    p.sadd(half, modulus, absolute_real)
    p.sscale(half, half, imm=-1)
    p.srsqrt(root_half, half)
    p.smul(root_t, half, root_half)
    quarter = modulus
    p.smul(quarter, imaginary, root_half)
    sign_imaginary = t + 6
    p.ssign(sign_imaginary, imaginary)
    p.sscale(quarter, quarter, imm=-1)

    # root = t + j q for Re z >= 0, |q| + j sign(Im z) t otherwise; both formed and taken by the sign
    first, second, weight_first, weight_second = a, b, c, absolute_real
    p.smul(first, quarter, P_IMAGINARY)
    p.smul(second, root_t, sign_imaginary)
    p.smul(quarter, quarter, sign_imaginary)
    p.sadd(weight_first, ONE, sign_real)
    p.ssub(weight_second, ONE, sign_real)
    p.sadd(first, first, root_t)
    p.smul(second, second, P_IMAGINARY)
    p.smul(first, first, weight_first)
    p.sadd(second, second, quarter)
    p.smul(second, second, weight_second)
    root = t + 8
    p.sadd(root, first, second)
    p.sscale(root, root, imm=-1)

    # sigma = sign Re(conj(h) root), mu = d - bc / (h + sigma root)
    p.smulc(a, root, h)
    p.sre(a, a)
    p.ssign(b, a)
    p.smul(c, root, b)
    p.sadd(c, h, c)
    p.smag(root_t, c)
    p.smulc(bc, bc, c)
    p.srecip(root_t, root_t)
    p.smul(bc, bc, root_t)
    p.ssub(P_SHIFT, d, bc)


def codes_r2(p, count):
    for index in range(count):
        for axis in (0, 1):
            bank, address = psi_location(axis, index, index)
            register = P_TEMP + 2 * index + axis
            p.sld(register, bank=bank, address=address)
    for index in range(count):
        for axis in (0, 1):
            p.angle(2 * index + axis, P_TEMP + 2 * index + axis)


def pairing(p):
    # the tridiagonal load overwrote ONE
    p.sldi(ONE, arith.pack(0, 0, 1 << 17))
    p.sldi(P_EPSILON, arith.pack(-59, 0, 1 << 16))
    p.sldi(P_WEIGHT, arith.pack(0, 1 << 15, 3 << 14))
    p.sldi(P_IMAGINARY, arith.pack(0, 1 << 17, 0))
    p.sldi(P_MINUS_J, arith.pack(0, -(1 << 17), 0))
    p.br(engine.BRANCH_SOURCES_EQ, "pairing_codes_1", imm=1)
    p.br(engine.BRANCH_SOURCES_EQ, "pairing_windows", imm=2)

    # Hessenberg form for three and four sources
    for rotation, (row, column) in enumerate(((2, 0), (1, 0), (2, 1))):
        p.vsub("pivot_entries", row, column)
        givens_r2(p, rotation=rotation)
        p.vsub("similarity", row, rotation)

    # shifted QR on the windows [0, m], m = N-1 down to 1, m + 1 iterations each
    p.label("pairing_windows")
    for register, offset in ((X_COUNT, 0), (X_WINDOW, -1), (X_INNER, -2), (X_ROUNDS, 0)):
        p.setx(register, source=engine.INDEX_SOURCES)
        if offset:
            p.addx(register, offset)
    p.vsub("corner")
    with p.loop(source=engine.COUNT_INDEX, x=X_WINDOW):
        p.setx(X_ITERATION, 0)
        with p.loop(source=engine.COUNT_INDEX, x=X_ROUNDS):
            wilkinson_r2(p)
            p.vsub("iteration_start")
            givens_r2(p, P_FIRST, rotation=0)
            p.vsub("first_row_pass")
            p.setx(X_ROTATION, 1)
            p.setx(X_DOUBLE, 2)
            with p.loop(source=engine.COUNT_INDEX, x=X_INNER):
                givens_r2(p)
                p.vsub("row_pass")
                p.addx(X_ROTATION, 1)
                p.addx(X_DOUBLE, 2)
            p.vsub("iteration_end")
            p.addx(X_ITERATION, 1)
        p.addx(X_WINDOW, -1)
        p.addx(X_INNER, -1)
        p.addx(X_ROUNDS, -1)

    # codes from the diagonals
    for count in (2, 3):
        p.br(engine.BRANCH_SOURCES_EQ, "pairing_codes_%d" % count, imm=count)
    for count in (4, 3, 2, 1):
        if count < 4:
            p.label("pairing_codes_%d" % count)
        codes_r2(p, count)
        if count > 1:
            p.jmp("pairing_end")
    p.label("pairing_end")


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
def results(p):
    p.waitrq(4)
    for count in range(1, 4):
        p.br(engine.BRANCH_SOURCES_EQ, "results_%d" % count, imm=count)
    for count in (4, 3, 2, 1):
        if count < 4:
            p.label("results_%d" % count)
        for index in range(count):
            p.result(index=index, last=int(index == count - 1), exponent=esprit_program.XE_RESULT)
        p.done()
    p.label("no_sources")
    p.lcov()
    p.label("phase_results_empty")
    p.waitrq(4)
    p.result(empty=1, exponent=esprit_program.XE_RESULT)
    p.done()


# ----------------------------------------------------------------------------
# Program
# ----------------------------------------------------------------------------
def build_program(lanes=2):
    p = engine_r2.ProgramR2(lanes)
    subprograms(p)
    p.label("start")
    p.label("phase_covariance")
    p.wcov()
    p.label("phase_householder")
    p.sldi(ZERO, arith.zero_word())
    p.sldi(ONE, arith.pack(0, 0, 1 << 17))
    p.sxei(XE_W, imm=0)
    householder(p)
    p.label("phase_qr")
    tridiagonal_qr(p)
    p.br(engine.BRANCH_SOURCES_EQ, "no_sources", imm=0)
    p.label("phase_back_transform")
    back_transform(p)
    p.lcov()
    p.label("phase_least_squares")
    least_squares(p)
    p.label("phase_pairing")
    pairing(p)
    p.label("phase_results")
    results(p)
    return p


def run(detections, lanes=2, givens_loop=engine.GIVENS_LOOP, words=None, sub_words=None):
    """Runs engine.Detection objects back to back; returns (machine, words per detection)."""
    machine = engine_r2.MachineR2(build_program(lanes), lanes, givens_loop=givens_loop, words=words,
                                  sub_words=sub_words)
    machine.run(detections)
    grouped = []
    current = []
    for _, word in machine.results:
        current.append(word)
        if (word >> 53) & 1:
            grouped.append(current)
            current = []
    return machine, grouped
