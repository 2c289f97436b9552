# ----------------------------------------------------------------------------
# program_r2.py : detection program of engine revision 2
# ----------------------------------------------------------------------------
"""The ESPRIT program of engine revision 2 and its runner.

The schedule follows Riftia-DOA Engine Revision 2, section 3. The program is
unrolled in Python, so a step index that the hardware takes from an index
register is a Python argument here; the lane sub-programs are the functions
that vsub names, run with the arguments captured at the vsub.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import arith           # noqa: E402
import arith_r2        # noqa: E402
import engine          # noqa: E402
import engine_r2       # noqa: E402
import esprit_program  # noqa: E402
from arith_r2 import add_pairs, aligned_product, negate_pair, preload  # noqa: E402
from engine_r2 import column_blocks, owner, rounds  # noqa: E402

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
X0_SQUARED  = 10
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
QR_WORDS    = 16    # S16..31, tridiagonal load in two groups

# ----------------------------------------------------------------------------
# Exponent registers
# ----------------------------------------------------------------------------
XE_W        = esprit_program.XE_W
XE_PRODUCT  = 2
XE_UPDATE   = (3, 9)    # by step parity, so that the next step's may be set early
XE_DOT      = 10        # v^H p, at most 2 |A22| <= 32 MAX
XE_COLUMN   = engine.COLUMN_EXPONENT

# ----------------------------------------------------------------------------
# VR words and VA entries
# ----------------------------------------------------------------------------
NORMALISED  = engine_r2.NORMALISED
Q_ROLE      = 2         # roles 0 and 1: v of step k in role k % 2, x of step k + 1 in the other
VA_NORM     = 0         # squared norm of the next row, then v^H p


def location(row, column):
    return engine.matrix_location(row, column)


def vr(machine, column, role):
    return owner(machine.lanes, column), engine_r2.vr_word(machine.lanes, column, role)


def vr_value(machine, column, role):
    lane, word = vr(machine, column, role)
    return machine.vr[lane][word]


def set_vr(machine, column, role, value):
    lane, word = vr(machine, column, role)
    machine.vr[lane][word] = value


def bank_word(machine, row, column):
    bank, address = location(row, column)
    return machine.banks[bank][address]


# ----------------------------------------------------------------------------
# Householder lane sub-programs
# ----------------------------------------------------------------------------
def prologue(m):
    """Row 0: x(j) = conj a(0, j) into VR, x0 into S, |x(j)|^2 to the tree; DFIN from a(0, 0)."""
    m._owned_by_current("DFIN")
    m.group(reads=[location(0, 0)], kind="prologue")
    m.dfin = bank_word(m, 0, 0)
    columns = list(range(1, 16))
    for batch in rounds(m.lanes, columns):
        writes = [vr(m, column, 0) + (NORMALISED,) for column in batch]
        scalar_writes = [(X0, NORMALISED + 1)] if 1 in batch else []
        m.group(reads=[location(0, column) for column in batch], vr_writes=writes,
                scalar_writes=scalar_writes, kind="prologue")
        for column in batch:
            x = arith_r2.tight(m.conjugate(bank_word(m, 0, column)))
            set_vr(m, column, 0, x)
            if column == 1:
                m.scalars[X0] = x
    squares(m, columns, 0)


def squares(m, columns, role):
    """|x(j)|^2 of the row into VA_NORM, exact squares aligned to 2E (E: largest column exponent)."""
    registers = [XE_COLUMN + column for column in columns]
    exponent = 2 * max(m.exponents[register] for register in registers)
    if not -256 <= exponent <= 254:
        raise ValueError("norm accumulator exponent %d out of range" % exponent)
    m.tree[VA_NORM] = (0, 0)
    m.va_exponent[VA_NORM] = exponent
    first = True
    for batch in rounds(m.lanes, columns):
        m.group(vr_reads=[vr(m, column, role) for column in batch], exps=registers if first else [],
                va_writes=[(VA_NORM, engine.LANE_TREE + 1)], kind="squares")
        first = False
        terms = [aligned_product(vr_value(m, column, role), vr_value(m, column, role), exponent,
                                 conjugate_b=True) for column in batch]
        m.tree[VA_NORM] = add_pairs(m.tree[VA_NORM], *terms)


def product(m, k):
    """v0 into VR, then p' = A22 v into VA[k+1..15]: column parts in the lanes, row parts by the tree."""
    role = k % 2
    m.group(scalars=[V0], vr_writes=[vr(m, k + 1, role) + (engine_r2.BROADCAST_WRITE,)], kind="v0")
    set_vr(m, k + 1, role, m.scalars[V0])

    exponent = m.exponents[XE_PRODUCT]
    for column in range(k + 1, 16):
        m.tree[column] = (0, 0)
        m.va_exponent[column] = exponent
    pending = []
    for index, group in enumerate(column_blocks(m.lanes, range(k + 1, 16))):
        # the parts of a group ride on the next group's cycles; with two
        # accumulators the rest go out on their own before the group after that
        while pending and pending[0][0] < index - 1:
            _, column, part = pending.pop(0)
            m.group(va_writes=[(column, engine.LANE_TREE + 1)], kind="product")
            m.tree[column] = add_pairs(m.tree[column], part)
        parts = {column: (0, 0) for column in group}
        for row in range(k + 1, max(group) + 1):
            active = [column for column in group if column >= row]
            dump = pending.pop(0)[1:] if pending else None
            m.group(reads=[location(row, column) for column in active], vr_reads=[vr(m, row, role)],
                    exps=[XE_PRODUCT], va_writes=[(dump[0], engine.LANE_TREE + 1)] if dump else [],
                    kind="product")
            v_row = vr_value(m, row, role)
            for column in active:
                term = aligned_product(bank_word(m, row, column), v_row, exponent, conjugate_a=True)
                parts[column] = add_pairs(parts[column], term)
            if dump:
                m.tree[dump[0]] = add_pairs(m.tree[dump[0]], dump[1])
            right = [column for column in group if column > row]
            if right:
                m.group(reads=[location(row, column) for column in right],
                        vr_reads=[vr(m, column, role) for column in right], exps=[XE_PRODUCT],
                        va_writes=[(row, engine.LANE_TREE + 1)], kind="product")
                terms = [aligned_product(bank_word(m, row, column), vr_value(m, column, role), exponent)
                         for column in right]
                m.tree[row] = add_pairs(m.tree[row], *terms)
        pending.extend((index, column, parts[column]) for column in group)
    for _, column, part in pending:
        m.group(va_writes=[(column, engine.LANE_TREE + 1)], kind="product")
        m.tree[column] = add_pairs(m.tree[column], part)


def side_word(m, register, bank, address, column=None):
    """A scalar on the broadcast into a bank word; D_j also into VR for the back-transform."""
    vr_writes = [] if column is None else [vr(m, column, column % 2) + (engine_r2.BROADCAST_WRITE,)]
    m.group(scalars=[register], writes=[(bank, address, NORMALISED)], vr_writes=vr_writes,
            kind="side words")
    m.banks[bank][address] = m.scalars[register]
    if column is not None:
        set_vr(m, column, column % 2, m.scalars[register])


def product_finish(m, k):
    """VA return of p', p = tau p', the dot product v^H p into VA_NORM, and the side words."""
    role = k % 2
    columns = list(range(k + 1, 16))
    for column in columns:
        m.group(va_reads=[column], vr_writes=[vr(m, column, Q_ROLE) + (engine_r2.VA_RETURN,)],
                kind="va return")
        set_vr(m, column, Q_ROLE, m.normalise(m.tree[column], m.va_exponent[column]))
    for batch in rounds(m.lanes, columns):
        m.group(vr_reads=[vr(m, column, Q_ROLE) for column in batch], scalars=[TAU],
                vr_writes=[vr(m, column, Q_ROLE) + (NORMALISED,) for column in batch], kind="p")
        for column in batch:
            word, saturated = arith.scalar_multiply(vr_value(m, column, Q_ROLE), m.scalars[TAU])
            m._saturate(saturated)
            set_vr(m, column, Q_ROLE, word)
    exponent = m.exponents[XE_DOT]
    m.tree[VA_NORM] = (0, 0)
    m.va_exponent[VA_NORM] = exponent
    for batch in rounds(m.lanes, columns):
        reads = []
        for column in batch:
            reads += [vr(m, column, role), vr(m, column, Q_ROLE)]
        m.group(vr_reads=reads, exps=[XE_DOT], va_writes=[(VA_NORM, engine.LANE_TREE + 1)], kind="dot")
        terms = [aligned_product(vr_value(m, column, role), vr_value(m, column, Q_ROLE), exponent,
                                 conjugate_a=True) for column in batch]
        m.tree[VA_NORM] = add_pairs(m.tree[VA_NORM], *terms)
    side_word(m, TAU, esprit_program.TAU_BANK, esprit_program.SIDE_BASE + k)
    side_word(m, ALPHA, esprit_program.ALPHA_BANK, esprit_program.SIDE_BASE + k)
    side_word(m, PHASE, esprit_program.PHASE_BANK, esprit_program.SIDE_BASE + k + 1, k + 1)


def q_and_diagonal(m, k, update_exponent):
    """q = p - K v into VR, then the new diagonal a(j,j) - 2 Re(v(j) conj q(j)) with DMAX."""
    role = k % 2
    columns = list(range(k + 1, 16))
    for batch in rounds(m.lanes, columns):
        reads = []
        for column in batch:
            reads += [vr(m, column, Q_ROLE), vr(m, column, role)]
        m.group(vr_reads=reads, scalars=[K],
                vr_writes=[vr(m, column, Q_ROLE) + (NORMALISED,) for column in batch], kind="q")
        for column in batch:
            p_word = vr_value(m, column, Q_ROLE)
            v_word = vr_value(m, column, role)
            exponent = max(arith.unpack(p_word)[0], arith.product_exponent(m.scalars[K], v_word))
            pair = add_pairs(preload(p_word, exponent),
                             negate_pair(aligned_product(m.scalars[K], v_word, exponent)))
            set_vr(m, column, Q_ROLE, m.normalise(pair, exponent))

    m.start_dmax()
    exponent = m.exponents[update_exponent]
    last = 0
    for batch in rounds(m.lanes, columns):
        reads = []
        for column in batch:
            reads += [vr(m, column, role), vr(m, column, Q_ROLE)]
        writes = [location(column, column) + (NORMALISED,) for column in batch]
        t = m.group(reads=[location(column, column) for column in batch], vr_reads=reads,
                    exps=[update_exponent], writes=writes, kind="diagonal")
        last = t + NORMALISED
        for column in batch:
            v_word = vr_value(m, column, role)
            q_word = vr_value(m, column, Q_ROLE)
            pair = add_pairs(preload(bank_word(m, column, column), exponent),
                             negate_pair(aligned_product(v_word, q_word, exponent, conjugate_b=True)),
                             negate_pair(aligned_product(q_word, v_word, exponent, conjugate_b=True)))
            word = m.normalise(pair, exponent)
            bank, address = location(column, column)
            m.banks[bank][address] = word
            m.track_diagonal(column, word, column == k + 1)
    m.dmax_final = last


def entry_update(m, k, row, batch, update_exponent, first_row, gaps=((), ())):
    """a(row, j) - v(row) conj q(j) - q(row) conj v(j) for the columns of one round, two groups.

    gaps holds, for each of the two groups, columns whose v_k(j) a lane that is
    idle in that group moves from VR into row k of the triangle (times one,
    through its normaliser).
    """
    role = k % 2
    exponent = m.exponents[update_exponent]
    busy = {owner(m.lanes, column) for column in batch}
    for columns in gaps:
        if busy & {owner(m.lanes, column) for column in columns}:
            raise ValueError("a gap write on a lane that is not idle")
    m.group(reads=[location(row, column) for column in batch],
            vr_reads=[vr(m, row, role)] + [vr(m, column, Q_ROLE) for column in batch]
            + [vr(m, column, role) for column in gaps[0]],
            writes=[location(k, column) + (NORMALISED,) for column in gaps[0]],
            exps=[update_exponent], kind="update")
    vector_row(m, k, gaps[0])
    v_row = vr_value(m, row, role)
    pairs = {}
    for column in batch:
        pairs[column] = add_pairs(preload(bank_word(m, row, column), exponent),
                                  negate_pair(aligned_product(v_row, vr_value(m, column, Q_ROLE),
                                                              exponent, conjugate_b=True)))
    columns_exponents = [XE_COLUMN + column for column in batch]
    writes = [location(row, column) + (NORMALISED,) for column in batch]
    writes += [location(k, column) + (NORMALISED,) for column in gaps[1]]
    vr_writes = []
    scalar_writes = []
    if first_row:
        vr_writes = [vr(m, column, 1 - role) + (NORMALISED,) for column in batch]
        if row + 1 in batch:
            scalar_writes = [(X0, NORMALISED + 1)]
    m.group(vr_reads=[vr(m, row, Q_ROLE)] + [vr(m, column, role) for column in batch]
            + [vr(m, column, role) for column in gaps[1]],
            exps=[update_exponent] + columns_exponents, writes=writes, vr_writes=vr_writes,
            scalar_writes=scalar_writes, kind="update")
    vector_row(m, k, gaps[1])
    q_row = vr_value(m, row, Q_ROLE)
    for column in batch:
        pair = add_pairs(pairs[column], negate_pair(aligned_product(q_row, vr_value(m, column, role),
                                                                    exponent, conjugate_b=True)))
        word = m.normalise(pair, exponent, m.exponents[XE_COLUMN + column])
        bank, address = location(row, column)
        m.banks[bank][address] = word
        if first_row:
            x = arith_r2.tight(m.conjugate(word))
            set_vr(m, column, 1 - role, x)
            if column == row + 1:
                m.scalars[X0] = x


def first_update(m, k, update_exponent):
    """Row k+1 of A22, its conjugate into VR as the next x, x0 into S, and its squared norm."""
    row = k + 1
    columns = list(range(row + 1, 16))
    for batch in rounds(m.lanes, columns):
        entry_update(m, k, row, batch, update_exponent, True)
    if k < 13:
        squares(m, columns, 1 - k % 2)


def vector_row(m, k, columns):
    for column in columns:
        bank, address = location(k, column)
        m.banks[bank][address] = vr_value(m, column, k % 2)


def second_update(m, k, update_exponent):
    """Rows k+2 and on of A22, with v_k moved into row k of the triangle by the
    lanes that the triangle leaves idle; what is left goes at the end."""
    waiting = {lane: [column for column in range(k + 1, 16) if owner(m.lanes, column) == lane]
               for lane in range(m.lanes)}
    for group in column_blocks(m.lanes, range(k + 3, 16)):
        for row in range(k + 2, max(group)):
            active = [column for column in group if column > row]
            busy = {owner(m.lanes, column) for column in active}
            gaps = ([], [])
            for columns in gaps:
                for lane in range(m.lanes):
                    if lane not in busy and waiting[lane]:
                        columns.append(waiting[lane].pop(0))
            entry_update(m, k, row, active, update_exponent, False, gaps)
    role = k % 2
    left = [column for lane in range(m.lanes) for column in waiting[lane]]
    for batch in rounds(m.lanes, left):
        m.group(vr_reads=[vr(m, column, role) for column in batch],
                writes=[location(k, column) + (NORMALISED,) for column in batch], kind="vector row")
        vector_row(m, k, batch)


def tail_side_words(m):
    side_word(m, ALPHA, esprit_program.ALPHA_BANK, esprit_program.SIDE_BASE + 14)
    side_word(m, PHASE, esprit_program.PHASE_BANK, esprit_program.SIDE_BASE + 15, 15)


def first_side_word(m):
    side_word(m, PHASE, esprit_program.PHASE_BANK, esprit_program.SIDE_BASE, 0)


# ----------------------------------------------------------------------------
# Householder phase
# ----------------------------------------------------------------------------
def chain(p):
    """Scalar chain of one step from x0 and the squared norm in VA (section 3.2, item 1)."""
    p.sadd(Y, X0, TINY)
    p.smag(X0_SQUARED, X0)
    p.smag(Y_SQUARED, Y)
    p.sva(NORM, VA_NORM)
    p.srsqrt(ROOT_Y, Y_SQUARED)
    p.srsqrt(ROOT_NORM, NORM)
    p.smul(PHASE_X0, Y, ROOT_Y)
    p.smul(ABS_X0, X0_SQUARED, ROOT_Y)
    p.smul(ALPHA, NORM, ROOT_NORM)
    p.sadd(ALPHA_X0, ALPHA, ABS_X0)
    p.smul(ALPHA_MAX, ALPHA, MAXIMUM)
    p.smul(HALF_NORM_V, ALPHA, ALPHA_X0)
    p.smul(V0, PHASE_X0, ALPHA_X0)
    p.smul(PHASE_NEXT, PHASE, PHASE_X0)
    p.srecip(TAU, HALF_NORM_V)
    p.sneg(PHASE, PHASE_NEXT)
    p.sxew(XE_PRODUCT, ALPHA_MAX, imm=3)


def householder(p):
    p.sdmax(MAXIMUM)
    p.sscale(TINY, MAXIMUM, imm=-24)
    p.smov(PHASE, ONE)
    p.vsub(first_side_word)
    p.sxew(XE_UPDATE[0], MAXIMUM, imm=8)
    p.sxew(XE_DOT, MAXIMUM, imm=8)
    p.vsub(prologue)
    for k in range(14):
        update_exponent = XE_UPDATE[k % 2]

        # reflector of step k, p' = A22 v, p and v^H p
        chain(p)
        p.vsub(product, k)
        p.vsub(product_finish, k)

        # K, q and the new diagonal, then the column bounds
        p.sva(DOT, VA_NORM)
        p.smul(DOT_TAU, DOT, TAU)
        p.sre(DOT_REAL, DOT_TAU)
        p.sscale(K, DOT_REAL, imm=-1)
        p.vsub(q_and_diagonal, k, update_exponent)
        p.xbnd(range(k + 1, 16))
        p.sdmax(MAXIMUM)

        # update, row k+1 first; the next step's chain runs under the second pass
        p.vsub(first_update, k, update_exponent)
        p.vsub(second_update, k, update_exponent)
        if k < 13:
            p.sxew(XE_UPDATE[(k + 1) % 2], MAXIMUM, imm=8)
            p.sxew(XE_DOT, MAXIMUM, imm=8)

    # last subdiagonal b_14 = conj a(14, 15) and D_15
    p.sadd(Y, X0, TINY)
    p.smag(Y_SQUARED, Y)
    p.srsqrt(ROOT_Y, Y_SQUARED)
    p.smul(PHASE_X0, Y, ROOT_Y)
    p.smul(ALPHA, Y_SQUARED, ROOT_Y)
    p.smul(PHASE, PHASE, PHASE_X0)
    p.vsub(tail_side_words)


# ----------------------------------------------------------------------------
# QR
# ----------------------------------------------------------------------------
def identity(m):
    """W = I in words 0..15 of the eigenvector banks, one word a lane a cycle."""
    lanes = m.lanes
    one = arith.pack(0, 0, 1 << 17)
    j = arith.pack(0, 1 << 17, 0)
    zero = arith.zero_word()
    per_lane = [[bank for bank in range(8) if bank % lanes == lane] for lane in range(lanes)]
    depth = max(len(banks) for banks in per_lane)
    for index in range(depth):
        for word in range(16):
            writes = []
            for lane in range(lanes):
                if index < len(per_lane[lane]):
                    bank = per_lane[lane][index]
                    writes.append((engine.VECTOR_BANK + bank, word, NORMALISED))
                    value = one if word == 2 * bank else j if word == 2 * bank + 1 else zero
                    m.banks[engine.VECTOR_BANK + bank][word] = value
            m.group(writes=writes, kind="identity")


def tridiagonal_qr(p):
    p.vsub(identity)
    for column in range(16):
        bank, address = location(column, column)
        p.sld(QR_WORDS + column, bank=bank, address=address)
    p.strld1(QR_WORDS)
    for index in range(15):
        p.sld(QR_WORDS + index, bank=esprit_program.ALPHA_BANK, address=esprit_program.SIDE_BASE + index)
    p.strld(a=QR_WORDS, b=QR_WORDS)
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
BT_ALPHA    = (8, 9)        # e_k, by reflector parity
BT_TAU      = (10, 11)      # tau_k
BT_DOT      = 12            # S12..15: v_k^H u_m
BT_SCALED   = 16            # S16..19: tau_k v_k^H u_m
BT_C        = 20            # S20..23: c_m = -tau_k v_k^H u_m
XE_BT_DOT   = (11, 12)
XE_AXPY     = esprit_program.XE_AXPY
SIGNAL_BASE = esprit_program.SIGNAL_BASE


def v_role(k, column):
    """VR word of v_k(j): Q_ROLE for even k, the role that D_j leaves free for odd k."""
    return Q_ROLE if k % 2 == 0 else 1 - column % 2


def va_set(k):
    return 4 * (k % 2)


def signal_location(signal, column):
    return engine.VECTOR_BANK + column // 2, SIGNAL_BASE + 2 * signal + column % 2


def signal_start(m):
    """u_m = D w_m of the N signal rows of W into words 16..23, zero for m >= N."""
    lanes = m.lanes
    blocks = (8 + lanes - 1) // lanes
    zero = arith.zero_word()
    for signal in range(4):
        for half in (0, 1):
            for block in range(blocks):
                banks = [block * lanes + lane for lane in range(lanes) if block * lanes + lane < 8]
                columns = [2 * bank + half for bank in banks]
                writes = [signal_location(signal, column) + (NORMALISED,) for column in columns]
                if signal < m.sources:
                    row = m.signal[signal]
                    m.group(reads=[(engine.VECTOR_BANK + bank, row) for bank in banks],
                            vr_reads=[vr(m, column, column % 2) for column in columns], writes=writes,
                            kind="signal start")
                    for bank, column in zip(banks, columns):
                        exponent, field1, field0 = arith.unpack(m.banks[engine.VECTOR_BANK + bank][row])
                        real = arith.pack(exponent, 0, field1 if half else field0)
                        word, saturated = arith.scalar_multiply(real, vr_value(m, column, column % 2))
                        m._saturate(saturated)
                        bank_index, address = signal_location(signal, column)
                        m.banks[bank_index][address] = word
                else:
                    m.group(writes=writes, kind="signal start")
                    for column in columns:
                        bank_index, address = signal_location(signal, column)
                        m.banks[bank_index][address] = zero


def vector_load(m, k):
    """v_k from row k of the triangle into VR."""
    for batch in rounds(m.lanes, range(k + 1, 16)):
        m.group(reads=[location(k, column) for column in batch],
                vr_writes=[vr(m, column, v_role(k, column)) + (NORMALISED,) for column in batch],
                kind="vector load")
        for column in batch:
            set_vr(m, column, v_role(k, column), arith_r2.tight(bank_word(m, k, column)))


def dots(m, k):
    """v_k^H u_m of the N vectors into VA, back to back."""
    register = XE_BT_DOT[k % 2]
    exponent = m.exponents[register]
    for signal in range(m.sources):
        entry = va_set(k) + signal
        m.tree[entry] = (0, 0)
        m.va_exponent[entry] = exponent
        for batch in rounds(m.lanes, range(k + 1, 16)):
            m.group(reads=[signal_location(signal, column) for column in batch],
                    vr_reads=[vr(m, column, v_role(k, column)) for column in batch], exps=[register],
                    va_writes=[(entry, engine.LANE_TREE + 1)], kind="dot")
            terms = []
            for column in batch:
                bank, address = signal_location(signal, column)
                terms.append(aligned_product(m.banks[bank][address], vr_value(m, column, v_role(k, column)),
                                             exponent, conjugate_b=True))
            m.tree[entry] = add_pairs(m.tree[entry], *terms)


def updates(m, k):
    """u_m = u_m + c_m v_k of the N vectors, then v_(k-1) into VR and its dot products."""
    exponent = m.exponents[XE_AXPY]
    for signal in range(m.sources):
        for batch in rounds(m.lanes, range(k + 1, 16)):
            locations = [signal_location(signal, column) for column in batch]
            m.group(reads=locations, vr_reads=[vr(m, column, v_role(k, column)) for column in batch],
                    scalars=[BT_C + signal], exps=[XE_AXPY],
                    writes=[place + (NORMALISED,) for place in locations], kind="update")
            for column, (bank, address) in zip(batch, locations):
                pair = add_pairs(preload(m.banks[bank][address], exponent),
                                 aligned_product(vr_value(m, column, v_role(k, column)), m.scalars[BT_C + signal],
                                                 exponent))
                m.banks[bank][address] = m.normalise(pair, exponent)
    if k > 0:
        vector_load(m, k - 1)
        dots(m, k - 1)


def first_reflector(m, k):
    vector_load(m, k)
    dots(m, k)


def reflector_scalars(p, k):
    p.sld(BT_ALPHA[k % 2], bank=esprit_program.ALPHA_BANK, address=esprit_program.SIDE_BASE + k)
    p.sld(BT_TAU[k % 2], bank=esprit_program.TAU_BANK, address=esprit_program.SIDE_BASE + k)
    p.sxew(XE_BT_DOT[k % 2], BT_ALPHA[k % 2], imm=3)


def back_transform(p):
    p.sxei(XE_AXPY, imm=5)
    for count in range(1, 4):
        p.br(engine.BRANCH_SOURCES_EQ, "back_transform_%d" % count, imm=count)
    for count in (4, 3, 2, 1):
        if count < 4:
            p.label("back_transform_%d" % count)
        reflector_scalars(p, 13)
        p.vsub(signal_start)
        p.vsub(first_reflector, 13)
        for k in range(13, -1, -1):
            for signal in range(count):
                p.sva(BT_DOT + signal, va_set(k) + signal)
            for signal in range(count):
                p.smul(BT_SCALED + signal, BT_DOT + signal, BT_TAU[k % 2])
            for signal in range(count):
                p.sneg(BT_C + signal, BT_SCALED + signal)
            if k > 0:
                reflector_scalars(p, k - 1)
            p.vsub(updates, k)
        p.jmp("back_transform_end")
    p.label("back_transform_end")


# ----------------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------------
AXES        = ("azimuth", "elevation")
GRAM_BASE   = 16                        # G and C sums of one row in VA[8..15]
XE_GRAM     = esprit_program.XE_GRAM
LS_RECIP    = (8, 19)                   # pivot reciprocal, by axis
LS_PIVOT    = ((9, 10), (20, 21))       # pivot, by axis and pivot parity
LS_FACTOR   = ((11, 15), (22, 26))      # factor of row o at base + o, by axis and pivot parity


def augmented_location(axis, row, column):
    """Entry c of row r of [G | C] of axis a: bank 4a + c/2, word 24 + 2r + c%2 (eigenvector banks)."""
    return engine.VECTOR_BANK + 4 * axis + column // 2, 24 + 2 * row + column % 2


def pivot_vr(lanes, axis, parity, column):
    """VR word of pivot-row entry c: two regions an axis, by pivot parity."""
    bank = 4 * axis + column // 2
    lane = bank % lanes
    own = [other for other in range(4 * axis, 4 * axis + 4) if other % lanes == lane]
    size = 2 * ((4 + lanes - 1) // lanes)
    return lane, size * (2 * axis + parity) + 2 * own.index(bank) + column % 2


def bank_rounds(items, lanes, bank_of, lane_of=None):
    """Items in rounds of at most LANES with distinct banks (and lanes), most loaded bank first."""
    remaining = list(items)
    result = []
    while remaining:
        counts = {}
        for item in remaining:
            counts[bank_of(item)] = counts.get(bank_of(item), 0) + 1
        batch = []
        banks = set()
        used = set()
        for item in sorted(remaining, key=lambda item: -counts[bank_of(item)]):
            lane = None if lane_of is None else lane_of(item)
            if len(batch) < lanes and bank_of(item) not in banks and (lane is None or lane not in used):
                batch.append(item)
                banks.add(bank_of(item))
                used.add(lane)
        for item in batch:
            remaining.remove(item)
        result.append(batch)
    return result


def gram_items(axis):
    shift = 1 if axis == 0 else 4
    first = [element for element in range(16) if (element % 4 < 3 if axis == 0 else element < 12)]
    return [(element, element) for element in first], [(element, element + shift) for element in first]


def gram_row(m, axis, row):
    """Row r of [G | C]: the partner entries u_r(e) into VR, then the sums over the lanes."""
    count = m.sources
    exponent = m.exponents[XE_GRAM]
    for part, items in enumerate(gram_items(axis)):
        batches = bank_rounds(items, m.lanes, lambda item: item[1] // 2)
        slots = {}
        for index, batch in enumerate(batches):
            for lane, item in enumerate(batch):
                slots[item] = (lane, index)
        loads = bank_rounds([(item, slots[item]) for item in items], m.lanes, lambda entry: entry[0][0] // 2,
                            lambda entry: entry[1][0])
        for batch in loads:
            reads = [signal_location(row, item[0]) for item, _ in batch]
            m.group(reads=reads, vr_writes=[slot + (NORMALISED,) for _, slot in batch], kind="gram")
            for (item, (lane, word)), (bank, address) in zip(batch, reads):
                m.vr[lane][word] = m.banks[bank][address]
        for signal in range(count):
            entry = 8 + 4 * part + signal
            m.tree[entry] = (0, 0)
            m.va_exponent[entry] = exponent
            for index, batch in enumerate(batches):
                reads = [signal_location(signal, item[1]) for item in batch]
                m.group(reads=reads, vr_reads=[(lane, index) for lane in range(len(batch))], exps=[XE_GRAM],
                        va_writes=[(entry, engine.LANE_TREE + 1)], kind="gram")
                terms = [aligned_product(m.banks[bank][address], m.vr[lane][index], exponent, conjugate_b=True)
                         for lane, (bank, address) in enumerate(reads)]
                m.tree[entry] = add_pairs(m.tree[entry], *terms)
    for part in (0, 1):
        for signal in range(count):
            entry = 8 + 4 * part + signal
            column = 4 * part + signal
            bank, address = augmented_location(axis, row, column)
            scalar_writes = []
            register = None
            if column == 0:
                register = LS_PIVOT[axis][0] if row == 0 else LS_FACTOR[axis][0] + row
                scalar_writes = [(register, engine_r2.VA_RETURN + 1)]
            m.group(va_reads=[entry], writes=[(bank, address, engine_r2.VA_RETURN + 1)],
                    scalar_writes=scalar_writes, kind="va return")
            word = m.normalise(m.tree[entry], m.va_exponent[entry])
            m.banks[bank][address] = word
            if register is not None:
                m.scalars[register] = word


def augmented_zero(m, axis):
    """Entries of [G | C] outside the N x N blocks, zero."""
    count = m.sources
    items = [(row, column) for row in range(4) for column in range(8)
             if row >= count or column % 4 >= count]
    zero = arith.zero_word()
    for batch in bank_rounds(items, m.lanes, lambda item: item[1] // 2,
                             lambda item: (4 * axis + item[1] // 2) % m.lanes):
        locations = [augmented_location(axis, row, column) for row, column in batch]
        m.group(writes=[place + (NORMALISED,) for place in locations], kind="zero")
        for bank, address in locations:
            m.banks[bank][address] = zero


def pivot_copy(m, axis):
    """Row 0 of [G | C] into VR before the first elimination."""
    columns = [column for column in range(8) if column % 4 < m.sources]
    for batch in bank_rounds(columns, m.lanes, lambda column: column // 2,
                             lambda column: pivot_vr(m.lanes, axis, 0, column)[0]):
        reads = [augmented_location(axis, 0, column) for column in batch]
        m.group(reads=reads, vr_writes=[pivot_vr(m.lanes, axis, 0, column) + (NORMALISED,)
                                        for column in batch], kind="pivot")
        for column, (bank, address) in zip(batch, reads):
            lane, word = pivot_vr(m.lanes, axis, 0, column)
            m.vr[lane][word] = m.banks[bank][address]


def eliminate(m, axis, pivot):
    """Pivot row times its reciprocal, then every other row less its factor times the pivot row."""
    count = m.sources
    parity = pivot % 2
    columns = [column for column in range(8) if column % 4 < count]
    recip = LS_RECIP[axis]
    following = pivot + 1

    def next_register(row):
        if row == following:
            return LS_PIVOT[axis][1 - parity]
        return LS_FACTOR[axis][1 - parity] + row

    for batch in bank_rounds(columns, m.lanes, lambda column: column // 2,
                             lambda column: pivot_vr(m.lanes, axis, 0, column)[0]):
        locations = [augmented_location(axis, pivot, column) for column in batch]
        places = [pivot_vr(m.lanes, axis, parity, column) for column in batch]
        scalar_writes = []
        if following < count and following in batch:
            scalar_writes = [(next_register(pivot), NORMALISED + 1)]
        m.group(vr_reads=places, scalars=[recip], vr_writes=[place + (NORMALISED,) for place in places],
                writes=[place + (NORMALISED,) for place in locations], scalar_writes=scalar_writes,
                kind="scale")
        for column, (lane, word), (bank, address) in zip(batch, places, locations):
            result, saturated = arith.scalar_multiply(m.vr[lane][word], m.scalars[recip])
            m._saturate(saturated)
            m.vr[lane][word] = result
            m.banks[bank][address] = result
            if column == following and following < count:
                m.scalars[next_register(pivot)] = result
    for row in range(count):
        if row == pivot:
            continue
        factor = LS_FACTOR[axis][parity] + row
        for batch in bank_rounds(columns, m.lanes, lambda column: column // 2,
                             lambda column: pivot_vr(m.lanes, axis, 0, column)[0]):
            locations = [augmented_location(axis, row, column) for column in batch]
            places = [pivot_vr(m.lanes, axis, parity, column) for column in batch]
            vr_writes = []
            if row == following:
                vr_writes = [pivot_vr(m.lanes, axis, 1 - parity, column) + (NORMALISED,)
                             for column in batch]
            scalar_writes = []
            if following < count and following in batch:
                scalar_writes = [(next_register(row), NORMALISED + 1)]
            m.group(reads=locations, vr_reads=places, scalars=[factor],
                    writes=[place + (NORMALISED,) for place in locations], vr_writes=vr_writes,
                    scalar_writes=scalar_writes, kind="eliminate")
            for column, (lane, word), (bank, address) in zip(batch, places, locations):
                target = m.banks[bank][address]
                product_exponent = arith.product_exponent(m.scalars[factor], m.vr[lane][word])
                exponent = max(arith.unpack(target)[0], product_exponent)
                pair = add_pairs(preload(target, exponent),
                                 negate_pair(aligned_product(m.scalars[factor], m.vr[lane][word], exponent)))
                result = m.normalise(pair, exponent)
                m.banks[bank][address] = result
                if row == following:
                    lane_next, word_next = pivot_vr(m.lanes, axis, 1 - parity, column)
                    m.vr[lane_next][word_next] = result
                if column == following and following < count:
                    m.scalars[next_register(row)] = result


def least_squares(p):
    p.sxei(XE_GRAM, imm=2)
    for count in range(1, 4):
        p.br(engine.BRANCH_SOURCES_EQ, "least_squares_%d" % count, imm=count)
    for count in (4, 3, 2, 1):
        if count < 4:
            p.label("least_squares_%d" % count)
        for axis in (0, 1):
            p.vsub(augmented_zero, axis)
            for row in range(count):
                p.vsub(gram_row, axis, row)
        for axis in (0, 1):
            p.vsub(pivot_copy, axis)
        for pivot in range(count):
            for axis in (0, 1):
                p.srecip(LS_RECIP[axis], LS_PIVOT[axis][pivot % 2])
            for axis in (0, 1):
                p.vsub(eliminate, axis, pivot)
        p.jmp("least_squares_end")
    p.label("least_squares_end")


# ----------------------------------------------------------------------------
# Pairing
# ----------------------------------------------------------------------------
P_EPSILON   = 2
P_WEIGHT    = 3
P_IMAGINARY = 4
P_MINUS_J   = 5
P_COSINE    = 8             # rotation k of an iteration: c at 8 + 2k, s at 9 + 2k
P_ENTRY     = 14            # S14..21: entries of Psi_az and Psi_el written by the lanes
P_SHIFT     = 22
P_FIRST     = (P_ENTRY, 6, 7, 30)   # A(0,0), B(0,0), A(1,0), B(1,0) for the first rotation of an iteration
P_TEMP      = 23            # S23..31


def psi_location(axis, row, column):
    """Psi of axis a, entry (r, n): bank 4a + 2 + n/2, word 24 + 2r + n%2 (eigenvector banks)."""
    return augmented_location(axis, row, 4 + column)


def forward(m, entries):
    """Psi entries from the banks to scalar registers, one a cycle."""
    for axis, row, column, register in entries:
        place = psi_location(axis, row, column)
        m.group(reads=[place], scalar_writes=[(register, NORMALISED + 1)], kind="forward")
        m.scalars[register] = m.banks[place[0]][place[1]]


def rotation_pairs(m, pairs, cosine, sine, column_rotation, forwards=()):
    """X1 = c X1 + s' X2 and X2 = c X2 - s'' X1 for each pair (s' = s, s'' = conj s for rows,
    the other way round for columns); four groups a pair, coefficients on the broadcast.
    forwards maps a written location to the scalar registers that also receive it."""
    forwards = {place: registers if isinstance(registers, list) else [registers]
                for place, registers in dict(forwards).items()}
    remaining = list(pairs)
    sets = []
    while remaining:
        batch = []
        banks = set()
        for pair in list(remaining):
            used = {pair[0][0], pair[1][0]}
            if len(batch) < m.lanes and not used & banks:
                batch.append(pair)
                banks |= used
                remaining.remove(pair)
        sets.append(batch)
    for batch in sets:
        first = [pair[0] for pair in batch]
        second = [pair[1] for pair in batch]
        values = [(m.banks[a[0]][a[1]], m.banks[b[0]][b[1]]) for a, b in batch]
        c_word = m.scalars[cosine]
        s_word = m.scalars[sine]
        m.group(reads=first, scalars=[cosine], kind="rotation")
        m.group(reads=first, scalars=[sine], kind="rotation")
        results = []
        for x1, x2 in values:
            p1 = arith.complex_multiply(c_word, x1)
            p2 = arith.complex_multiply(s_word, x2, conjugate_a=column_rotation)
            e1 = arith.product_exponent(c_word, x1)
            e2 = arith.product_exponent(s_word, x2)
            top = max(e1, e2)
            new1 = m.normalise(add_pairs(arith.align_pair(p1, top, e1), arith.align_pair(p2, top, e2)), top)
            p3 = arith.complex_multiply(s_word, x1, conjugate_a=not column_rotation)
            p4 = arith.complex_multiply(c_word, x2)
            e3 = arith.product_exponent(s_word, x1)
            e4 = arith.product_exponent(c_word, x2)
            top = max(e3, e4)
            new2 = m.normalise(add_pairs(arith.align_pair(p4, top, e4),
                                         negate_pair(arith.align_pair(p3, top, e3))), top)
            results.append((new1, new2))
        for index, locations in enumerate((first, second)):
            scalar_writes = []
            delay = NORMALISED + 1
            for place in locations:
                for register in forwards.get(place, ()):
                    scalar_writes.append((register, delay))
                    delay += 1
            m.group(reads=second, scalars=[sine if index == 0 else cosine],
                    writes=[place + (NORMALISED,) for place in locations],
                    scalar_writes=scalar_writes, kind="rotation")
            for place, result in zip(locations, results):
                m.banks[place[0]][place[1]] = result[index]
                for register in forwards.get(place, ()):
                    m.scalars[register] = result[index]


def row_pairs(size, row, columns):
    pairs = []
    for axis in (0, 1):
        for column in columns:
            pairs.append((psi_location(axis, row, column), psi_location(axis, row + 1, column)))
    return pairs


def column_pairs(size, column, rows):
    pairs = []
    for axis in (0, 1):
        for row in rows:
            pairs.append((psi_location(axis, row, column), psi_location(axis, row, column + 1)))
    return pairs


def similarity_pass(m, row, rotation):
    """Hessenberg rotation of rows and columns row, row + 1 of both matrices (all four of each)."""
    cosine, sine = P_COSINE + 2 * rotation, P_COSINE + 1 + 2 * rotation
    rotation_pairs(m, row_pairs(4, row, range(4)), cosine, sine, False)
    rotation_pairs(m, column_pairs(4, row, range(4)), cosine, sine, True)


def row_pass(m, k, size, window):
    """Row rotation k of an iteration, the entries that rotation k + 1 needs first."""
    cosine, sine = P_COSINE + 2 * k, P_COSINE + 1 + 2 * k
    columns = sorted(range(size), key=lambda column: column != k + 1)
    forwards = {}
    if k + 1 < window:
        forwards = {psi_location(0, k + 1, k + 1): P_ENTRY, psi_location(1, k + 1, k + 1): P_ENTRY + 1}
        forward(m, [(0, k + 2, k + 1, P_ENTRY + 2), (1, k + 2, k + 1, P_ENTRY + 3)])
    rotation_pairs(m, row_pairs(size, k, columns), cosine, sine, False, forwards)


def shift_pass(m, size, subtract, forwards=None):
    """The shift off or back on the diagonal of Psi_az; forwards maps a row to the
    scalar register that also receives the new diagonal entry."""
    forwards = dict(forwards or {})
    if subtract:
        forwards[0] = P_ENTRY
    for row in range(size):
        place = psi_location(0, row, row)
        scalar_writes = [(forwards[row], NORMALISED + 1)] if row in forwards else []
        m.group(reads=[place], scalars=[P_SHIFT], writes=[place + (NORMALISED,)],
                scalar_writes=scalar_writes, kind="shift")
        word, saturated = arith.scalar_add(m.banks[place[0]][place[1]], m.scalars[P_SHIFT],
                                           subtract=subtract)
        m._saturate(saturated)
        m.banks[place[0]][place[1]] = word
        if row in forwards:
            m.scalars[forwards[row]] = word


def iteration_start(m, size, first):
    """The shift off the diagonal; A(0,0) goes to the rotation unit as it is written.
    The other entries of the first pivot come from the previous iteration's column
    rotations, or from the banks in the first iteration."""
    shift_pass(m, size, True)
    if first:
        forward(m, [(1, 0, 0, P_FIRST[1]), (0, 1, 0, P_FIRST[2]), (1, 1, 0, P_FIRST[3])])


def corner_entries(window):
    """(axis, row, column, register) of the trailing 2x2 of window [0, window], A and B."""
    entries = []
    for index, (row, column) in enumerate(((window - 1, window - 1), (window - 1, window),
                                           (window, window - 1), (window, window))):
        entries += [(0, row, column, P_ENTRY + 2 * index), (1, row, column, P_ENTRY + 2 * index + 1)]
    return entries


def iteration_end(m, size, window, following):
    """Column rotations and the shift back on. The corner of the following
    iteration's window goes to the scalar registers from the groups that write it
    last: the shift for the diagonal of Psi_az, the last column rotation of its
    column for the rest."""
    entries = corner_entries(following) if following else []
    diagonal = {row: register for axis, row, column, register in entries if axis == 0 and row == column}
    if following:
        entries = entries + [(1, 0, 0, P_FIRST[1]), (0, 1, 0, P_FIRST[2]), (1, 1, 0, P_FIRST[3])]
    for k in range(window):
        forwards = {}
        for axis, row, column, register in entries:
            if min(column, window - 1) == k and not (axis == 0 and row == column):
                forwards.setdefault(psi_location(axis, row, column), []).append(register)
        rotation_pairs(m, column_pairs(size, k, range(size)), P_COSINE + 2 * k, P_COSINE + 1 + 2 * k, True,
                       forwards)
    shift_pass(m, size, False, diagonal)


def corner(m, window):
    forward(m, [(axis, row, column, register) for axis, row, column, register in corner_entries(window)])


def pivot_entries(m, row, column):
    forward(m, [(0, row, column, P_ENTRY), (1, row, column, P_ENTRY + 1),
                (0, row + 1, column, P_ENTRY + 2), (1, row + 1, column, P_ENTRY + 3)])


def givens_r2(p, k, entries=(P_ENTRY, P_ENTRY + 1, P_ENTRY + 2, P_ENTRY + 3)):
    """c and s of the rotation that zeroes H(i+1, c) against H(i, c), H = A + w B (section 3.7).

    entries: registers of A(i, c), B(i, c), A(i+1, c) and B(i+1, c).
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
    p.smul(P_COSINE + 2 * k, t + 6, t + 7)
    p.smul(P_COSINE + 1 + 2 * k, t + 3, t + 7)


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
    p.sldi(P_EPSILON, arith.pack(-59, 0, 1 << 16))
    p.sldi(P_WEIGHT, arith.pack(0, 1 << 15, 3 << 14))
    p.sldi(P_IMAGINARY, arith.pack(0, 1 << 17, 0))
    p.sldi(P_MINUS_J, arith.pack(0, -(1 << 17), 0))
    for count in range(1, 4):
        p.br(engine.BRANCH_SOURCES_EQ, "pairing_%d" % count, imm=count)
    for count in (4, 3, 2, 1):
        if count < 4:
            p.label("pairing_%d" % count)
        if count >= 3:
            for rotation, (row, column) in enumerate(((2, 0), (1, 0), (2, 1))):
                p.vsub(pivot_entries, row, column)
                givens_r2(p, rotation)
                p.vsub(similarity_pass, row, rotation)
        if count > 1:
            p.vsub(corner, count - 1)
        for window in range(count - 1, 0, -1):
            for iteration in range(window + 1):
                wilkinson_r2(p)
                p.vsub(iteration_start, count, window == count - 1 and iteration == 0)
                for k in range(window):
                    givens_r2(p, k, P_FIRST if k == 0 else (P_ENTRY, P_ENTRY + 1, P_ENTRY + 2, P_ENTRY + 3))
                    p.vsub(row_pass, k, count, window)
                following = window if iteration < window else window - 1
                p.vsub(iteration_end, count, window, following)
        codes_r2(p, count)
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


def run(detections, lanes=2, givens_loop=engine.GIVENS_LOOP):
    """Runs engine.Detection objects back to back; returns (machine, words per detection)."""
    machine = engine_r2.MachineR2(build_program(lanes), lanes, givens_loop=givens_loop)
    machine.run(detections)
    grouped = []
    current = []
    for _, word in machine.results:
        current.append(word)
        if (word >> 53) & 1:
            grouped.append(current)
            current = []
    return machine, grouped
