#!/usr/bin/env python3
import argparse
import copy
import math
import pathlib
import random
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ats_model as ats

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CTU_UNITS = ats.CTU_SIZE // 8

# OPERATION CODES
OP_UNITS = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_DRAIN = 0x04
OP_RESET = 0x05
OP_REGRESET = 0x06
OP_BIST = 0x07
OP_WAIT = 0x08
OP_READMASK = 0x09
OP_SINK = 0x0B
OP_STALL = 0x0C
OP_PACE = 0x0D
OP_ACKRESET = 0x0E
OP_RACEREAD = 0x0F
OP_END = 0xFF

# SINK MODES
SINK_FULL = 0
SINK_RANDOM = 2

# Clk cycles from reg_req of a BIST start to the release of the unit it races
RACE_DELAYS = list(range(2, 14))

# STATUS read within 40 cycles of releasing one 16x16 unit into an idle pipe:
# busy, and the input buffers not empty
STATUS_FILLING = 0x1

# Clk edges at which a descriptor is offered to an idle pipe, counted from
# the first clk edge after the reg_clk edge that samples reg_req of a STATUS
# read
STATUS_RACE_EDGES = list(range(-4, 6))

# Stuck cell of the bist_fault run: macro 32 (prediction buffer 0), word 30,
# beyond the 28 beats of a 16x16 unit
FAULT = (32, 30)

# Stuck cell of the bist_fault_lane run: macro 26 (lane 3, level bank 0),
# word 50, beyond the 16 beats of the 8x8 units that follow
FAULT_LANE = (26, 50)

# Stuck cell of the bist_fault_template run: macro 0 (the first above row's
# 256x128), word 250, beyond the 240 words of a picture row
FAULT_TEMPLATE = (0, 250)

# QPs of the edges run's 16x16 groups whose dequantization scale is odd
# and unshifted
ODD_SCALE_QPS = [2, 3, 2, 3]

# Backpressure phases
PHASE_UNITS = 8
LONG_STALL = 700

# Descriptors released into an idle pipe are all taken within this many
# cycles, because two unit contexts are free.
ACCEPT_WAIT = 100

FILE_WIDTHS = {"desc": 16, "res": 44, "pred": 40, "tpl": 40, "ec": 80, "ops": 64}

MAP_ADDRESSES = list(range(ats.REG_BIST_CYCLES + 1))
OUTSIDE_MAP = [0x0E, 0x0F, 0x10, 0x42, 0x7F, 0x80, 0xFF]


# UNIT PLACEMENT
class Unit:
    def __init__(self, size, ctu_col, ctu_row, col, row, above=None, left=None, **style):
        self.size = size
        self.x = ctu_col * CTU_UNITS + col
        self.y = row
        self.above = (ctu_row > 0 or row > 0) if above is None else above
        self.left = self.x > 0 if left is None else left
        self.style = style

    def desc(self):
        return ats.make_desc(self.size, self.x, self.y, self.above, self.left)


def quad(ctu_col, ctu_row, col, row, span, split, **style):
    """Units of a square of span 8-sample units in z-order; split(col, row)
    decides whether a 16x16 position is coded as four 8x8 units."""
    if span > 2:
        half = span // 2
        units = []
        for dy in (0, half):
            for dx in (0, half):
                units += quad(ctu_col, ctu_row, col + dx, row + dy, half, split, **style)
        return units
    if split(col, row):
        return [Unit(8, ctu_col, ctu_row, col + dx, row + dy, **style) for dy in (0, 1) for dx in (0, 1)]
    return [Unit(16, ctu_col, ctu_row, col, row, **style)]


def never(col, row):
    return False


def always(col, row):
    return True


# SAMPLE FIELDS
def make_residual(rng, size, kind):
    if kind == "zero":
        return [[0] * size for _ in range(size)]
    if kind == "min":
        return [[-1024] * size for _ in range(size)]
    if kind == "max":
        return [[1023] * size for _ in range(size)]
    if kind == "checker":
        return [[1023 if (r + c) % 2 else -1024 for c in range(size)] for r in range(size)]
    if kind == "basis":
        # Signs of one kernel row along each axis, so that one coefficient is largest.
        h = ats.KERNELS[size][rng.randrange(3)][rng.randrange(size)]
        v = ats.KERNELS[size][rng.randrange(3)][rng.randrange(size)]
        return [[1023 if (h[c] >= 0) == (v[r] >= 0) else -1024 for c in range(size)] for r in range(size)]

    if kind == "noise":
        return [[rng.randrange(-1024, 1024) for c in range(size)] for r in range(size)]
    if kind == "sine":
        # Rows follow the first DST-VII basis function down the unit.
        return [[round(600 * math.sin(math.pi * (r + 1) / (2 * size + 1)))] * size for r in range(size)]

    noise = rng.choice([1, 2, 4, 8])
    if kind == "flat":
        return [[ats.clip11(round(rng.gauss(0, noise))) for c in range(size)] for r in range(size)]

    amplitude = rng.choice([8, 20, 40, 80, 160])
    if kind == "smooth":
        gx = rng.uniform(-1, 1) * amplitude / size
        gy = rng.uniform(-1, 1) * amplitude / size
        bend = rng.uniform(-1, 1) * amplitude / (size * size)
        base = rng.uniform(-0.5, 0.5) * amplitude

        def field(r, c):
            return base + gx * c + gy * r + bend * (c - r) ** 2
    elif kind == "edge":
        step = rng.randrange(1, size)
        across_columns = rng.random() < 0.5

        def field(r, c):
            return amplitude if (c if across_columns else r) >= step else -amplitude / 2
    elif kind == "texture":
        fx = rng.randrange(size // 2)
        fy = rng.randrange(size // 2)

        def field(r, c):
            return amplitude * math.cos(math.pi * (2 * c + 1) * fx / (2 * size)) * math.cos(math.pi * (2 * r + 1) * fy / (2 * size))
    elif kind == "ramp":
        from_left = rng.random() < 0.5
        from_top = rng.random() < 0.5

        def field(r, c):
            u = (c + 1) if from_left else (size - c)
            w = (r + 1) if from_top else (size - r)
            return amplitude * u * w / (size * size)
    else:
        raise ValueError(kind)
    return [[ats.clip11(round(field(r, c) + rng.gauss(0, noise))) for c in range(size)] for r in range(size)]


def smooth_field(rng, low=32, high=992):
    base = rng.uniform(low, high)
    gx = rng.uniform(-3, 3)
    gy = rng.uniform(-3, 3)
    return lambda r, c: ats.clip10u(round(base + gx * c + gy * r + rng.gauss(0, 2)))


def make_prediction(rng, size, kind):
    if kind == "low":
        return [[0] * size for _ in range(size)]
    if kind == "high":
        return [[1023] * size for _ in range(size)]
    field = smooth_field(rng)
    return [[field(r, c) for c in range(size)] for r in range(size)]


def error_profile(rng, size):
    amplitude = rng.choice([4, 10, 24, 48, 80])
    shape = rng.choice(["dc", "rising", "falling", "cosine", "noise"])
    frequency = rng.randrange(1, size)
    profile = []
    for n in range(size):
        if shape == "dc":
            value = 1.0
        elif shape == "rising":
            value = (n + 1) / size
        elif shape == "falling":
            value = (size - n) / size
        elif shape == "cosine":
            value = math.cos(math.pi * (2 * n + 1) * frequency / (2 * size))
        else:
            value = rng.uniform(-1, 1)
        profile.append(value * amplitude)
    return profile


def template_error(rng, size, apart=False):
    """Rec - P along one template side. By default the four lines share one
    shape, so that the three kernels see clearly different costs. Apart, each
    line has its own shape, so that the ranking depends on every line."""
    if apart:
        return [[round(value * rng.uniform(0.8, 1.2) + rng.gauss(0, 2)) for value in error_profile(rng, size)]
                for _ in range(4)]
    profile = error_profile(rng, size)
    return [[round(profile[n] * rng.uniform(0.8, 1.2) + rng.gauss(0, 2)) for n in range(size)] for _ in range(4)]


# BEATS
def residual_beats(block, size):
    return [ats.pack_samples(block[r][4 * g:4 * g + 4], 11) for r in range(size) for g in range(size // 4)]


def prediction_beats(block, size):
    beats = [ats.pack_samples(block[r][size - 4:size], 10) for r in range(size - 4)]
    beats += [ats.pack_samples(block[r][4 * g:4 * g + 4], 10) for r in range(size - 4, size) for g in range(size // 4)]
    return beats


def template_beats(above, left, size):
    beats = [ats.pack_samples(above[a][4 * g:4 * g + 4], 10) for a in range(4) for g in range(size // 4)]
    beats += [ats.pack_samples(left[r], 10) for r in range(size)]
    return beats


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = ats.AtsModel()
        self.shadow = None
        self.plan = []
        self.made = 0
        self.released = 0
        self.drained = True
        self.words = {key: [] for key in FILE_WIDTHS}
        self.infos = []

    # UNITS
    def add(self, units):
        self.plan += units

    def make_unit(self, unit):
        rng = self.rng
        model = self.model
        size = unit.size
        col = 8 * unit.x
        row = 8 * unit.y
        style = unit.style

        kind = "zero" if style.get("probe") else style.get("res") or rng.choices(["smooth", "edge", "texture", "ramp", "flat"], [4, 2, 2, 2, 1])[0]
        res = make_residual(rng, size, kind)
        pred = make_prediction(rng, size, style.get("pred", "field"))

        field = smooth_field(rng)
        if model.above_usable(unit.x, size):
            rec_above = [[model.above[a][col + n] for n in range(size)] for a in range(4)]
        else:
            rec_above = [[field(a, n) for n in range(size)] for a in range(4)]
        if model.left_usable(unit.y, size):
            rec_left = [[model.left[b][row + r] for b in range(4)] for r in range(size)]
        else:
            rec_left = [[field(r, b) for b in range(4)] for r in range(size)]
        if style.get("probe"):
            err_above = [[0] * size for _ in range(4)]
            err_left = [[0] * size for _ in range(4)]
        else:
            err_above = template_error(rng, size, style.get("lines") == "apart")
            err_left = template_error(rng, size, style.get("lines") == "apart")
        tpl_above = [[ats.clip10u(rec_above[a][n] - err_above[a][n]) for n in range(size)] for a in range(4)]
        tpl_left = [[ats.clip10u(rec_left[r][b] - err_left[b][r]) for b in range(4)] for r in range(size)]

        desc = unit.desc()
        res_beats = residual_beats(res, size)
        pred_beats = prediction_beats(pred, size)
        tpl_beats = template_beats(tpl_above, tpl_left, size)
        ec_beats, info = model.process_unit(desc, res_beats, pred_beats, tpl_beats, model.qp, model.lam)

        # Equal side choices at both extremes hold for any mix of outcomes.
        if self.shadow is not None:
            shadow = self.shadow
            other, other_info = shadow.process_unit(desc, res_beats, pred_beats, tpl_beats, shadow.qp, shadow.lam)
            same = (info["use_above"], info["use_left"]) == (other_info["use_above"], other_info["use_left"])
            assert same and other == ec_beats, f"{self.name}: unit {self.made} depends on the outcome of a BIST start"

        self.infos.append(info)
        self.words["desc"].append(desc)
        self.words["res"] += res_beats
        self.words["pred"] += pred_beats
        self.words["tpl"] += tpl_beats
        self.words["ec"] += [(side << 64) | levels for levels, side in ec_beats]

    def make_until(self, count):
        assert count <= len(self.plan), f"{self.name}: {count} units released, {len(self.plan)} planned"
        while self.made < count:
            self.make_unit(self.plan[self.made])
            self.made += 1

    # OPERATIONS
    def op(self, code, value=0):
        self.words["ops"].append((code << 56) | value)

    def units(self, count):
        self.make_until(self.released + count)
        self.released += count
        self.drained = False
        self.op(OP_UNITS, self.released)

    def write(self, addr, data):
        self.op(OP_WRITE, (addr << 40) | (data & 0xFFFFFFFF))
        self.model.write(addr, data)
        if self.shadow is not None:
            self.shadow.write(addr, data)

    def read(self, addr, expected=None):
        # The model counts a unit when it is made, the block when it leaves.
        if expected is None:
            assert addr != ats.REG_UNIT_COUNT or self.drained, f"{self.name}: unit count read in traffic"
            expected = self.model.read(addr)
        assert expected is not None, f"{self.name}: register {addr:#x} has no modelled value"
        self.check_outcome(addr, expected, 0xFFFFFFFF)
        self.op(OP_READ, (addr << 40) | expected)

    def read_mask(self, addr, expected, mask):
        self.check_outcome(addr, expected, mask)
        self.op(OP_READMASK, (addr << 40) | expected)
        self.op(0, mask)

    def check_outcome(self, addr, expected, mask):
        if self.shadow is None:
            return
        other = self.shadow.read(addr)
        assert other is not None and other & mask == expected & mask, (
            f"{self.name}: register {addr:#x} depends on the outcome of a BIST start")

    def race_read(self, addr, offer_edge, count, first, second):
        self.make_until(self.released + count)
        self.released += count
        self.drained = False
        self.op(OP_RACEREAD, (addr << 40) | ((offer_edge & 0xFF) << 32) | self.released)
        self.op(0, first)
        self.op(0, second)

    def drain(self):
        self.drained = True
        self.op(OP_DRAIN)

    def wait(self, cycles, first_beat=False):
        self.op(OP_WAIT, (int(first_beat) << 32) | cycles)

    def sink(self, mode):
        self.op(OP_SINK, mode)

    def stall(self, cycles):
        self.op(OP_STALL, cycles)

    def pace(self, first, last, compare):
        self.op(OP_PACE, (first << 32) | (last << 16) | int(compare))

    def reset(self, delay, hold, restart, during=False):
        # Units below the restart index keep their place in the files so
        # that the bench can find every later unit by counting beats.
        self.make_until(restart)
        self.model.reset()
        self.shadow = None
        self.released = restart
        self.drained = True
        self.op(OP_RESET, (int(during) << 48) | (delay << 32) | (hold << 16) | restart)

    def ack_reset(self, addr, data, hold):
        # The write completes, then rst_n clears it with every other register.
        assert self.drained, f"{self.name}: rst_n under a reg_ack with units in flight"
        self.model.write(addr, data)
        self.model.reset()
        self.shadow = None
        self.op(OP_ACKRESET, (hold << 48) | (addr << 40) | (data & 0xFFFFFFFF))

    def reg_reset(self, addr, cycle, data):
        self.op(OP_REGRESET, (addr << 40) | (cycle << 32) | data)

    def bist(self, refuse, fault=None):
        self.op(OP_BIST, (int(fault is not None) << 2) | int(refuse))
        self.model.bist(busy=refuse, fault=fault)
        if not refuse:
            self.shadow = None

    def bist_race(self, count, delay):
        """A start written as the next units are offered may run or be refused.
        The model follows a run at every such start and the shadow a refusal
        at every one, and the two must give the same output beats."""
        assert self.drained, f"{self.name}: a racing BIST start needs an idle pipe"
        if self.shadow is None:
            self.shadow = copy.deepcopy(self.model)
        self.shadow.bist(busy=True)
        self.model.bist()
        self.make_until(self.released + count)
        self.released += count
        self.drained = False
        self.op(OP_BIST, (self.released << 32) | (delay << 8) | 2)

    def end(self):
        self.op(OP_END)
        descs = self.words["desc"]
        assert len(descs) == len(self.plan) == self.made
        ats.check_order(descs)

    # OUTPUT
    def save(self, folder):
        folder = folder / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for key, width in FILE_WIDTHS.items():
            digits = (width + 3) // 4
            text = "".join(f"{word:0{digits}x}\n" for word in self.words[key])
            (folder / f"{key}.mem").write_text(text)


# RUNS
def workload():
    case = Case("workload", 1)
    case.add(quad(0, 0, 0, 0, 4, never) + quad(0, 0, 4, 0, 4, never) + quad(0, 0, 0, 4, 4, never))
    case.add(quad(0, 0, 4, 4, 4, always))
    case.units(12)
    case.drain()
    case.units(16)
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()
    return case


def mixed():
    case = Case("mixed", 2)
    rng = random.Random(20)

    def split(col, row):
        return rng.random() < 0.4

    for ctu_col in (3, 4):
        for col in (0, 4):
            case.add(quad(ctu_col, 1, col, 0, 4, split, lines="apart"))

    # Slice and tile edges inside the stream
    for unit in case.plan:
        if unit.x == 4 * CTU_UNITS:
            unit.left = False
        if rng.random() < 0.15:
            unit.above = False
        if rng.random() < 0.15:
            unit.left = False

    # Probes in a checkerboard read back the edges of the units around them.
    # A probe has a zero residual and a template prediction equal to the
    # stored samples, so every cost is 0 and lane 0 wins with pairing 0
    # unless a stored sample differs.
    probed = quad(5, 1, 0, 0, 4, split) + quad(5, 1, 4, 0, 4, split)
    for unit in probed:
        if (unit.x // 2 + unit.y // 2) % 2 == 1:
            unit.style = {"probe": True}
    case.add(probed)

    case.write(ats.REG_QP, 28)
    case.write(ats.REG_LAMBDA, 40)
    case.units(len(case.plan))
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()
    return case


def backpressure():
    case = Case("backpressure", 3)
    case.add(quad(7, 2, 0, 0, 8, never) + quad(7, 2, 8, 0, 8, never)[:PHASE_UNITS * 3 - 16])
    case.write(ats.REG_QP, 35)

    # The first two units of a phase fill the input buffers, so the pace is
    # taken over the rest.
    for mode in (SINK_FULL, SINK_RANDOM):
        first = case.released
        case.sink(mode)
        case.units(PHASE_UNITS)
        case.drain()
        case.pace(first + 2, case.released - 1, compare=mode != SINK_FULL)

    # The stall holds the first unit's level bank while the loop goes on.
    case.sink(SINK_FULL)
    case.units(PHASE_UNITS)
    case.wait(0, first_beat=True)
    case.stall(LONG_STALL)
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()
    return case


def qp_lambda():
    case = Case("qp_lambda", 4)
    rng = random.Random(40)
    case.add(quad(11, 0, 0, 0, 16, lambda col, row: rng.random() < 0.15)[:28])

    settings = [(22, 20), (37, 300), (0, 0), (51, 65535), (63, 1000), (12, 5), (45, 2000),
                (27, 100), (0, 16), (51, 800), (30, 64), (18, 12), (40, 512)]
    for qp, lam in settings:
        # QP and LAMBDA change while the two released units are in flight.
        case.units(2)
        case.wait(ACCEPT_WAIT)
        case.write(ats.REG_QP, qp)
        case.write(ats.REG_LAMBDA, lam)
        case.read(ats.REG_QP)
        case.drain()
    case.units(2)
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()
    return case


def reset():
    case = Case("reset", 5)
    case.add(quad(2, 0, 0, 0, 8, lambda col, row: col >= 4 and row >= 4))

    # ID is read in the first reg_clk cycle after rst_n
    case.write(ats.REG_QP, 28)
    case.write(ats.REG_LAMBDA, 90)
    case.units(8)
    case.reset(400, 20, 10)
    for addr in MAP_ADDRESSES:
        case.read(addr)

    # ID is read while rst_n is low
    case.write(ats.REG_QP, 35)
    case.units(10)
    case.reset(900, 150, 22, during=True)
    for addr in (ats.REG_QP, ats.REG_LAMBDA, ats.REG_STATUS, ats.REG_UNIT_COUNT):
        case.read(addr)
    case.write(ats.REG_LAMBDA, 150)
    case.units(4)
    case.drain()

    # rst_n while reg_ack is high must not repeat the write
    for addr, data, hold in [(ats.REG_QP, 7, 1), (ats.REG_BIST_CONTROL, 1, 4), (ats.REG_QP, 7, 24),
                             (ats.REG_BIST_CONTROL, 1, 90), (ats.REG_LAMBDA, 9, 200)]:
        case.ack_reset(addr, data, hold)
        case.read(ats.REG_BIST_STATUS if addr == ats.REG_BIST_CONTROL else addr)
    case.units(len(case.plan) - case.released)
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()
    return case


def regreset():
    case = Case("regreset", 6)
    case.add(quad(5, 1, 0, 0, 4, lambda col, row: row >= 2) + quad(5, 1, 4, 0, 4, never)[:2])

    # The two released units are taken before any register reset and must
    # finish untouched by it.
    case.units(2)
    case.wait(ACCEPT_WAIT)
    for cycle in range(8):
        addr = ats.REG_QP if cycle % 2 == 0 else ats.REG_LAMBDA
        data = 20 + cycle if addr == ats.REG_QP else 100 + 37 * cycle
        case.reg_reset(addr, cycle, data)
        case.read(ats.REG_ID)
        case.write(addr, data)
        case.read(addr)
        other = ats.REG_LAMBDA if addr == ats.REG_QP else ats.REG_QP
        case.read(other)
    case.drain()
    case.units(len(case.plan) - case.released)
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()
    return case


def regmap():
    case = Case("regmap", 7)
    case.add(quad(9, 0, 0, 0, 4, lambda col, row: row == 0)[:10] + quad(9, 0, 0, 4, 8, never)[:2 + len(STATUS_RACE_EDGES)])
    unmapped = [0x06, 0x07] + OUTSIDE_MAP

    # Values after reset
    for addr in MAP_ADDRESSES + OUTSIDE_MAP:
        case.read(addr)

    # Read-write registers
    for addr, data in [(ats.REG_CONTROL, 1), (ats.REG_CONTROL, 0), (ats.REG_QP, 17), (ats.REG_QP, 51),
                       (ats.REG_QP, 52), (ats.REG_QP, 63), (ats.REG_QP, 0), (ats.REG_LAMBDA, 0xABCD1234),
                       (ats.REG_LAMBDA, 0xFFFF), (ats.REG_LAMBDA, 0)]:
        case.write(addr, data)
        case.read(addr)

    # Read-only registers and unmapped addresses ignore writes
    for addr in [ats.REG_ID, ats.REG_UNIT_COUNT, ats.REG_STATUS, ats.REG_BIST_STATUS, ats.REG_BIST_FAIL_LO,
                 ats.REG_BIST_FAIL_HI, ats.REG_BIST_FIRST, ats.REG_BIST_CYCLES] + unmapped:
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    case.write(ats.REG_BIST_CONTROL, 0)
    case.read(ats.REG_BIST_CONTROL)
    case.read(ats.REG_BIST_STATUS)

    # Back-to-back accesses
    case.write(ats.REG_LAMBDA, 0x1357)
    case.write(ats.REG_LAMBDA, 0x2468)
    case.write(ats.REG_QP, 9)
    case.read(ats.REG_LAMBDA)
    case.read(ats.REG_QP)
    case.write(ats.REG_QP, 30)
    case.write(ats.REG_LAMBDA, 64)
    case.read(ats.REG_QP)
    case.read(ats.REG_LAMBDA)

    # Hold before any unit
    case.write(ats.REG_CONTROL, 1)
    held_count = case.model.unit_count
    case.units(4)
    case.wait(1000)
    case.read(ats.REG_STATUS)
    case.read(ats.REG_UNIT_COUNT, held_count)
    case.write(ats.REG_CONTROL, 0)
    case.drain()
    case.read(ats.REG_UNIT_COUNT)

    # Hold set while units flow
    case.units(4)
    case.wait(ACCEPT_WAIT)
    case.write(ats.REG_CONTROL, 1)
    case.wait(2000)
    case.read(ats.REG_CONTROL)
    case.write(ats.REG_CONTROL, 0)
    case.drain()
    case.read(ats.REG_UNIT_COUNT)

    # Unit count clear
    case.write(ats.REG_CONTROL, 2)
    case.read(ats.REG_CONTROL)
    case.read(ats.REG_UNIT_COUNT)
    case.units(2)
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.write(ats.REG_CONTROL, 3)
    case.read(ats.REG_CONTROL)
    case.read(ats.REG_UNIT_COUNT)
    case.write(ats.REG_CONTROL, 0)
    case.read(ats.REG_STATUS)

    # Status while a 16x16 unit fills the input buffers, once in each context
    for _ in range(2):
        case.units(1)
        case.read(ats.REG_STATUS, STATUS_FILLING)
        case.drain()
        case.read(ats.REG_STATUS)

    # Status read as a descriptor is taken into the idle pipe, one clk cycle apart
    for offer_edge in STATUS_RACE_EDGES:
        case.race_read(ats.REG_STATUS, offer_edge, 1, case.model.read(ats.REG_STATUS), STATUS_FILLING)
        case.drain()
    case.read(ats.REG_STATUS)
    case.end()
    return case


def bist():
    case = Case("bist", 8)
    first_plan = quad(13, 0, 0, 0, 4, never) + quad(13, 0, 4, 0, 4, lambda col, row: col == 4)
    racing = [Unit(16, 20, 0, 2 * index, 8, above=False, left=False) for index in range(len(RACE_DELAYS))]
    case.add(first_plan + racing + quad(0, 0, 0, 0, 4, lambda col, row: row == 2))
    case.write(ats.REG_QP, 37)

    case.units(6)
    case.wait(30)
    case.bist(refuse=True)
    case.read(ats.REG_BIST_STATUS)
    case.drain()
    case.read(ats.REG_STATUS)
    case.bist(refuse=False)

    # Whether a run clears the refused bit is left open, so only running,
    # done and fail are compared. The cycle count is checked by the bench.
    case.read_mask(ats.REG_BIST_STATUS, ats.BIST_DONE, 0x7)
    case.read(ats.REG_BIST_FAIL_LO)
    case.read(ats.REG_BIST_FAIL_HI)
    case.read(ats.REG_BIST_FIRST)
    case.read_mask(ats.REG_BIST_CYCLES, 0, 0xFFFF0000)
    case.read(ats.REG_STATUS)

    case.units(len(first_plan) - case.released)
    case.drain()
    case.read(ats.REG_UNIT_COUNT)

    # Starts racing a unit offered into an idle pipe. The racing units use no
    # neighbour, and the CTU that follows is new, so every output is the same
    # whether a start ran or was refused.
    for delay in RACE_DELAYS:
        case.bist_race(1, delay)
        case.drain()
    case.read_mask(ats.REG_BIST_STATUS, ats.BIST_DONE, 0x7)
    case.units(len(case.plan) - case.released)
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()
    return case


def bist_fault():
    case = Case("bist_fault", 10)
    case.add(quad(17, 3, 0, 0, 4, lambda col, row: col == 2))

    # The run's plusargs hold one cell of the first prediction buffer stuck
    # at 1 in a word that no unit uses.
    case.bist(refuse=False, fault=FAULT)
    case.read_mask(ats.REG_BIST_STATUS, ats.BIST_DONE | ats.BIST_FAIL, 0x7)
    for addr in (ats.REG_BIST_FAIL_LO, ats.REG_BIST_FAIL_HI, ats.REG_BIST_FIRST):
        case.read(addr)
    case.units(len(case.plan))
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()
    return case


def bist_fault_lane():
    case = Case("bist_fault_lane", 11)
    case.add(quad(18, 3, 0, 0, 4, always))

    # The run's plusargs hold one cell of lane 3's first level bank stuck at
    # 1 in a word that no 8x8 unit uses.
    case.bist(refuse=False, fault=FAULT_LANE)
    case.read_mask(ats.REG_BIST_STATUS, ats.BIST_DONE | ats.BIST_FAIL, 0x7)
    for addr in (ats.REG_BIST_FAIL_LO, ats.REG_BIST_FAIL_HI, ats.REG_BIST_FIRST):
        case.read(addr)
    case.units(len(case.plan))
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()
    return case


def bist_fault_template():
    case = Case("bist_fault_template", 12)
    case.add(quad(21, 3, 0, 0, 4, lambda col, row: row == 2))

    # The run's plusargs hold one cell of the template store's first above
    # row stuck at 1 in a word that no unit uses.
    case.bist(refuse=False, fault=FAULT_TEMPLATE)
    case.read_mask(ats.REG_BIST_STATUS, ats.BIST_DONE | ats.BIST_FAIL, 0x7)
    for addr in (ats.REG_BIST_FAIL_LO, ats.REG_BIST_FAIL_HI, ats.REG_BIST_FIRST):
        case.read(addr)
    case.units(len(case.plan))
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()
    return case


def edges():
    case = Case("edges", 9)
    last_ctu = ats.PICTURE_WIDTH // ats.CTU_SIZE - 1

    # Picture top, first and last CTU
    first_row = [Unit(8, 0, 0, 0, 0, res="zero"),
                 Unit(8, 0, 0, 1, 0, res="checker", pred="high"),
                 Unit(8, 0, 0, 2, 0, res="basis", pred="low"),
                 Unit(16, 0, 0, 0, 14, res="basis"),
                 Unit(16, 0, 0, 2, 14, res="min", pred="low")]
    first_row += quad(last_ctu, 0, 14, 14, 2, always)
    first_row[-1].style = {"res": "max", "pred": "high"}

    # Second CTU row, its above rows from the first
    qp_zero = [Unit(16, 0, 1, 0, 0, res="basis"),
               Unit(16, 0, 1, 2, 0, res="zero"),
               Unit(8, 0, 1, 0, 2, res="checker")]
    qp_max = [Unit(16, 0, 1, 4, 0, res="min", pred="low"),
              Unit(16, 0, 1, 6, 0, res="max", pred="high"),
              Unit(8, 0, 1, 4, 2, above=False, left=False),
              Unit(8, 0, 1, 5, 2, res="basis")]
    last_column = quad(last_ctu, 1, 14, 0, 2, always) + [Unit(16, last_ctu, 1, 12, 2, res="basis"),
                                                         Unit(16, last_ctu, 1, 14, 2, res="checker")]
    # Extreme residuals at QP 0, each with a probe to its right and below
    extremes = []
    for index, kind in enumerate(["basis", "checker", "max", "min", "basis", "texture", "basis", "edge"]):
        col = 4 * index
        extremes += [Unit(16, 8, 2, col, 0, res=kind), Unit(16, 8, 2, col + 2, 0, probe=True),
                     Unit(16, 8, 2, col, 2, probe=True), Unit(16, 8, 2, col + 2, 2, res=kind)]

    # The dequantization's rounding constant shows only where the shift is
    # zero, in 16x16 units below QP 6, and its low bit only with an odd scale.
    # Levels of a noise residual hit every residue.
    odd_scale = []
    for index in range(len(ODD_SCALE_QPS)):
        col = 4 * index
        odd_scale += [Unit(16, 12, 2, col, 0, res="noise"), Unit(16, 12, 2, col + 2, 0, probe=True),
                      Unit(16, 12, 2, col, 2, probe=True), Unit(16, 12, 2, col + 2, 2, res="noise")]
    # DST-VII rows down an 8x8 and a 16x16 unit without neighbours, each
    # followed by units with templates above, left and on both sides
    sine = quad(2, 0, 0, 0, 2, always, res="sine") + quad(2, 0, 2, 0, 2, never, res="sine")
    sine += quad(2, 0, 0, 2, 4, never, res="sine")
    sine += [Unit(16, 3, 0, 0, 0, res="sine")] + quad(3, 0, 2, 0, 2, never, res="sine")
    sine += quad(3, 0, 0, 2, 4, never, res="sine")
    sine[0].left = False
    sine[9].left = False
    case.add(first_row + qp_zero + qp_max + last_column + extremes + odd_scale + sine)

    case.units(len(first_row))
    case.drain()
    case.write(ats.REG_QP, 0)
    case.units(len(qp_zero))
    case.drain()
    case.write(ats.REG_QP, 51)
    case.write(ats.REG_LAMBDA, 0)
    case.units(len(qp_max))
    case.drain()
    case.write(ats.REG_QP, 32)
    case.write(ats.REG_LAMBDA, 64)
    case.units(len(last_column))
    case.drain()
    case.write(ats.REG_QP, 0)
    case.units(len(extremes))
    case.drain()
    for qp in ODD_SCALE_QPS:
        case.write(ats.REG_QP, qp)
        case.units(4)
        case.drain()
    case.write(ats.REG_QP, 22)
    case.units(len(sine))
    case.drain()
    case.read(ats.REG_UNIT_COUNT)
    case.end()

    # The first sine unit's figures follow from the DST-VII kernel alone.
    first = case.infos[len(case.plan) - len(sine)]
    assert first["desc"]["size"] == 8 and not first["use_above"] and not first["use_left"]
    assert first["J"] == [27328, 22720, 25792, 118848] and first["pair"] == 1, first["J"]
    return case


RUNS = [workload, mixed, backpressure, qp_lambda, reset, regreset, regmap, bist, bist_fault, bist_fault_lane,
        bist_fault_template, edges]

README = """Bench cases
===========

Every file in this folder is generated by ``model/gen_cases.py`` from the
reference model. Regenerate with ``python3 model/gen_cases.py`` and check
the committed files with ``python3 model/gen_cases.py --check``. The file
formats and operation codes are given in ``doc/plan.rst`` (Verification).

Each folder is one run of the testbench, named by its ``+test=`` value.

===================  =====  ======================================================================
run                  units  contents
===================  =====  ======================================================================
{rows}
===================  =====  ======================================================================

Register writes that must apply to given units are made either with the
pipe drained or after a ``WAIT`` of {wait} cycles that follows the release of
two units into an idle pipe. Both descriptors are taken in that time, so
the write applies from the next release on, as the model assumes.
"""

SUMMARY = {
    "workload": "12 dependent 16x16 units, drain, 16 dependent 8x8 units, QP 32",
    "mixed": "8x8 and 16x16 units over three CTUs, some neighbours unavailable, probes, QP 28",
    "backpressure": "16x16 units with ec_ready high, random, then stalled for 700 cycles",
    "qp_lambda": "QP and LAMBDA written every two units while they flow",
    "reset": "rst_n in mid-traffic and under reg_ack, reads after and inside a reset",
    "regreset": "reg_rst_n at each reg_clk cycle of a QP or LAMBDA write",
    "regmap": "every register, saturation, hold, unit count clear, status while filling and as a unit is taken",
    "bist": "start refused while busy, a run, units on an empty store, starts racing a unit",
    "bist_fault": "a run that finds a stuck cell in prediction buffer 0, then units",
    "bist_fault_lane": "a run that finds a stuck cell in lane 3's first level bank, then 8x8 units",
    "bist_fault_template": "a run that finds a stuck cell in above row 0's wide macro, then units",
    "edges": "picture edges, CTU row boundary, extreme samples, QP 0 to 3 and 51, probes, DST-VII rows",
}


def write_all(folder):
    rows = []
    for run in RUNS:
        case = run()
        case.save(folder)
        rows.append(f"{case.name:<19}  {len(case.plan):>5}  {SUMMARY[case.name]}")
    (folder / "README.rst").write_text(README.format(rows="\n".join(rows), wait=ACCEPT_WAIT))


def compare(fresh, committed):
    differ = []
    names = {path.relative_to(fresh) for path in fresh.rglob("*") if path.is_file()}
    names |= {path.relative_to(committed) for path in committed.rglob("*") if path.is_file()}
    for name in sorted(names):
        new = fresh / name
        old = committed / name
        if not new.exists() or not old.exists() or new.read_bytes() != old.read_bytes():
            differ.append(name)
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    args = parser.parse_args()
    if not args.check:
        args.out.mkdir(parents=True, exist_ok=True)
        write_all(args.out)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        write_all(fresh)
        differ = compare(fresh, args.out)
    for name in differ:
        print(f"gen_cases: {name} differs from its generator")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
