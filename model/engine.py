# ----------------------------------------------------------------------------
# engine.py : schedule instruction set, assembler and simulator
# ----------------------------------------------------------------------------
"""Instruction set of the schedule table, its assembler and its simulator.

The simulator runs the 64-bit table words, so what it executes is what the
ROM holds. Values follow arith.py bit for bit; the timing follows the issue
rules of the sequencer cycle for cycle and counts every bank port.
"""

import collections
import contextlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
TABLE_WORDS         = 1024
WORD_BITS           = 64
BANKS               = 16
BANK_WORDS          = 32
MATRIX_BANK         = 0
VECTOR_BANK         = 8
SCALARS             = 64
EXPONENT_REGISTERS  = 32
TREE_ACCUMULATORS   = 16
LANE_REGISTERS      = 4
CODES               = 8
INDEX_REGISTERS     = 8
LOOP_DEPTH          = 4
CHANNELS            = 64
SUBARRAYS           = 25
ELEMENTS            = 16
SWEEP_LIMIT         = 40

# ----------------------------------------------------------------------------
# Latencies (cycles)
# ----------------------------------------------------------------------------
LANE_ACCUMULATE     = 5    # accumulator written at the end of t + 5
LANE_TREE           = 7    # VA entry written at the end of t + 7
LANE_WRITE          = 8    # normalised word written in t + 8
LANE_DRAIN          = 9    # every effect of a micro-op emitted in t has landed by t + 9
LANE_REGISTER_WRITE = 8    # a W1 into a lane register emitted in t is read by a micro-op from t + 8
LOADER_LATENCY      = 2
LOAD_READY          = 20
GIVENS_COEFFICIENTS = 12
GIVENS_LOOP         = 14
GIVENS_SETTLE       = 18
SOURCE_SELECT       = 74
ANGLE_LATENCY       = 23

# ----------------------------------------------------------------------------
# Opcodes
# ----------------------------------------------------------------------------
OPCODES = {
    "nop": 0x00, "jmp": 0x01, "br": 0x02, "loop": 0x03, "setx": 0x04, "addx": 0x05,
    "waitrq": 0x06, "load": 0x08, "done": 0x09,
    "smov": 0x10, "sneg": 0x11, "sconj": 0x12, "sre": 0x13, "sadd": 0x15,
    "ssub": 0x16, "smul": 0x17, "smulc": 0x18, "smag": 0x19, "smax": 0x1A, "sscale": 0x1B,
    "srsqrt": 0x1C, "srecip": 0x1D, "sldi": 0x1E, "sld": 0x1F, "sst": 0x20, "sva": 0x21,
    "svaclr": 0x22, "sxeb": 0x23, "sxew": 0x24, "sxei": 0x25, "strld": 0x26, "strst": 0x27,
    "sqrinit": 0x28, "sqrsweep": 0x29, "sgivens": 0x2A, "ssrc": 0x2B, "sxn": 0x2C,
    "vmac": 0x30, "vlr": 0x31, "vrot": 0x32,
    "angle": 0x38, "result": 0x3A,
}
NAMES = {code: name for name, code in OPCODES.items()}

SCALAR_LATENCY = {
    "smov": 2, "sneg": 2, "sconj": 2, "sre": 2, "sldi": 2, "sxew": 2, "sxei": 2,
    "sld": 2, "smax": 3, "sxeb": 5, "smul": 6, "smulc": 6, "smag": 6, "sadd": 6, "ssub": 6,
    "sscale": 6, "sva": 6, "strst": 6, "sxn": 6, "srsqrt": 6, "srecip": 10, "sst": 2, "svaclr": 1,
}
SCALAR_WRITES = {"smov", "sneg", "sconj", "sre", "sldi", "sld", "smax", "smul", "smulc",
                 "smag", "sadd", "ssub", "sscale", "sva", "strst", "sxn", "srsqrt", "srecip"}
SCALAR_READS_A = {"smov", "sneg", "sconj", "sre", "smax", "smul", "smulc", "smag", "sadd",
                  "ssub", "sscale", "sxn", "srsqrt", "srecip", "sst", "sxeb", "sxew"}
SCALAR_READS_B = {"sadd", "ssub", "smul", "smulc", "smax", "sxeb"}
EXPONENT_WRITE = {"sxew": 1, "sxei": 1, "sxeb": 4}
QR_OPS = {"strld", "sqrinit", "sqrsweep", "sgivens", "strst", "ssrc"}
STRLD_BLOCK         = 63
STRLD_QR            = 65
SWEEP_DONE          = 3
SWEEP_CHASE         = 16
ANGLE_BUSY          = 22
RESULT_DELAY        = 1

# branch conditions
BRANCH_QR_DONE      = 0
BRANCH_SOURCES_EQ   = 2
BRANCH_SOURCES_LT   = 3

# loop and index sources
COUNT_IMMEDIATE     = 0
COUNT_QR            = 1
COUNT_INDEX         = 3
INDEX_IMMEDIATE     = 0
INDEX_SIGNAL        = 1
INDEX_SOURCES       = 3

# lane operand sources
X_BANK, X_LOADER, X_LREG, X_BROADCAST = 0, 1, 2, 3
Y_BROADCAST, Y_LREG, Y_ONE, Y_X = 0, 1, 2, 3
B_SCALAR, B_LOADER, B_NONE = 0, 2, 3
ACC_ADD, ACC_SUBTRACT, ACC_TREE = 0, 1, 2
W1_NONE, W1_BANK, W1_LREG, W1_DUMP = 0, 1, 2, 3
W2_NONE, W2_SCALAR, W2_BANK = 0, 1, 2
VLR_SCALAR, VLR_OWN = 0, 2

STRIDE_CODES = {0: 0, 1: 1, 2: 2, 3: -1}
W2_STRIDE_CODES = {0: 1, 1: -1, 2: 2, 3: -2, 4: 4, 5: -4, 6: 0, 7: 3}
AUTOMATIC_EXPONENT  = 31
ONE_WORD = arith.pack(0, 0, 1 << 17)

# ----------------------------------------------------------------------------
# Instruction fields: name -> (word, high bit, low bit, signed)
# ----------------------------------------------------------------------------
SCALAR_FIELDS = {
    "dst": (0, 57, 52, False), "a": (0, 51, 46, False), "b": (0, 45, 40, False),
    "count": (0, 39, 36, False), "dstride": (0, 35, 34, False), "astride": (0, 33, 32, False),
    "bstride": (0, 31, 30, False), "x": (0, 29, 27, False), "xmask": (0, 26, 24, False),
    "imm": (0, 23, 16, True), "bank": (0, 15, 12, False), "address": (0, 11, 7, False),
}

FIELDS = {
    "nop": {}, "load": {}, "done": {},
    "jmp": {"target": (0, 9, 0, False)},
    "br": {"cond": (0, 57, 55, False), "imm": (0, 54, 52, False), "target": (0, 9, 0, False)},
    "loop": {"source": (0, 57, 56, False), "count": (0, 55, 48, False), "last": (0, 9, 0, False)},
    "setx": {"reg": (0, 57, 55, False), "imm": (0, 54, 47, True), "source": (0, 46, 45, False)},
    "addx": {"reg": (0, 57, 55, False), "imm": (0, 54, 47, True)},
    "waitrq": {"words": (0, 57, 54, False)},
    "sldi": {"dst": (0, 57, 52, False), "value": (0, 45, 0, False)},
    "angle": SCALAR_FIELDS,
    "result": {"index": (0, 57, 56, False), "last": (0, 55, 55, False),
               "empty": (0, 54, 54, False), "exponent": (0, 53, 49, False)},
    "vmac": {
        "lanes": (0, 57, 55, False), "blocks": (0, 54, 50, False), "steps": (0, 49, 44, False),
        "abank": (0, 43, 40, False), "abank_stride": (0, 39, 38, False), "aaddr": (0, 37, 33, False),
        "axr": (0, 32, 30, False), "alane": (0, 29, 26, True), "ablock": (0, 25, 23, True),
        "astep": (0, 22, 20, True), "xsrc": (0, 19, 18, False), "xpart": (0, 17, 16, False),
        "xconj": (0, 15, 15, False), "ysrc": (0, 14, 13, False), "yconj": (0, 12, 12, False),
        "lreg": (0, 11, 10, False), "accop": (0, 9, 8, False),
        "fresh": (0, 6, 6, False), "preload": (0, 5, 5, False), "eacc": (0, 4, 0, False),
        "bsrc": (1, 63, 62, False), "bbank": (1, 61, 58, False), "bidx": (1, 57, 52, False),
        "bxr": (1, 51, 49, False), "bstride": (1, 48, 47, False), "tri": (1, 46, 46, False),
        "limit": (1, 45, 41, True), "tstride": (1, 40, 39, False), "trix": (1, 38, 38, False),
        "blkx": (1, 37, 37, False), "w1": (1, 36, 35, False), "w1auto": (1, 34, 34, False),
        "e1": (1, 33, 29, False), "e1stride": (1, 28, 27, False), "tstep": (1, 26, 26, False),
        "w2": (1, 25, 24, False), "w2idx": (1, 23, 18, False), "w2bank": (1, 17, 14, False),
        "w2stride": (1, 13, 11, False), "e2": (1, 10, 6, False),
        "vx": (1, 5, 5, False), "vbase": (1, 4, 0, False),
    },
    "vlr": {
        "lanes": (0, 57, 55, False), "lreg": (0, 54, 53, False), "source": (0, 52, 51, False),
        "idx": (0, 49, 44, False), "x": (0, 43, 41, False),
        "lstride": (0, 40, 37, True), "bank": (0, 36, 33, False), "bstride": (0, 32, 31, False),
    },
    "vrot": {"exponent": (0, 57, 53, False)},
}
for _name in SCALAR_LATENCY:
    FIELDS.setdefault(_name, SCALAR_FIELDS)
for _name in ("strld", "sqrinit", "sqrsweep", "sgivens", "ssrc"):
    FIELDS[_name] = SCALAR_FIELDS


def size_of(name):
    return 2 if name == "vmac" else 1


def encode(name, fields):
    """Fields of one instruction as a list of 64-bit words."""
    words = [0] * size_of(name)
    words[0] = OPCODES[name] << 58
    table = FIELDS[name]
    for key, value in fields.items():
        if key not in table:
            raise KeyError("%s has no field %s" % (name, key))
        index, high, low, signed = table[key]
        width = high - low + 1
        if signed:
            if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
                raise ValueError("%s.%s = %d does not fit %d signed bits" % (name, key, value, width))
        elif not 0 <= value < (1 << width):
            raise ValueError("%s.%s = %d does not fit %d bits" % (name, key, value, width))
        words[index] |= (value & ((1 << width) - 1)) << low
    return words


def decode(words, address):
    """(name, fields, size) of the instruction at address."""
    first = words[address]
    code = first >> 58
    if code not in NAMES:
        raise ValueError("unknown opcode 0x%02x at %d" % (code, address))
    name = NAMES[code]
    size = size_of(name)
    parts = [words[address + index] for index in range(size)]
    fields = {}
    for key, (index, high, low, signed) in FIELDS[name].items():
        width = high - low + 1
        value = (parts[index] >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        fields[key] = value
    return name, fields, size


# ----------------------------------------------------------------------------
# Assembler
# ----------------------------------------------------------------------------
class Label:
    def __init__(self, name):
        self.name = name
        self.address = None


class Program:
    """Schedule table under construction for a given lane count.

    Every op is a method named as the op (p.sadd(...), p.vmac(...)); loops are
    context managers (with p.loop(3): ...). Jump and branch targets are labels.
    """

    def __init__(self, lanes):
        if not 2 <= lanes <= 6:
            raise ValueError("LANES must be 2..6")
        self.lanes = lanes
        self.items = []
        self.size = 0
        self.labels = {}
        self.comments = {}
        self._open_loops = []
        self._closed = []

    # ------------------------------------------------------------------------
    # Bookkeeping
    # ------------------------------------------------------------------------
    def _emit(self, name, fields, targets=None):
        item = {"name": name, "fields": dict(fields), "address": self.size, "targets": targets or {}}
        self.items.append(item)
        self.size += size_of(name)
        if self.size > TABLE_WORDS:
            raise ValueError("schedule table full")
        return item

    def label(self, name):
        label = self.labels.setdefault(name, Label(name))
        if label.address is not None:
            raise ValueError("label %s defined twice" % name)
        label.address = self.size
        return label

    def _reference(self, name):
        return self.labels.setdefault(name, Label(name))

    def comment(self, text):
        self.comments.setdefault(self.size, []).append(text)

    def words(self):
        table = []
        for item in self.items:
            fields = dict(item["fields"])
            for key, label in item["targets"].items():
                if label.address is None:
                    raise ValueError("label %s is not defined" % label.name)
                fields[key] = label.address
            table.extend(encode(item["name"], fields))
        return table

    # ------------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------------
    def nop(self):
        self._emit("nop", {})

    def jmp(self, target):
        self._emit("jmp", {}, {"target": self._reference(target)})

    def br(self, condition, target, imm=0):
        self._emit("br", {"cond": condition, "imm": imm}, {"target": self._reference(target)})

    @contextlib.contextmanager
    def loop(self, count=None, source=COUNT_IMMEDIATE, x=0):
        """Hardware loop over the body of the with block."""
        if source == COUNT_IMMEDIATE:
            value = count
        elif source == COUNT_INDEX:
            value = x
        else:
            value = 0
        item = self._emit("loop", {"source": source, "count": value})
        body_start = self.size
        self._open_loops.append(item)
        yield
        self._open_loops.pop()
        if self.size - 1 in self._closed:
            raise ValueError("two loops end on one word; put a nop after the inner loop")
        if self.size == body_start:
            raise ValueError("empty loop body")
        last = self.size - 1
        for outer in self._open_loops:
            if outer is not item and outer["fields"].get("last") == last:
                raise ValueError("two loops end on one word; put a nop after the inner loop")
        item["fields"]["last"] = last
        self._closed.append(last)

    def setx(self, reg, imm=0, source=INDEX_IMMEDIATE):
        self._emit("setx", {"reg": reg, "imm": imm, "source": source})

    def addx(self, reg, imm):
        self._emit("addx", {"reg": reg, "imm": imm})

    def waitrq(self, words):
        self._emit("waitrq", {"words": words})

    def load(self):
        self._emit("load", {})

    def done(self):
        self._emit("done", {})

    # ------------------------------------------------------------------------
    # Rotation unit
    # ------------------------------------------------------------------------
    def scalar(self, name, dst=0, a=0, b=0, count=1, dstride=1, astride=1, bstride=1, x=0,
               xmask=0, imm=0, bank=0, address=0):
        codes = {0: 0, 1: 1, 2: 2, -1: 3}
        fields = {"dst": dst, "a": a, "b": b, "count": count - 1, "dstride": codes[dstride],
                  "astride": codes[astride], "bstride": codes[bstride], "x": x, "xmask": xmask,
                  "imm": imm, "bank": bank, "address": address}
        self._emit(name, fields)

    def sldi(self, dst, value):
        self._emit("sldi", {"dst": dst, "value": value})

    def __getattr__(self, name):
        if name in SCALAR_LATENCY or name in ("strld", "sqrinit", "sqrsweep", "sgivens", "ssrc"):
            def op(*args, **kwargs):
                keys = ("dst", "a", "b")
                for key, value in zip(keys, args):
                    kwargs[key] = value
                self.scalar(name, **kwargs)
            return op
        raise AttributeError(name)

    # ------------------------------------------------------------------------
    # Angle unit and results
    # ------------------------------------------------------------------------
    def angle(self, dst, a, x=0, xmask=0):
        self._emit("angle", {"dst": dst, "a": a, "x": x, "xmask": xmask})

    def result(self, index=0, last=0, empty=0, exponent=0):
        self._emit("result", {"index": index, "last": last, "empty": empty, "exponent": exponent})

    # ------------------------------------------------------------------------
    # Lanes
    # ------------------------------------------------------------------------
    def vmac(self, lanes=None, blocks=1, steps=1, **fields):
        lanes = self.lanes if lanes is None else lanes
        if lanes > self.lanes:
            raise ValueError("vmac uses more lanes than the program has")
        values = {"lanes": lanes - 1, "blocks": blocks - 1, "steps": steps - 1, "bsrc": B_NONE}
        codes = {0: 0, 1: 1, 2: 2, -1: 3}
        w2codes = {value: code for code, value in W2_STRIDE_CODES.items()}
        for key, value in fields.items():
            if key == "bstride":
                value = codes[value]
            elif key == "w2stride":
                value = w2codes[value]
            values[key] = value
        self._check_vmac(values)
        self._emit("vmac", values)

    def _check_vmac(self, fields):
        full = {key: 0 for key in FIELDS["vmac"]}
        full.update(fields)
        lanes = full["lanes"] + 1
        if full["xsrc"] == X_BANK or full["preload"]:
            banks = [full["abank"] + lane * full["abank_stride"] for lane in range(lanes)]
            if len(set(banks)) != lanes or max(banks) >= BANKS:
                raise ValueError("vmac lanes share a bank or leave the bank range: %s" % banks)
        loader = full["xsrc"] == X_LOADER or full["bsrc"] == B_LOADER
        if full["bsrc"] not in (B_SCALAR, B_LOADER, B_NONE) or full["accop"] not in (ACC_ADD, ACC_SUBTRACT, ACC_TREE):
            raise ValueError("vmac: no such broadcast source or accumulate operation")
        if full["bstride"] == 3:
            raise ValueError("vmac broadcast strides are 0, +1 and +2")
        if loader and (full["xsrc"] == X_BANK or full["preload"]):
            raise ValueError("vmac with a loader source reads no bank")
        if full["fresh"] and not full["preload"] and full["accop"] == ACC_SUBTRACT:
            raise ValueError("vmac: fresh with subtract is not available (use preload or a negated operand)")
        if full["xpart"] and not loader or full["xpart"] > 1:
            raise ValueError("vmac xpart is the forward-backward bit of a loader instruction only")
        if full["xsrc"] == X_LOADER and full["tri"]:
            raise ValueError("vmac with loader lane operands has no triangle mask")
        if full["w1"] == W1_DUMP or full["w2"] != W2_NONE:
            if full["blocks"] != 0 or (full["blkx"] and not full["tstep"]):
                raise ValueError("vmac W1 dump and W2 need a single block")

    def vlr(self, lreg, source, lanes=None, idx=0, x=0, lstride=1, bank=0, bstride=1):
        lanes = self.lanes if lanes is None else lanes
        self._emit("vlr", {"lanes": lanes - 1, "lreg": lreg, "source": source,
                           "idx": idx, "x": x, "lstride": lstride, "bank": bank, "bstride": bstride,
                           })

    def vrot(self, exponent):
        self._emit("vrot", {"exponent": exponent})


def matrix_location(row, column):
    """(bank, address) of a(row, column), row <= column, in the matrix banks."""
    assert 0 <= row <= column < 16
    return MATRIX_BANK + column // 2, (column if column & 1 else 0) + row


# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
class Detection:
    """One detection for the simulator: 64 channels of (I, Q), tag, configuration."""

    def __init__(self, samples, tag=0, threshold=0x200, limit=4, sweep_limit=SWEEP_LIMIT):
        assert len(samples) == CHANNELS
        self.samples = samples
        self.tag = tag
        self.threshold = threshold
        self.limit = limit
        self.sweep_limit = sweep_limit


class PortUse:
    """Reads and writes of every bank in every cycle."""

    def __init__(self):
        self.reads = collections.defaultdict(int)
        self.writes = collections.defaultdict(int)
        self.lane_banks = collections.defaultdict(set)

    def read(self, cycle, bank):
        self.reads[(cycle, bank)] += 1
        if self.reads[(cycle, bank)] > 1:
            raise AssertionError("bank %d read twice in cycle %d" % (bank, cycle))

    def write(self, cycle, bank):
        self.writes[(cycle, bank)] += 1
        if self.writes[(cycle, bank)] > 1:
            raise AssertionError("bank %d written twice in cycle %d" % (bank, cycle))

    def per_bank(self):
        reads = collections.Counter()
        writes = collections.Counter()
        for (_, bank), count in self.reads.items():
            reads[bank] += count
        for (_, bank), count in self.writes.items():
            writes[bank] += count
        return reads, writes


def _stride(code):
    return STRIDE_CODES[code]


def _loader_channel(subarray, element):
    return (subarray // 5 + element // 4) * 8 + (subarray % 5 + element % 4)


class Machine:
    """Instruction-level and cycle model of the engine."""

    def __init__(self, words, lanes, givens_loop=GIVENS_LOOP, trace=False):
        self.words = list(words) + [0] * (TABLE_WORDS - len(words))
        self.lanes = lanes
        self.givens_loop = givens_loop
        self.trace = trace
        self.banks = [[arith.zero_word() for _ in range(BANK_WORDS)] for _ in range(BANKS)]
        self.scalars = [arith.zero_word() for _ in range(SCALARS)]
        self.exponents = [0] * EXPONENT_REGISTERS
        self.tree = [(0, 0) for _ in range(TREE_ACCUMULATORS)]
        self.tree_exponent = 0
        self.accumulators = [[(0, 0, 0), (0, 0, 0)] for _ in range(lanes)]
        self.lane_registers = [[arith.zero_word() for _ in range(LANE_REGISTERS)] for _ in range(lanes)]
        self.index = [0] * INDEX_REGISTERS
        self.codes = [0] * CODES
        self.channels = [arith.zero_word() for _ in range(CHANNELS)]
        self.tridiagonal = None
        self.qr = {"low": 0, "high": 0, "p": 0, "x": 0, "z": 0, "sweeps": 0, "done": False, "count": 0}
        self.givens_word = arith.pack(0, 0, 0)
        self.givens_row = 0
        self.sources = 0
        self.signal = [0, 0, 0, 0]
        self.context = {"tag": 0, "threshold": 0, "limit": 0, "sweep_limit": SWEEP_LIMIT,
                        "saturation": False, "sweep": False}
        self.results = []
        self.events = []
        self.ports = PortUse()
        self.executed = collections.Counter()
        self._timing_reset()

    # ------------------------------------------------------------------------
    # Timing state
    # ------------------------------------------------------------------------
    def _timing_reset(self):
        self.fetch = 0
        self.scalar_ready = [0] * SCALARS
        self.exponent_ready = 0
        self.qr_free = 0
        self.givens_free = 0
        self.qr_ready = 0
        self.givens_ready = 0
        self.sources_ready = 0
        self.code_ready = [0] * CODES
        self.angle_free = 0
        self.loader_ready = 0
        self.loader_free = 0
        self.lane_free = 0
        self.lane_drained = 0
        self.lane_ranges = []
        self.lreg_ready = [0] * LANE_REGISTERS
        self.lane_queue_free = 0
        self.bank_land = [-1] * BANKS
        self.rotation_done = 0
        self.rotation_free = 0
        self.pipe_writes = set()
        self.exponent_writes = set()
        self.hold_until = 0

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------
    def _x(self, register):
        return self.index[register] if register else 0

    def _saturate(self, flag):
        if flag:
            self.context["saturation"] = True

    def _normalise(self, real, imaginary, accumulator_exponent, output_exponent=None):
        word, saturated = arith.normalise(real, imaginary, accumulator_exponent, output_exponent)
        self._saturate(saturated)
        return word

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    def run(self, detections, limit_instructions=10_000_000):
        """Runs the program over the detections; returns the load cycles."""
        pending = list(detections)
        self.load_cycles = []
        self.done_cycles = []
        pc = 0
        stack = []
        executed = 0
        while True:
            executed += 1
            if executed > limit_instructions:
                raise RuntimeError("instruction limit reached")
            name, fields, size = decode(self.words, pc)
            self.executed[name] += 1
            issue = self.fetch + size - 1
            if name == "load" and not pending:
                break
            next_pc = pc + size
            taken = False
            if name in ("nop",):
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
                    if len(stack) > LOOP_DEPTH:
                        raise RuntimeError("loop stack overflow")
            elif name == "setx":
                issue = self._setx(issue, fields)
            elif name == "addx":
                self.index[fields["reg"]] = arith.wrap(self.index[fields["reg"]] + fields["imm"], 8)
            elif name == "waitrq":
                pass
            elif name == "load":
                issue = self._load(issue, pending.pop(0))
            elif name == "done":
                issue = max(issue, self._idle())
                self.done_cycles.append(issue)
                next_pc = 0
                taken = True
            elif name in ("vmac", "vlr", "vrot"):
                issue = getattr(self, "_" + name)(issue, fields)
            elif name == "angle":
                issue = self._angle(issue, fields)
            elif name == "result":
                issue = self._result(issue, fields)
            else:
                issue = self._scalar(issue, name, fields)
            if self.trace:
                print("%6d %4d %s %s" % (issue, pc, name, fields))
            self.fetch = max(issue + 1, self.hold_until)
            # loop end: the last word of a body closes the innermost loop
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
        return self.load_cycles

    def detection_cycles(self):
        """Cycles from each LOAD to the next (the last to its DONE plus one)."""
        cycles = []
        for index, start in enumerate(self.load_cycles):
            if index + 1 < len(self.load_cycles):
                cycles.append(self.load_cycles[index + 1] - start)
            elif index < len(self.done_cycles):
                cycles.append(self.done_cycles[index] + 2 - start)
        return cycles

    # ------------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------------
    def _idle(self):
        return max([self.lane_drained, self.lane_free, self.qr_free, self.qr_ready, self.angle_free,
                    self.exponent_ready, self.sources_ready, self.givens_ready, self.rotation_done,
                    self.loader_free] + self.scalar_ready + self.code_ready)

    def _branch(self, issue, fields):
        condition = fields["cond"]
        if condition == BRANCH_QR_DONE:
            issue = max(issue, self.qr_ready)
        elif condition in (BRANCH_SOURCES_EQ, BRANCH_SOURCES_LT):
            issue = max(issue, self.sources_ready)
        if condition == BRANCH_QR_DONE:
            return issue, self.qr["done"]
        if condition == BRANCH_SOURCES_EQ:
            return issue, self.sources == fields["imm"]
        if condition == BRANCH_SOURCES_LT:
            return issue, self.sources < fields["imm"]
        raise ValueError("unknown branch condition %d" % condition)

    def _loop_count(self, issue, fields):
        source = fields["source"]
        if source == COUNT_IMMEDIATE:
            return issue, fields["count"]
        if source == COUNT_QR:
            issue = max(issue, self.qr_ready)
            return issue, self.qr["count"]
        if source == COUNT_INDEX:
            return issue, max(self.index[fields["count"] & 7], 0)
        raise ValueError("unknown loop count source %d" % source)

    def _setx(self, issue, fields):
        source = fields["source"]
        if source == INDEX_IMMEDIATE:
            value = fields["imm"]
        elif source == INDEX_SIGNAL:
            issue = max(issue, self.sources_ready)
            value = self.signal[fields["imm"] & 3]
        elif source == INDEX_SOURCES:
            issue = max(issue, self.sources_ready)
            value = self.sources
        else:
            raise ValueError("unknown index source %d" % source)
        if fields["reg"]:
            self.index[fields["reg"]] = arith.wrap(value, 8)
        return issue

    def _load(self, issue, detection):
        issue = max(issue, self.loader_free, self.lane_free)
        for channel, (sample_i, sample_q) in enumerate(detection.samples):
            self.channels[channel] = arith.sample_word(sample_i, sample_q)
        self.context = {"tag": detection.tag, "threshold": detection.threshold,
                        "limit": min(detection.limit, 4), "sweep_limit": detection.sweep_limit,
                        "saturation": False, "sweep": False}
        self.sources = 0
        self.signal = [0, 0, 0, 0]
        self.loader_ready = issue + LOAD_READY
        self.loader_free = issue + LOAD_READY
        self.load_cycles.append(issue)
        return issue

    # ------------------------------------------------------------------------
    # Rotation unit
    # ------------------------------------------------------------------------
    def _scalar(self, issue, name, fields):
        """Issues the elements of a rotation unit op one per cycle, each when it may."""
        fields = dict({key: 0 for key in SCALAR_FIELDS}, **fields)
        count = fields["count"] + 1
        x = self._x(fields["x"])
        mask = fields["xmask"]
        dst = fields["dst"] + (x if mask & 4 else 0)
        a = fields["a"] + (x if mask & 2 and name not in ("sld", "sst") else 0)
        b = fields["b"] + (x if mask & 1 else 0)
        dstride = _stride(fields["dstride"])
        astride = _stride(fields["astride"])
        bstride = _stride(fields["bstride"])
        writes_scalar = name in SCALAR_WRITES
        exponent_delay = EXPONENT_WRITE.get(name)
        reads_a = name in SCALAR_READS_A
        reads_b = name in SCALAR_READS_B
        latency = SCALAR_LATENCY.get(name, 1)

        # conditions that hold for the whole instruction
        issue = max(issue, self.rotation_free)
        if exponent_delay is not None:
            issue = max(issue, self.lane_free)
        if name in ("sld", "sst", "sva", "svaclr"):
            issue = max(issue, self.lane_drained)
        if name == "sgivens":
            issue = max(issue, self.givens_free)
        elif name in QR_OPS or name in ("srsqrt", "srecip"):
            issue = max(issue, self.qr_free)
        if name in ("sxn", "svaclr"):
            issue = max(issue, self.exponent_ready)
        if name == "strld":
            issue = max([issue] + self.scalar_ready)

        when = issue - 1
        for k in range(count):
            d = (dst + k * dstride) % SCALARS
            ka = (a + k * astride) % SCALARS
            kb = (b + k * bstride) % SCALARS
            when += 1
            if reads_a:
                when = max(when, self.scalar_ready[ka])
            if reads_b:
                when = max(when, self.scalar_ready[kb])
            if writes_scalar:
                when = max(when, self.scalar_ready[d])
                for low, high, end in self.lane_ranges:
                    if low <= d <= high:
                        when = max(when, end)
                while when + latency - 1 in self.pipe_writes:
                    when += 1
            if exponent_delay is not None:
                while when + exponent_delay in self.exponent_writes:
                    when += 1
            if name == "sld":
                when = max(when, self.bank_land[fields["bank"]] + 1)
            if k == 0:
                issue = when
            result = self._scalar_value(name, fields, d, ka, kb, k, x, when)
            if writes_scalar:
                self.scalars[d] = result
                self.scalar_ready[d] = when + latency
                self.pipe_writes.add(when + latency - 1)
            if exponent_delay is not None:
                self.exponent_writes.add(when + exponent_delay)
                self.exponent_ready = max(self.exponent_ready, when + exponent_delay + 1)
            self.rotation_done = max(self.rotation_done, when + latency)
        self.hold_until = when + 1

        if name == "strld":
            self.rotation_free = issue + STRLD_BLOCK
            self.qr_free = issue + STRLD_QR
            self.givens_free = self.qr_free
        elif name == "sqrinit":
            self.qr_free = max(self.qr_free, issue + 1)
            self.givens_free = max(self.givens_free, issue + 1)
        elif name == "sqrsweep":
            tests = self.tridiagonal.tests
            self.qr_free = issue + tests + (SWEEP_DONE if self.qr["done"] else SWEEP_CHASE)
            self.qr_ready = self.qr_free
            self.givens_free = self.qr_free
        elif name == "sgivens":
            self.givens_free = issue + self.givens_loop
            self.qr_free = issue + GIVENS_SETTLE + self.givens_loop - GIVENS_LOOP
            self.givens_ready = issue + GIVENS_COEFFICIENTS
        elif name == "ssrc":
            self.qr_free = issue + SOURCE_SELECT
            self.givens_free = self.qr_free
            self.sources_ready = issue + SOURCE_SELECT
        return issue

    def _scalar_value(self, name, fields, d, a, b, k, x, when):
        S = self.scalars
        if name == "smov":
            return S[a]
        if name in ("sneg", "sconj", "sre", "smag", "srsqrt", "srecip"):
            function = {"sneg": arith.scalar_negate, "sconj": arith.scalar_conjugate,
                        "sre": arith.scalar_real,
                        "smag": arith.scalar_magnitude_squared, "srsqrt": arith.scalar_rsqrt,
                        "srecip": arith.scalar_reciprocal}[name]
            result, saturated = function(S[a])
            self._saturate(saturated)
            return result
        if name in ("sadd", "ssub"):
            result, saturated = arith.scalar_add(S[a], S[b], subtract=(name == "ssub"))
            self._saturate(saturated)
            return result
        if name in ("smul", "smulc"):
            result, saturated = arith.scalar_multiply(S[a], S[b], conjugate_b=(name == "smulc"))
            self._saturate(saturated)
            return result
        if name == "smax":
            return arith.scalar_maximum(S[a], S[b])[0]
        if name == "sscale":
            result, saturated = arith.scalar_scale(S[a], fields["imm"])
            self._saturate(saturated)
            return result
        if name == "sldi":
            return fields["value"]
        if name == "sld":
            bank = fields["bank"]
            address = (fields["address"] + (x if fields["xmask"] & 2 else 0)
                       + k * _stride(fields["astride"])) % BANK_WORDS
            self.ports.read(when, bank)
            return self.banks[bank][address]
        if name == "sst":
            bank = fields["bank"]
            address = (fields["address"] + (x if fields["xmask"] & 2 else 0)
                       + k * _stride(fields["dstride"])) % BANK_WORDS
            self.ports.write(when + 1, bank)
            self.bank_land[bank] = max(self.bank_land[bank], when + 1)
            self.banks[bank][address] = S[a]
            return None
        if name == "sva":
            real, imaginary = self.tree[a % TREE_ACCUMULATORS]
            return self._normalise(real, imaginary, self.tree_exponent)
        if name == "svaclr":
            self.tree = [(0, 0) for _ in range(TREE_ACCUMULATORS)]
            self.tree_exponent = self.exponents[fields["imm"] & 31]
            return None
        if name == "sxeb":
            self.exponents[d % EXPONENT_REGISTERS] = arith.exponent_bound(S[a], S[b])
            return None
        if name == "sxew":
            exponent = arith.unpack(S[a])[0]
            self.exponents[d % EXPONENT_REGISTERS] = arith.clamp(exponent + fields["imm"], -128, 127)
            return None
        if name == "sxei":
            self.exponents[d % EXPONENT_REGISTERS] = fields["imm"]
            return None
        if name == "sxn":
            exponent, field1, field0 = arith.unpack(S[a])
            target = self.exponents[(fields["b"] + k * _stride(fields["bstride"])) % EXPONENT_REGISTERS]
            result, saturated = arith.normalise(field0 << 17, field1 << 17, exponent, target)
            self._saturate(saturated)
            return result
        if name == "strld":
            if k == 0:
                self._tridiagonal_load(fields["a"] + (x if fields["xmask"] & 2 else 0),
                                       fields["b"] + (x if fields["xmask"] & 1 else 0))
            return None
        if name == "strst":
            result, saturated = arith.tridiagonal_store(self.tridiagonal.d[a % 16],
                                                        self.tridiagonal.common_exponent)
            self._saturate(saturated)
            return result
        if name == "sqrinit":
            self.qr.update({"sweeps": 0, "done": False, "count": 0})
            if self.tridiagonal is not None:
                self.tridiagonal.high = arith.TRIDIAGONAL_ORDER - 1
            return None
        if name == "sqrsweep":
            self._sweep()
            return None
        if name == "sgivens":
            self._givens()
            return None
        if name == "ssrc":
            chosen = arith.select_sources(self.tridiagonal.d, self.context["threshold"],
                                          self.context["limit"])
            self.sources = len(chosen)
            self.signal = chosen + [0] * (4 - len(chosen))
            return None
        raise ValueError("no value rule for %s" % name)

    def _tridiagonal_load(self, diagonal_base, off_base):
        diagonal_words = [self.scalars[(diagonal_base + i) % SCALARS] for i in range(16)]
        off_words = [self.scalars[(off_base + i) % SCALARS] for i in range(15)]
        exponent = arith.common_exponent_for([arith.unpack(w)[0] for w in diagonal_words + off_words])
        diagonal = []
        off = []
        for word in diagonal_words:
            value, saturated = arith.tridiagonal_load(word, exponent)
            self._saturate(saturated)
            diagonal.append(value)
        for word in off_words:
            value, saturated = arith.tridiagonal_load(word, exponent)
            self._saturate(saturated)
            off.append(value)
        self.tridiagonal = arith.Tridiagonal(diagonal, off, exponent)

    def _sweep(self):
        """Block search and shift (arith.Tridiagonal.begin_sweep), then the sweep limit."""
        count = self.tridiagonal.begin_sweep()
        if count == 0:
            self.qr.update({"done": True, "count": 0})
            return
        if self.qr["sweeps"] >= self.context["sweep_limit"]:
            self.qr.update({"done": True, "count": 0})
            self.context["sweep"] = True
            return
        self.qr["sweeps"] += 1
        self.qr["count"] = count

    def _givens(self):
        index, cosine, sine = self.tridiagonal.givens()
        self.givens_word = arith.lane_coefficient_word(cosine, sine)
        self.givens_row = index

    # ------------------------------------------------------------------------
    # Angle unit and results
    # ------------------------------------------------------------------------
    def _angle(self, issue, fields):
        if fields["count"] != 0:
            raise ValueError("angle takes one element")
        x = self._x(fields["x"])
        dst = (fields["dst"] + (x if fields["xmask"] & 4 else 0)) % CODES
        a = (fields["a"] + (x if fields["xmask"] & 2 else 0)) % SCALARS
        issue = max(issue, self.angle_free, self.rotation_free, self.scalar_ready[a])
        self.codes[dst] = arith.cordic_phase(self.scalars[a])
        self.code_ready[dst] = issue + ANGLE_LATENCY
        self.angle_free = issue + ANGLE_BUSY
        return issue

    def _result(self, issue, fields):
        index = fields["index"]
        issue = max(issue, self.exponent_ready, self.sources_ready, self.lane_drained, self.rotation_done)
        if not fields["empty"]:
            issue = max(issue, self.code_ready[2 * index], self.code_ready[2 * index + 1])
        context = self.context
        if fields["empty"]:
            az = el = 0
            count = 0
            index = 0
            last = 1
        else:
            az = self.codes[2 * index]
            el = self.codes[2 * index + 1]
            count = self.sources
            last = fields["last"]
        value = ((arith.to_unsigned(self.exponents[fields["exponent"]], 8) << 56)
                 | (int(context["saturation"]) << 55) | (int(context["sweep"]) << 54)
                 | (last << 53) | (count << 50) | (index << 48) | (context["tag"] << 32)
                 | (el << 16) | az)
        self.results.append((issue + RESULT_DELAY, value))
        if last:
            if context["sweep"]:
                self.events.append((issue, "sweep_limit"))
            if context["saturation"]:
                self.events.append((issue, "saturation"))
        return issue

    # ------------------------------------------------------------------------
    # Lanes
    # ------------------------------------------------------------------------
    def _lane_issue(self, issue, targets=(), loader=False, givens=False):
        issue = max(issue, self.lane_queue_free, self.exponent_ready)
        if targets:
            issue = max([issue, self.rotation_free] + [self.scalar_ready[index] for index in targets])
        if loader:
            issue = max(issue, self.loader_ready)
        if givens:
            issue = max(issue, self.givens_ready)
        return issue

    def _emit(self, start, slots):
        """Emits micro-op slots from start with holds; returns the cycles used.

        A slot is [reads, writes, scalar, registers, register_write]: the banks
        it reads, the (bank, delay) pairs it writes, the S register it
        broadcasts, the lane registers it reads or loads and the lane register
        its W1 writes. A slot is held while a read bank has a write of an
        earlier instruction in flight, its S register is pending, or one of its
        lane registers waits for a W1 write.
        """
        previous = list(self.bank_land)
        cycle = start
        cycles = []
        for slot in slots:
            reads, writes, scalar, registers, register_write = slot
            for bank in reads:
                cycle = max(cycle, previous[bank] + 1)
            if scalar is not None:
                cycle = max(cycle, self.scalar_ready[scalar])
            for register in registers:
                cycle = max(cycle, self.lreg_ready[register])
            for bank in reads:
                self.ports.read(cycle, bank)
            for bank, delay in writes:
                self.ports.write(cycle + delay, bank)
                self.bank_land[bank] = max(self.bank_land[bank], cycle + delay)
            if register_write is not None:
                self.lreg_ready[register_write] = cycle + LANE_REGISTER_WRITE
            cycles.append(cycle)
            cycle += 1
        if cycles:
            self.lane_free = cycles[-1] + 1
            self.lane_drained = max(self.lane_drained, cycles[-1] + LANE_DRAIN)
            for entry in self.lane_ranges:
                if entry[2] is None:
                    entry[2] = self.lane_free
        return cycles

    def _vmac(self, issue, f):
        lanes = f["lanes"] + 1
        x = self._x(f["axr"])
        bx = self._x(f["bxr"])
        blocks = f["blocks"] + 1
        steps = f["steps"] + 1
        if f["blkx"]:
            if f["tstep"]:
                steps -= x
            else:
                blocks -= x
        loader = f["xsrc"] == X_LOADER or f["bsrc"] == B_LOADER
        bstride = _stride(f["bstride"])
        targets = []
        if f["w2"] == W2_SCALAR and blocks > 0 and steps > 0:
            for lane in range(lanes):
                limit = f["limit"] + lane * f["tstride"] - (x if f["trix"] else 0)
                if not f["tri"] or limit >= 0:
                    targets.append((f["w2idx"] + lane * W2_STRIDE_CODES[f["w2stride"]]) % SCALARS)
        issue = self._lane_issue(issue, targets, loader)
        if blocks <= 0 or steps <= 0:
            return issue

        def lane_bank(lane):
            return f["abank"] + lane * f["abank_stride"]

        def lane_address(lane, block, step):
            return (f["aaddr"] + x + lane * f["alane"] + block * f["ablock"] + step * f["astep"]) % BANK_WORDS

        def active(lane, block, step=0):
            if lane >= lanes:
                return False
            if f["tri"]:
                limit = f["limit"] + lane * f["tstride"] - (x if f["trix"] else 0)
                return (step if f["tstep"] else block) <= limit
            return True

        forward_backward = loader and bool(f["xpart"] & 1)

        def loader_element(base, step):
            if forward_backward and step >= SUBARRAYS:
                return 15 - (base % ELEMENTS)
            return base % ELEMENTS

        lane_reads = f["xsrc"] == X_BANK or f["preload"]
        eacc = self.exponents[f["eacc"]]
        written = set()
        slots = []
        block_writes = []
        both_registers = f["xsrc"] == X_LREG and f["ysrc"] == Y_LREG

        for block in range(blocks):
            accumulator = block & 1
            for step in range(steps):
                micro = block * steps + step
                reads = []

                # broadcast word
                broadcast = None
                if f["bsrc"] == B_SCALAR:
                    broadcast = self.scalars[(f["bidx"] + bx + micro * bstride) % SCALARS]
                elif f["bsrc"] == B_LOADER:
                    element = loader_element(f["bidx"] + bx + block * bstride, step)
                    broadcast = self.channels[_loader_channel(step % SUBARRAYS, element)]
                if lane_reads:
                    reads.extend(lane_bank(lane) for lane in range(lanes))

                swap = forward_backward and step >= SUBARRAYS
                xconj = f["yconj"] if swap else f["xconj"]
                yconj = f["xconj"] if swap else f["yconj"]
                tree_real = tree_imaginary = 0
                for lane in range(lanes):
                    if not active(lane, block, step):
                        continue
                    bank_word = None
                    if lane_reads:
                        address = lane_address(lane, block, step)
                        assert (lane_bank(lane), address) not in written, "vmac reads its own write"
                        bank_word = self.banks[lane_bank(lane)][address]
                    source = f["xsrc"]
                    if source == X_BANK:
                        operand = bank_word
                    elif source == X_LOADER:
                        element = loader_element(f["bbank"] + x + lane * f["tstride"], step)
                        operand = self.channels[_loader_channel(step % SUBARRAYS, element)]
                    elif source == X_LREG:
                        operand = self.lane_registers[lane][(f["lreg"] + step) & 3]
                    else:
                        operand = broadcast
                    if f["ysrc"] == Y_BROADCAST:
                        other = broadcast
                    elif f["ysrc"] == Y_LREG:
                        other = self.lane_registers[lane][(f["lreg"] + step + int(both_registers)) & 3]
                    elif f["ysrc"] == Y_ONE:
                        other = ONE_WORD
                    else:
                        other = operand
                    product = arith.complex_multiply(operand, other, bool(xconj), bool(yconj))
                    exponent = arith.unpack(operand)[0] + arith.unpack(other)[0]
                    aligned = arith.align_pair(product, eacc, exponent)
                    if f["accop"] == ACC_TREE:
                        tree_real += aligned[0]
                        tree_imaginary += aligned[1]
                        continue
                    if f["accop"] == ACC_ADD:
                        operation = arith.ACCUMULATE_ADD
                    else:
                        operation = arith.ACCUMULATE_SUBTRACT
                    real, imaginary, acc_exponent = self.accumulators[lane][accumulator]
                    if step == 0 and (f["fresh"] or f["preload"]):
                        real = imaginary = 0
                        acc_exponent = eacc
                        if f["preload"]:
                            preload = arith.complex_multiply(bank_word, ONE_WORD)
                            real, imaginary = arith.align_pair(preload, eacc, arith.unpack(bank_word)[0])
                    elif acc_exponent != eacc:
                        raise ValueError("vmac adds at exponent %d into an accumulator at %d"
                                         % (eacc, acc_exponent))
                    real = arith.accumulate(real, aligned[0], operation)
                    imaginary = arith.accumulate(imaginary, aligned[1], operation)
                    self.accumulators[lane][accumulator] = (real, imaginary, acc_exponent)
                if f["accop"] == ACC_TREE:
                    if eacc != self.tree_exponent:
                        raise ValueError("tree products at exponent %d, VA at %d" % (eacc, self.tree_exponent))
                    index = (f["vbase"] + block + (x if f["vx"] else 0)) % TREE_ACCUMULATORS
                    real, imaginary = self.tree[index]
                    self.tree[index] = (arith.wrap(real + tree_real, 48),
                                        arith.wrap(imaginary + tree_imaginary, 48))
                registers = set()
                if f["xsrc"] == X_LREG:
                    registers.add((f["lreg"] + step) & 3)
                if f["ysrc"] == Y_LREG:
                    registers.add((f["lreg"] + step + int(both_registers)) & 3)
                scalar = (f["bidx"] + bx + micro * bstride) % SCALARS if f["bsrc"] == B_SCALAR else None
                slots.append([reads, [], scalar, registers, None])
            block_writes.append(self._w1(f, block, accumulator, lanes, active, lane_bank,
                                         lane_address, written, x))

        # W1 of a block rides on the first slot of the next block
        if f["w1"] != W1_NONE:
            slots.append([[], [], None, (), None])
            for block, writes in enumerate(block_writes):
                slots[(block + 1) * steps][1].extend(writes)
                if f["w1"] == W1_LREG:
                    slots[(block + 1) * steps][4] = f["lreg"]

        # dump and W2, one lane per cycle after the last block
        last_accumulator = (blocks - 1) & 1
        if f["w1"] == W1_DUMP:
            for lane in range(lanes):
                if active(lane, blocks - 1):
                    real, imaginary, acc_exponent = self.accumulators[lane][last_accumulator]
                    if acc_exponent != self.tree_exponent:
                        raise ValueError("dump at exponent %d into VA at %d" % (acc_exponent, self.tree_exponent))
                    index = (f["vbase"] + lane * f["e1stride"]) % TREE_ACCUMULATORS
                    old_real, old_imaginary = self.tree[index]
                    self.tree[index] = (arith.wrap(old_real + real, 48), arith.wrap(old_imaginary + imaginary, 48))
                slots.append([[], [], None, (), None])
        scalar_targets = []
        if f["w2"] != W2_NONE:
            w2_stride = W2_STRIDE_CODES[f["w2stride"]]
            for lane in range(lanes):
                writes = []
                if active(lane, blocks - 1):
                    real, imaginary, acc_exponent = self.accumulators[lane][last_accumulator]
                    output = None if f["e2"] == AUTOMATIC_EXPONENT else self.exponents[f["e2"]]
                    word = self._normalise(real, imaginary, acc_exponent, output)
                    target = f["w2idx"] + lane * w2_stride
                    if f["w2"] == W2_SCALAR:
                        self.scalars[target % SCALARS] = word
                        scalar_targets.append((target % SCALARS, len(slots)))
                    else:
                        address = target % BANK_WORDS
                        self.banks[f["w2bank"]][address] = word
                        written.add((f["w2bank"], address))
                        writes.append((f["w2bank"], LANE_WRITE))
                slots.append([[], writes, None, (), None])

        reads = [slot[2] for slot in slots if slot[2] is not None]
        self._scalar_range(f["bidx"] + bx, bstride, reads)
        if set(reads) & {index for index, _ in scalar_targets}:
            raise ValueError("vmac broadcasts a scalar register that its W2 writes")
        cycles = self._emit(self._capture(issue) + (2 if loader else 1), slots)
        for index, slot in scalar_targets:
            self.scalar_ready[index] = cycles[slot] + LANE_WRITE + 1
        return issue

    def _w1(self, f, block, accumulator, lanes, active, lane_bank, lane_address, written, x):
        writes = []
        if f["w1"] in (W1_NONE, W1_DUMP):
            return writes
        for lane in range(lanes):
            if not active(lane, block):
                continue
            real, imaginary, acc_exponent = self.accumulators[lane][accumulator]
            if f["w1auto"]:
                output = None
            else:
                output = self.exponents[(f["e1"] + lane * f["e1stride"]) % EXPONENT_REGISTERS]
            word = self._normalise(real, imaginary, acc_exponent, output)
            if f["w1"] == W1_BANK:
                bank = lane_bank(lane)
                address = lane_address(lane, block, 0)
                self.banks[bank][address] = word
                written.add((bank, address))
                writes.append((bank, LANE_WRITE))
            else:
                self.lane_registers[lane][f["lreg"]] = word
        return writes

    def _vlr(self, issue, f):
        lanes = f["lanes"] + 1
        x = self._x(f["x"])
        source = f["source"]
        if source not in (VLR_SCALAR, VLR_OWN) or f["lstride"] < 0:
            raise ValueError("vlr sources are S and the lanes' own banks, with a lane stride >= 0")
        issue = self._lane_issue(issue)
        slots = []
        if source == VLR_OWN:
            reads = []
            for lane in range(lanes):
                bank = f["bank"] + lane * f["bstride"]
                reads.append(bank)
            if len(set(reads)) != len(reads):
                raise ValueError("vlr lanes share a bank")
            slots.append([reads, [], None, {f["lreg"]}, None])
        for lane in range(lanes):
            address = f["idx"] + x + lane * f["lstride"]
            if source == VLR_SCALAR:
                word = self.scalars[address % SCALARS]
                slots.append([[], [], address % SCALARS, {f["lreg"]}, None])
            else:
                word = self.banks[f["bank"] + lane * f["bstride"]][address % BANK_WORDS]
            self.lane_registers[lane][f["lreg"]] = word
        if source == VLR_SCALAR:
            self._scalar_range(f["idx"] + x, f["lstride"], [slot[2] for slot in slots])
        self._emit(self._capture(issue) + 1, slots)
        return issue

    def _scalar_range(self, first, stride, reads):
        """Scalar registers a lane instruction may read: from its first one
        to the end of the file in the direction of its stride.

        A scalar op that writes into the range waits until the instruction has
        emitted its last micro-op (the range's end, filled in by _emit).
        """
        if not reads:
            return
        first %= SCALARS
        if stride > 0:
            low, high = first, SCALARS - 1
        else:
            low, high = first, first
        if min(reads) < low or max(reads) > high:
            raise ValueError("lane scalar reads wrap around the register file")
        self.lane_ranges = [entry for entry in self.lane_ranges if entry[2] is None or entry[2] > self.fetch]
        self.lane_ranges.append([low, high, None])

    def _capture(self, issue):
        """Cycle in which the lane unit takes the instruction from its queue
        register: the first cycle after the issue in which the lanes are idle,
        or emit the last micro-op of the instruction before. The queue takes the
        next lane instruction from the cycle after."""
        capture = max(issue + 1, self.lane_free - 1)
        self.lane_queue_free = capture + 1
        return capture

    def _vrot(self, issue, f):
        issue = self._lane_issue(issue, givens=True)
        row = self.givens_row
        exponent = self.exponents[f["exponent"]]
        coefficient = self.givens_word
        groups = (8 + self.lanes - 1) // self.lanes
        slots = []
        pending = []
        for group in range(groups):
            banks = [VECTOR_BANK + group * self.lanes + lane for lane in range(self.lanes)
                     if group * self.lanes + lane < 8]
            writes_low = []
            writes_high = []
            for lane, bank in enumerate(banks):
                first = self.banks[bank][row % BANK_WORDS]
                second = self.banks[bank][(row + 1) % BANK_WORDS]
                # both products take the exponent of word p, as the lane's pair operand does
                first_exponent, first_f1, first_f0 = arith.unpack(first)
                _, second_f1, second_f0 = arith.unpack(second)
                low_operand = arith.pack(first_exponent, second_f0, first_f0)
                high_operand = arith.pack(first_exponent, second_f1, first_f1)
                product_exponent = first_exponent + arith.unpack(coefficient)[0]
                accumulators = []
                for operand in (low_operand, high_operand):
                    product = arith.complex_multiply(operand, coefficient, conjugate_b=True)
                    aligned = arith.align_pair(product, exponent, product_exponent)
                    accumulators.append((arith.wrap(aligned[0], 48), arith.wrap(aligned[1], 48), exponent))
                self.accumulators[lane] = accumulators
                acc0, acc1 = accumulators
                self.banks[bank][row % BANK_WORDS] = self._normalise(acc0[0], acc1[0], exponent, exponent)
                self.banks[bank][(row + 1) % BANK_WORDS] = self._normalise(acc0[1], acc1[1], exponent, exponent)
                writes_low.append((bank, LANE_WRITE))
                writes_high.append((bank, LANE_WRITE))
            # read p, read p+1, second product; pair normalises ride on the next group's slots
            slots.append([list(banks), [], None, (), None])
            slots.append([list(banks), [], None, (), None])
            slots.append([[], [], None, (), None])
            pending.append((len(slots), writes_low, writes_high))
        slots.append([[], [], None, (), None])
        slots.append([[], [], None, (), None])
        for index, writes_low, writes_high in pending:
            slots[index][1].extend(writes_low)
            slots[index + 1][1].extend(writes_high)
        self._emit(self._capture(issue) + 1, slots)
        return issue


# ----------------------------------------------------------------------------
# Patterns: matrix column groups, covariance, Householder product and update
# ----------------------------------------------------------------------------
# Scalar register map that the patterns assume:
#   S[32 + 2r] = v(r), S[33 + 2r] = q(r)     Householder vector and update vector
#   S[16 + j]                                diagonal words
# Exponent registers: XE[16 + j] column exponents.
VECTOR_BASE         = 32
DIAGONAL_BASE       = 16
COLUMN_EXPONENT     = 16


def column_groups(lanes, columns):
    """Columns of one parity in runs of at most `lanes` consecutive banks.

    Returns (first column, lane count) pairs; lane l of a group owns column
    first + 2l in bank first/2 + l.
    """
    groups = []
    for parity in (1, 0):
        chosen = sorted(column for column in columns if column % 2 == parity)
        while chosen:
            first = chosen[0]
            run = [first]
            while len(run) < lanes and first + 2 * len(run) in chosen:
                run.append(first + 2 * len(run))
            groups.append((first, len(run)))
            chosen = [column for column in chosen if column not in run]
    return groups


def _column_fields(first):
    """Bank and address fields of lanes on columns first + 2l, row 0."""
    return {"abank": MATRIX_BANK + first // 2, "abank_stride": 1,
            "aaddr": first if first & 1 else 0, "alane": 2 if first & 1 else 0}


def _diagonal_fields(first):
    return {"abank": MATRIX_BANK + first // 2, "abank_stride": 1,
            "aaddr": 2 * first if first & 1 else first, "alane": 4 if first & 1 else 2}


def emit_covariance(p, accumulator_exponent, scratch=0):
    """Forward-backward covariance of the loaded snapshot into the matrix banks.

    Entries with i + j <= 15 are summed over the 25 subarrays in both
    directions (50 products) and written twice, to a(i,j) and to its
    persymmetric mirror a(15-j, 15-i). The diagonal comes first; the column
    exponents XE[16 + j] are then taken from it by the bound of the plan, and
    every word is written at its column's exponent. XE[accumulator_exponent]
    must hold the accumulator exponent (0 for samples at exponent 0).
    S[scratch] receives the largest diagonal word.
    """
    lanes = p.lanes

    # diagonal a(i,i), i = 0..7, into S[16 + i] and S[31 - i]
    for first, count in column_groups(lanes, range(8)):
        p.vmac(lanes=count, steps=50, xsrc=X_LOADER, xpart=1, bbank=first, tstride=2,
               ysrc=Y_X, yconj=1, bsrc=B_NONE, accop=ACC_ADD, fresh=1, eacc=accumulator_exponent,
               w2=W2_SCALAR, w2idx=DIAGONAL_BASE + first, w2stride=2, e2=AUTOMATIC_EXPONENT)
    p.smov(DIAGONAL_BASE + 15, DIAGONAL_BASE, count=8, dstride=-1)

    # largest diagonal and column exponents
    p.smax(scratch + 1, DIAGONAL_BASE, DIAGONAL_BASE + 8, count=8)
    p.smax(scratch + 9, scratch + 1, scratch + 5, count=4)
    p.smax(scratch + 13, scratch + 9, scratch + 11, count=2)
    p.smax(scratch, scratch + 13, scratch + 14)
    p.sxeb(COLUMN_EXPONENT, scratch, DIAGONAL_BASE, count=16, astride=0)

    # diagonal words at their column exponents
    p.sxn(scratch + 1, DIAGONAL_BASE, COLUMN_EXPONENT, count=15)
    p.sxn(DIAGONAL_BASE + 15, DIAGONAL_BASE + 15, COLUMN_EXPONENT + 15)
    for column in range(16):
        bank, address = matrix_location(column, column)
        source = scratch + 1 + column if column < 15 else DIAGONAL_BASE + 15
        p.sst(a=source, bank=bank, address=address)

    # off-diagonal entries of row i: lanes on columns first + 2l, mirrored into column 15 - i
    for row in range(8):
        columns = [column for column in range(row + 1, 16 - row)]
        for first, count in column_groups(lanes, columns):
            mirror_bank, mirror_address = matrix_location(15 - first, 15 - row)
            fields = _column_fields(first)
            fields["aaddr"] += row
            p.vmac(lanes=count, steps=50, xsrc=X_LOADER, xpart=1, xconj=1, bbank=first, tstride=2,
                   bsrc=B_LOADER, bidx=row, ysrc=Y_BROADCAST, accop=ACC_ADD, fresh=1,
                   eacc=accumulator_exponent, w1=W1_BANK, e1=COLUMN_EXPONENT + first, e1stride=2,
                   w2=W2_BANK, w2bank=mirror_bank, w2idx=mirror_address, w2stride=-2,
                   e2=COLUMN_EXPONENT + 15 - row, **fields)


def emit_householder_product(p, tree_exponent, step_register=1, double_register=2):
    """p = A22 v of step k = X[step_register] into VA[k+1..15].

    v(r) stands in S[32 + 2r] (zero for r <= k), X[double_register] = 2k.
    Column part: lane on column j sums conj(a(i,j)) v(i), i = k+1..j, and adds
    it into VA[j]; row part: a(i,j) v(j), i = k+1..j-1, summed over the lanes
    by the tree into VA[i]. XE[tree_exponent] is the accumulator exponent,
    which the caller has given to VA with SVACLR.
    """
    lanes = p.lanes
    for first, count in column_groups(lanes, range(1, 16)):
        last = first + 2 * (count - 1)
        fields = _column_fields(first)
        fields["aaddr"] += 1
        p.vlr(1, VLR_SCALAR, lanes=count, idx=VECTOR_BASE + 2 * first, lstride=4)
        p.vmac(lanes=count, steps=last, tstep=1, blkx=1, tri=1, limit=first - 1, tstride=2, trix=1,
               xsrc=X_BANK, xconj=1, axr=step_register, astep=1,
               ysrc=Y_BROADCAST, bsrc=B_SCALAR, bidx=VECTOR_BASE + 2, bxr=double_register, bstride=2,
               accop=ACC_ADD, fresh=1, eacc=tree_exponent, w1=W1_DUMP, vbase=first, e1stride=2, **fields)
        if last >= 2:
            p.vmac(lanes=count, blocks=last - 1, blkx=1, tri=1, limit=first - 2, tstride=2, trix=1,
                   xsrc=X_BANK, axr=step_register, ablock=1, ysrc=Y_LREG, lreg=1,
                   accop=ACC_TREE, eacc=tree_exponent, vbase=1, vx=1, **fields)


def emit_new_diagonal(p, update_exponent):
    """Updated diagonal a(j,j) - v(j) conj q(j) - q(j) conj v(j) of every column into S[16 + j].

    v and q of columns at or before the step must be zero, so those diagonal
    words come back unchanged.
    """
    lanes = p.lanes
    for first, count in column_groups(lanes, range(16)):
        p.vlr(0, VLR_SCALAR, lanes=count, idx=VECTOR_BASE + 1 + 2 * first, lstride=4)
        p.vlr(1, VLR_SCALAR, lanes=count, idx=VECTOR_BASE + 2 * first, lstride=4)
        p.vlr(2, VLR_SCALAR, lanes=count, idx=VECTOR_BASE + 1 + 2 * first, lstride=4)
        p.vmac(lanes=count, steps=2, xsrc=X_LREG, ysrc=Y_LREG, lreg=0, yconj=1,
               accop=ACC_SUBTRACT, preload=1, eacc=update_exponent,
               w2=W2_SCALAR, w2idx=DIAGONAL_BASE + first, w2stride=2, e2=AUTOMATIC_EXPONENT,
               **_diagonal_fields(first))


def emit_rank_two_update(p, update_exponent, step_register=1, double_register=2):
    """A22 -= v q^H + q v^H on the upper triangle of step k = X[step_register].

    Each entry is written at its column's exponent XE[16 + j].
    """
    lanes = p.lanes
    for first, count in column_groups(lanes, range(1, 16)):
        last = first + 2 * (count - 1)
        fields = _column_fields(first)
        fields["aaddr"] += 1
        p.vlr(0, VLR_SCALAR, lanes=count, idx=VECTOR_BASE + 1 + 2 * first, lstride=4)
        p.vlr(1, VLR_SCALAR, lanes=count, idx=VECTOR_BASE + 2 * first, lstride=4)
        p.vmac(lanes=count, blocks=last, steps=2, blkx=1, tri=1, limit=first - 1, tstride=2, trix=1,
               xsrc=X_BROADCAST, bsrc=B_SCALAR, bidx=VECTOR_BASE + 2, bxr=double_register, bstride=1,
               ysrc=Y_LREG, lreg=0, yconj=1, accop=ACC_SUBTRACT, preload=1, eacc=update_exponent,
               axr=step_register, ablock=1, w1=W1_BANK, e1=COLUMN_EXPONENT + first, e1stride=2,
               **fields)


# ----------------------------------------------------------------------------
# Example program
# ----------------------------------------------------------------------------
def example_program(lanes=4):
    """A short schedule that uses every unit, as a pattern for the ESPRIT program
    and as the engine's own RTL test.

    Row 0 of the covariance for the odd columns (forward-backward, mirrored
    writes), an update with a bank preload, a triangle-masked pass, a norm
    through the reduction tree, a QR of a small tridiagonal with W rotations,
    the source count and one or two result words.
    """
    p = Program(lanes)
    group = min(lanes, 4)
    columns = [1 + 2 * lane for lane in range(group)]

    p.label("start")
    p.load()
    p.sxei(0, imm=0)
    p.sxei(1, imm=0)
    p.sxei(2, imm=0)
    p.sxei(3, imm=0)
    p.sxei(16, imm=-2, count=16)

    # covariance a(0, j) for odd j: lane element j, broadcast element 0, mirror a(15-j, 15)
    p.vmac(lanes=group, steps=50, xsrc=X_LOADER, xpart=1, xconj=1, bbank=1, tstride=2,
           bsrc=B_LOADER, bidx=0, accop=ACC_ADD, fresh=1, eacc=0,
           abank=0, abank_stride=1, aaddr=1, alane=2,
           w1=W1_BANK, e1=17, e1stride=2,
           w2=W2_BANK, w2bank=7, w2idx=15 + 14, w2stride=-2, e2=31)

    # the same entries as a real diagonal into S0.. (automatic exponent)
    p.vmac(lanes=group, steps=50, xsrc=X_LOADER, xpart=1, xconj=1, bbank=1, tstride=2,
           bsrc=B_LOADER, bidx=1, accop=ACC_ADD, fresh=1, eacc=0,
           w2=W2_SCALAR, w2idx=0, w2stride=1, e2=AUTOMATIC_EXPONENT)

    # a(0, j) <- a(0, j) - a(0, j) * 0.25 through a lane register and the preload
    p.vlr(0, VLR_OWN, lanes=group, idx=1, lstride=2, bank=0, bstride=1)
    p.sldi(5, arith.pack(0, 0, 1 << 15))
    p.vmac(lanes=group, xsrc=X_LREG, lreg=0, ysrc=Y_BROADCAST, bsrc=B_SCALAR, bidx=5,
           accop=ACC_SUBTRACT, preload=1, eacc=1,
           abank=0, abank_stride=1, aaddr=1, alane=2, w1=W1_BANK, e1=17, e1stride=2)

    # rows 0..3 of the odd columns, masked to the upper triangle
    p.sldi(8, arith.pack(1, 0, 1 << 16))
    p.sldi(9, arith.pack(0, 1 << 16, 0))
    p.sldi(10, arith.pack(-1, -(1 << 16), 1 << 16))
    p.sldi(11, arith.pack(0, 1 << 15, -(1 << 16)))
    p.vmac(lanes=group, blocks=4, xsrc=X_BANK, xconj=1, ysrc=Y_BROADCAST, bsrc=B_SCALAR, bidx=8,
           bstride=1, accop=ACC_ADD, fresh=1, eacc=1, abank=0, abank_stride=1, aaddr=1, alane=2,
           ablock=1, tri=1, limit=1, tstride=2, w1=W1_BANK, w1auto=1)

    # norm of row 0 through the tree
    p.svaclr(imm=3)
    p.vmac(lanes=group, xsrc=X_BANK, abank=0, abank_stride=1, aaddr=1, alane=2,
           ysrc=Y_X, yconj=1, accop=ACC_TREE, eacc=3, vbase=3)
    p.sva(4, 3)

    # W = identity in EB0..EB7
    p.sldi(20, arith.pack(0, 0, 1 << 17))
    p.sldi(21, arith.pack(0, 1 << 17, 0))
    p.sldi(22, arith.pack(0, 0, 0))
    for k in range(8):
        p.sst(a=22, bank=VECTOR_BANK + k, address=0, count=16, dstride=1, astride=0)
    for k in range(8):
        p.sst(a=20, bank=VECTOR_BANK + k, address=2 * k)
        p.sst(a=21, bank=VECTOR_BANK + k, address=2 * k + 1)

    # tridiagonal: d from the covariance diagonal words, e = norm / 256
    for i in range(16):
        p.smov(32 + i, i % group)
    p.sscale(48, 4, imm=-8)
    p.smov(49, 48, count=15, astride=0)
    p.strld(a=32, b=49)
    p.sqrinit()
    p.label("sweep")
    p.sqrsweep()
    p.br(BRANCH_QR_DONE, "qr_end")
    with p.loop(source=COUNT_QR):
        p.sgivens()
        p.vrot(2)
    p.jmp("sweep")
    p.label("qr_end")
    p.ssrc()
    p.strst(6, 0)

    # angles and results
    p.angle(0, 0)
    p.angle(1, 1)
    p.sxew(4, 6, imm=0)
    p.waitrq(4)
    p.br(BRANCH_SOURCES_EQ, "empty", imm=0)
    p.result(index=0, last=1, exponent=4)
    p.done()
    p.label("empty")
    p.result(empty=1, exponent=4)
    p.done()
    return p


def random_detection(seed, tag=0):
    import random
    generator = random.Random(seed)
    samples = [(generator.randint(-3000, 3000), generator.randint(-3000, 3000)) for _ in range(CHANNELS)]
    return Detection(samples, tag=tag)


def main():
    import argparse
    parser = argparse.ArgumentParser(description="run the example program")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--trace", action="store_true")
    arguments = parser.parse_args()
    program = example_program(arguments.lanes)
    machine = Machine(program.words(), arguments.lanes, trace=arguments.trace)
    machine.run([random_detection(1, tag=0x11), random_detection(2, tag=0x22)])
    for cycle, value in machine.results:
        print("result %6d %016x" % (cycle, value))
    print("cycles", machine.detection_cycles(), "words", program.size)
    reads, writes = machine.ports.per_bank()
    print("reads", dict(sorted(reads.items())))
    print("writes", dict(sorted(writes.items())))


if __name__ == "__main__":
    main()
