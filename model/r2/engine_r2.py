# ----------------------------------------------------------------------------
# engine_r2.py : cycle model of engine revision 2
# ----------------------------------------------------------------------------
"""Assembler and cycle model of engine revision 2.

The revision-1 machine (engine.Machine) runs every instruction that revision 2
keeps. This file adds the lane groups of revision 2 (vector registers, lane
broadcast, VA return, per-entry VA exponents), lane sub-programs with a queue
of four, the column bound unit with DMAX and DFIN, the second detection
context with lcov and wcov, and the covariance of the next detection on the
lane cycles that the current one leaves free. Values are computed in program
order; the timing of every group, scalar operation and bank port follows the
issue rules of Riftia-DOA Engine Revision 2.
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

# ----------------------------------------------------------------------------
# Sizes and latencies (cycles)
# ----------------------------------------------------------------------------
SUB_QUEUE           = 4     # lane sub-programs queued and not yet started
VR_PER_COLUMN       = 3     # v or x, the other of them, p' / p / q
SCALARS_R2          = 32
VA_RETURN           = 7     # VA entry read in t is in VR from t + 7
BROADCAST_WRITE     = 2     # scalar on the broadcast in t is in VR from t + 2
NORMALISED          = 9     # a product of cycle t, normalised in t + 1, is written in t + 9
NORMALISE_READ      = 6     # normaliser reads its exponent register in t + 6
BOUND_LATENCY       = 6     # bound of a diagonal read in t is usable from t + 6
COVARIANCE_PRODUCTS = 50
MATRIX_BANKS        = 8

R2_LATENCY = dict(engine.SCALAR_LATENCY, sdmax=2, ssign=2)
R2_WRITES = engine.SCALAR_WRITES | {"sdmax", "ssign"}
R2_READS_A = engine.SCALAR_READS_A | {"ssign"}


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
class ProgramR2(engine.Program):
    """Schedule of revision 2. Scalar operations are single operations on the
    32-word file; the Givens, QR and result instructions are those of
    revision 1."""

    def _emit(self, name, fields, targets=None):
        item = {"name": name, "fields": dict(fields), "address": self.size, "targets": targets or {}}
        if name in R2_LATENCY:
            if fields.get("count", 0) != 0:
                raise ValueError("revision 2 has no scalar vector operations (%s)" % name)
            for key in ("dst", "a", "b"):
                if name not in ("sld", "sst") and fields.get(key, 0) >= SCALARS_R2:
                    raise ValueError("%s.%s = %d is outside the 32-word file" % (name, key, fields[key]))
        self.items.append(item)
        self.size += engine.size_of(name) if name in engine.OPCODES else 1
        return item

    def __getattr__(self, name):
        if name in R2_LATENCY or name in ("strld", "sqrinit", "sqrsweep", "sgivens", "ssrc"):
            def op(*args, **kwargs):
                for key, value in zip(("dst", "a", "b"), args):
                    kwargs[key] = value
                if name in ("sdmax", "ssign"):
                    self._emit(name, dict({"dst": 0, "a": 0, "count": 0}, **kwargs))
                else:
                    self.scalar(name, **kwargs)
            return op
        raise AttributeError(name)

    def wcov(self):
        self._emit("wcov", {})

    def lcov(self):
        self._emit("lcov", {})

    def vsub(self, body, *args):
        self._emit("vsub", {"body": body, "args": args})

    def xbnd(self, columns):
        self._emit("xbnd", {"columns": tuple(columns)})

    def strld1(self, a):
        self._emit("strld1", {"a": a})

    def table(self):
        """Address -> (name, fields, size)."""
        table = {}
        for item in self.items:
            name = item["name"]
            fields = dict(item["fields"])
            if name in engine.OPCODES:
                # the unrolled table runs past the 10-bit targets of revision 1
                words = engine.encode(name, {key: value for key, value in fields.items() if key != "last"})
                decoded, fields, size = engine.decode(words + [0], 0)
                if "last" in item["fields"]:
                    fields["last"] = item["fields"]["last"]
            else:
                size = 1
            for key, label in item["targets"].items():
                if label.address is None:
                    raise ValueError("label %s is not defined" % label.name)
                fields[key] = label.address
            table[item["address"]] = (name, fields, size)
        return table


# ----------------------------------------------------------------------------
# Machine
# ----------------------------------------------------------------------------
class MachineR2(engine.Machine):

    def __init__(self, program, lanes, givens_loop=engine.GIVENS_LOOP):
        super().__init__([], lanes, givens_loop=givens_loop)
        self.table = program.table()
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
        self.sub_starts = []
        self.cursor = 0
        self.prior_land = [-1] * engine.BANKS
        self.sub_written = {}
        self.sub_first = None
        self.after_lcov = False
        self.next_context = None
        self.covariance = None
        self.start_cycles = []
        self.phase_marks = []
        self.lane_groups = collections.Counter()
        self.covariance_cycles = []
        self.strld_words = None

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
            name, fields, size = self.table[pc]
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
                issue = self._wcov(issue)
            elif name == "lcov":
                issue = self._lcov(issue)
            elif name == "vsub":
                issue = self._vsub(issue, fields)
            elif name == "xbnd":
                issue = self._xbnd(issue, fields)
            elif name == "strld1":
                issue = self._strld1(issue, fields)
            elif name in ("vmac", "vlr", "vrot"):
                issue = getattr(self, "_" + name)(issue, fields)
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
        for entry, delay in va_writes:
            self.va_ready[entry] = max(self.va_ready[entry], t + delay)
            self.tree_cycles.add(t + delay)
        self.current_cycles.add(t)
        if writes or scalar_writes or any(delay >= NORMALISED for _, _, delay in vr_writes):
            # the normalise rides on the next cycle, which the covariance may not take
            self.current_cycles.add(t + 1)
        self.lane_groups[kind] += 1
        self.cursor = t + 1
        self.lane_free = t + 1
        self.lane_drained = max(self.lane_drained, t + engine.LANE_DRAIN)
        if self.sub_first is None:
            self.sub_first = t
        return t

    def _vsub(self, issue, fields):
        if len(self.sub_starts) >= SUB_QUEUE:
            issue = max(issue, self.sub_starts[-SUB_QUEUE] + 1)
        self.cursor = max(issue + 1, self.lane_free)
        self.prior_land = list(self.bank_land)
        self.sub_written = {}
        self.sub_first = None
        fields["body"](self, *fields["args"])
        self.sub_starts.append(self.sub_first if self.sub_first is not None else self.cursor)
        return issue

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
        for column in fields["columns"]:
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
    def _scalar1(self, issue, name, fields):
        fields = dict({key: 0 for key in engine.SCALAR_FIELDS}, **fields)
        if fields["count"] != 0 or fields["xmask"]:
            raise ValueError("revision-2 scalar operations take one word and no index")
        d, a, b = fields["dst"], fields["a"], fields["b"]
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
        while ((writes and when + latency - 1 in self.pipe_writes)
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
            result = self._scalar_value(name, fields, d, a, b, 0, 0, when)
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

    def _strld1(self, issue, fields):
        """First group of the tridiagonal load: 16 words held in the rotation unit."""
        a = fields["a"]
        issue = max([issue, self.rotation_free, self.qr_free] + self.scalar_ready[a:a + 16])
        self.strld_words = [self.scalars[a + index] for index in range(16)]
        self.rotation_free = issue + 20
        self.hold_until = issue + 1
        return issue

    def _tridiagonal_load(self, diagonal_base, off_base):
        if self.strld_words is None:
            return super()._tridiagonal_load(diagonal_base, off_base)
        off_words = [self.scalars[(off_base + index) % engine.SCALARS] for index in range(15)]
        words = self.strld_words + off_words
        exponent = arith.common_exponent_for([arith.unpack(word)[0] for word in words])
        registers = []
        for word in words:
            value, saturated = arith.tridiagonal_load(word, exponent)
            self._saturate(saturated)
            registers.append(value)
        self.tridiagonal = arith.Tridiagonal(registers[:16], registers[16:], exponent)
        self.strld_words = None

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
