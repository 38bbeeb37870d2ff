#!/usr/bin/env python3
import argparse
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ats_model as model  # noqa: E402

CTU = model.CTU_SIZE


def zorder_units(rng, ctu_x, ctu_y, split_chance):
    """Units of one CTU in z-order: each 16x16 block is one unit or four 8x8 units."""
    units = []

    def visit(x, y, size):
        if size == 16:
            if rng.random() < split_chance:
                for dy in (0, 8):
                    for dx in (0, 8):
                        units.append((8, x + dx, y + dy))
            else:
                units.append((16, x, y))
            return
        half = size // 2
        for dy in (0, half):
            for dx in (0, half):
                visit(x + dx, y + dy, half)

    visit(ctu_x * CTU, 0, CTU)
    return [(size, col, row, ctu_y) for size, col, row in units]


def smooth_block(rng, rows, cols, low, high, noise):
    base = rng.randint(low, high)
    slope_r = rng.uniform(-3, 3)
    slope_c = rng.uniform(-3, 3)
    return [[int(base + slope_r * r + slope_c * c + rng.gauss(0, noise)) for c in range(cols)] for r in range(rows)]


def clip10(value):
    return max(0, min(1023, value))


def unit_stimulus(rng, store, size, col, row):
    """Residual, prediction edge and template prediction beats of one unit."""
    residual = smooth_block(rng, size, size, -60, 60, 25)
    if rng.random() < 0.1:
        residual = [[rng.choice((-1024, 1023)) for _ in range(size)] for _ in range(size)]
    res_beats = []
    for r in range(size):
        for g in range(size // 4):
            samples = [max(-1024, min(1023, residual[r][4 * g + i])) for i in range(4)]
            res_beats.append(model.pack_samples(samples, 11))

    pred = [[clip10(v) for v in line] for line in smooth_block(rng, size, size, 100, 900, 6)]
    if rng.random() < 0.1:
        pred = [[rng.choice((0, 1023)) for _ in range(size)] for _ in range(size)]
    pred_beats = [model.pack_samples(pred[r][size - 4:], 10) for r in range(size - 4)]
    for a in range(4):
        for g in range(size // 4):
            pred_beats.append(model.pack_samples(pred[size - 4 + a][4 * g:4 * g + 4], 10))

    # Template prediction near the stored neighbours, so that the costs differ.
    tpl_beats = []
    noise = rng.choice((2, 8, 30))
    for a in range(4):
        for g in range(size // 4):
            samples = [clip10(store.above[a][col + 4 * g + i] + int(rng.gauss(0, noise))) for i in range(4)]
            tpl_beats.append(model.pack_samples(samples, 10))
    for r in range(size):
        samples = [clip10(store.left[b][row + r] + int(rng.gauss(0, noise))) for b in range(4)]
        tpl_beats.append(model.pack_samples(samples, 10))
    return res_beats, pred_beats, tpl_beats


# A few units carry levels near full scale, so that the saturation in
# dequantization and in both inverse passes is reached.
def synthetic_levels(rng, size):
    kind = rng.choice(("full", "sparse", "mixed"))
    levels = [[0] * size for _ in range(size)]
    for j in range(size):
        for k in range(size):
            if kind == "full":
                levels[j][k] = rng.choice((-32768, 32767, -32767))
            elif kind == "sparse" and rng.random() < 0.1:
                levels[j][k] = rng.randint(-32768, 32767)
            elif kind == "mixed":
                levels[j][k] = rng.randint(-2000, 2000)
    return levels


class Writer:
    def __init__(self):
        self.units = []
        self.tpl = []
        self.pred = []
        self.lvl = []

    def add(self, desc, qp, ranking, pair, tpl_beats, pred_beats, lvl_words, synthetic):
        pairs = sum(p << (4 * i) for i, p in enumerate(ranking))
        word = desc | (qp << 16) | (pairs << 22) | (pair << 38) | (int(synthetic) << 42)
        self.units.append(word)
        self.tpl += tpl_beats
        self.pred += pred_beats
        self.lvl += lvl_words


def run_unit(rng, store, writer, size, col, row, above, left, qp, synthetic):
    desc = model.make_desc(size, col // 8, row // 8, above, left)
    res_beats, pred_beats, tpl_beats = unit_stimulus(rng, store, size, col, row)
    before = copy.deepcopy(store)
    ec_beats, info = store.process_unit(desc, res_beats, pred_beats, tpl_beats, qp, 64)
    pair = info["pair"]
    lvl_words = [word for word, _ in ec_beats]
    if synthetic:
        levels = synthetic_levels(rng, size)
        pair = rng.randrange(9)
        lvl_words = [word for word, _ in model.level_beats(levels, pair, size, 0)]
        bottom_rows, right_cols = model.reconstruct_edges(levels, pair, qp, size, pred_beats)
        store.above, store.left = before.above, before.left
        store.above_valid, store.left_valid = before.above_valid, before.left_valid
        store.write_back(col // 8, row // 8, size, bottom_rows, right_cols)
    writer.add(desc, qp, info["ranking"], pair, tpl_beats, pred_beats, lvl_words, synthetic)
    return desc


def write_mem(path, words, width):
    digits = (width + 3) // 4
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_store(folder, name, store):
    """Expected words and masks of every valid 8-sample group."""
    above = []
    above_mask = []
    for a in range(4):
        for index in range(256):
            word = 0
            mask = 0
            for half in range(2):
                group = 2 * index + half
                if group < len(store.above_valid) and store.above_valid[group]:
                    for s in range(8):
                        n = 8 * half + s
                        word |= store.above[a][16 * index + n] << (10 * n)
                        mask |= 0x3FF << (10 * n)
            above.append(word)
            above_mask.append(mask)
    left = []
    left_mask = []
    for b in range(4):
        for index in range(32):
            valid = store.left_valid[index // 2]
            left.append(store.left_word(b, index) if valid else 0)
            left_mask.append((1 << 40) - 1 if valid else 0)
    valid_word = sum(int(v) << i for i, v in enumerate(store.above_valid))
    valid_word |= sum(int(v) << (480 + i) for i, v in enumerate(store.left_valid))
    write_mem(folder / f"{name}_above.mem", above, 160)
    write_mem(folder / f"{name}_above_mask.mem", above_mask, 160)
    write_mem(folder / f"{name}_left.mem", left, 40)
    write_mem(folder / f"{name}_left_mask.mem", left_mask, 40)
    write_mem(folder / f"{name}_valid.mem", [valid_word], 496)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.folder.mkdir(parents=True, exist_ok=True)

    store = model.AtsModel()
    writer = Writer()
    descs = []
    counts = []

    def segment(units, unavailable_chance, synthetic_chance):
        for size, col, row, ctu_row in units:
            above = (row > 0 or ctu_row > 0) and rng.random() >= unavailable_chance
            left = col > 0 and rng.random() >= unavailable_chance
            qp = rng.choice((22, 27, 32, 37)) if rng.random() < 0.8 else rng.choice((0, 51))
            synthetic = rng.random() < synthetic_chance
            descs.append(run_unit(rng, store, writer, size, col, row, above, left, qp, synthetic))
        counts.append(len(units))

    # Segment 1: a full CTU and the top half of the next, mostly dependent.
    first = zorder_units(rng, 3, 0, 0.4)
    second = [u for u in zorder_units(rng, 4, 0, 0.4) if u[2] < 64]
    segment(first + second, 0.1, 0.08)
    write_store(args.folder, "store1", store)

    # A unit in flight when the pipe reset falls; its write-back never lands.
    dropped = copy.deepcopy(store)
    segment(zorder_units(rng, 7, 0, 0.0)[:1], 0.0, 0.0)
    store = dropped
    store.reset()

    # Segment 2 after the reset: the store is empty whatever the descriptors say.
    segment([u for u in zorder_units(rng, 5, 0, 0.5) if u[2] < 32], 0.0, 0.1)

    # Segment 3 after BIST, which also empties the store.
    store.bist()
    segment([u for u in zorder_units(rng, 6, 0, 0.5) if u[2] < 32], 0.0, 0.0)
    write_store(args.folder, "store2", store)

    model.check_order(descs)
    write_mem(args.folder / "units.mem", writer.units, 44)
    write_mem(args.folder / "tpl.mem", writer.tpl, 40)
    write_mem(args.folder / "pred.mem", writer.pred, 40)
    write_mem(args.folder / "lvl.mem", writer.lvl, 64)
    (args.folder / "segments.txt").write_text(" ".join(str(c) for c in counts) + "\n")
    print(f"{len(writer.units)} units in segments {counts}")


if __name__ == "__main__":
    main()
