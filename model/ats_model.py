import json
import pathlib

KERNEL_FILE = pathlib.Path(__file__).resolve().parent / "kernels.json"
KERNELS = {int(size): tables for size, tables in json.loads(KERNEL_FILE.read_text())["kernels"].items()}

QUANT_SCALE = [26214, 23302, 20560, 18396, 16384, 14564]
DEQUANT_SCALE = [40, 45, 51, 57, 64, 72]

PICTURE_WIDTH = 3840
CTU_SIZE = 128
TEMPLATE_ROWS = 4

# REGISTER MAP
REG_ID = 0x00
REG_CONTROL = 0x01
REG_QP = 0x02
REG_LAMBDA = 0x03
REG_UNIT_COUNT = 0x04
REG_STATUS = 0x05
REG_BIST_CONTROL = 0x08
REG_BIST_STATUS = 0x09
REG_BIST_FAIL_LO = 0x0A
REG_BIST_FAIL_HI = 0x0B
REG_BIST_FIRST = 0x0C
REG_BIST_CYCLES = 0x0D

ATS_ID = 0x41545301
QP_RESET = 32
LAMBDA_RESET = 64
QP_MAX = 51
STATUS_IDLE = 0x2

BIST_RUNNING = 0x1
BIST_DONE = 0x2
BIST_FAIL = 0x4
BIST_REFUSED = 0x8
BIST_FIRST_VALID = 1 << 31


# SATURATION
def clip(value, low, high):
    return max(low, min(high, value))


def clip16(value):
    return clip(value, -32768, 32767)


def clip11(value):
    return clip(value, -1024, 1023)


def clip10u(value):
    return clip(value, 0, 1023)


def log2_size(size):
    assert size in (8, 16)
    return 4 if size == 16 else 3


# BEAT PACKING
def pack_samples(samples, width):
    word = 0
    for i, sample in enumerate(samples):
        word |= (sample & ((1 << width) - 1)) << (width * i)
    return word


def unpack_samples(word, width, signed, count=4):
    mask = (1 << width) - 1
    out = []
    for i in range(count):
        value = (word >> (width * i)) & mask
        if signed and value >> (width - 1):
            value -= 1 << width
        out.append(value)
    return out


def beat_samples(beat, width, signed):
    if isinstance(beat, int):
        return unpack_samples(beat, width, signed)
    return list(beat)


# DESCRIPTOR
def make_desc(size, x, y, above, left):
    assert size in (8, 16)
    assert 0 <= x < PICTURE_WIDTH // 8 and 0 <= y < CTU_SIZE // 8
    if size == 16:
        assert x % 2 == 0 and y % 2 == 0
    return (size == 16) | (x << 1) | (y << 10) | (int(bool(above)) << 14) | (int(bool(left)) << 15)


def parse_desc(desc):
    return {"size": 16 if desc & 1 else 8,
            "x": (desc >> 1) & 0x1FF,
            "y": (desc >> 10) & 0xF,
            "above": (desc >> 14) & 1,
            "left": (desc >> 15) & 1}


def check_order(descs):
    """Each unit's above rows are read before the previous unit writes back,
    so no unit may share a column with the unit just before it."""
    for index in range(1, len(descs)):
        prev = parse_desc(descs[index - 1])
        cur = parse_desc(descs[index])
        prev_first = 8 * prev["x"]
        prev_last = prev_first + prev["size"] - 1
        cur_first = 8 * cur["x"]
        cur_last = cur_first + cur["size"] - 1
        overlap = prev_first <= cur_last and cur_first <= prev_last
        assert not overlap, (
            f"unit {index} (x {cur['x']}, y {cur['y']}) reads above rows in columns "
            f"written back by unit {index - 1} (x {prev['x']}, y {prev['y']})")


# FORWARD TRANSFORM
def forward_pass1(res, h, size):
    shift = log2_size(size) + 2
    kernel = KERNELS[size][h]
    return [[clip16((sum(kernel[k][c] * res[r][c] for c in range(size)) + (1 << (shift - 1))) >> shift)
             for k in range(size)]
            for r in range(size)]


def forward_pass2(inter, v, size):
    shift = log2_size(size) + 6
    kernel = KERNELS[size][v]
    return [[clip16((sum(kernel[j][r] * inter[r][k] for r in range(size)) + (1 << (shift - 1))) >> shift)
             for k in range(size)]
            for j in range(size)]


def forward(res, pair, size):
    return forward_pass2(forward_pass1(res, pair // 3, size), pair % 3, size)


# QUANTIZATION, RATE AND DISTORTION
def quant_params(qp, size):
    extra = 1 if size == 8 else 0
    qbits = 14 + qp // 6 + extra
    return QUANT_SCALE[qp % 6], qbits, 85 << (qbits - 8)


def quantize_one(coef, qp, size):
    scale, qbits, offset = quant_params(qp, size)
    magnitude = abs(coef) * scale
    level_abs = min(32767, (magnitude + offset) >> qbits)
    dist_term = clip((magnitude - (level_abs << qbits)) >> (qbits - 7), -255, 255)
    rate_term = 1 if level_abs == 0 else 2 * (level_abs.bit_length() - 1) + 4
    level = -level_abs if coef < 0 else level_abs
    return level, rate_term, dist_term


def quantize(coefs, qp, size):
    levels = [[0] * size for _ in range(size)]
    rate = 0
    dist = 0
    last = 0
    for j in range(size):
        for k in range(size):
            level, rate_term, dist_term = quantize_one(coefs[j][k], qp, size)
            levels[j][k] = level
            rate += rate_term
            dist += dist_term * dist_term
            if level:
                last = j * size + k
    return levels, rate, dist, last


# TEMPLATE COST AND RANKING
def side_costs(rows, size):
    costs = []
    for t in range(3):
        kernel = KERNELS[size][t]
        total = 0
        for samples in rows:
            for k in range(size):
                total += abs(sum(kernel[k][n] * samples[n] for n in range(size))) >> 5
        costs.append(total)
    return costs


def template_costs(err_above, err_left, size, use_above, use_left):
    horizontal = side_costs(err_above, size) if use_above else [0, 0, 0]
    columns = [[err_left[r][b] for r in range(size)] for b in range(TEMPLATE_ROWS)]
    vertical = side_costs(columns, size) if use_left else [0, 0, 0]
    return horizontal, vertical


def rank(horizontal, vertical):
    order = sorted(range(9), key=lambda p: (horizontal[p // 3] + vertical[p % 3], p))
    return order[:4]


# DECISION
def decide(costs, lam):
    best = 0
    best_cost = None
    for lane, (rate, dist) in enumerate(costs):
        cost = dist + lam * rate
        if best_cost is None or cost < best_cost:
            best = lane
            best_cost = cost
    return best


# RECONSTRUCTION
def dequantize(levels, qp, size):
    extra = 1 if size == 8 else 0
    scale = DEQUANT_SCALE[qp % 6] << (qp // 6 + extra)
    return [[clip16((levels[j][k] * scale + 32) >> 6) for k in range(size)] for j in range(size)]


def inverse_columns(dequant, v, size):
    kernel = KERNELS[size][v]
    return [[clip16((sum(kernel[j][r] * dequant[j][k] for j in range(size)) + 64) >> 7)
             for k in range(size)]
            for r in range(size)]


def edge_positions(size):
    positions = [(r, c) for r in range(size - 4) for c in range(size - 4, size)]
    positions += [(r, c) for r in range(size - 4, size) for c in range(size)]
    return positions


def inverse_edge_rows(inter, h, size):
    """Returns the residual block with only the edge samples filled in; the
    other positions are None."""
    kernel = KERNELS[size][h]
    out = [[None] * size for _ in range(size)]
    for r, c in edge_positions(size):
        out[r][c] = clip11((sum(kernel[k][c] * inter[r][k] for k in range(size)) + 256) >> 9)
    return out


def pred_edge_samples(pred_edge_beats, size):
    pred = [[None] * size for _ in range(size)]
    beats = [beat_samples(beat, 10, False) for beat in pred_edge_beats]
    assert len(beats) == 2 * size - 4
    for r in range(size - 4):
        for i in range(4):
            pred[r][size - 4 + i] = beats[r][i]
    groups = size // 4
    for a in range(4):
        for g in range(groups):
            for i in range(4):
                pred[size - 4 + a][4 * g + i] = beats[size - 4 + a * groups + g][i]
    return pred


def reconstruct_edges(levels, pair, qp, size, pred_edge_beats):
    inter = inverse_columns(dequantize(levels, qp, size), pair % 3, size)
    resid = inverse_edge_rows(inter, pair // 3, size)
    pred = pred_edge_samples(pred_edge_beats, size)
    rec = [[None] * size for _ in range(size)]
    for r, c in edge_positions(size):
        rec[r][c] = clip10u(pred[r][c] + resid[r][c])
    bottom_rows = [[rec[size - 4 + a][c] for c in range(size)] for a in range(4)]
    right_cols = [[rec[r][size - 4 + b] for b in range(4)] for r in range(size)]
    return bottom_rows, right_cols


# OUTPUT BEATS
def level_beats(levels, pair, size, last):
    groups = size // 4
    count = size * groups
    beats = []
    for beat in range(count):
        j, g = divmod(beat, groups)
        word = pack_samples(levels[j][4 * g:4 * g + 4], 16)
        side = pair | ((size == 16) << 4) | (last << 5)
        side |= (beat == 0) << 13
        side |= (beat == count - 1) << 14
        beats.append((word, side))
    return beats


# STREAM UNPACKING
def residual_block(res_beats, size):
    groups = size // 4
    assert len(res_beats) == size * groups
    block = [[0] * size for _ in range(size)]
    for beat_index, beat in enumerate(res_beats):
        r, g = divmod(beat_index, groups)
        for i, sample in enumerate(beat_samples(beat, 11, True)):
            block[r][4 * g + i] = sample
    return block


def template_prediction(tpl_beats, size):
    groups = size // 4
    assert len(tpl_beats) == 2 * size
    beats = [beat_samples(beat, 10, False) for beat in tpl_beats]
    above = [[0] * size for _ in range(4)]
    for a in range(4):
        for g in range(groups):
            for i in range(4):
                above[a][4 * g + i] = beats[a * groups + g][i]
    left = [beats[size + r][:4] for r in range(size)]
    return above, left


class AtsModel:
    def __init__(self):
        self.above = [[0] * PICTURE_WIDTH for _ in range(TEMPLATE_ROWS)]
        self.left = [[0] * CTU_SIZE for _ in range(TEMPLATE_ROWS)]
        self.reset()

    # RESETS
    def clear_store(self):
        self.above_valid = [False] * (PICTURE_WIDTH // 8)
        self.left_valid = [False] * (CTU_SIZE // 8)

    def reset(self):
        self.clear_store()
        self.control = 0
        self.qp = QP_RESET
        self.lam = LAMBDA_RESET
        self.unit_count = 0
        self.bist_status = 0
        self.bist_fail = 0
        self.bist_first = 0
        self.bist_cycles = 0

    def bist(self, busy=False, fault=None):
        """A start while busy is refused and changes nothing else. A fault is
        the (macro, address) of one stuck cell, found first. The cycle count of
        a run is not modelled, so BIST_CYCLES reads None after one."""
        if busy:
            self.bist_status |= BIST_REFUSED
            return False
        self.clear_store()
        self.bist_status = BIST_DONE
        self.bist_fail = 0
        self.bist_first = 0
        if fault is not None:
            macro, address = fault
            self.bist_status |= BIST_FAIL
            self.bist_fail = 1 << macro
            self.bist_first = BIST_FIRST_VALID | (macro << 16) | address
        self.bist_cycles = None
        return True

    # REGISTER PORT
    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == REG_CONTROL:
            self.control = data & 1
            if data & 2:
                self.unit_count = 0
        elif addr == REG_QP:
            self.qp = min(data & 0x3F, QP_MAX)
        elif addr == REG_LAMBDA:
            self.lam = data & 0xFFFF
        elif addr == REG_BIST_CONTROL and data & 1:
            self.bist()

    def read(self, addr):
        values = {REG_ID: ATS_ID,
                  REG_CONTROL: self.control,
                  REG_QP: self.qp,
                  REG_LAMBDA: self.lam,
                  REG_UNIT_COUNT: self.unit_count,
                  REG_STATUS: STATUS_IDLE,
                  REG_BIST_STATUS: self.bist_status,
                  REG_BIST_FAIL_LO: self.bist_fail & 0xFFFFFFFF,
                  REG_BIST_FAIL_HI: self.bist_fail >> 32,
                  REG_BIST_FIRST: self.bist_first,
                  REG_BIST_CYCLES: self.bist_cycles}
        return values.get(addr, 0)

    # TEMPLATE STORE
    def above_usable(self, x, size):
        return all(self.above_valid[x + g] for g in range(size // 8))

    def left_usable(self, y, size):
        return all(self.left_valid[y + g] for g in range(size // 8))

    def above_word(self, row, index):
        return pack_samples(self.above[row][16 * index:16 * index + 16], 10)

    def left_word(self, column, index):
        return pack_samples(self.left[column][4 * index:4 * index + 4], 10)

    def write_back(self, x, y, size, bottom_rows, right_cols):
        for a in range(TEMPLATE_ROWS):
            for c in range(size):
                self.above[a][8 * x + c] = bottom_rows[a][c]
        for b in range(TEMPLATE_ROWS):
            for r in range(size):
                self.left[b][8 * y + r] = right_cols[r][b]
        for g in range(size // 8):
            self.above_valid[x + g] = True
            self.left_valid[y + g] = True

    # UNIT
    def process_unit(self, desc, res_beats, pred_beats, tpl_beats, qp, lam):
        fields = parse_desc(desc)
        size = fields["size"]
        x = fields["x"]
        y = fields["y"]
        col = 8 * x
        row = 8 * y
        assert 0 <= qp <= QP_MAX and 0 <= lam <= 0xFFFF
        assert col + size <= PICTURE_WIDTH and row + size <= CTU_SIZE

        pred_above, pred_left = template_prediction(tpl_beats, size)
        use_above = bool(fields["above"]) and self.above_usable(x, size)
        use_left = bool(fields["left"]) and self.left_usable(y, size)
        err_above = [[self.above[a][col + n] - pred_above[a][n] for n in range(size)] for a in range(TEMPLATE_ROWS)]
        err_left = [[self.left[b][row + r] - pred_left[r][b] for b in range(TEMPLATE_ROWS)] for r in range(size)]
        horizontal, vertical = template_costs(err_above, err_left, size, use_above, use_left)
        ranking = rank(horizontal, vertical)

        res = residual_block(res_beats, size)
        lanes = []
        for pair in ranking:
            coefs = forward(res, pair, size)
            levels, rate, dist, last = quantize(coefs, qp, size)
            lanes.append({"pair": pair, "coefs": coefs, "levels": levels, "rate": rate,
                          "dist": dist, "last": last, "cost": dist + lam * rate})
        winner = decide([(lane["rate"], lane["dist"]) for lane in lanes], lam)
        best = lanes[winner]

        ec_beats = level_beats(best["levels"], best["pair"], size, best["last"])
        bottom_rows, right_cols = reconstruct_edges(best["levels"], best["pair"], qp, size, pred_beats)
        self.write_back(x, y, size, bottom_rows, right_cols)
        self.unit_count = (self.unit_count + 1) & 0xFFFFFFFF

        info = {"desc": fields, "qp": qp, "lambda": lam,
                "use_above": use_above, "use_left": use_left,
                "err_above": err_above, "err_left": err_left,
                "H": horizontal, "V": vertical,
                "costs": [horizontal[p // 3] + vertical[p % 3] for p in range(9)],
                "ranking": ranking, "lanes": lanes,
                "rate": [lane["rate"] for lane in lanes],
                "dist": [lane["dist"] for lane in lanes],
                "last": [lane["last"] for lane in lanes],
                "J": [lane["cost"] for lane in lanes],
                "winner": winner, "pair": best["pair"], "residual": res,
                "bottom_rows": bottom_rows, "right_cols": right_cols}
        return ec_beats, info
