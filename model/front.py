"""Front end program: a factor's error, Jacobian and adjoint terms from its poses.

The computation is written once below as a list of operations on named values
(FMA with negate flags, SFU functions, CMP and SEL). `evaluate` runs that list
with fp32 and sfu and is the front end of the bit-exact model. `schedule`
places the same list on the front end's single issue slot for one LANES value,
allocates registers and constants, and encodes the ROM; `simulate` runs that
ROM cycle by cycle with overlapping factors to check it against `evaluate`.
"""

import os
import random
from dataclasses import dataclass
from fractions import Fraction

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import fp32  # noqa: E402
import sfu  # noqa: E402

NOP, FMA, SFU, CMP, SEL = range(5)
CODE_NAMES = ("NOP", "FMA", "SFU", "CMP", "SEL")
LATENCY = {FMA: 6, SFU: 2, CMP: 2, SEL: 2}

REGISTERS = 64
CONSTANTS = 64
HANDOFF_WORDS = 30
HANDOFF_BASE = 64
NO_DESTINATION = 127
CONSTANT_BASE = 64

INPUT_NAMES = (
    "qi_w", "qi_x", "qi_y", "qi_z", "ti_x", "ti_y", "ti_z",
    "qj_w", "qj_x", "qj_y", "qj_z", "tj_x", "tj_y", "tj_z",
    "phiz_x", "phiz_y", "phiz_z", "tz_x", "tz_y", "tz_z",
)
AXES = ("x", "y", "z")

# Largest distance between the SELs of one CMP, in cycles
SELECT_SPREAD = 8

# First-period look-ahead of the list scheduler, in cycles, tried in turn
STAGE_SLACKS = (16, 24, 32, 48, 64, 96, 128)

# Conflict search after a failed list schedule: deadlines before the end of the
# second period, look-aheads, steps per try, and the reach and size of a shift
SEARCH_DEADLINE_MARGINS = (1, 16, 32)
SEARCH_SLACKS = (96, 128, 64)
SEARCH_STEPS = 20000
SHIFT_REACH = 10
SHIFT_LIMIT = 30

# Series and reduction limits
EXP_SERIES_LIMIT = Fraction(1, 2 ** 12)
TRIG_STEPS = sfu.TRIG_STEPS

# Fitted polynomials, binary32 patterns, constant term first. ATAN holds 2 Pa(u),
# atan(t) = t Pa(t^2) on t in [0, 1]; GAMMA holds Pg(a^2), (1 - a cot a) / (4 a^2)
# on a^2 in [0, (pi/2)^2]. Both come from fit_polynomial() and are frozen here
# so that the model and the ROM never depend on the host's LAPACK.
ATAN_DEGREE = 8
GAMMA_DEGREE = 6
ATAN_COEFFICIENTS = (
    0x40000000, 0xBF2AAA53, 0x3ECCB974, 0xBE917201, 0x3E59ED24,
    0xBE19B01D, 0x3DAEDD4B, 0xBD03A256, 0x3BBAC527,
)
GAMMA_COEFFICIENTS = (
    0x3DAAAAAB, 0x3BB60B09, 0x3A0AC4C2, 0x385B5BFD, 0x36C9DDEB, 0x343C0B18, 0x341BE0F7,
)


@dataclass
class Operation:
    code: int
    result: str
    sources: tuple
    negate: tuple = (False, False)
    function: int = 0
    flag: str = None
    handoff: int = None
    step: int = 0


class Program:
    def __init__(self):
        self.operations = []
        self.constants = {}
        self.producer = {}
        self.step = 0

    def constant(self, name, bits):
        if name in self.constants:
            assert self.constants[name] == bits, name
        else:
            assert len(self.constants) < CONSTANTS, "constant table full"
            self.constants[name] = bits
        return name

    def _known(self, name):
        return name in self.producer or name in self.constants or name in INPUT_NAMES

    def _add(self, operation):
        for source in operation.sources:
            assert self._known(source), f"{operation.result}: unknown source {source}"
        if operation.flag is not None:
            assert self.producer[operation.flag].code == CMP
        if operation.handoff is None:
            assert not self._known(operation.result), f"{operation.result} defined twice"
            self.producer[operation.result] = operation
        operation.step = self.step
        self.operations.append(operation)
        return operation.result

    def fma(self, result, a, b, c, negate_product=False, negate_addend=False, handoff=None):
        return self._add(Operation(FMA, result, (a, b, c), (negate_product, negate_addend),
                                   handoff=handoff))

    def multiply(self, result, a, b, negate=False, handoff=None):
        # The addend is -0, so a zero product keeps its sign.
        return self.fma(result, a, b, "zero", negate, True, handoff)

    def special(self, result, function, a):
        return self._add(Operation(SFU, result, (a,), function=function))

    def compare(self, result, a, b):
        return self._add(Operation(CMP, result, (a, b)))

    def select(self, result, flag, a, b, negate_a=False, negate_b=False):
        return self._add(Operation(SEL, result, (a, b), (negate_a, negate_b), flag=flag))

    def chain(self, result, terms, addend=None, handoff=None):
        """Sum of products (a, b, negate) taken in order, onto an optional addend."""
        partial = addend
        for index, (a, b, negate) in enumerate(terms):
            last = index == len(terms) - 1
            name = result if last else f"{result}.{index}"
            target = handoff if last else None
            if partial is None:
                partial = self.multiply(name, a, b, negate, handoff=target)
            else:
                partial = self.fma(name, a, b, partial, negate, handoff=target)
        return partial

    def horner(self, result, coefficients, x):
        partial = coefficients[-1]
        for index in range(len(coefficients) - 2, -1, -1):
            name = result if index == 0 else f"{result}.{index}"
            partial = self.fma(name, partial, x, coefficients[index])
        return partial

    def duplicate(self, value, slot):
        """Issues the producer of a value once more, into a hand-off slot."""
        original = self.producer[value]
        copy = Operation(original.code, f"handoff{slot}", original.sources, original.negate,
                         original.function, original.flag, handoff=slot)
        return self._add(copy)


# Constants

def _bits(value):
    return fp32.from_fraction(Fraction(value))


def _constants(program):
    for name, value in (
        ("zero", 0), ("one", 1), ("half", Fraction(1, 2)), ("two", 2), ("quarter", Fraction(1, 4)),
        ("exp_limit", EXP_SERIES_LIMIT),
        ("cos_series_2", Fraction(1, 8)), ("cos_series_4", Fraction(1, 384)),
        ("sinc_series_2", Fraction(1, 48)), ("sinc_series_4", Fraction(1, 3840)),
        ("sixth", Fraction(1, 6)), ("twenty_fourth", Fraction(1, 24)),
    ):
        program.constant(name, _bits(value))
    program.constant("steps_per_radian", _bits(TRIG_STEPS / sfu.PI))
    step_high = _bits(sfu.PI / TRIG_STEPS)
    program.constant("step_high", step_high)
    program.constant("step_low", _bits(sfu.PI / TRIG_STEPS - Fraction(fp32.from_bits(step_high))))
    program.constant("pi", _bits(sfu.PI))
    for index, bits in enumerate(ATAN_COEFFICIENTS):
        program.constant(f"atan_{index}", bits)
    # Pg is evaluated at x = k^2 s = 4 a^2, so coefficient i is scaled by 4^-i,
    # which is exact and gives the same bits as Pg(x / 4).
    for index, bits in enumerate(GAMMA_COEFFICIENTS):
        program.constant(f"gamma_{index}", _bits(Fraction(fp32.from_bits(bits)) / 4 ** index))


# Building blocks

def _conjugate_product(program, name, a, b):
    """conj(a) * b for quaternions (w, x, y, z) of value names."""
    aw, ax, ay, az = a
    bw, bx, by, bz = b
    return (
        program.chain(f"{name}_w", [(aw, bw, False), (ax, bx, False), (ay, by, False), (az, bz, False)]),
        program.chain(f"{name}_x", [(aw, bx, False), (ax, bw, True), (ay, bz, True), (az, by, False)]),
        program.chain(f"{name}_y", [(aw, by, False), (ay, bw, True), (az, bx, True), (ax, bz, False)]),
        program.chain(f"{name}_z", [(aw, bz, False), (az, bw, True), (ax, by, True), (ay, bx, False)]),
    )


def _rotate_inverse(program, name, q, x):
    """R(q)^T x = x + w t + u x t with u = -v and t = 2 u x x."""
    w, vx, vy, vz = q
    du = [program.multiply(f"{name}_du{axis}", v, "two", negate=True)
          for axis, v in zip(AXES, (vx, vy, vz))]
    t = []
    for axis, (i, j) in zip(AXES, ((1, 2), (2, 0), (0, 1))):
        cross = program.multiply(f"{name}_t{axis}.0", du[j], x[i])
        t.append(program.fma(f"{name}_t{axis}", du[i], x[j], cross, negate_addend=True))
    v = (vx, vy, vz)
    out = []
    for axis, (i, j) in zip(AXES, ((1, 2), (2, 0), (0, 1))):
        k = AXES.index(axis)
        out.append(program.chain(f"{name}_{axis}",
                                 [(w, t[k], False), (v[i], t[j], True), (v[j], t[i], False)],
                                 addend=x[k]))
    return out


def _cross(program, name, a, b):
    out = []
    for axis, (i, j) in zip(AXES, ((1, 2), (2, 0), (0, 1))):
        partial = program.multiply(f"{name}_{axis}.0", a[j], b[i])
        out.append(program.fma(f"{name}_{axis}", a[i], b[j], partial, negate_addend=True))
    return out


def _rsq_newton(program, name, seed, half_x):
    """Two Newton steps y' = y + y (1/2 - (x/2) y^2) on an RSQ seed; the seed's sign is kept."""
    y = seed
    for step in range(2):
        t = program.multiply(f"{name}_t{step}", half_x, y)
        r = program.fma(f"{name}_r{step}", t, y, "half", negate_product=True)
        y = program.fma(f"{name}_{step}" if step == 0 else name, y, r, y)
    return y


def _rcp_newton(program, name, seed, x):
    """Two Newton steps y' = y + y (1 - x y) on an RCP seed."""
    y = seed
    for step in range(2):
        r = program.fma(f"{name}_r{step}", x, y, "one", negate_product=True)
        y = program.fma(f"{name}_{step}" if step == 0 else name, y, r, y)
    return y


# The program

def build_program():
    p = Program()
    _constants(p)
    qi = INPUT_NAMES[0:4]
    ti = INPUT_NAMES[4:7]
    qj = INPUT_NAMES[7:11]
    tj = INPUT_NAMES[11:14]
    phiz = INPUT_NAMES[14:17]
    tz = INPUT_NAMES[17:20]
    atan = [f"atan_{i}" for i in range(ATAN_DEGREE + 1)]
    gamma_coefficients = [f"gamma_{i}" for i in range(GAMMA_DEGREE + 1)]

    # step 1, relative pose
    p.step = 1
    qij = _conjugate_product(p, "qij", qi, qj)
    dt = [p.fma(f"dt_{a}", tj[n], "one", ti[n], negate_addend=True) for n, a in enumerate(AXES)]
    tij = _rotate_inverse(p, "tij", qi, dt)

    # step 2, measured rotation
    p.step = 2
    theta2 = p.chain("theta2", [(phiz[n], phiz[n], False) for n in range(3)])
    series = p.fma("cos_small.0", theta2, "cos_series_4", "cos_series_2", negate_addend=True)
    cos_small = p.fma("cos_small", theta2, series, "one")
    series = p.fma("sinc_small.0", theta2, "sinc_series_4", "sinc_series_2", negate_addend=True)
    sinc_small = p.fma("sinc_small", theta2, series, "half")

    seed = p.special("theta_inv_seed", sfu.RSQ, theta2)
    half_theta2 = p.multiply("half_theta2", theta2, "half")
    theta_inv = _rsq_newton(p, "theta_inv", seed, half_theta2)
    half_angle = p.multiply("half_angle", half_theta2, theta_inv)
    turns = p.multiply("turns", half_angle, "steps_per_radian")
    steps = p.special("steps", sfu.RNDI, turns)
    table_sin = p.special("table_sin", sfu.STAB, steps)
    table_cos = p.special("table_cos", sfu.CTAB, steps)
    rest = p.fma("rest.0", steps, "step_high", half_angle, negate_product=True)
    rest = p.fma("rest", steps, "step_low", rest, negate_product=True)
    rest2 = p.multiply("rest2", rest, rest)
    rest3 = p.multiply("rest3", rest2, rest)
    sin_rest = p.fma("sin_rest", rest3, "sixth", rest, negate_product=True)
    series = p.fma("cos_rest.0", rest2, "twenty_fourth", "half", negate_addend=True)
    cos_rest = p.fma("cos_rest", rest2, series, "one")
    partial = p.multiply("sin_half.0", table_cos, sin_rest)
    sin_half = p.fma("sin_half", table_sin, cos_rest, partial)
    partial = p.multiply("cos_half.0", table_sin, sin_rest)
    cos_half = p.fma("cos_half", table_cos, cos_rest, partial, negate_addend=True)
    sinc_large = p.multiply("sinc_large", sin_half, theta_inv)

    small = p.compare("exp_small", theta2, "exp_limit")
    qz_w = p.select("qz_w", small, cos_small, cos_half)
    sinc = p.select("sinc", small, sinc_small, sinc_large)
    qz = [qz_w] + [p.multiply(f"qz_{a}", sinc, phiz[n]) for n, a in enumerate(AXES)]

    # step 3, error transform
    p.step = 3
    qe = _conjugate_product(p, "qe", qz, qij)
    we, ve = qe[0], qe[1:]
    dz = [p.fma(f"dz_{a}", tij[n], "one", tz[n], negate_addend=True) for n, a in enumerate(AXES)]
    te = _rotate_inverse(p, "te", qz, dz)

    # step 4, logarithm
    p.step = 4
    s = p.chain("s", [(v, v, False) for v in ve])
    w2 = p.multiply("w2", we, we)

    # both forms keep q_e's sign: form 1 through 1/w, form 2 through the sign of y
    low = p.compare("s_low", s, "quarter")
    s_clamped = p.select("s_clamped", low, "quarter", s)
    seed = p.special("y_seed", sfu.RSQ, s_clamped)
    negative = p.compare("w_negative", we, "zero")
    seed = p.select("y_seed_signed", negative, seed, seed, negate_a=True)
    half_s = p.multiply("half_s", s_clamped, "half")
    y = _rsq_newton(p, "y", seed, half_s)
    wy = p.multiply("wy", we, y)
    wy2 = p.multiply("wy2", wy, wy)
    pa_large = p.horner("pa_large", atan, wy2)
    twice_a = p.fma("twice_a", wy, pa_large, "pi", negate_product=True)
    k_large = p.multiply("k_large", twice_a, y)

    seed = p.special("w_inv_seed", sfu.RCP, we)
    w_inv = _rcp_newton(p, "w_inv", seed, we)
    w_inv2 = p.multiply("w_inv2", w_inv, w_inv)
    ratio = p.multiply("ratio", s, w_inv2)
    pa_small = p.horner("pa_small", atan, ratio)
    k_small = p.multiply("k_small", w_inv, pa_small)

    large = p.compare("log_large", w2, s)
    k = p.select("k", large, k_large, k_small)
    phi = [p.multiply(f"phi_{a}", k, ve[n]) for n, a in enumerate(AXES)]

    # step 5, translational error
    p.step = 5
    k2 = p.multiply("k2", k, k)
    gamma_argument = p.multiply("gamma_argument", k2, s)
    gamma = p.horner("gamma", gamma_coefficients, gamma_argument)
    c = _cross(p, "c", phi, te)
    d = _cross(p, "d", phi, c)
    rho = []
    for n, a in enumerate(AXES):
        partial = p.fma(f"rho_{a}.0", c[n], "half", te[n], negate_product=True)
        rho.append(p.fma(f"rho_{a}", gamma, d[n], partial))

    # step 6, hand-off
    p.step = 6
    error = rho + phi
    for slot, value in enumerate(error):
        p.duplicate(value, slot)
    for slot, value in enumerate(error):
        p.multiply(f"handoff{6 + slot}", value, "half", handoff=6 + slot)

    w, x, y_, z = qij
    x2 = p.multiply("x2", x, "two")
    y2 = p.multiply("y2", y_, "two")
    z2 = p.multiply("z2", z, "two")
    diagonal_z = p.fma("r_diag_z", z, z2, "one", negate_product=True)
    rq = [[None] * 3 for _ in range(3)]
    rq[0][0] = p.fma("rq00", y_, y2, diagonal_z, negate_product=True)
    rq[1][1] = p.fma("rq11", x, x2, diagonal_z, negate_product=True)
    partial = p.fma("rq22.0", y_, y2, "one", negate_product=True)
    rq[2][2] = p.fma("rq22", x, x2, partial, negate_product=True)
    for (row, column), (a, b), (e, f) in (
        ((0, 1), (x, y2), (w, z2)),
        ((0, 2), (x, z2), (w, y2)),
        ((1, 2), (y_, z2), (w, x2)),
    ):
        # R01 = 2xy - 2wz and R10 = 2xy + 2wz share 2wz, and so on
        shared = p.multiply(f"rq{row}{column}_shared", e, f)
        sign_upper = (row, column) != (0, 2)
        rq[row][column] = p.fma(f"rq{row}{column}", a, b, shared, negate_addend=sign_upper)
        rq[column][row] = p.fma(f"rq{column}{row}", a, b, shared, negate_addend=not sign_upper)
    rt = [[rq[column][row] for column in range(3)] for row in range(3)]
    for row in range(3):
        for column in range(3):
            p.duplicate(rt[row][column], 12 + 3 * row + column)

    tji = [p.chain(f"tji_{a}", [(rt[n][m], tij[m], True) for m in range(3)])
           for n, a in enumerate(AXES)]
    skew = (((1, 2, True), (2, 1, False)),
            ((0, 2, False), (2, 0, True)),
            ((0, 1, True), (1, 0, False)))
    for row in range(3):
        for column in range(3):
            terms = [(tji[t], rt[k_][column], negate) for k_, t, negate in skew[row]]
            p.chain(f"m{row}{column}", terms, handoff=21 + 3 * row + column)
    return p


PROGRAM = build_program()


# Interpreter

def _apply(operation, values, flags):
    operands = [values[name] for name in operation.sources]
    if operation.code == FMA:
        return fp32.fma(*operands, *operation.negate)
    if operation.code == SFU:
        return sfu.evaluate(operation.function, operands[0])
    if operation.code == CMP:
        return fp32.less(*operands)
    return fp32.select_value(flags[operation.flag], *operands, *operation.negate)


def execute(inputs, program=PROGRAM):
    """Runs the program in list order; returns (named values, hand-off words)."""
    assert len(inputs) == len(INPUT_NAMES)
    values = dict(program.constants)
    values.update(zip(INPUT_NAMES, inputs))
    flags = {}
    handoff = [None] * HANDOFF_WORDS
    for operation in program.operations:
        result = _apply(operation, values, flags)
        if operation.code == CMP:
            flags[operation.result] = result
        elif operation.handoff is not None:
            handoff[operation.handoff] = result
        else:
            values[operation.result] = result
    assert None not in handoff
    return values, handoff


def evaluate(inputs):
    """The 30 hand-off words for the 20 input words (q_i, t_i, q_j, t_j, phi_z, t_z)."""
    return execute(inputs)[1]


# Scheduling

def period_of(lanes):
    return 1280 // lanes


def _producers(program):
    return {op.result: index for index, op in enumerate(program.operations) if op.handoff is None}


def _dependences(program):
    """Predecessor lists as {index: latency}, from values and from the CMP flag."""
    operations = program.operations
    producer = _producers(program)
    edges = [dict() for _ in operations]
    for index, operation in enumerate(operations):
        for source in operation.sources:
            if source in producer:
                j = producer[source]
                edges[index][j] = LATENCY[operations[j].code]
        if operation.flag is not None:
            edges[index][producer[operation.flag]] = LATENCY[CMP]
    return edges


def _topological(predecessors):
    count = len(predecessors)
    successors = [[] for _ in range(count)]
    waiting = [len(edges) for edges in predecessors]
    for index, edges in enumerate(predecessors):
        for j in edges:
            successors[j].append(index)
    ready = [index for index in range(count) if waiting[index] == 0]
    order = []
    while ready:
        index = ready.pop(0)
        order.append(index)
        for successor in successors[index]:
            waiting[successor] -= 1
            if waiting[successor] == 0:
                ready.append(successor)
    assert len(order) == count, "dependence cycle"
    return order


class ScheduleError(Exception):
    pass


@dataclass
class Schedule:
    lanes: int
    period: int
    times: list
    registers: dict
    constant_index: dict
    rom: list
    lifetimes: dict
    max_live: int
    critical_path: int
    last_write: int
    method: str


class _Placer:
    """Modulo placement of the program for one period length.

    Time windows follow from difference constraints: the latencies, every
    lifetime at most one period, the inputs read by cycle P, hand-off writes
    in the second period, a deadline, and the SELs of one CMP kept close
    together. Operations are list-scheduled in time order, earliest deadline
    first, and the windows are narrowed after every placement. An operation
    about to miss its deadline takes a slot from operations that can move.
    """

    def __init__(self, program, period, deadline, rng):
        self.operations = program.operations
        self.period = period
        self.rng = rng
        count = len(self.operations)
        self.latency = [LATENCY[op.code] for op in self.operations]
        self.predecessors = _dependences(program)
        self.producer = _producers(program)
        self.readers = {}
        for index, operation in enumerate(self.operations):
            for source in set(operation.sources):
                if source in self.producer or source in INPUT_NAMES:
                    self.readers.setdefault(source, []).append(index)
        self.compares = [i for i, op in enumerate(self.operations) if op.code == CMP]
        self.selects_of = {c: [i for i, op in enumerate(self.operations)
                               if op.flag == self.operations[c].result] for c in self.compares}

        # t[v] >= t[u] + weight
        self.edges = []
        for index, edges in enumerate(self.predecessors):
            for j, latency in edges.items():
                self.edges.append((j, index, latency))
        for value, readers in self.readers.items():
            if value in INPUT_NAMES:
                continue
            j = self.producer[value]
            for reader in readers:
                self.edges.append((reader, j, -(self.latency[j] + period - 1)))
        for compare, selects in self.selects_of.items():
            for select in selects:
                self.edges.append((select, compare, -(LATENCY[CMP] + SELECT_SPREAD)))
                for other in selects:
                    if other != select:
                        self.edges.append((select, other, -SELECT_SPREAD))
        self.outgoing = [[] for _ in range(count)]
        self.incoming = [[] for _ in range(count)]
        for u, v, weight in self.edges:
            self.outgoing[u].append((v, weight))
            self.incoming[v].append((u, weight))

        self.low = [1] * count
        self.high = [deadline - latency for latency in self.latency]
        for index, operation in enumerate(self.operations):
            if operation.handoff is not None:
                self.low[index] = period
            if any(source in INPUT_NAMES for source in operation.sources):
                self.high[index] = min(self.high[index], period)
        if not self._propagate(range(count)):
            raise ScheduleError(f"deadline {deadline} cannot be met")
        self.times = [None] * count
        self.issue = [None] * period
        self.write = [None] * period

    def _propagate(self, changed):
        low, high = self.low, self.high
        work = list(changed)
        queued = set(work)
        while work:
            node = work.pop()
            queued.discard(node)
            for v, weight in self.outgoing[node]:
                if low[node] + weight > low[v]:
                    low[v] = low[node] + weight
                    if low[v] > high[v]:
                        return False
                    if v not in queued:
                        work.append(v)
                        queued.add(v)
            for u, weight in self.incoming[node]:
                if high[node] - weight < high[u]:
                    high[u] = high[node] - weight
                    if low[u] > high[u]:
                        return False
                    if u not in queued:
                        work.append(u)
                        queued.add(u)
        return True

    # resources

    def _free(self, index, time):
        period = self.period
        owner = self.issue[time % period]
        if owner is not None and owner != index:
            return False
        if self.operations[index].code != CMP:
            write_slot = (time + self.latency[index]) % period
            if write_slot == 0:
                return False
            owner = self.write[write_slot]
            if owner is not None and owner != index:
                return False
        return self._flags_ok(index, time)

    def _flags_ok(self, index, time):
        """No CMP may set the flag between another CMP and the last SEL that reads it."""
        if self.operations[index].code not in (CMP, SEL):
            return True
        times = list(self.times)
        times[index] = time
        period = self.period
        writes = {c: (times[c] + LATENCY[CMP]) % period for c in self.compares if times[c] is not None}
        for compare in self.compares:
            if times[compare] is None:
                continue
            reads = [times[s] for s in self.selects_of[compare] if times[s] is not None]
            if not reads:
                continue
            start = times[compare] + LATENCY[CMP]
            span = max(reads) - start
            if span >= period:
                return False
            for other, slot in writes.items():
                if other != compare and 0 < (slot - start) % period <= span:
                    return False
        return True

    def _set(self, index, time):
        writes = self.operations[index].code != CMP
        old = self.times[index]
        if old is not None:
            self.issue[old % self.period] = None
            if writes:
                self.write[(old + self.latency[index]) % self.period] = None
        self.times[index] = time
        self.issue[time % self.period] = index
        if writes:
            self.write[(time + self.latency[index]) % self.period] = index

    def _blockers(self, index, time):
        """Placed operations that stop `index` from issuing at `time`, or None if it never can."""
        period = self.period
        blockers = set()
        owner = self.issue[time % period]
        if owner is not None and owner != index:
            blockers.add(owner)
        if self.operations[index].code != CMP:
            write_slot = (time + self.latency[index]) % period
            if write_slot == 0:
                return None
            owner = self.write[write_slot]
            if owner is not None and owner != index:
                blockers.add(owner)
        if not self._flags_ok(index, time):
            return None
        return blockers

    def _unset(self, index):
        time = self.times[index]
        self.issue[time % self.period] = None
        if self.operations[index].code != CMP:
            self.write[(time + self.latency[index]) % self.period] = None
        self.times[index] = None

    def _recompute_windows(self):
        self.low, self.high = list(self.static_low), list(self.static_high)
        placed = [i for i, t in enumerate(self.times) if t is not None]
        for index in placed:
            self.low[index] = self.high[index] = self.times[index]
        return self._propagate(placed)

    def _compare_ready(self, compare, time):
        """A CMP waits until every SEL that reads it can follow within two cycles."""
        for select in self.selects_of[compare]:
            for j, latency in self.predecessors[select].items():
                if j == compare:
                    continue
                if self.times[j] is None or self.times[j] + latency > time + LATENCY[CMP]:
                    return False
        return True

    def place_all(self, stage_slack, jitter):
        """List scheduling in time order, earliest deadline first.

        An operation is left for later in the first period while its deadline
        is more than stage_slack cycles away, so that the first period keeps
        slots for the second period's operations.
        """
        count = len(self.operations)
        self.static_low, self.static_high = list(self.low), list(self.high)
        tie = [self.rng.random() * jitter for _ in range(count)]
        reads_input = [any(s in INPUT_NAMES for s in op.sources) for op in self.operations]
        for time in range(1, 2 * self.period):
            for index in range(count):
                if self.times[index] is None and self.high[index] < time:
                    if not self._repair(index, time):
                        raise ScheduleError(f"{self.operations[index].result} "
                                            f"missed cycle {self.high[index]}")
            if all(t is not None for t in self.times):
                return
            if self.issue[time % self.period] is not None:
                continue
            best = None
            for index in range(count):
                if self.times[index] is not None:
                    continue
                if self.low[index] > time:
                    continue
                if any(self.times[j] is None for j in self.predecessors[index]):
                    continue
                if (time < self.period and not reads_input[index]
                        and self.high[index] - time > stage_slack):
                    continue
                if self.operations[index].code == CMP and not self._compare_ready(index, time):
                    continue
                if not self._free(index, time):
                    continue
                key = (self.high[index] + tie[index], index)
                if best is None or key < best[0]:
                    best = (key, index)
            if best is None:
                continue
            index = best[1]
            self._set(index, time)
            self.low[index] = self.high[index] = time
            if not self._propagate([index]):
                raise ScheduleError(f"placing {self.operations[index].result} left no window")
        if any(t is None for t in self.times):
            raise ScheduleError("operations left unplaced")

    def _placed_window(self, index):
        low, high = self.static_low[index], self.static_high[index]
        for u, weight in self.incoming[index]:
            if self.times[u] is not None:
                low = max(low, self.times[u] + weight)
        for v, weight in self.outgoing[index]:
            if self.times[v] is not None:
                high = min(high, self.times[v] - weight)
        return low, high

    def _repair(self, index, now):
        """Places a late operation by moving the operations in its way elsewhere."""
        if any(self.times[j] is None for j in self.predecessors[index]):
            return False
        low, high = self._placed_window(index)
        for time in range(min(high, now - 1), low - 1, -1):
            blockers = self._blockers(index, time)
            if blockers is None:
                continue
            old = {b: self.times[b] for b in blockers}
            for blocker in blockers:
                self._unset(blocker)
            self._set(index, time)
            moved = True
            for blocker in blockers:
                blocker_low, blocker_high = self._placed_window(blocker)
                for option in range(blocker_high, blocker_low - 1, -1):
                    if option == old[blocker] or not self._free(blocker, option):
                        continue
                    self._set(blocker, option)
                    if self._recompute_windows():
                        break
                    self._unset(blocker)
                else:
                    moved = False
                    break
            if moved:
                return True
            for blocker in blockers:
                if self.times[blocker] is not None:
                    self._unset(blocker)
            self._unset(index)
            for blocker, t in old.items():
                self._set(blocker, t)
            assert self._recompute_windows()
        return False

    def place_remaining(self):
        """After a failed list schedule, puts the unplaced operations at the end of their windows."""
        self._recompute_windows()
        for index in _topological(self.predecessors):
            if self.times[index] is None:
                time = self.high[index]
                self.times[index] = time
                self.low[index] = self.high[index] = time
                if not self._propagate([index]):
                    raise ScheduleError("no window left for the remaining operations")

    def _conflicts_at(self, index, time, issue_count, write_count):
        cost = issue_count[time % self.period]
        if self.operations[index].code != CMP:
            slot = (time + self.latency[index]) % self.period
            cost += write_count[slot] + (4 if slot == 0 else 0)
        if self.operations[index].code in (CMP, SEL) and not self._flags_ok(index, time):
            cost += 4
        return cost

    def _shifted(self, index, delta):
        """New times when `index` moves by delta and pushes whatever its constraints push."""
        new = {index: self.times[index] + delta}
        work = [index]
        while work:
            u = work.pop()
            if delta > 0:
                for v, weight in self.outgoing[u]:
                    if new.get(v, self.times[v]) < new[u] + weight:
                        new[v] = new[u] + weight
                        work.append(v)
            else:
                for p, weight in self.incoming[u]:
                    if new.get(p, self.times[p]) > new[u] - weight:
                        new[p] = new[u] - weight
                        work.append(p)
            if len(new) > SHIFT_LIMIT:
                return None
        if all(self.static_low[n] <= t <= self.static_high[n] for n, t in new.items()):
            return new
        return None

    def resolve_conflicts(self, iterations, noise=0.05):
        """Min-conflicts search from a placement that overlaps in slots.

        Each step takes one operation in conflict and applies the shift, of
        up to SHIFT_REACH cycles with everything it pushes, that removes
        the most conflicts; a few steps are random to leave local minima.
        """
        period = self.period
        count = len(self.operations)
        issue_count = [0] * period
        write_count = [0] * period
        writes = [op.code != CMP for op in self.operations]

        def add(index, sign):
            time = self.times[index]
            issue_count[time % period] += sign
            if writes[index]:
                write_count[(time + self.latency[index]) % period] += sign

        def cost_of(nodes):
            for node in nodes:
                add(node, -1)
            total = 0
            for node in nodes:
                total += self._conflicts_at(node, self.times[node], issue_count, write_count)
                add(node, 1)
            return total

        def move(new):
            for node, time in new.items():
                add(node, -1)
                self.times[node] = time
                add(node, 1)

        for index in range(count):
            add(index, 1)
        for _ in range(iterations):
            conflicted = []
            for index in range(count):
                add(index, -1)
                if self._conflicts_at(index, self.times[index], issue_count, write_count):
                    conflicted.append(index)
                add(index, 1)
            if not conflicted:
                times = self.times
                self.times = [None] * count
                self.issue = [None] * period
                self.write = [None] * period
                for index, time in enumerate(times):
                    self._set(index, time)
                return True
            index = self.rng.choice(conflicted)
            moves = [new for delta in range(-SHIFT_REACH, SHIFT_REACH + 1) if delta
                     for new in [self._shifted(index, delta)] if new]
            if not moves:
                continue
            if self.rng.random() < noise:
                move(self.rng.choice(moves))
                continue
            best = None
            for new in moves:
                old = {node: self.times[node] for node in new}
                before = cost_of(new)
                move(new)
                after = cost_of(new)
                move(old)
                key = (after - before + 0.01 * len(new), self.rng.random())
                if best is None or key < best[0]:
                    best = (key, new)
            if best[0][0] <= 0.5:
                move(best[1])
        return False

    # lifetimes

    def _value_span(self, value, times):
        if value in INPUT_NAMES:
            written = 1
        else:
            producer = self.producer[value]
            written = times[producer] + self.latency[producer]
        last = max(times[r] for r in self.readers[value])
        return written, last

    def _cost(self, values, times):
        return sum(last - written + 1 for written, last in
                   (self._value_span(value, times) for value in values))

    def _affected(self, index):
        operation = self.operations[index]
        values = {source for source in operation.sources if source in self.readers}
        if operation.handoff is None and operation.code != CMP:
            values.add(operation.result)
        return values

    def _window(self, index):
        """Times for one operation with all others fixed."""
        low = self.period if self.operations[index].handoff is not None else 1
        high = 2 * self.period - 1 - self.latency[index]
        if any(source in INPUT_NAMES for source in self.operations[index].sources):
            high = min(high, self.period)
        for u, weight in self.incoming[index]:
            low = max(low, self.times[u] + weight)
        for v, weight in self.outgoing[index]:
            high = min(high, self.times[v] - weight)
        return low, high

    def improve(self, passes=20):
        """Moves single operations to shorten the lifetimes they touch."""
        for _ in range(passes):
            moved = False
            for index in self.rng.sample(range(len(self.operations)), len(self.operations)):
                low, high = self._window(index)
                values = self._affected(index)
                current = self.times[index]
                times = list(self.times)
                best_cost, best_time = self._cost(values, times), current
                for time in range(low, high + 1):
                    if time == current or not self._free(index, time):
                        continue
                    times[index] = time
                    cost = self._cost(values, times)
                    if cost < best_cost:
                        best_cost, best_time = cost, time
                if best_time != current:
                    self._set(index, best_time)
                    moved = True
            if not moved:
                break

    def spans(self):
        return {value: self._value_span(value, self.times) for value in self.readers}


def _occupancy(written, last, period):
    mask = 0
    for time in range(written, last + 1):
        mask |= 1 << (time % period)
    return mask


def _allocate(spans, period):
    """First-fit of value lifetimes, modulo the period, onto f0..f63; inputs are fixed."""
    masks = [0] * REGISTERS
    registers = {}
    for index, name in enumerate(INPUT_NAMES):
        written, last = spans[name]
        masks[index] |= _occupancy(written, last, period)
        registers[name] = index
    others = sorted((span[0], -(span[1] - span[0]), name) for name, span in spans.items()
                    if name not in INPUT_NAMES)
    for written, _, name in others:
        need = _occupancy(written, spans[name][1], period)
        for register in range(REGISTERS):
            if not masks[register] & need:
                masks[register] |= need
                registers[name] = register
                break
        else:
            raise ScheduleError(f"no register for {name}")
    return registers


def _max_live(spans, period):
    live = [0] * period
    for written, last in spans.values():
        for time in range(written, last + 1):
            live[time % period] += 1
    return max(live)


def critical_path(program=PROGRAM):
    """Earliest cycle in which the last result can be written, with inputs read from cycle 1."""
    predecessors = _dependences(program)
    start = [1] * len(program.operations)
    for index in _topological(predecessors):
        for j, latency in predecessors[index].items():
            start[index] = max(start[index], start[j] + latency)
    return max(s + LATENCY[op.code] for s, op in zip(start, program.operations))


def _finish(placer, program, lanes, period, critical, method):
    placer.improve()
    spans = placer.spans()
    registers = _allocate(spans, period)
    constant_index = {name: index for index, name in enumerate(program.constants)}
    times = list(placer.times)
    result = Schedule(lanes, period, times, registers, constant_index, [], spans,
                      _max_live(spans, period), critical,
                      max(t + placer.latency[i] for i, t in enumerate(times)), method)
    result.rom = encode(program, result)
    return result


def schedule(lanes, program=PROGRAM):
    """Schedules the program for one LANES value; raises ScheduleError when it does not fit.

    List scheduling is tried over a range of deadlines and look-aheads
    first. When none fits, a conflict search starts from a few of the
    failed list schedules.
    """
    period = period_of(lanes)
    if len(program.operations) > period:
        raise ScheduleError(f"LANES={lanes}: {len(program.operations)} operations "
                            f"do not fit {period} slots")
    critical = critical_path(program)
    failures = []
    for deadline in range(min(critical + 24, 2 * period - 1), 2 * period, 16):
        for stage_slack in STAGE_SLACKS:
            rng = random.Random(7919 * lanes + 31 * deadline + stage_slack)
            try:
                placer = _Placer(program, period, deadline, rng)
                placer.place_all(stage_slack, jitter=4)
                return _finish(placer, program, lanes, period, critical, "list scheduling")
            except ScheduleError as error:
                failures.append(str(error))
    for margin in SEARCH_DEADLINE_MARGINS:
        deadline = 2 * period - margin
        for stage_slack in SEARCH_SLACKS:
            rng = random.Random(7919 * lanes + 31 * deadline + stage_slack)
            try:
                placer = _Placer(program, period, deadline, rng)
                try:
                    placer.place_all(stage_slack, jitter=0)
                except ScheduleError:
                    placer.place_remaining()
                if placer.resolve_conflicts(SEARCH_STEPS):
                    return _finish(placer, program, lanes, period, critical, "conflict search")
                failures.append("conflict search did not converge")
            except ScheduleError as error:
                failures.append(str(error))
    raise ScheduleError(f"LANES={lanes}: no schedule found; last failure: {failures[-1]}")


# ROM encoding

def _source_field(name, sched, program):
    if name in program.constants:
        return CONSTANT_BASE + sched.constant_index[name]
    return sched.registers[name]


def instruction_fields(operation, time, sched, program):
    fields = {"op": operation.code, "function": 0, "destination": NO_DESTINATION,
              "a": 0, "b": 0, "c": 0, "negate_first": 0, "negate_second": 0,
              "stage": 1 if time >= sched.period else 0}
    if operation.code == SFU:
        fields["function"] = operation.function
    if operation.handoff is not None:
        fields["destination"] = HANDOFF_BASE + operation.handoff
    elif operation.code != CMP:
        fields["destination"] = sched.registers[operation.result]
    for key, name in zip("abc", operation.sources):
        fields[key] = _source_field(name, sched, program)
    if operation.code in (FMA, SEL):
        fields["negate_first"], fields["negate_second"] = (int(n) for n in operation.negate)
    return fields


def pack(fields):
    return (fields["op"] | fields["function"] << 3 | fields["destination"] << 6
            | fields["a"] << 13 | fields["b"] << 20 | fields["c"] << 27
            | fields["negate_first"] << 34 | fields["negate_second"] << 35 | fields["stage"] << 36)


def unpack(word):
    return {"op": word & 7, "function": word >> 3 & 7, "destination": word >> 6 & 127,
            "a": word >> 13 & 127, "b": word >> 20 & 127, "c": word >> 27 & 127,
            "negate_first": word >> 34 & 1, "negate_second": word >> 35 & 1,
            "stage": word >> 36 & 1, "spare": word >> 37}


NOP_WORD = pack({"op": NOP, "function": 0, "destination": NO_DESTINATION, "a": 0, "b": 0,
                 "c": 0, "negate_first": 0, "negate_second": 0, "stage": 0})


def encode(program, sched):
    rom = [NOP_WORD] * sched.period
    for index, operation in enumerate(program.operations):
        time = sched.times[index]
        assert rom[time % sched.period] == NOP_WORD
        rom[time % sched.period] = pack(instruction_fields(operation, time, sched, program))
    return rom


def constant_words(program):
    return list(program.constants.values()) + [0] * (CONSTANTS - len(program.constants))


# Register-level simulation of the ROM

def simulate(rom, constants, factors):
    """Runs the ROM over consecutive periods, taking one factor (20 words) per period.

    A factor of None is a bubble: its inputs are not loaded, but the program
    still runs on whatever the registers hold. Returns every factor's
    hand-off words, which its second period writes.
    """
    period = len(rom)
    registers = [0] * REGISTERS
    flag = False
    pending = {}
    handoff = [[None] * HANDOFF_WORDS for _ in factors]
    for period_index in range(len(factors) + 1):
        for cycle in range(period):
            now = period_index * period + cycle

            # results and flag of this cycle, forwarded to this cycle's reads
            arriving = pending.pop(now, [])
            results = [entry for entry in arriving if entry[0] != "flag"]
            if len(results) > 1:
                raise AssertionError(f"{len(results)} results arrive in cycle {cycle}")
            if results and cycle == 0:
                raise AssertionError("a result arrives in cycle 0")
            for kind, target, value, factor in arriving:
                if kind == "flag":
                    flag = value
                elif kind == "register":
                    registers[target] = value
                else:
                    if now // period != factor + 1:
                        raise AssertionError("hand-off word written outside its second period")
                    if handoff[factor][target] is not None:
                        raise AssertionError(f"hand-off slot {target} written twice")
                    handoff[factor][target] = value

            # issue
            fields = unpack(rom[cycle])
            if fields["spare"]:
                raise AssertionError(f"spare bits set in cycle {cycle}")
            factor = period_index - fields["stage"]
            if fields["op"] != NOP and 0 <= factor < len(factors):
                read = [registers[n] if n < REGISTERS else constants[n - CONSTANT_BASE]
                        for n in (fields["a"], fields["b"], fields["c"])]
                code = fields["op"]
                if code == FMA:
                    value = fp32.fma(*read, fields["negate_first"], fields["negate_second"])
                elif code == SFU:
                    value = sfu.evaluate(fields["function"], read[0])
                elif code == CMP:
                    value = fp32.less(read[0], read[1])
                else:
                    value = fp32.select_value(flag, read[0], read[1], fields["negate_first"],
                                              fields["negate_second"])
                destination = fields["destination"]
                if code == CMP:
                    entry = ("flag", None, value, factor)
                elif destination >= HANDOFF_BASE:
                    if not fields["stage"]:
                        raise AssertionError("hand-off write in the first period")
                    entry = ("handoff", destination - HANDOFF_BASE, value, factor)
                else:
                    entry = ("register", destination, value, factor)
                pending.setdefault(now + LATENCY[code], []).append(entry)

            # inputs load at the end of cycle 0
            if cycle == 0 and period_index < len(factors) and factors[period_index] is not None:
                registers[:len(INPUT_NAMES)] = factors[period_index]
    if pending:
        raise AssertionError("results still in flight after the last period")
    return handoff


def verify(sched, factors, program=PROGRAM):
    """Simulates the ROM on the factors back to back; returns the indices that differ from execute()."""
    handoff = simulate(sched.rom, constant_words(program), factors)
    wrong = []
    for index, inputs in enumerate(factors):
        if inputs is not None and handoff[index] != execute(inputs, program)[1]:
            wrong.append(index)
    return wrong


# Polynomial fits

def _atan_ratio(u):
    import numpy
    root = numpy.sqrt(u)
    safe = numpy.where(root > 0, root, 1.0)
    return numpy.where(u > 1e-12, numpy.arctan(safe) / safe, 1.0 - u / 3.0)


def _gamma_function(x):
    import numpy
    a = numpy.sqrt(x)
    safe = numpy.where(a > 1e-3, a, 1.0)
    series = 1.0 / 12.0 + x / 180.0 + x * x / 3780.0
    exact = (1.0 - safe / numpy.tan(safe)) / (4.0 * numpy.where(x > 1e-6, x, 1.0))
    return numpy.where(x > 1e-6, exact, series)


FITS = {
    # name: (function, upper end of the range, degree, scale of the stored coefficients)
    "atan": (_atan_ratio, 1.0, ATAN_DEGREE, 2),
    "gamma": (_gamma_function, (float(sfu.PI) / 2) ** 2, GAMMA_DEGREE, 1),
}


def fit_polynomial(name, points=3000, rounds=150):
    """Near-minimax fit of relative error (Lawson's reweighted least squares), in double."""
    import numpy
    function, upper, degree, scale = FITS[name]
    x = (1 - numpy.cos(numpy.linspace(0, numpy.pi, points))) / 2 * upper
    y = function(x)
    weight = 1 / numpy.abs(y)
    basis = numpy.vander(x, degree + 1, increasing=True)
    lawson = numpy.full(points, 1.0 / points)
    best = None
    for _ in range(rounds):
        root = numpy.sqrt(lawson)
        coefficients = numpy.linalg.lstsq(basis * (weight * root)[:, None], y * weight * root,
                                          rcond=None)[0]
        error = numpy.abs((basis @ coefficients - y) * weight)
        if best is None or error.max() < best[1]:
            best = (coefficients, error.max())
        lawson = lawson * error
        lawson /= lawson.sum()
    return [fp32.to_bits(float(c) * scale) for c in best[0]]


def fit_errors(name, coefficients, points=20001):
    """Largest relative error of the stored polynomial: exact evaluation, and binary32 Horner."""
    import numpy
    function, upper, degree, scale = FITS[name]
    values = numpy.array([fp32.from_bits(c) for c in coefficients]) / scale
    x = numpy.linspace(0, upper, points)
    exact = numpy.max(numpy.abs(numpy.vander(x, degree + 1, increasing=True) @ values / function(x) - 1))
    worst = 0.0
    for sample in x[::20]:
        argument = fp32.to_bits(float(sample))
        partial = coefficients[-1]
        for coefficient in reversed(coefficients[:-1]):
            partial = fp32.fma(partial, argument, coefficient)
        reference = function(numpy.array([fp32.from_bits(argument)]))[0] * scale
        worst = max(worst, abs(fp32.from_bits(partial) / reference - 1))
    return exact, worst


if __name__ == "__main__":
    for fit_name, stored in (("atan", ATAN_COEFFICIENTS), ("gamma", GAMMA_COEFFICIENTS)):
        fresh = fit_polynomial(fit_name)
        print(fit_name, " ".join(f"0x{c:08X}" for c in fresh),
              "same as stored" if tuple(fresh) == stored else "DIFFERENT from stored")
        print("  stored: exact %.3g, binary32 Horner %.3g" % fit_errors(fit_name, stored))
