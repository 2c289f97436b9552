# ----------------------------------------------------------------------------
# engine_r2.py : table encoding and cycle model of engine revision 2
# ----------------------------------------------------------------------------
"""Table encoding, assembler and cycle model of engine revision 2.

The program is two tables, as Riftia-DOA Engine Revision 2 gives them: the
main schedule table of 64-bit words (the revision-1 instructions that
revision 2 keeps, with the loop stack and index registers, plus wcov, lcov,
vsub, xbnd, sdmax and ssign) and the lane sub-program table of
section 2.4. The model runs the encoded words of both tables, so what it
executes is what the two ROMs hold.

A sub-program word names one lane pass and its operands. The lane control
runs the pass over its columns in micro-operation groups (vector registers,
lane broadcast, VA return, per-entry VA exponents, DMAX and DFIN), as the
lane control of revision 1 runs a vmac over its blocks and steps. The
covariance of the next detection takes the lane cycles that the current one
leaves free. Values are computed in program order; the timing of every
group, scalar operation and bank port follows the issue rules of the
revision.
"""

import collections
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import arith     # noqa: E402
import arith_r2  # noqa: E402
import engine    # noqa: E402
from arith_r2 import add_pairs, aligned_product, negate_pair, preload  # noqa: E402

# ----------------------------------------------------------------------------
# Sizes and latencies (cycles)
# ----------------------------------------------------------------------------
MAIN_WORDS          = engine.TABLE_WORDS
SUB_WORDS           = 256
SUB_WORD_BITS       = 64
SUB_QUEUE           = 4     # lane sub-programs queued and not yet started
WORD_BUFFER         = 2     # sub-program words read and not yet taken by the pass state
WORD_EXPAND         = 2     # a word read in t starts its pass no earlier than t + 2

# scalar write port cycles (t + delay - 1 of a group in t) that a lane pass may use
LANE_SCALAR_SLOTS = {
    "row_zero": {9}, "first_update": {9}, "eliminate": {9}, "gram_row": {7},
    "pivot_entries": {9, 10, 11, 12}, "similarity": {9, 10, 11, 12}, "corner": {9, 10, 11, 12},
    "iteration_start": {9, 10, 11, 12}, "row_pass": {9, 10, 11, 12}, "iteration_end": {9, 10, 11, 12},
}
# passes whose groups return VA entries through the scalar pipe's normaliser
LANE_RETURN_PASSES = {"va_return", "gram_row"}
VR_PER_COLUMN       = 3     # v or x, the other of them, p' / p / q
SCALARS_R2          = 32
VA_RETURN           = 7     # VA entry read in t is in VR from t + 7
BROADCAST_WRITE     = 2     # scalar on the broadcast in t is in VR from t + 2
NORMALISED          = 9     # a product of cycle t, normalised in t + 1, is written in t + 9
NORMALISE_READ      = 6     # normaliser reads its exponent register in t + 6
BOUND_LATENCY       = 6     # bound of a diagonal read in t is usable from t + 6
COVARIANCE_PRODUCTS = 50
MATRIX_BANKS        = 8
XE_COLUMN           = engine.COLUMN_EXPONENT

R2_LATENCY = dict(engine.SCALAR_LATENCY, sdmax=2, ssign=2)
R2_WRITES = engine.SCALAR_WRITES | {"sdmax", "ssign"}
R2_READS_A = engine.SCALAR_READS_A | {"ssign"}
# the scalar pipe's normaliser takes these in t + 3, and a VA entry read in t
# (VA return or sva) in t + 3 as well
NORMALISED_SCALARS = {"smul", "smulc", "smag", "sadd", "ssub", "sscale", "sxn", "strst", "sva"}

# ----------------------------------------------------------------------------
# Main table encoding
# ----------------------------------------------------------------------------
# Revision 1's words stay as engine.FIELDS gives them. Revision 2 drops load
# (lcov and wcov), sst (side words go through the lanes), sxeb (column bound
# unit) and svaclr (one exponent per VA entry); vmac and vlr give way to the
# sub-programs. The new instructions take free opcodes.
REMOVED = {"load", "sst", "sxeb", "svaclr", "vmac", "vlr"}
OPCODES_R2 = {name: code for name, code in engine.OPCODES.items() if name not in REMOVED}
OPCODES_R2.update({"wcov": 0x0A, "lcov": 0x0B, "ssign": 0x14, "sdmax": 0x2E,
                   "vsub": 0x33, "xbnd": 0x34})
NAMES_R2 = {code: name for name, code in OPCODES_R2.items()}

# name -> field -> (word, high bit, low bit, signed)
FIELDS_R2 = {name: engine.FIELDS[name] for name in OPCODES_R2 if name in engine.FIELDS}
FIELDS_R2.update({
    "wcov":   {"start": (0, 57, 50, False)},
    "lcov":   {"start": (0, 57, 50, False)},
    "vsub":   {"start": (0, 57, 50, False), "a0": (0, 49, 44, False), "a1": (0, 43, 38, False),
               "a2": (0, 37, 32, False)},
    "xbnd":   {"x": (0, 57, 55, False), "first": (0, 54, 51, False)},
    "sdmax":  engine.SCALAR_FIELDS,
    "ssign":  engine.SCALAR_FIELDS,
})

# ----------------------------------------------------------------------------
# Sub-program table encoding
# ----------------------------------------------------------------------------
# An operand is P[sel] + imm: P[0..7] are the index registers captured at
# vsub (P[0] reads zero), P[8..10] the three arguments of the vsub word.
SUB_FIELDS = {
    "op":      (0, 63, 58, False),
    "end":     (0, 57, 57, False),
    "asel":    (0, 56, 53, False), "aimm": (0, 52, 48, True),
    "bsel":    (0, 47, 44, False), "bimm": (0, 43, 39, True),
    "csel":    (0, 38, 35, False), "cimm": (0, 34, 30, True),
    "reg":     (0, 20, 16, False),
    "bank":    (0, 15, 12, False),
    "address": (0, 11, 7, False),
    "vr":      (0, 6, 6, False),
}
SUB_ARGUMENTS = 8       # P index of vsub argument a0

# pass -> (opcode, operands a b c, word fields it reads); k is the step or
# reflector, N the source count and m the pairing window
SUB_OPS = {
    "covariance":      (0x01, "",    ""),                        # next detection, from lcov or wcov
    "side":            (0x02, "ab",  "reg bank address vr"),     # S[reg] to bank word address + a, VR of column b
    "dfin":            (0x03, "",    ""),                        # DFIN from a(0, 0)
    "row_zero":        (0x04, "",    "reg"),                     # conj row 0 to VR, x0 to S[reg]
    "squares":         (0x05, "ab",  ""),                        # |x(j)|^2, j >= a, VR role b % 2, to VA
    "vector_head":     (0x06, "a",   "reg"),                     # v0 = S[reg] to VR of column a + 1
    "product":         (0x07, "ab",  ""),                        # p' = A22 v of step a, exponent XE[b]
    "va_return":       (0x08, "a",   ""),                        # VA[a+1..15] to VR
    "scaled_product":  (0x09, "a",   "reg"),                     # p = S[reg] p'
    "vector_dot":      (0x0A, "ab",  ""),                        # v^H p to VA, exponent XE[b]
    "q_vector":        (0x0B, "a",   "reg"),                     # q = p - S[reg] v
    "new_diagonal":    (0x0C, "ab",  ""),                        # new diagonal and DMAX, exponent XE[b]
    "first_update":    (0x0D, "ab",  "reg"),                     # rows a + 1 (conj to VR, x0 to S[reg]) on, first_rows
    "second_update":   (0x0E, "ab",  ""),                        # the other rows of A22, v_a into row a
    "vector_row":      (0x0F, "",    ""),                        # the rest of v into row k of the last second_update
    "identity":        (0x10, "",    ""),                        # W = I
    "signal_start":    (0x11, "",    ""),                        # u_m = D w_m
    "vector_load":     (0x12, "a",   ""),                        # v_a from row a to VR
    "dots":            (0x13, "abc", ""),                        # v_a^H u_m to VA[c + m], exponent XE[b]
    "updates":         (0x14, "ab",  "reg"),                     # u_m + S[reg + m] v_a, exponent XE[b]
    "augmented_zero":  (0x18, "a",   ""),                        # [G | C] of axis a outside N x N
    "gram_row":        (0x19, "abc", ""),                        # row b of [G | C] of axis a, exponent XE[c]
    "pivot_copy":      (0x1A, "a",   ""),                        # pivot row 0 of axis a to VR
    "eliminate":       (0x1B, "ab",  ""),                        # Gauss-Jordan step b of axis a
    "pivot_entries":   (0x20, "ab",  ""),                        # Psi entries of rows a, a + 1, column b to S
    "similarity":      (0x21, "ab",  ""),                        # Hessenberg rotation b on rows a, a + 1
    "corner":          (0x22, "a",   ""),                        # trailing 2x2 of window a to S
    "iteration_start": (0x23, "abc", ""),                        # shift off, N = a, m = b, iteration c
    "row_pass":        (0x24, "abc", ""),                        # row rotation a, N = b, m = c
    "iteration_end":   (0x25, "abc", ""),                        # column rotations and shift on
}
SUB_NAMES = {code: name for name, (code, _, _) in SUB_OPS.items()}


def _pack(table, fields, what):
    word = 0
    for key, value in fields.items():
        if key not in table:
            raise KeyError("%s has no field %s" % (what, key))
        _, high, low, signed = table[key]
        width = high - low + 1
        if signed:
            if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
                raise ValueError("%s.%s = %d does not fit %d signed bits" % (what, key, value, width))
        elif not 0 <= value < (1 << width):
            raise ValueError("%s.%s = %d does not fit %d bits" % (what, key, value, width))
        word |= (value & ((1 << width) - 1)) << low
    return word


def _unpack(table, word):
    fields = {}
    for key, (_, high, low, signed) in table.items():
        width = high - low + 1
        value = (word >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        fields[key] = value
    return fields


def encode(name, fields):
    """One main-table word (revision 2 has no two-word instruction)."""
    if name not in OPCODES_R2:
        raise ValueError("revision 2 has no instruction %s" % name)
    return (OPCODES_R2[name] << 58) | _pack(FIELDS_R2[name], fields, name)


def decode(word, address):
    code = word >> 58
    if code not in NAMES_R2:
        raise ValueError("unknown opcode 0x%02x at %d" % (code, address))
    name = NAMES_R2[code]
    return name, _unpack(FIELDS_R2[name], word)


def encode_sub(name, fields, end):
    """One sub-program word; operands a, b, c are (sel, imm) pairs."""
    code, operands, used = SUB_OPS[name]
    packed = {"op": code, "end": int(end)}
    for key, value in fields.items():
        if key in ("a", "b", "c"):
            if key not in operands:
                raise ValueError("pass %s takes no operand %s" % (name, key))
            packed[key + "sel"], packed[key + "imm"] = value
        elif key not in used.split():
            raise ValueError("pass %s reads no field %s" % (name, key))
        else:
            packed[key] = value
    return _pack(SUB_FIELDS, packed, name)


def decode_sub(word, address):
    fields = _unpack(SUB_FIELDS, word)
    if fields["op"] not in SUB_NAMES:
        raise ValueError("unknown pass 0x%02x at sub-program word %d" % (fields["op"], address))
    return SUB_NAMES[fields["op"]], fields


class OwnershipError(AssertionError):
    pass


# ----------------------------------------------------------------------------
# Lane ownership
# ----------------------------------------------------------------------------
def owner(lanes, column):
    """Lane that owns matrix column j: the lane of its bank."""
    return (column // 2) % lanes


def lane_columns(lanes, lane):
    return [column for column in range(16) if owner(lanes, column) == lane]


def vr_words(lanes):
    """VR words a lane needs. The first update pass of step k writes x of step
    k+1 while v and q of step k are still read by the second pass, so a column
    takes three words, not two."""
    return VR_PER_COLUMN * max(len(lane_columns(lanes, lane)) for lane in range(lanes))


def vr_word(lanes, column, role):
    """VR word of column j: role 0 and 1 hold v and x in turn, role 2 p', p and q."""
    return VR_PER_COLUMN * lane_columns(lanes, owner(lanes, column)).index(column) + role


def column_blocks(lanes, columns):
    """Groups of columns of one parity whose banks lie in one block of LANES banks."""
    groups = []
    for parity in (1, 0):
        for block in range((8 + lanes - 1) // lanes):
            group = [column for column in sorted(columns)
                     if column % 2 == parity and (column // 2) // lanes == block]
            if group:
                groups.append(group)
    return groups


def rounds(lanes, columns):
    """Columns by round: round r holds the r-th column of each lane."""
    per_lane = collections.defaultdict(list)
    for column in sorted(columns):
        per_lane[owner(lanes, column)].append(column)
    count = max((len(value) for value in per_lane.values()), default=0)
    return [[per_lane[lane][index] for lane in sorted(per_lane) if index < len(per_lane[lane])]
            for index in range(count)]


# ----------------------------------------------------------------------------
# Bank ports with the ownership of section 4.1
# ----------------------------------------------------------------------------
class Ports(engine.PortUse):
    def __init__(self, machine):
        super().__init__()
        self.machine = machine
        self.current_matrix_last = -1
        self.next_matrix_first = None

    def _check(self, cycle, bank, who):
        machine = self.machine
        if who == "next":
            if bank >= MATRIX_BANKS:
                raise OwnershipError("covariance of the next detection touches eigenvector bank %d" % bank)
            if self.next_matrix_first is None or cycle < self.next_matrix_first:
                self.next_matrix_first = cycle
        elif bank < MATRIX_BANKS:
            if machine.after_lcov:
                raise OwnershipError("detection touches matrix bank %d after lcov" % bank)
            self.current_matrix_last = max(self.current_matrix_last, cycle)

    def read(self, cycle, bank, who="current"):
        self._check(cycle, bank, who)
        super().read(cycle, bank)

    def write(self, cycle, bank, who="current"):
        self._check(cycle, bank, who)
        super().write(cycle, bank)


# ----------------------------------------------------------------------------
# Assembler
# ----------------------------------------------------------------------------
def operand(source=0, offset=0):
    """Operand P[source] + offset; source 1..7 is an index register, 0 reads zero."""
    return (source, offset)


def argument(index, offset=0):
    return (SUB_ARGUMENTS + index, offset)


class ProgramR2(engine.Program):
    """Main table and sub-program table of revision 2. Scalar operations are
    single operations on the 32-word file, with revision 1's index addressing;
    the Givens, QR and result instructions are those of revision 1. Sizes
    above the table limits are counted, for the budget report to fail on."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.sub_items = []
        self.sub_labels = {}

    def _emit(self, name, fields, targets=None):
        if name not in OPCODES_R2:
            raise ValueError("revision 2 has no instruction %s" % name)
        item = {"name": name, "fields": dict(fields), "address": self.size, "targets": targets or {}}
        if name in R2_LATENCY:
            if fields.get("count", 0) != 0:
                raise ValueError("revision 2 has no scalar vector operations (%s)" % name)
            for key in ("dst", "a", "b"):
                if not (key == "a" and name in ("sld", "sva")) and fields.get(key, 0) >= SCALARS_R2:
                    raise ValueError("%s.%s = %d is outside the 32-word file" % (name, key, fields[key]))
        self.items.append(item)
        self.size += 1
        return item

    def __getattr__(self, name):
        if name in R2_LATENCY or name in ("strld", "sqrinit", "sqrsweep", "sgivens", "ssrc"):
            def op(*args, **kwargs):
                for key, value in zip(("dst", "a", "b"), args):
                    kwargs[key] = value
                self.scalar(name, **kwargs)
            return op
        raise AttributeError(name)

    def wcov(self):
        self._emit("wcov", {"start": self.sub_labels["covariance"]})

    def lcov(self):
        self._emit("lcov", {"start": self.sub_labels["covariance"]})

    def vsub(self, name, *arguments):
        fields = {"start": self.sub_labels[name]}
        for index, value in enumerate(arguments):
            fields["a%d" % index] = value
        self._emit("vsub", fields)

    def xbnd(self, x=0, first=0):
        """Column bounds of columns X[x] + first .. 15."""
        self._emit("xbnd", {"x": x, "first": first})

    # ------------------------------------------------------------------------
    # Sub-program table
    # ------------------------------------------------------------------------
    def subprogram(self, name, passes):
        """passes: (pass, fields) in order; the last word carries the end bit."""
        if name in self.sub_labels:
            raise ValueError("sub-program %s defined twice" % name)
        if not passes:
            raise ValueError("empty sub-program %s" % name)
        self.sub_labels[name] = len(self.sub_items)
        for index, (pass_name, fields) in enumerate(passes):
            encode_sub(pass_name, fields, False)
            self.sub_items.append((pass_name, dict(fields), index == len(passes) - 1))

    @property
    def sub_size(self):
        return len(self.sub_items)

    def words(self):
        table = []
        for item in self.items:
            fields = dict(item["fields"])
            for key, label in item["targets"].items():
                if label.address is None:
                    raise ValueError("label %s is not defined" % label.name)
                fields[key] = label.address
            table.append(encode(item["name"], fields))
        return table

    def sub_words(self):
        return [encode_sub(name, fields, end) for name, fields, end in self.sub_items]

    def filling(self):
        """Words of the main and sub-program tables by phase and by kind."""
        phases = sorted((label.address, name[len("phase_"):]) for name, label in self.labels.items()
                        if name.startswith("phase_") and name != "phase_results_empty")
        main = collections.Counter()
        for item in self.items:
            phase = [name for address, name in phases if address <= item["address"]][-1]
            name = item["name"]
            kind = ("loop and index" if name in ("loop", "setx", "addx")
                    else "branch" if name in ("br", "jmp") else "lane" if name == "vsub"
                    else "other" if name in ("wcov", "lcov", "waitrq", "done", "result", "angle", "nop")
                    else "scalar")
            main[(phase, kind)] += 1
        sub = collections.Counter(name for name, _, _ in self.sub_items)
        return main, sub


# ----------------------------------------------------------------------------
# Machine
# ----------------------------------------------------------------------------
class MachineR2(engine.Machine):

    def __init__(self, program, lanes, givens_loop=engine.GIVENS_LOOP, words=None, sub_words=None):
        """Runs the words of the program's two tables, or the given words in their place."""
        super().__init__([], lanes, givens_loop=givens_loop)
        self.words = program.words() if words is None else list(words)
        self.sub_words = program.sub_words() if sub_words is None else list(sub_words)
        self.marks = collections.defaultdict(list)
        for name, label in program.labels.items():
            if name.startswith("phase_"):
                self.marks[label.address].append(name[len("phase_"):])
        self.ports = Ports(self)
        self.vr_size = vr_words(lanes)
        zero = arith.zero_word()
        self.vr = [[zero] * self.vr_size for _ in range(lanes)]
        self.vr_ready = [[0] * self.vr_size for _ in range(lanes)]
        self.vr_last_read = [[-1] * self.vr_size for _ in range(lanes)]
        self.vr_write_cycles = set()
        self.va_exponent = [0] * engine.TREE_ACCUMULATORS
        self.va_ready = [0] * engine.TREE_ACCUMULATORS
        self.va_last_read = [-1] * engine.TREE_ACCUMULATORS
        self.tree_cycles = set()
        self.exp_ready = [0] * engine.EXPONENT_REGISTERS
        self.exp_last_read = [-1] * engine.EXPONENT_REGISTERS
        self.scalar_last_read = [-1] * engine.SCALARS
        self.dmax = zero
        self.dfin = zero
        self.dmax_final = 0
        self.current_cycles = set()
        self.return_reads = set()
        self.sub_starts = []
        self.cursor = 0
        self.prior_land = [-1] * engine.BANKS
        self.sub_written = {}
        self.sub_first = None
        self.fetch_free = 0
        self.words_taken = []
        self.none_end = -1
        self.group_count = 0
        self.scalar_passes = []
        self.return_passes = []
        self.after_lcov = False
        self.next_context = None
        self.covariance = None
        self.start_cycles = []
        self.phase_marks = []
        self.lane_groups = collections.Counter()
        self.covariance_cycles = []
        self.vector_left = None

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    def run(self, detections, limit_instructions=10_000_000):
        pending = list(detections)
        self.pending = pending
        self.load_cycles = []
        self.done_cycles = []
        pc = 0
        stack = []
        executed = 0
        while True:
            executed += 1
            if executed > limit_instructions:
                raise RuntimeError("instruction limit reached")
            name, fields = decode(self.words[pc], pc)
            size = 1
            for phase in self.marks.get(pc, ()):
                self.phase_marks.append((phase, self.fetch))
            self.executed[name] += 1
            issue = self.fetch + size - 1
            if name == "wcov" and not pending and self.covariance is None:
                break
            next_pc = pc + size
            taken = False
            if name == "nop":
                pass
            elif name == "jmp":
                next_pc = fields["target"]
                taken = True
            elif name == "br":
                issue, condition = self._branch(issue, fields)
                if condition:
                    next_pc = fields["target"]
                    taken = True
            elif name == "loop":
                issue, count = self._loop_count(issue, fields)
                if count == 0:
                    next_pc = fields["last"] + 1
                    taken = True
                else:
                    stack.append([pc + 1, fields["last"], count])
                    if len(stack) > engine.LOOP_DEPTH:
                        raise RuntimeError("loop stack overflow")
            elif name == "setx":
                issue = self._setx(issue, fields)
            elif name == "addx":
                self.index[fields["reg"]] = arith.wrap(self.index[fields["reg"]] + fields["imm"], 8)
            elif name == "waitrq":
                pass
            elif name == "done":
                self.done_cycles.append(issue)
                next_pc = 0
                taken = True
            elif name == "wcov":
                self._covariance_word(fields)
                issue = self._wcov(issue)
            elif name == "lcov":
                self._covariance_word(fields)
                issue = self._lcov(issue)
            elif name == "vsub":
                issue = self._vsub(issue, fields)
            elif name == "xbnd":
                issue = self._xbnd(issue, fields)
            elif name == "vrot":
                issue = self._vrot(issue, fields)
            elif name == "angle":
                issue = self._angle(issue, fields)
            elif name == "result":
                issue = self._result(issue, fields)
            elif name in engine.QR_OPS:
                issue = self._scalar(issue, name, fields)
            else:
                issue = self._scalar1(issue, name, fields)
            self.fetch = max(issue + 1, self.hold_until)
            if not taken:
                while stack and pc + size - 1 == stack[-1][1]:
                    stack[-1][2] -= 1
                    if stack[-1][2] > 0:
                        next_pc = stack[-1][0]
                        taken = True
                        break
                    stack.pop()
            if taken:
                self.fetch += 1
            pc = next_pc
        self.phase_marks.append(("end", self.fetch))
        return self.start_cycles

    def detection_cycles(self):
        """Cycles from each wcov to the next."""
        starts = self.start_cycles
        cycles = [starts[index + 1] - starts[index] for index in range(len(starts) - 1)]
        if self.done_cycles and len(self.done_cycles) >= len(starts):
            cycles.append(self.done_cycles[len(starts) - 1] + 2 - starts[-1])
        return cycles

    # ------------------------------------------------------------------------
    # Lane groups
    # ------------------------------------------------------------------------
    def group(self, reads=(), writes=(), vr_reads=(), vr_writes=(), scalars=(), scalar_writes=(),
              exps=(), va_reads=(), va_writes=(), kind="lane"):
        """Places one micro-operation group of the current detection; returns its cycle.

        reads (bank, address); writes (bank, address, delay); vr_reads (lane,
        word); vr_writes (lane, word, delay); scalars: registers on the
        broadcast; scalar_writes (register, delay); exps: exponent registers
        the normaliser or aligner uses; va_reads: VA entries returned;
        va_writes (entry, delay) through the tree.
        """
        per_lane = collections.Counter(lane for lane, _ in vr_reads)
        if per_lane and max(per_lane.values()) > 2:
            raise ValueError("more than two VR reads on one lane in one group")
        written_lanes = collections.Counter(lane for lane, _, _ in vr_writes)
        if written_lanes and max(written_lanes.values()) > 1:
            raise ValueError("more than one VR write on one lane in one group")
        if len({delay for _, delay in scalar_writes}) != len(scalar_writes):
            raise ValueError("two scalar writes of one group in one cycle")
        if len(va_writes) > 1 or len({bank for bank, _ in reads}) != len(reads):
            raise ValueError("one tree add and one read per bank in a group")
        if self.after_lcov and any(register >= engine.COLUMN_EXPONENT for register in exps):
            raise OwnershipError("column exponents used by the current detection after lcov")
        t = self.cursor
        for bank, address in reads:
            t = max(t, self.prior_land[bank] + 1, self.sub_written.get((bank, address), -1) + 1)
        for lane, word in vr_reads:
            t = max(t, self.vr_ready[lane][word])
        for register in scalars:
            t = max(t, self.scalar_ready[register])
        for register in exps:
            t = max(t, self.exp_ready[register])
        for entry in va_reads:
            t = max(t, self.va_ready[entry])
        for entry, delay in va_writes:
            t = max(t, self.va_last_read[entry] - delay + 1)
        for lane, word, delay in vr_writes:
            t = max(t, self.vr_last_read[lane][word] - delay + 1)
        for register, delay in scalar_writes:
            t = max(t, self.scalar_last_read[register] - delay + 2, self.scalar_ready[register] - delay)
        while (any((t, bank) in self.ports.reads for bank, _ in reads)
               or any((t + delay, bank) in self.ports.writes for bank, _, delay in writes)
               or any((lane, t + delay) in self.vr_write_cycles for lane, _, delay in vr_writes)
               or any(t + delay - 1 in self.pipe_writes for _, delay in scalar_writes)
               or (va_writes and t + va_writes[0][1] in self.tree_cycles)):
            t += 1

        for bank, _ in reads:
            self.ports.read(t, bank)
        for bank, address, delay in writes:
            self.ports.write(t + delay, bank)
            self.bank_land[bank] = max(self.bank_land[bank], t + delay)
            self.sub_written[(bank, address)] = t + delay
        for lane, word in vr_reads:
            self.vr_last_read[lane][word] = max(self.vr_last_read[lane][word], t)
        for lane, word, delay in vr_writes:
            self.vr_ready[lane][word] = t + delay
            self.vr_write_cycles.add((lane, t + delay))
        for register in scalars:
            self.scalar_last_read[register] = max(self.scalar_last_read[register], t)
        for register, delay in scalar_writes:
            self.scalar_ready[register] = t + delay
            self.pipe_writes.add(t + delay - 1)
        for register in exps:
            self.exp_last_read[register] = max(self.exp_last_read[register], t + NORMALISE_READ)
        for entry in va_reads:
            self.va_last_read[entry] = max(self.va_last_read[entry], t)
            self.return_reads.add(t)
        for entry, delay in va_writes:
            self.va_ready[entry] = max(self.va_ready[entry], t + delay)
            self.tree_cycles.add(t + delay)
        self.current_cycles.add(t)
        if writes or scalar_writes or any(delay >= NORMALISED for _, _, delay in vr_writes):
            # the normalise rides on the next cycle, which the covariance may not take
            self.current_cycles.add(t + 1)
        # scalar words go out one a cycle and normalise as late as t + 5, and the cycle before each is held;
        # a VA return is normalised in the rotation unit and holds none
        if not va_reads:
            for _, delay in scalar_writes:
                self.current_cycles.add(t + delay - NORMALISED)
        self.lane_groups[kind] += 1
        self.group_count += 1
        self.cursor = t + 1
        self.lane_free = t + 1
        self.lane_drained = max(self.lane_drained, t + engine.LANE_DRAIN)
        if self.sub_first is None:
            self.sub_first = t
        return t

    def _vsub(self, issue, fields):
        """Queues a sub-program with the index registers of this cycle and runs its passes."""
        if len(self.sub_starts) >= SUB_QUEUE:
            issue = max(issue, self.sub_starts[-SUB_QUEUE] + 1)
        self.cursor = max(issue + 1, self.lane_free)
        self.prior_land = list(self.bank_land)
        self.sub_written = {}
        self.sub_first = None
        captured = list(self.index) + [fields["a0"], fields["a1"], fields["a2"]]
        address = fields["start"]
        while True:
            if address >= len(self.sub_words):
                raise ValueError("sub-program runs past the table at word %d" % address)
            name, word = decode_sub(self.sub_words[address], address)
            if name == "covariance":
                raise ValueError("vsub starts the covariance at word %d" % address)
            operands = []
            for key in "abc":
                if word[key + "sel"] >= len(captured):
                    raise ValueError("operand source %d at sub-program word %d" % (word[key + "sel"], address))
                operands.append(captured[word[key + "sel"]] + word[key + "imm"])
            taken = self.fetch_word(issue)
            groups = self.group_count
            PASSES[name](self, operands, word)
            self.pass_ended(taken, groups, name)
            if word["end"]:
                break
            address += 1
        self.sub_starts.append(self.sub_first if self.sub_first is not None else self.cursor)
        return issue

    def fetch_word(self, issue):
        """Reads the next sub-program word and returns the cycle in which its pass is taken.

        The table gives one word a cycle, from the vsub cycle on, while fewer than
        WORD_BUFFER words are read and not yet taken. A pass is taken from the word
        buffer, so no earlier than WORD_EXPAND cycles after its word is read, and
        after the last group of the pass before it. A pass without groups takes its
        cycle as well.
        """
        read = max(issue, self.fetch_free)
        if len(self.words_taken) >= WORD_BUFFER:
            read = max(read, self.words_taken[-WORD_BUFFER])
        self.fetch_free = read + 1
        taken = max(read + WORD_EXPAND, self.lane_free, self.none_end + 1)
        self.cursor = max(self.cursor, taken)
        return taken

    def pass_ended(self, taken, groups, name):
        """Keeps the cycles in which the pass stands in the pass state.

        A pass that may send words to scalar registers holds its write port
        slots in every such cycle against the scalar operations of the sequencer.
        """
        if self.group_count == groups:
            self.none_end = max(self.none_end, taken)
            end = taken
        else:
            end = self.lane_free - 1
        self.words_taken = (self.words_taken + [taken])[-WORD_BUFFER:]
        if name in LANE_SCALAR_SLOTS:
            self.scalar_passes.append((taken, end, LANE_SCALAR_SLOTS[name]))
            self.scalar_passes = self.scalar_passes[-16:]
        if name in LANE_RETURN_PASSES:
            self.return_passes.append((taken, end))
            self.return_passes = self.return_passes[-16:]

    def lane_slot_held(self, when, latency):
        """True where a lane pass in its pass state holds slot latency - 1 in cycle when."""
        return any(taken <= when <= end and latency - 1 in slots for taken, end, slots in self.scalar_passes)

    def return_held(self, when):
        """True where a pass that returns VA entries stands in the pass state in cycle when."""
        return any(taken <= when <= end for taken, end in self.return_passes)

    def _covariance_word(self, fields):
        name, _ = decode_sub(self.sub_words[fields["start"]], fields["start"])
        if name != "covariance":
            raise ValueError("lcov and wcov name sub-program word %d, which holds %s" % (fields["start"], name))

    def _emit(self, start, slots):
        cycles = super()._emit(start, slots)
        self.current_cycles.update(cycles)
        self.lane_groups["revision 1"] += len(cycles)
        return cycles

    # values
    def normalise(self, pair, accumulator_exponent, output_exponent=None):
        word, saturated = arith.normalise(pair[0], pair[1], accumulator_exponent, output_exponent)
        self._saturate(saturated)
        return word

    def conjugate(self, word):
        result, saturated = arith.scalar_conjugate(word)
        self._saturate(saturated)
        return result

    def track_diagonal(self, column, word, finished):
        """DMAX keeps the larger diagonal entry, the lower column on a tie."""
        if arith_r2.exact_greater(word, self.dmax):
            self.dmax = word
        if finished and arith_r2.exact_greater(word, self.dfin):
            self.dfin = word

    def start_dmax(self):
        self._owned_by_current("DMAX")
        self.dmax = self.dfin

    def _owned_by_current(self, store):
        if self.after_lcov:
            raise OwnershipError("%s used by the current detection after lcov" % store)

    # ------------------------------------------------------------------------
    # Column bound unit
    # ------------------------------------------------------------------------
    def _xbnd(self, issue, fields):
        """Bounds of the columns from DMAX, one diagonal read a cycle through the shared port."""
        self._owned_by_current("the column bound unit")
        t = max(issue + 1, self.dmax_final + 1)
        for column in range(self._x(fields["x"]) + fields["first"], 16):
            bank, address = engine.matrix_location(column, column)
            register = engine.COLUMN_EXPONENT + column
            t = max(t, self.bank_land[bank] + 1, self.exp_last_read[register] - BOUND_LATENCY + 2)
            while (t, bank) in self.ports.reads or t + BOUND_LATENCY - 1 in self.exponent_writes:
                t += 1
            self.ports.read(t, bank)
            self.exponents[register] = arith.exponent_bound(self.dmax, self.banks[bank][address])
            self.exp_ready[register] = t + BOUND_LATENCY
            self.exponent_writes.add(t + BOUND_LATENCY - 1)
            self.exponent_ready = max(self.exponent_ready, t + BOUND_LATENCY)
            t += 1
        return issue

    # ------------------------------------------------------------------------
    # Scalar operations of revision 2 (one operation on one word)
    # ------------------------------------------------------------------------
    def _scalar(self, issue, name, fields):
        """Revision 1's QR operations. strst normalises in t + 3, so it does not
        issue while a pass that returns VA entries stands in the pass state either."""
        if name == "strst":
            when = self._strst_cycle(issue, fields)
            while self.return_held(when):
                when = self._strst_cycle(when + 1, fields)
            issue = when
        return super()._scalar(issue, name, fields)

    def _strst_cycle(self, issue, fields):
        """The cycle in which revision 1's issue places strst, from issue on."""
        fields = dict({key: 0 for key in engine.SCALAR_FIELDS}, **fields)
        x = self._x(fields["x"])
        d = (fields["dst"] + (x if fields["xmask"] & 4 else 0)) % engine.SCALARS
        latency = engine.SCALAR_LATENCY["strst"]
        when = max(issue, self.rotation_free, self.qr_free, self.scalar_ready[d])
        for low, high, end in self.lane_ranges:
            if low <= d <= high:
                when = max(when, end)
        while when + latency - 1 in self.pipe_writes:
            when += 1
        return when

    def _scalar1(self, issue, name, fields):
        fields = dict({key: 0 for key in engine.SCALAR_FIELDS}, **fields)
        if fields["count"] != 0:
            raise ValueError("revision-2 scalar operations take one word")
        x = self._x(fields["x"])
        mask = fields["xmask"]
        d = fields["dst"] + (x if mask & 4 else 0)
        a = fields["a"] + (x if mask & 2 and name != "sld" else 0)
        b = fields["b"] + (x if mask & 1 else 0)
        for register in (d, a, b):
            if not 0 <= register < SCALARS_R2:
                raise ValueError("%s addresses word %d outside the 32-word file" % (name, register))
        latency = R2_LATENCY[name]
        writes = name in R2_WRITES
        exponent_delay = engine.EXPONENT_WRITE.get(name)
        when = max(issue, self.rotation_free)
        if name in ("srsqrt", "srecip"):
            when = max(when, self.qr_free)
        if name in R2_READS_A:
            when = max(when, self.scalar_ready[a])
        if name in engine.SCALAR_READS_B:
            when = max(when, self.scalar_ready[b])
        if writes:
            when = max(when, self.scalar_ready[d], self.scalar_last_read[d] - latency + 2)
        if name == "sva":
            when = max(when, self.va_ready[a])
        if name == "sdmax":
            self._owned_by_current("DMAX")
            when = max(when, self.dmax_final + 1)
        if name == "sld":
            when = max(when, self.bank_land[fields["bank"]] + 1)
        if name == "sst":
            raise ValueError("revision 2 stores side words through the lanes")
        if exponent_delay is not None:
            if d >= engine.COLUMN_EXPONENT:
                self._owned_by_current("XE16..31")
            when = max(when, self.exp_last_read[d] - exponent_delay + 1)
        # the normaliser and the VA read port stay with a pass that returns VA
        # entries for as long as it stands in the pass state
        while ((writes and when + latency - 1 in self.pipe_writes)
               or (writes and self.lane_slot_held(when, latency))
               or (name in NORMALISED_SCALARS and self.return_held(when))
               or (name == "sld" and (when, fields["bank"]) in self.ports.reads)
               or (exponent_delay is not None and when + exponent_delay in self.exponent_writes)):
            when += 1

        if name == "sva":
            real, imaginary = self.tree[a]
            result = self.normalise((real, imaginary), self.va_exponent[a])
            self.va_last_read[a] = max(self.va_last_read[a], when)
        elif name == "sdmax":
            result = self.dmax
        elif name == "ssign":
            result = arith_r2.sign_word(self.scalars[a])
        else:
            result = self._scalar_value(name, fields, d, a, b, 0, x, when)
        if writes:
            self.scalars[d] = result
            self.scalar_ready[d] = when + latency
            self.pipe_writes.add(when + latency - 1)
        if exponent_delay is not None:
            self.exponent_writes.add(when + exponent_delay)
            self.exponent_ready = max(self.exponent_ready, when + exponent_delay + 1)
            self.exp_ready[d] = when + exponent_delay + 1
        if name in R2_READS_A:
            self.scalar_last_read[a] = max(self.scalar_last_read[a], when)
        if name in engine.SCALAR_READS_B:
            self.scalar_last_read[b] = max(self.scalar_last_read[b], when)
        self.rotation_done = max(self.rotation_done, when + latency)
        self.hold_until = when + 1
        return when

    # ------------------------------------------------------------------------
    # Two detections
    # ------------------------------------------------------------------------
    def _new_context(self, detection):
        return {"tag": detection.tag, "threshold": detection.threshold,
                "limit": min(detection.limit, 4), "sweep_limit": detection.sweep_limit,
                "saturation": False, "sweep": False}

    def _lcov(self, issue):
        """Posts the next load and covariance; never waits."""
        if self.pending and self.covariance is None:
            detection = self.pending.pop(0)
            self.after_lcov = True
            self._start_covariance(detection, issue)
        return issue

    def _wcov(self, issue):
        if self.covariance is None:
            detection = self.pending.pop(0)
            self._start_covariance(detection, issue)
        issue = max(issue, self._finish_covariance())
        self.context = self.covariance["context"]
        self.covariance = None
        self.after_lcov = False
        self.sources = 0
        self.signal = [0, 0, 0, 0]
        self.start_cycles.append(issue)
        return issue

    def _start_covariance(self, detection, issue):
        """Loads the next snapshot and computes its covariance into the matrix banks.

        Only values are formed here; the cycles are placed at wcov, when every
        lane cycle of the current detection is known.
        """
        for channel, (sample_i, sample_q) in enumerate(detection.samples):
            self.channels[channel] = arith.sample_word(sample_i, sample_q)
        context = self._new_context(detection)
        self.load_cycles.append(issue)

        def element(subarray, index, backward):
            if backward:
                index = 15 - index
            return self.channels[engine._loader_channel(subarray, index)]

        def entry(row, column):
            real = imaginary = 0
            for subarray in range(engine.SUBARRAYS):
                for backward in (False, True):
                    first = element(subarray, row, backward)
                    second = element(subarray, column, backward)
                    if backward:
                        pair = arith.complex_multiply(second, first, False, True)
                    else:
                        pair = arith.complex_multiply(first, second, False, True)
                    real += pair[0]
                    imaginary += pair[1]
            return arith.wrap(real, 48), arith.wrap(imaginary, 48)

        def normalise(pair, exponent=None):
            word, saturated = arith.normalise(pair[0], pair[1], 0, exponent)
            if saturated:
                context["saturation"] = True
            return word

        diagonal = [normalise(entry(index, index)) for index in range(8)]
        words = {}
        for index in range(8):
            words[(index, index)] = diagonal[index]
            words[(15 - index, 15 - index)] = diagonal[index]
        maximum = arith.zero_word()
        for column in range(16):
            if arith_r2.exact_greater(words[(column, column)], maximum):
                maximum = words[(column, column)]
        bounds = [arith.exponent_bound(maximum, words[(column, column)]) for column in range(16)]
        off = []
        for row in range(8):
            for column in range(row + 1, 16 - row):
                pair = entry(row, column)
                words[(row, column)] = normalise(pair, bounds[column])
                words[(15 - column, 15 - row)] = normalise(pair, bounds[15 - row])
                off.append((row, column))
        for (row, column), word in words.items():
            bank, address = engine.matrix_location(row, column)
            self.banks[bank][address] = word
        for column in range(16):
            self.exponents[engine.COLUMN_EXPONENT + column] = bounds[column]
        self.dmax = maximum
        self.dfin = maximum
        diagonal_entries = [(index, index) for index in range(8)]
        self.covariance = {"context": context, "start": issue + engine.LOAD_READY,
                           "diagonal": diagonal_entries, "off": off, "end": None}

    def _finish_covariance(self):
        """Places the covariance on the lane cycles that the current detection leaves."""
        state = self.covariance
        if state["end"] is not None:
            return state["end"]
        lanes = self.lanes
        busy = self.current_cycles
        used = {}          # cycle -> lanes whose normaliser is taken
        order = []         # covariance cycles in order

        def next_cycle(cycle):
            while cycle in busy:
                cycle += 1
            return cycle

        def take(count, start):
            cycles = []
            cycle = start
            for _ in range(count):
                cycle = next_cycle(cycle)
                cycles.append(cycle)
                used.setdefault(cycle, set())
                order.append(cycle)
                cycle += 1
            return cycles

        def place_writes(pending):
            """Each (ready, lane, bank) goes out in the first covariance cycle from
            ready in which its lane's normaliser is free and the bank's write port
            is free eight cycles later; write-only cycles are added at the end."""
            last = -1
            for ready, lane, bank in pending:
                candidates = [cycle for cycle in order if cycle >= ready]
                placed = None
                for cycle in candidates:
                    if lane not in used[cycle] and (cycle + engine.LANE_WRITE, bank) not in self.ports.writes:
                        placed = cycle
                        break
                while placed is None:
                    cycle = take(1, max(order[-1] + 1 if order else ready, ready))[0]
                    if (cycle + engine.LANE_WRITE, bank) not in self.ports.writes:
                        placed = cycle
                used[placed].add(lane)
                self.ports.write(placed + engine.LANE_WRITE, bank, who="next")
                last = max(last, placed + engine.LANE_WRITE)
            return last

        def products(entries, start):
            pending = []
            position = start
            for first in range(0, len(entries), lanes):
                batch = entries[first:first + lanes]
                cycles = take(COVARIANCE_PRODUCTS, position)
                position = cycles[-1] + 1
                for lane, (row, column) in enumerate(batch):
                    for target in ((row, column), (15 - column, 15 - row)):
                        bank, _ = engine.matrix_location(*target)
                        pending.append((cycles[-1] + 1, lane, bank))
            return pending, position

        pending, position = products(state["diagonal"], state["start"])
        diagonal_written = place_writes(pending)
        dmax_final = diagonal_written
        t = diagonal_written + 1
        for column in range(16):
            bank, _ = engine.matrix_location(column, column)
            while (t, bank) in self.ports.reads:
                t += 1
            self.ports.read(t, bank, who="next")
            t += 1
        bounds_ready = t - 1 + BOUND_LATENCY
        position = max(order[-1] + 1, bounds_ready)
        pending, position = products(state["off"], position)
        end = place_writes(pending) + 1
        first = self.ports.next_matrix_first
        if first is not None and first <= self.ports.current_matrix_last:
            raise OwnershipError("covariance writes a matrix bank in cycle %d, the current detection "
                                 "uses one until %d" % (first, self.ports.current_matrix_last))
        for column in range(16):
            self.exp_ready[engine.COLUMN_EXPONENT + column] = bounds_ready
        self.dmax_final = dmax_final
        self.covariance_cycles.append(len(order))
        self.ports.next_matrix_first = None
        state["end"] = end
        return end


# ----------------------------------------------------------------------------
# Lane passes: VR words, VA entries and lane-side registers
# ----------------------------------------------------------------------------
Q_ROLE      = 2         # roles 0 and 1: v of step k in role k % 2, x of step k + 1 in the other
VA_NORM     = 0         # squared norm of the next row, then v^H p


def location(row, column):
    return engine.matrix_location(row, column)


def vr(machine, column, role):
    return owner(machine.lanes, column), vr_word(machine.lanes, column, role)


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
# Householder passes
# ----------------------------------------------------------------------------
def dfin_read(m):
    """DFIN from a(0, 0)."""
    m._owned_by_current("DFIN")
    m.group(reads=[location(0, 0)], kind="prologue")
    m.dfin = bank_word(m, 0, 0)


def row_zero(m, x0_register):
    """Row 0: x(j) = conj a(0, j) into VR, x0 into S."""
    columns = list(range(1, 16))
    for batch in rounds(m.lanes, columns):
        writes = [vr(m, column, 0) + (NORMALISED,) for column in batch]
        scalar_writes = [(x0_register, NORMALISED + 1)] if 1 in batch else []
        m.group(reads=[location(0, column) for column in batch], vr_writes=writes,
                scalar_writes=scalar_writes, kind="prologue")
        for column in batch:
            x = arith_r2.tight(m.conjugate(bank_word(m, 0, column)))
            set_vr(m, column, 0, x)
            if column == 1:
                m.scalars[x0_register] = x


def squares(m, first, role):
    """|x(j)|^2 of columns first..15 into VA_NORM, exact squares aligned to 2E (E: largest exponent of x).

    The words x(j) are tight, so E is the exponent of the row itself. The lane
    control takes E from the words in their VR write cycles, so the pass starts
    one cycle after the last word of the row can be read.
    """
    columns = list(range(first, 16))
    role %= 2
    exponent = 2 * max(arith.unpack(vr_value(m, column, role))[0] for column in columns)
    m.cursor = max([m.cursor] + [m.vr_ready[lane][word] + 1 for lane, word in (vr(m, column, role) for column in columns)])
    m.tree[VA_NORM] = (0, 0)
    m.va_exponent[VA_NORM] = exponent
    for batch in rounds(m.lanes, columns):
        m.group(vr_reads=[vr(m, column, role) for column in batch],
                va_writes=[(VA_NORM, engine.LANE_TREE + 1)], kind="squares")
        terms = [aligned_product(vr_value(m, column, role), vr_value(m, column, role), exponent,
                                 conjugate_b=True) for column in batch]
        m.tree[VA_NORM] = add_pairs(m.tree[VA_NORM], *terms)


def vector_head(m, k, v0_register):
    """v0 from the broadcast into VR."""
    role = k % 2
    m.group(scalars=[v0_register], vr_writes=[vr(m, k + 1, role) + (BROADCAST_WRITE,)], kind="v0")
    set_vr(m, k + 1, role, m.scalars[v0_register])


def product(m, k, exponent_register):
    """p' = A22 v into VA[k+1..15]: column parts in the lanes, row parts by the tree."""
    role = k % 2
    exponent = m.exponents[exponent_register]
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
                    exps=[exponent_register], va_writes=[(dump[0], engine.LANE_TREE + 1)] if dump else [],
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
                        vr_reads=[vr(m, column, role) for column in right], exps=[exponent_register],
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
    vr_writes = [] if column is None else [vr(m, column, column % 2) + (BROADCAST_WRITE,)]
    m.group(scalars=[register], writes=[(bank, address, NORMALISED)], vr_writes=vr_writes,
            kind="side words")
    m.banks[bank][address] = m.scalars[register]
    if column is not None:
        set_vr(m, column, column % 2, m.scalars[register])


def va_return(m, k):
    """VA return of p' into VR."""
    for column in range(k + 1, 16):
        m.group(va_reads=[column], vr_writes=[vr(m, column, Q_ROLE) + (VA_RETURN,)],
                kind="va return")
        set_vr(m, column, Q_ROLE, m.normalise(m.tree[column], m.va_exponent[column]))


def scaled_product(m, k, tau_register):
    """p = tau p' in VR."""
    columns = list(range(k + 1, 16))
    for batch in rounds(m.lanes, columns):
        m.group(vr_reads=[vr(m, column, Q_ROLE) for column in batch], scalars=[tau_register],
                vr_writes=[vr(m, column, Q_ROLE) + (NORMALISED,) for column in batch], kind="p")
        for column in batch:
            word, saturated = arith.scalar_multiply(vr_value(m, column, Q_ROLE), m.scalars[tau_register])
            m._saturate(saturated)
            set_vr(m, column, Q_ROLE, word)


def vector_dot(m, k, exponent_register):
    """v^H p into VA_NORM."""
    role = k % 2
    columns = list(range(k + 1, 16))
    exponent = m.exponents[exponent_register]
    m.tree[VA_NORM] = (0, 0)
    m.va_exponent[VA_NORM] = exponent
    for batch in rounds(m.lanes, columns):
        reads = []
        for column in batch:
            reads += [vr(m, column, role), vr(m, column, Q_ROLE)]
        m.group(vr_reads=reads, exps=[exponent_register], va_writes=[(VA_NORM, engine.LANE_TREE + 1)],
                kind="dot")
        terms = [aligned_product(vr_value(m, column, role), vr_value(m, column, Q_ROLE), exponent,
                                 conjugate_a=True) for column in batch]
        m.tree[VA_NORM] = add_pairs(m.tree[VA_NORM], *terms)


def q_vector(m, k, k_register):
    """q = p - K v into VR."""
    role = k % 2
    columns = list(range(k + 1, 16))
    for batch in rounds(m.lanes, columns):
        reads = []
        for column in batch:
            reads += [vr(m, column, Q_ROLE), vr(m, column, role)]
        m.group(vr_reads=reads, scalars=[k_register],
                vr_writes=[vr(m, column, Q_ROLE) + (NORMALISED,) for column in batch], kind="q")
        for column in batch:
            p_word = vr_value(m, column, Q_ROLE)
            v_word = vr_value(m, column, role)
            exponent = max(arith.unpack(p_word)[0], arith.product_exponent(m.scalars[k_register], v_word))
            pair = add_pairs(preload(p_word, exponent),
                             negate_pair(aligned_product(m.scalars[k_register], v_word, exponent)))
            set_vr(m, column, Q_ROLE, m.normalise(pair, exponent))


def new_diagonal(m, k, update_exponent):
    """The new diagonal a(j,j) - 2 Re(v(j) conj q(j)) with DMAX."""
    role = k % 2
    columns = list(range(k + 1, 16))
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


def entry_update(m, k, row, batch, update_exponent, first_row, gaps=((), ()), x0_register=None):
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
            scalar_writes = [(x0_register, NORMALISED + 1)]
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
                m.scalars[x0_register] = x


def first_rows(lanes):
    """Rows of A22 that the first update pass takes: row k+1, then one row below
    it, or two from five lanes on, whose groups issue while the last words x(j)
    of row k+1 pass the normaliser, which the squares pass after it waits for."""
    return 3 if lanes >= 5 else 2


def first_update(m, k, update_exponent, x0_register):
    """Row k+1 of A22, its conjugate into VR as the next x, x0 into S; then the
    other rows of first_rows(m.lanes)."""
    row = k + 1
    for batch in rounds(m.lanes, range(row + 1, 16)):
        entry_update(m, k, row, batch, update_exponent, True, x0_register=x0_register)
    for row in range(k + 2, k + 1 + first_rows(m.lanes)):
        for batch in rounds(m.lanes, range(row + 1, 16)):
            entry_update(m, k, row, batch, update_exponent, False)


def vector_row(m, k, columns):
    for column in columns:
        bank, address = location(k, column)
        m.banks[bank][address] = vr_value(m, column, k % 2)


def second_update(m, k, update_exponent):
    """The rows of A22 below those of the first update pass, with v_k moved into
    row k of the triangle by the lanes that the triangle leaves idle; the
    columns left are kept for the vector_row pass."""
    top = k + 1 + first_rows(m.lanes)
    waiting = {lane: [column for column in range(k + 1, 16) if owner(m.lanes, column) == lane]
               for lane in range(m.lanes)}
    for group in column_blocks(m.lanes, range(top + 1, 16)):
        for row in range(top, max(group)):
            active = [column for column in group if column > row]
            busy = {owner(m.lanes, column) for column in active}
            gaps = ([], [])
            for columns in gaps:
                for lane in range(m.lanes):
                    if lane not in busy and waiting[lane]:
                        columns.append(waiting[lane].pop(0))
            entry_update(m, k, row, active, update_exponent, False, gaps)
    m.vector_left = (k, [column for lane in range(m.lanes) for column in waiting[lane]])


def vector_row_left(m):
    """The columns of v_k that the last second update pass left, into row k of
    the triangle, a column a lane a group; no group when none are kept."""
    if m.vector_left is None:
        return
    k, left = m.vector_left
    m.vector_left = None
    role = k % 2
    for batch in rounds(m.lanes, left):
        m.group(vr_reads=[vr(m, column, role) for column in batch],
                writes=[location(k, column) + (NORMALISED,) for column in batch], kind="vector row")
        vector_row(m, k, batch)


# ----------------------------------------------------------------------------
# QR pass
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


# ----------------------------------------------------------------------------
# Back-transform passes
# ----------------------------------------------------------------------------
SIGNAL_BASE = 16            # u_m(j) in eigenvector bank j/2 at word 16 + 2m + j%2


def v_role(k, column):
    """VR word of v_k(j): Q_ROLE for even k, the role that D_j leaves free for odd k."""
    return Q_ROLE if k % 2 == 0 else 1 - column % 2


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


def dots(m, k, register, base):
    """v_k^H u_m of the N vectors into VA[base + m], back to back."""
    exponent = m.exponents[register]
    for signal in range(m.sources):
        entry = base + signal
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


def updates(m, k, c_base, axpy_register):
    """u_m = u_m + c_m v_k of the N vectors."""
    exponent = m.exponents[axpy_register]
    for signal in range(m.sources):
        for batch in rounds(m.lanes, range(k + 1, 16)):
            locations = [signal_location(signal, column) for column in batch]
            m.group(reads=locations, vr_reads=[vr(m, column, v_role(k, column)) for column in batch],
                    scalars=[c_base + signal], exps=[axpy_register],
                    writes=[place + (NORMALISED,) for place in locations], kind="update")
            for column, (bank, address) in zip(batch, locations):
                pair = add_pairs(preload(m.banks[bank][address], exponent),
                                 aligned_product(vr_value(m, column, v_role(k, column)), m.scalars[c_base + signal],
                                                 exponent))
                m.banks[bank][address] = m.normalise(pair, exponent)


# ----------------------------------------------------------------------------
# Least-squares passes
# ----------------------------------------------------------------------------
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


def gram_row(m, axis, row, gram_register):
    """Row r of [G | C]: the partner entries u_r(e) into VR, then the sums over the lanes."""
    count = m.sources
    exponent = m.exponents[gram_register]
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
                m.group(reads=reads, vr_reads=[(lane, index) for lane in range(len(batch))], exps=[gram_register],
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
                scalar_writes = [(register, VA_RETURN + 1)]
            m.group(va_reads=[entry], writes=[(bank, address, VA_RETURN + 1)],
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


# ----------------------------------------------------------------------------
# Pairing passes
# ----------------------------------------------------------------------------
P_COSINE    = 8             # rotation k of an iteration: c at 8 + 2k, s at 9 + 2k
P_ENTRY     = 14            # S14..21: entries of Psi_az and Psi_el written by the lanes
P_SHIFT     = 22
P_FIRST     = (P_ENTRY, 6, 7, 30)   # A(0,0), B(0,0), A(1,0), B(1,0) for the first rotation of an iteration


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


# ----------------------------------------------------------------------------
# Passes of the sub-program words: (machine, operands a b c, word fields)
# ----------------------------------------------------------------------------
def _side(m, o, w):
    side_word(m, w["reg"], w["bank"], w["address"] + o[0], o[1] if w["vr"] else None)


def _iteration_start(m, o, w):
    size, window, iteration = o
    iteration_start(m, size, window == size - 1 and iteration == 0)


def _iteration_end(m, o, w):
    size, window, iteration = o
    iteration_end(m, size, window, window if iteration < window else window - 1)


PASSES = {
    "side":            _side,
    "dfin":            lambda m, o, w: dfin_read(m),
    "row_zero":        lambda m, o, w: row_zero(m, w["reg"]),
    "squares":         lambda m, o, w: squares(m, o[0], o[1]),
    "vector_head":     lambda m, o, w: vector_head(m, o[0], w["reg"]),
    "product":         lambda m, o, w: product(m, o[0], o[1]),
    "va_return":       lambda m, o, w: va_return(m, o[0]),
    "scaled_product":  lambda m, o, w: scaled_product(m, o[0], w["reg"]),
    "vector_dot":      lambda m, o, w: vector_dot(m, o[0], o[1]),
    "q_vector":        lambda m, o, w: q_vector(m, o[0], w["reg"]),
    "new_diagonal":    lambda m, o, w: new_diagonal(m, o[0], o[1]),
    "first_update":    lambda m, o, w: first_update(m, o[0], o[1], w["reg"]),
    "second_update":   lambda m, o, w: second_update(m, o[0], o[1]),
    "vector_row":      lambda m, o, w: vector_row_left(m),
    "identity":        lambda m, o, w: identity(m),
    "signal_start":    lambda m, o, w: signal_start(m),
    "vector_load":     lambda m, o, w: vector_load(m, o[0]),
    "dots":            lambda m, o, w: dots(m, o[0], o[1], o[2]),
    "updates":         lambda m, o, w: updates(m, o[0], w["reg"], o[1]),
    "augmented_zero":  lambda m, o, w: augmented_zero(m, o[0]),
    "gram_row":        lambda m, o, w: gram_row(m, o[0], o[1], o[2]),
    "pivot_copy":      lambda m, o, w: pivot_copy(m, o[0]),
    "eliminate":       lambda m, o, w: eliminate(m, o[0], o[1]),
    "pivot_entries":   lambda m, o, w: pivot_entries(m, o[0], o[1]),
    "similarity":      lambda m, o, w: similarity_pass(m, o[0], o[1]),
    "corner":          lambda m, o, w: corner(m, o[0]),
    "iteration_start": _iteration_start,
    "row_pass":        lambda m, o, w: row_pass(m, o[0], o[1], o[2]),
    "iteration_end":   _iteration_end,
}
