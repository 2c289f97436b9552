#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# estimate_r2.py : cycle estimate of the engine revision 2 plan
# ----------------------------------------------------------------------------
"""Resource-level cycle estimate of engine revision 2. It estimates the plan and is not the cycle model.

The passes of one detection follow sections 3 and 4 of Riftia-DOA Engine
Revision 2 with the counts of its section 7.1. They are issued in program
order and placed on two resources, the lane slots and the scalar pipeline. The
covariance of the next detection takes the lane slots that the current one
leaves free from lcov on, and the rest of it is exposed at wcov. QR, the
source selection and the source count of each detection come from the
revision-1 cycle model on the workload of the budget report.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import budget          # noqa: E402
import engine          # noqa: E402
import esprit_program  # noqa: E402

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
LANE_COUNTS   = (2, 4, 6)
DETECTIONS    = 12
SEED          = 1
GIVENS_LOOP   = 14
AIM           = {2: 10200}
QUEUE_DEPTH   = 4       # lane instruction queue, Engine Revision 2 section 2.4
STEPS         = 14
PHASES        = ("load", "covariance", "householder", "qr", "select", "back_transform",
                 "least_squares", "pairing", "results")

# ----------------------------------------------------------------------------
# Latencies (Specification sections 5.2 and 5.3)
# ----------------------------------------------------------------------------
# Lane pass: last micro-op in t, bank, VR or VA written by t + 8, read from t + 9
LANE_LATENCY  = 9
LATENCY = {
    "move": 2, "negate": 2, "conjugate": 2, "real": 2, "load": 2, "store": 2,
    "exponent": 2, "maximum": 3, "multiply": 6, "magnitude": 6, "add": 6,
    "subtract": 6, "scale": 6, "va": 6, "rsqrt": 6, "reciprocal": 10, "clear": 1,
    "angle": 23, "control": 1, "result": 1,
}
ANGLE_BUSY    = 22
# ops whose result takes the scalar file's one write port
SCALAR_WRITE  = {"move", "negate", "conjugate", "real", "load", "maximum", "multiply",
                 "magnitude", "add", "subtract", "scale", "va", "rsqrt", "reciprocal"}
ROTATION_UNIT = SCALAR_WRITE | {"store", "exponent", "clear"}


def budget_cycles(lanes):
    return 5200 + 11200 / lanes


# ----------------------------------------------------------------------------
# Column groups
# ----------------------------------------------------------------------------
def ceil(numerator, denominator):
    return -(-numerator // denominator)


def active_groups(lanes, m):
    """Last columns of the revision-1 groups over columns 1..15 that reach past k = 15 - m."""
    step = 15 - m
    lasts = [first + 2 * (count - 1) for first, count in engine.column_groups(lanes, range(1, 16))]
    return [last for last in lasts if last > step]


def g(lanes, m):
    """Lane cycles of one pass over the rows k+1..last of every active group."""
    return sum(last - (15 - m) for last in active_groups(lanes, m))


def G(lanes, m):
    """Lane cycles of one micro-op per column: the active groups."""
    return len(active_groups(lanes, m))


def covariance_groups(lanes):
    diagonal = len(engine.column_groups(lanes, range(8)))
    off = sum(len(engine.column_groups(lanes, range(row + 1, 16 - row))) for row in range(8))
    return diagonal, off


def gram_groups(lanes, axis, kind):
    gram, cross = esprit_program.axis_groups(lanes, axis)
    return len(gram) if kind == "gram" else len(cross)


class Context:
    """Sizes a pass count is formed from: lanes L, active columns m, sources N."""

    def __init__(self, lanes, m=0, sources=0, groups=0):
        self.L = lanes
        self.m = m
        self.N = sources
        self.groups = groups


# ----------------------------------------------------------------------------
# Pass counts
# ----------------------------------------------------------------------------
# One row per lane pass or fixed unit time. "lane" counts are lane slots, one a
# cycle. "unit" counts are cycles of a unit that takes neither a lane slot nor
# a sequencer issue. L lanes, m = 15 - k columns of step or reflector k, N
# sources. g(m) and G(m) take the column groups of revision 1 over columns
# 1..15 with its triangle masks (Engine Revision 2, section 2.4): g(m) is the
# sum over the groups that reach past k of (last column - k), and G(m) is their
# number. G(m) stands for ceil(m/L), because the lanes keep the columns that
# revision 1 gives them. Each row gives the term of Engine Revision 2, section
# 7.1, and the reading taken where the count differs from it.
#
#  name               kind    count
#                             section 7.1 term         reading taken here
PASSES = {
    # Householder step k (section 3.2)
    "row_zero":       ("lane", lambda c: 2 * G(c.L, 15),
                               "not listed",            "x and abs(x)^2 of row 0, written by no update pass"),
    "product":        ("lane", lambda c: 2 * g(c.L, c.m) - G(c.L, c.m),
                               "g(m)",                  "two products an off-diagonal entry, one multiplier"),
    "scale_p":        ("lane", lambda c: G(c.L, c.m),
                               "ceil(m/L)",             "p = tau p'"),
    "dot":            ("lane", lambda c: G(c.L, c.m),
                               "ceil(m/L)",             "v^H p into the tree"),
    "form_q":         ("lane", lambda c: G(c.L, c.m),
                               "ceil(m/L)",             "q = p - K v"),
    "diagonal":       ("lane", lambda c: 2 * G(c.L, c.m),
                               "2 ceil(m/L)",           ""),
    "bounds":         ("unit", lambda c: c.m + 5,
                               "m/L + 5",               "one entry a cycle (section 2.2)"),
    "update_first":   ("lane", lambda c: 2 * G(c.L, c.m),
                               "part of 2 g(m)",        "row k+1, two cycles an entry"),
    "update_head":    ("lane", lambda c: min(8, 2 * g(c.L, c.m) - 2 * G(c.L, c.m)),
                               "part of 2 g(m)",        "rows that cover the normaliser latency"),
    "norm":           ("lane", lambda c: G(c.L, c.m - 1),
                               "not listed",            "abs(x(j))^2 of the new row, a product each"),
    "update_rest":    ("lane", lambda c: 2 * g(c.L, c.m) - 2 * G(c.L, c.m) - min(8, 2 * g(c.L, c.m)
                                                                                    - 2 * G(c.L, c.m)),
                               "rest of 2 g(m)",        ""),
    "vector_store":   ("lane", lambda c: G(c.L, c.m),
                               "none (in the gaps)",    "v_k from VR to row k, both VR ports busy in the update"),
    # QR (section 3.1)
    "identity":       ("lane", lambda c: 16 * ceil(8, c.L),
                               "hidden",                "W = I, held against the first W rotation"),
    # back-transform (section 3.3)
    "bt_start":       ("lane", lambda c: 2 * c.N * ceil(16, c.L),
                               "2 N ceil(16/L)",        ""),
    "bt_start_delay": ("unit", lambda c: 20,
                               "+ 20 start",            "after the start pass"),
    "vector_load":    ("lane", lambda c: G(c.L, c.m),
                               "not listed",            "v_k from row k into VR"),
    "bt_dot":         ("lane", lambda c: G(c.L, c.m),
                               "ceil(m/L) a vector",    ""),
    "bt_update":      ("lane", lambda c: G(c.L, c.m),
                               "ceil(m/L) a vector",    ""),
    # least squares, per axis, row and kind (section 3.4)
    "gram":           ("lane", lambda c: (c.N + 1) * c.groups,
                               "N ceil(12/L)",          "groups of revision 1, one slot a group for the partner"),
    "row_write":      ("lane", lambda c: ceil(4, c.L),
                               "not listed",            "VA return lands in VR, [G | C] stays in the banks"),
    "pivot_scale":    ("lane", lambda c: ceil(8, c.L),
                               "in about 40",           "eight words of the pivot row"),
    "eliminate":      ("lane", lambda c: 3 * ceil(8, c.L),
                               "in about 40",           "three rows, factor on the broadcast"),
    # pairing, per rotation or shift (section 3.5)
    "rotate_lead":    ("lane", lambda c: 4,
                               "in about 50",           "entries the next rotation needs, one lane at worst"),
    "rotate_rows":    ("lane", lambda c: 4 * ceil(8, c.L) - 4,
                               "not listed",            "rest of two rows of both matrices, 32 products"),
    "rotate_columns": ("lane", lambda c: 4 * ceil(8, c.L),
                               "not listed",            "two columns of both matrices, 32 products"),
    "shift_diagonal": ("lane", lambda c: 4,
                               "not listed",            "shift off or back on the diagonal of Psi_az"),
    # covariance of the next detection (sections 4.1 and 4.2)
    "load":           ("unit", lambda c: 20,
                               "20",                    ""),
    "cov_diagonal":   ("lane", lambda c: 50 * covariance_groups(c.L)[0],
                               "800/L",                 "50 products an entry, groups of revision 1"),
    "cov_bounds":     ("unit", lambda c: 30,
                               "30",                    ""),
    "cov_off":        ("lane", lambda c: 50 * covariance_groups(c.L)[1],
                               "2,800/L",               "50 products an entry, groups of revision 1"),
}


def count(name, context):
    """Count of a pass from the table; fails on a negative or non-integer count."""
    if name not in PASSES:
        raise KeyError("no pass %s in the table" % name)
    value = PASSES[name][1](context)
    if not isinstance(value, int) or value < 0:
        raise ValueError("pass %s has the count %r at L=%d m=%d N=%d" % (name, value, context.L, context.m,
                                                                      context.N))
    return value


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------
class Timeline:
    """One detection's program, issued in order from cycle 0 (its wcov).

    A scalar op issues when the sequencer reaches it and its operands are
    ready, and waits while the one result write port is taken. A lane pass
    issues one instruction into the four-entry lane queue, and its slots start
    after the previous pass and after the lane results it reads. A unit task
    takes neither. A block holds the sequencer for a measured time.
    """

    def __init__(self, lanes):
        self.lanes = lanes
        self.ready = {}
        self.kind = {}
        self.issued = {}
        self.issue_next = 0
        self.lane_free = 0
        self.lane_busy = []
        self.pass_starts = []
        self.write_port = set()
        self.angle_free = 0
        self.phase = None
        self.phase_start = {}
        self.rotation_ops = 0
        self.sequencer_issues = 0
        self.lane_slots = 0

    def _after(self, name, deps):
        when = 0
        for dep in deps:
            if dep is None:
                continue
            if dep not in self.ready:
                raise KeyError("%s depends on %s, which is not scheduled" % (name, dep))
            when = max(when, self.ready[dep])
        return when

    def _issue(self, name, when):
        if name in self.ready:
            raise KeyError("task %s scheduled twice" % name)
        self.issue_next = when + 1
        self.sequencer_issues += 1
        self.issued[name] = when
        if self.phase not in self.phase_start:
            self.phase_start[self.phase] = when

    def op(self, name, operation, deps=()):
        when = max(self.issue_next, self._after(name, deps))
        latency = LATENCY[operation]
        if operation == "angle":
            when = max(when, self.angle_free)
            self.angle_free = when + ANGLE_BUSY
        if operation in SCALAR_WRITE:
            while when + latency - 1 in self.write_port:
                when += 1
            self.write_port.add(when + latency - 1)
        self._issue(name, when)
        if operation in ROTATION_UNIT:
            self.rotation_ops += 1
        self.kind[name] = "op"
        self.ready[name] = when + latency
        return name

    def lane(self, name, pass_name, context, deps=(), latency=LANE_LATENCY):
        slots = count(pass_name, context)
        if PASSES[pass_name][0] != "lane":
            raise ValueError("%s is not a lane pass" % pass_name)
        lane_deps = [dep for dep in deps if dep is not None and self.kind.get(dep) == "lane"]
        other_deps = [dep for dep in deps if dep is not None and self.kind.get(dep) != "lane"]
        when = max(self.issue_next, self._after(name, other_deps))
        if len(self.pass_starts) >= QUEUE_DEPTH:
            when = max(when, self.pass_starts[-QUEUE_DEPTH])
        self._issue(name, when)
        start = max(when + 1, self.lane_free, self._after(name, lane_deps))
        self.kind[name] = "lane"
        self.pass_starts.append(start)
        if slots == 0:
            self.ready[name] = start
            return name
        end = start + slots
        self.lane_free = end
        self.lane_busy.append((start, end))
        self.lane_slots += slots
        self.ready[name] = end - 1 + latency
        return name

    def unit(self, name, pass_name, context, deps=()):
        if PASSES[pass_name][0] != "unit":
            raise ValueError("%s is not a unit time" % pass_name)
        if name in self.ready:
            raise KeyError("task %s scheduled twice" % name)
        self.kind[name] = "unit"
        self.ready[name] = self._after(name, deps) + count(pass_name, context)
        return name

    def block(self, name, cycles, operations, others, slots, deps=(), lane_dep=None, offset=0):
        """Measured phase: holds the sequencer for cycles (more if lane_dep is
        not ready offset cycles after the start), with its rotation unit ops,
        other sequencer issues and lane slots."""
        when = max(self.issue_next, self._after(name, deps))
        self._issue(name, when)
        late = 0
        if lane_dep is not None:
            late = max(0, self.ready[lane_dep] - (when + offset))
        end = when + cycles + late
        self.issue_next = end
        self.lane_free = max(self.lane_free, end)
        self.sequencer_issues += operations + others - 1
        self.rotation_ops += operations
        self.lane_slots += slots
        self.kind[name] = "block"
        self.ready[name] = end
        return name

    def end(self):
        return self.issue_next

    def phases(self):
        marks = sorted((start, phase) for phase, start in self.phase_start.items())
        split = collections.Counter()
        for index, (start, phase) in enumerate(marks):
            following = marks[index + 1][0] if index + 1 < len(marks) else self.end()
            split[phase] += following - start
        return split


# ----------------------------------------------------------------------------
# Scalar chains (operation lists of the revision-1 program, one op an issue)
# ----------------------------------------------------------------------------
def chain(t, prefix, operations, inputs):
    """Ops in the given order; each is (name, operation, operands). An operand
    is an earlier op of the chain, or "@key" for the task or tasks inputs[key]."""
    for name, operation, operands in operations:
        deps = []
        for operand in operands:
            if not operand.startswith("@"):
                deps.append(prefix + operand)
            elif isinstance(inputs[operand[1:]], list):
                deps.extend(inputs[operand[1:]])
            else:
                deps.append(inputs[operand[1:]])
        t.op(prefix + name, operation, deps)
    return prefix + operations[-1][0]


def coefficients(t, prefix, entries):
    """Givens c, s, conj(s), -conj(s) of M = Psi_az + w Psi_el, as givens() of revision 1."""
    return chain(t, prefix, [
        ("a_az", "load", ["@entries"]), ("a_el", "load", ["@entries"]),
        ("b_az", "load", ["@entries"]), ("b_el", "load", ["@entries"]),
        ("a_w", "multiply", ["a_el"]), ("b_w", "multiply", ["b_el"]),
        ("a", "add", ["a_w", "a_az"]), ("b", "add", ["b_w", "b_az"]),
        ("a_eps", "add", ["a"]), ("a_mag", "magnitude", ["a_eps"]), ("b_mag", "magnitude", ["b"]),
        ("ra", "rsqrt", ["a_mag"]), ("r2", "add", ["a_mag", "b_mag"]), ("abs_a", "multiply", ["a_mag", "ra"]),
        ("phase_a", "multiply", ["a_eps", "ra"]), ("rr", "rsqrt", ["r2"]),
        ("phase_b", "multiply", ["phase_a", "b"]), ("c", "multiply", ["abs_a", "rr"]),
        ("s", "multiply", ["phase_b", "rr"]), ("s_conj", "conjugate", ["s"]), ("s_minus", "negate", ["s_conj"]),
    ], {"entries": entries})


def shift(t, prefix, entries):
    """Wilkinson shift mu of the window's trailing 2x2 of M, as wilkinson() of revision 1."""
    loads = [(name, "load", ["@entries"]) for name in
             ("a_az", "b_az", "c_az", "d_az", "a_el", "b_el", "c_el", "d_el")]
    return chain(t, prefix, loads + [
        ("a_w", "multiply", ["a_el"]), ("b_w", "multiply", ["b_el"]),
        ("c_w", "multiply", ["c_el"]), ("d_w", "multiply", ["d_el"]),
        ("a", "add", ["a_w", "a_az"]), ("b", "add", ["b_w", "b_az"]),
        ("c", "add", ["c_w", "c_az"]), ("d", "add", ["d_w", "d_az"]),
        ("h2", "subtract", ["a", "d"]), ("bc", "multiply", ["b", "c"]), ("h", "scale", ["h2"]),
        ("hh", "multiply", ["h"]), ("z", "add", ["hh", "bc"]),
        ("z_mag", "magnitude", ["z"]), ("z_j", "multiply", ["z"]), ("z_r", "rsqrt", ["z_mag"]),
        ("z_im", "real", ["z_j"]), ("z_re", "real", ["z"]), ("z_im_eps", "add", ["z_im"]),
        ("z_abs", "multiply", ["z_mag", "z_r"]), ("z_im_sq", "multiply", ["z_im_eps"]),
        ("p2", "add", ["z_abs", "z_re"]), ("q2", "subtract", ["z_abs", "z_re"]),
        ("sign_r", "rsqrt", ["z_im_sq"]), ("p", "scale", ["p2"]), ("q", "scale", ["q2"]),
        ("sign", "multiply", ["z_im_eps", "sign_r"]), ("p_r", "rsqrt", ["p"]), ("q_r", "rsqrt", ["q"]),
        ("root_re", "multiply", ["p", "p_r"]), ("root_im1", "multiply", ["q", "q_r"]),
        ("root_im2", "multiply", ["root_im1", "sign"]), ("root_im", "multiply", ["root_im2"]),
        ("root", "add", ["root_re", "root_im"]),
        ("u", "multiply", ["root", "h"]), ("u_re", "real", ["u"]), ("u_eps", "add", ["u_re"]),
        ("u_sq", "multiply", ["u_eps"]), ("u_r", "rsqrt", ["u_sq"]), ("sigma", "multiply", ["u_eps", "u_r"]),
        ("sigma_root", "multiply", ["root", "sigma"]), ("den", "add", ["h", "sigma_root"]),
        ("den_mag", "magnitude", ["den"]), ("num", "multiply", ["bc", "den"]),
        ("den_r", "reciprocal", ["den_mag"]), ("fraction", "multiply", ["num", "den_r"]),
        ("mu", "subtract", ["d", "fraction"]),
    ], {"entries": entries})


# ----------------------------------------------------------------------------
# One detection (Engine Revision 2, sections 3.1 to 3.5)
# ----------------------------------------------------------------------------
def householder(t):
    L = t.lanes
    t.phase = "householder"
    t.op("wcov", "control")
    t.op("max_diagonal", "load", ["wcov"])
    t.op("tiny", "scale", ["max_diagonal"])
    t.lane("row_zero", "row_zero", Context(L))
    t.op("phase_start", "move")
    norm_pass, row_pass, previous = "row_zero", None, None
    for k in range(STEPS):
        m = 15 - k
        c = Context(L, m=m)
        s = "s%d_" % k
        maximum = "max_diagonal" if k == 0 else t.op(s + "dmax", "load", ["bounds%d" % (k - 1)])
        phase = "phase_start" if k == 0 else "s%d_phase" % (k - 1)

        # chain: norm, alpha, phase, v0 (section 3.2 item 1)
        chain(t, s, [
            ("x0_load", "load", ["@row"]), ("norm", "va", ["@norm"]), ("x0", "conjugate", ["x0_load"]),
            ("rn", "rsqrt", ["norm"]), ("y", "add", ["x0", "@tiny"]), ("x0_mag", "magnitude", ["x0"]),
            ("alpha", "multiply", ["norm", "rn"]), ("y_mag", "magnitude", ["y"]), ("ry", "rsqrt", ["y_mag"]),
            ("ph", "multiply", ["y", "ry"]), ("x0_abs", "multiply", ["x0_mag", "ry"]),
            ("sum", "add", ["alpha", "x0_abs"]), ("v0", "multiply", ["ph", "sum"]),
            ("product_scale", "multiply", ["alpha", "@max"]), ("v0_lane", "move", ["v0"]),
            ("product_exponent", "exponent", ["product_scale"]), ("clear_product", "clear", ["product_exponent"]),
        ], {"row": row_pass, "norm": norm_pass, "tiny": "tiny", "max": maximum})

        # product, then the rest of the chain under it
        t.lane("product%d" % k, "product", c, [s + "v0_lane", s + "clear_product", previous])
        chain(t, s, [
            ("h", "multiply", ["alpha", "sum"]), ("tau", "reciprocal", ["h"]),
            ("phase_product", "multiply", ["@phase", "ph"]), ("phase", "negate", ["phase_product"]),
            ("store_tau", "store", ["tau"]), ("store_alpha", "store", ["alpha"]),
            ("store_phase", "store", ["phase"]),
        ], {"phase": phase})

        # p, K, q (item 3)
        for j in range(m):
            t.op(s + "return%d" % j, "va", ["product%d" % k])
        t.lane("scale_p%d" % k, "scale_p", c, [s + "return%d" % (m - 1), s + "tau"])
        t.op(s + "clear_dot", "clear", [s + "return%d" % (m - 1)])
        t.lane("dot%d" % k, "dot", c, ["scale_p%d" % k, s + "clear_dot"])
        t.lane("vector_store%d" % k, "vector_store", c, [s + "v0_lane"])
        chain(t, s, [
            ("dot_return", "va", ["@dot"]), ("k_product", "multiply", ["dot_return", "tau"]),
            ("k_real", "real", ["k_product"]), ("k", "scale", ["k_real"]),
        ], {"dot": "dot%d" % k})
        t.lane("form_q%d" % k, "form_q", c, [s + "k", "scale_p%d" % k])

        # new diagonal, bounds, update (items 4 to 6)
        t.lane("diagonal%d" % k, "diagonal", c, ["form_q%d" % k])
        t.unit("bounds%d" % k, "bounds", c, ["diagonal%d" % k])
        t.op(s + "update_exponent", "exponent")
        t.lane("update_first%d" % k, "update_first", c, ["bounds%d" % k, "diagonal%d" % k,
                                                         s + "update_exponent"])
        t.lane("update_head%d" % k, "update_head", c)
        if k + 1 < STEPS:
            t.op(s + "row_exponent", "maximum", ["bounds%d" % k])
            t.op(s + "clear_norm", "clear", [s + "row_exponent", s + "dot_return"])
            t.lane("norm%d" % k, "norm", c, ["update_first%d" % k, s + "clear_norm"])
            norm_pass = "norm%d" % k
        t.lane("update_rest%d" % k, "update_rest", c, ["update_first%d" % k])
        row_pass, previous = "update_first%d" % k, "update_rest%d" % k

    # last subdiagonal b_14 and D_15, as revision 1 after its loop
    last = chain(t, "b14_", [
        ("x0_load", "load", ["@row"]), ("x0", "conjugate", ["x0_load"]), ("y", "add", ["x0", "@tiny"]),
        ("y_mag", "magnitude", ["y"]), ("ry", "rsqrt", ["y_mag"]), ("ph", "multiply", ["y", "ry"]),
        ("alpha", "multiply", ["y_mag", "ry"]), ("phase", "multiply", ["@phase", "ph"]),
        ("store_alpha", "store", ["alpha"]), ("store_phase", "store", ["phase"]),
    ], {"row": row_pass, "tiny": "tiny", "phase": "s%d_phase" % (STEPS - 1)})
    return [last, previous, "vector_store%d" % (STEPS - 1)]


def qr(t, inputs, householder_end):
    L = t.lanes
    t.phase = "qr"
    t.lane("identity", "identity", Context(L))
    rotation_slots = inputs["rotations"] * (3 * ceil(8, L) + 2)
    t.block("qr", inputs["qr_cycles"], inputs["qr_ops"], inputs["qr_other"], rotation_slots,
            householder_end, lane_dep="identity", offset=inputs["first_rotation"])
    t.phase = "select"
    t.block("select", inputs["select_cycles"], inputs["select_ops"], inputs["select_other"], 0, ["qr"])


def back_transform(t, sources):
    L = t.lanes
    t.phase = "back_transform"

    # u_m = D w_m
    t.lane("bt_start", "bt_start", Context(L, sources=sources), ["select"])
    t.unit("bt_start_delay", "bt_start_delay", Context(L), ["bt_start"])
    updated = ["bt_start_delay"] * sources
    last_return = None

    # reflectors 13 down to 0, N vectors on each
    for k in range(STEPS - 1, -1, -1):
        c = Context(L, m=15 - k, sources=sources)
        r = "r%d_" % k
        t.op(r + "tau", "load")
        t.op(r + "e", "load")
        t.op(r + "exponent", "exponent", [r + "e"])
        t.op(r + "clear", "clear", [r + "exponent", last_return])
        t.lane("vector_load%d" % k, "vector_load", c)
        for vector in range(sources):
            t.lane("bt_dot%d_%d" % (k, vector), "bt_dot", c, [r + "clear", "vector_load%d" % k, updated[vector]])
        # c_m chains in a software-pipelined order, one stage a vector
        for stage in range(sources + 2):
            if stage < sources:
                t.op(r + "return%d" % stage, "va", ["bt_dot%d_%d" % (k, stage)])
                last_return = r + "return%d" % stage
            if 0 <= stage - 1 < sources:
                vector = stage - 1
                t.op(r + "c_product%d" % vector, "multiply", [r + "return%d" % vector, r + "tau"])
            if 0 <= stage - 2 < sources:
                vector = stage - 2
                v = "%d_%d" % (k, vector)
                t.op(r + "c%d" % vector, "negate", [r + "c_product%d" % vector])
                t.lane("bt_update" + v, "bt_update", c, [r + "c%d" % vector, "bt_dot" + v])
                updated[vector] = "bt_update" + v
    return updated


def least_squares(t, sources, vectors):
    L = t.lanes
    t.phase = "least_squares"
    t.op("lcov", "control", ["vector_load0"])
    t.op("gram_exponent", "exponent")
    state = {"last_return": None}
    writes = collections.defaultdict(list)
    eliminated = {}

    # row m of [G | C]: Gram and cross passes through VA into the banks
    def row(axis, index):
        for kind in ("gram", "cross"):
            name = "%s_%s%d" % (axis, kind, index)
            context = Context(L, sources=sources, groups=gram_groups(L, axis, kind))
            t.op("clear_" + name, "clear", ["gram_exponent", state["last_return"]])
            t.lane(name, "gram", context, ["clear_" + name] + vectors)
            for entry in range(4):
                t.op("return_%s_%d" % (name, entry), "va", [name])
            state["last_return"] = "return_%s_3" % name
            writes[axis].append(t.lane("write_" + name, "row_write", Context(L), [state["last_return"]]))

    # Gauss-Jordan pivot: reciprocal, pivot row, the three other rows
    def pivot(axis, index):
        before = [eliminated[axis]] if axis in eliminated else writes[axis]
        p = "%s_pivot%d_" % (axis, index)
        t.op(p + "load", "load", before)
        for other in range(3):
            t.op(p + "factor%d" % other, "load", before)
        t.op(p + "reciprocal", "reciprocal", [p + "load"])
        t.lane(p + "scale", "pivot_scale", Context(L), [p + "reciprocal"] + before)
        eliminated[axis] = t.lane(p + "eliminate", "eliminate", Context(L),
                                  [p + "scale"] + [p + "factor%d" % other for other in range(3)])

    # azimuth pivots under the elevation Gram passes
    for index in range(4):
        row("azimuth", index)
    for index in range(4):
        row("elevation", index)
        pivot("azimuth", index)
    for index in range(4):
        pivot("elevation", index)
    return [eliminated["azimuth"], eliminated["elevation"]]


def pairing(t, sources, solved):
    L = t.lanes
    t.phase = "pairing"
    c = Context(L)
    counts = collections.Counter()
    previous = solved

    # Hessenberg form for three or four sources
    if sources >= 3:
        for rotation in range(3):
            name = "hessenberg%d" % rotation
            ready = coefficients(t, name + "_", previous)
            counts["rotations"] += 1
            t.lane(name + "_lead", "rotate_lead", c, [ready] + previous)
            t.lane(name + "_rows", "rotate_rows", c, [name + "_lead"])
            t.lane(name + "_columns", "rotate_columns", c, [name + "_rows"])
            previous = [name + "_columns"]
    # shifted QR on the windows [0, m]
    for window in range(sources - 1, 0, -1):
        for iteration in range(window + 1):
            name = "w%d_i%d" % (window, iteration)
            mu = shift(t, name + "_shift_", previous)
            counts["shifts"] += 1
            t.lane(name + "_subtract", "shift_diagonal", c, [mu] + previous)
            lead = name + "_subtract"
            rest = None
            ready = []
            for rotation in range(window):
                r = "%s_r%d" % (name, rotation)
                ready.append(coefficients(t, r + "_", [lead]))
                counts["rotations"] += 1
                t.lane(r + "_lead", "rotate_lead", c, [ready[-1]])
                t.lane(r + "_rows", "rotate_rows", c, [r + "_lead", rest])
                lead, rest = r + "_lead", r + "_rows"
            for rotation in range(window):
                r = "%s_r%d" % (name, rotation)
                t.lane(r + "_columns", "rotate_columns", c, [ready[rotation], rest])
                rest = r + "_columns"
            t.lane(name + "_add", "shift_diagonal", c, [mu, rest])
            previous = [name + "_add"]

    # angle codes, eight as revision 1
    for code in range(8):
        t.op("code_load%d" % code, "load", previous)
        t.op("code%d" % code, "angle", ["code_load%d" % code])
    return counts


def results(t, sources, after):
    t.phase = "results"
    t.op("waitrq", "control", after)
    if sources == 0:
        t.op("result0", "result", ["select"])
    for index in range(sources):
        t.op("result%d" % index, "result", ["code%d" % (2 * index), "code%d" % (2 * index + 1)])


def detection(lanes, inputs):
    """Timeline of one detection from its wcov, with the pairing counts it ran."""
    t = Timeline(lanes)
    sources = inputs["sources"]
    qr(t, inputs, householder(t))
    counts = collections.Counter()
    if sources == 0:
        t.phase = "results"
        t.op("lcov", "control", ["select"])
        results(t, 0, [])
        return t, counts
    vectors = back_transform(t, sources)
    solved = least_squares(t, sources, vectors)
    counts = pairing(t, sources, solved)
    results(t, sources, [])
    return t, counts


# ----------------------------------------------------------------------------
# Covariance of the next detection (Engine Revision 2, section 4.2)
# ----------------------------------------------------------------------------
def take(busy, start, slots):
    """Cycle of the last of `slots` lane slots left free by busy from start on."""
    cycle = start
    for first, end in busy:
        if end <= cycle:
            continue
        if first > cycle:
            used = min(first - cycle, slots)
            slots -= used
            cycle += used
            if slots == 0:
                return cycle - 1
        cycle = max(cycle, end)
    return cycle + slots - 1


def covariance(lanes, busy, lcov):
    """(cycle its wcov may pass, lane slots) of a covariance started by lcov."""
    c = Context(lanes)
    diagonal = take(busy, lcov + count("load", c), count("cov_diagonal", c))
    off = take(busy, diagonal + count("cov_bounds", c), count("cov_off", c))
    return off + LANE_LATENCY, count("cov_diagonal", c) + count("cov_off", c)


def estimate(lanes, inputs):
    """Per detection: cycles, phase split, lane slots, rotation unit ops, sequencer issues."""
    check_inputs(inputs)
    rows = []
    previous = None
    for index, values in enumerate(inputs):
        t, counts = detection(lanes, values)
        expected = pairing_counts(values["sources"])
        if counts["shifts"] != expected[0] or counts["rotations"] != expected[1]:
            raise RuntimeError("detection %d: pairing schedule ran %s, section 3.7 gives %s"
                               % (index, dict(counts), expected))
        split = t.phases()
        if previous is None:
            done, slots = covariance(lanes, [], 0)
            split["load"] = count("load", Context(lanes))
            split["covariance"] = done - split["load"]
        else:
            done, slots = covariance(lanes, previous.lane_busy, previous.issued["lcov"])
            exposed = max(0, done - previous.end())
            load = max(0, min(exposed, previous.issued["lcov"] + count("load", Context(lanes)) - previous.end()))
            split["load"] = load
            split["covariance"] = exposed - load
        cycles = sum(split.values())
        rows.append({"cycles": cycles, "split": split, "lane_slots": t.lane_slots + slots,
                     "rotation_ops": t.rotation_ops, "issues": t.sequencer_issues})
        previous = t
    return rows


# ----------------------------------------------------------------------------
# Inputs from the revision-1 cycle model
# ----------------------------------------------------------------------------
INPUT_KEYS = ("sources", "sweeps", "rotations", "qr_cycles", "qr_ops", "qr_other", "first_rotation",
              "select_cycles", "select_ops", "select_other", "shifts", "pairing_rotations")


def pairing_counts(sources):
    """(shifts, rotations) of the pairing, Specification section 3.7."""
    windows = range(1, sources)
    shifts = sum(window + 1 for window in windows)
    rotations = sum(window * (window + 1) for window in windows) + (3 if sources >= 3 else 0)
    return shifts, rotations


def check_inputs(inputs):
    if not inputs:
        raise ValueError("no detections")
    for index, values in enumerate(inputs):
        for key in INPUT_KEYS:
            if key not in values or values[key] is None:
                raise ValueError("detection %d: input %s is missing" % (index, key))
            if not isinstance(values[key], int) or values[key] < 0:
                raise ValueError("detection %d: input %s is %r" % (index, key, values[key]))
        if values["sources"] > 4:
            raise ValueError("detection %d: %d sources" % (index, values["sources"]))
        if (values["shifts"], values["pairing_rotations"]) != pairing_counts(values["sources"]):
            raise ValueError("detection %d: revision 1 ran %d shifts and %d rotations, section 3.7 gives %s"
                             % (index, values["shifts"], values["pairing_rotations"],
                                pairing_counts(values["sources"])))


def marked_program(lanes):
    """Revision-1 program with a label at each shift and each pairing rotation.
    Labels add no words; the table is compared with the budget report's."""
    marks = {"shift": [], "rotation": []}
    originals = {"shift": esprit_program.wilkinson, "rotation": esprit_program.givens}

    def marked(key):
        def emit(p):
            marks[key].append(p.label("estimate_%s_%d" % (key, len(marks[key]))))
            originals[key](p)
        return emit

    esprit_program.wilkinson = marked("shift")
    esprit_program.givens = marked("rotation")
    table = engine.TABLE_WORDS
    engine.TABLE_WORDS = 4 * table
    try:
        built = esprit_program.build_program(lanes)
    finally:
        engine.TABLE_WORDS = table
        esprit_program.wilkinson = originals["shift"]
        esprit_program.givens = originals["rotation"]
    words, _ = budget.program(lanes)
    if built.words() != words:
        raise RuntimeError("marked program differs from the budget report's program")
    return built, {key: {label.address for label in labels} for key, labels in marks.items()}


class Recorder(engine.Machine):
    """Revision-1 machine that records the QR and source-selection issue times of each detection."""

    def __init__(self, built, marks, lanes, loop):
        words = built.words()
        super().__init__(words, lanes, givens_loop=loop)
        self.marks = marks
        self.qr_first = built.labels["phase_qr"].address
        self.qr_last = built.labels["phase_back_transform"].address
        self.empty_branch = [item["address"] for item in built.items if item["name"] == "br"
                             and item["targets"]["target"].name == "empty"]
        if len(self.empty_branch) != 1:
            raise RuntimeError("no single branch to the empty result")
        self.address = 0
        self.records = []

    def _in_qr(self):
        return self.qr_first <= self.address < self.qr_last

    def _count(self, issue, elements, kind):
        record = self.records[-1]
        part = "select" if record["ssrc"] is not None else "qr"
        record[part + kind] += elements
        if record["qr_start"] is None:
            record["qr_start"] = issue

    def _load(self, issue, detection):
        issue = super()._load(issue, detection)
        self.records.append({"qr_start": None, "ssrc": None, "select_end": None, "first_rotation": None,
                             "qr_ops": 0, "qr_other": 0, "select_ops": 0, "select_other": 0,
                             "rotations": 0, "sweeps": None,
                             "sources": None, "shifts": 0, "pairing_rotations": 0})
        return issue

    def _scalar(self, issue, name, fields):
        issue = super()._scalar(issue, name, fields)
        if self._in_qr():
            if name == "ssrc":
                self.records[-1].update(ssrc=issue, sources=self.sources, sweeps=self.qr["sweeps"])
            self._count(issue, fields.get("count", 0) + 1, "_ops")
        return issue

    def _vrot(self, issue, fields):
        issue = super()._vrot(issue, fields)
        if self._in_qr():
            if self.records[-1]["first_rotation"] is None:
                self.records[-1]["first_rotation"] = issue
            self._count(issue, 1, "_other")
        return issue

    def _branch(self, issue, fields):
        issue, condition = super()._branch(issue, fields)
        if self._in_qr():
            self._count(issue, 1, "_other")
        if self.address == self.empty_branch[0]:
            self.records[-1]["select_end"] = issue + 1
        return issue, condition

    def _givens(self):
        super()._givens()
        self.records[-1]["rotations"] += 1


def revision_one_inputs(lanes, count_, seed, loop):
    """Per-detection inputs from the revision-1 cycle model on the budget workload."""
    built, marks = marked_program(lanes)
    machine = Recorder(built, marks, lanes, loop)
    original = engine.decode

    def decode(table, address):
        machine.address = address
        if machine.records and address in marks["shift"]:
            machine.records[-1]["shifts"] += 1
        if machine.records and address in marks["rotation"]:
            machine.records[-1]["pairing_rotations"] += 1
        return original(table, address)

    engine.decode = decode
    try:
        machine.run(budget.detections(count_, seed))
    finally:
        engine.decode = original
    inputs = []
    for record in machine.records:
        values = {"sources": record["sources"], "sweeps": record["sweeps"], "rotations": record["rotations"],
                  "qr_ops": record["qr_ops"], "qr_other": record["qr_other"],
                  "select_ops": record["select_ops"], "select_other": record["select_other"],
                  "shifts": record["shifts"], "pairing_rotations": record["pairing_rotations"]}
        if None not in (record["qr_start"], record["ssrc"], record["select_end"]):
            values["qr_cycles"] = record["ssrc"] - record["qr_start"]
            values["select_cycles"] = record["select_end"] - record["ssrc"]
            first = record["first_rotation"]
            values["first_rotation"] = values["qr_cycles"] if first is None else first - record["qr_start"]
        inputs.append(values)
    return inputs, machine.detection_cycles()


# ----------------------------------------------------------------------------
# Section 7.1 summed as written
# ----------------------------------------------------------------------------
def as_written(lanes, values):
    """Phases of Engine Revision 2, section 7.1, summed without a schedule.
    QR is the measured revision-1 phase (with its source selection) as the
    section quotes it, the covariance is left out and angles are 2N codes."""
    sources = values["sources"]

    def columns(m):
        return ceil(m, lanes)

    steps = range(2, 16)
    householder = 40 + sum(3 * g(lanes, m) + m + 5 * columns(m) + m / lanes + 5 + 40 for m in steps)
    split = {"householder": householder, "qr": values["qr_cycles"] + values["select_cycles"], "select": 74,
             "results": 24}
    if sources:
        shifts, rotations = pairing_counts(sources)
        split["back_transform"] = 2 * sources * ceil(16, lanes) + 20 + sum(
            2 * sources * columns(m) + max(0, 26 - (sources - 1) * columns(m)) + 8 for m in steps)
        split["least_squares"] = 2 * 8 * sources * ceil(12, lanes) + 4 * 40
        split["pairing"] = 50 * rotations + 60 * shifts + 23 * 2 * sources
    return split


# ----------------------------------------------------------------------------
# Chain latencies alone
# ----------------------------------------------------------------------------
def chain_latencies(lanes):
    """Cycles of the scalar chains on an idle rotation unit, from their inputs to their result."""
    t = Timeline(lanes)
    t.op("start", "control")
    coefficients(t, "g_", ["start"])
    t2 = Timeline(lanes)
    t2.op("start", "control")
    shift(t2, "w_", ["start"])
    rotation = t.ready["g_s_minus"] - t.ready["start"]
    wilkinson = t2.ready["w_mu"] - t2.ready["start"]
    step = detection(lanes, {"sources": 0, "qr_cycles": 0, "qr_ops": 1, "qr_other": 0, "first_rotation": 0,
                             "select_cycles": 0, "select_ops": 1, "select_other": 0, "rotations": 0})[0]
    first = step.ready["s0_v0_lane"] - step.ready["row_zero"]
    return first, rotation, wilkinson


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--detections", type=int, default=DETECTIONS)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--loop", type=int, default=GIVENS_LOOP)
    arguments = parser.parse_args()

    print("Engine revision 2: ESTIMATE OF THE PLAN, not a run of the cycle model")
    print("Workload of the budget report: %d detections, seed %d; QR and source selection from the "
          "revision-1 cycle model, Givens loop %d" % (arguments.detections, arguments.seed, arguments.loop))
    summary = []
    for lanes in LANE_COUNTS:
        inputs, revision_one = revision_one_inputs(lanes, arguments.detections, arguments.seed, arguments.loop)
        rows = estimate(lanes, inputs)
        print()
        print("LANES=%d, per detection" % lanes)
        print("%-4s %-3s %-7s %-10s %-8s %-7s %-7s %-9s %-10s %-10s" % (
            "det", "N", "sweeps", "rotations", "QR", "select", "shifts", "pair rot", "rev 1", "estimate"))
        for index, (values, row) in enumerate(zip(inputs, rows)):
            print("%-4d %-3d %-7d %-10d %-8d %-7d %-7d %-9d %-10d %-10d" % (
                index + 1, values["sources"], values["sweeps"], values["rotations"], values["qr_cycles"],
                values["select_cycles"], values["shifts"], values["pairing_rotations"], revision_one[index],
                row["cycles"]))
        steady = rows[1:] if len(rows) > 1 else rows
        written = [as_written(lanes, values) for values in inputs[len(inputs) - len(steady):]]
        written = {phase: sum(split.get(phase, 0) for split in written) / len(written) for phase in PHASES}
        mean = sum(row["cycles"] for row in steady) / len(steady)
        worst = max(row["cycles"] for row in steady)
        split = {phase: sum(row["split"][phase] for row in steady) / len(steady) for phase in PHASES}
        slots = sum(row["lane_slots"] for row in steady) / len(steady)
        operations = sum(row["rotation_ops"] for row in steady) / len(steady)
        issues = sum(row["issues"] for row in steady) / len(steady)
        summary.append((lanes, mean, worst, split, slots, operations, issues, written))

    print()
    print("Cycles a detection, estimate of the plan (mean and worst of detections 2 to %d)" % arguments.detections)
    print("%-6s %-8s %-8s %-8s %-8s %-8s" % ("lanes", "mean", "worst", "budget", "margin", "aim"))
    for lanes, mean, worst, _, _, _, _, _ in summary:
        aim = "%d" % AIM[lanes] if lanes in AIM else "-"
        print("%-6d %-8.0f %-8d %-8.0f %-8.0f %-8s" % (lanes, mean, worst, budget_cycles(lanes),
                                                       budget_cycles(lanes) - mean, aim))
    print()
    print("Mean cycles by phase, estimate of the plan (detections 2 to %d)" % arguments.detections)
    print("%-6s " % "lanes" + " ".join("%-9s" % phase[:9] for phase in PHASES) + " total")
    for lanes, mean, _, split, _, _, _, written in summary:
        print("%-6d " % lanes + " ".join("%-9.0f" % split[phase] for phase in PHASES) + " %.0f" % mean)
        print("%-6s " % "  7.1" + " ".join("%-9s" % ("%.0f" % written[phase] if phase in written and
                                                      written[phase] else "-") for phase in PHASES)
              + " %.0f" % sum(written.values()))
    print("(7.1: the section's formulas summed as written, without a schedule or the covariance)")
    print()
    print("Lane slots and issues a detection, estimate of the plan (detections 2 to %d)" % arguments.detections)
    print("%-6s %-11s %-12s %-15s %s" % ("lanes", "lane slots", "utilisation", "rotation unit", "sequencer issues"))
    for lanes, mean, _, _, slots, operations, issues, _ in summary:
        print("%-6d %-11.0f %-12s %-15.0f %.0f" % (lanes, slots, "%.0f%%" % (100.0 * slots / mean), operations,
                                                   issues))
    print()
    print("Scalar chains on an idle rotation unit (cycles)")
    first, rotation, wilkinson = chain_latencies(2)
    print("%-44s %-8d %s" % ("first Householder chain, norm to v0 in VR", first, "about 40"))
    print("%-44s %-8d %s" % ("pairing rotation, entries to coefficients", rotation, "about 50"))
    print("%-44s %-8d %s" % ("pairing shift, entries to mu", wilkinson, "about 60"))


if __name__ == "__main__":
    main()
