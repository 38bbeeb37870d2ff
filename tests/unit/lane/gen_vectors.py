#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ats_model  # noqa: E402

RESIDUAL_MIN = -1024
RESIDUAL_MAX = 1023


# RESIDUAL PATTERNS
def extreme_for(size, pair, rng):
    """Full-scale residual whose signs follow one basis function, so that one
    coefficient reaches its largest magnitude."""
    kernel_h = ats_model.KERNELS[size][pair // 3]
    kernel_v = ats_model.KERNELS[size][pair % 3]
    j = rng.randrange(size)
    k = rng.randrange(size)
    negate = rng.random() < 0.5
    block = []
    for r in range(size):
        row = []
        for c in range(size):
            positive = kernel_v[j][r] * kernel_h[k][c] >= 0
            if negate:
                positive = not positive
            row.append(RESIDUAL_MAX if positive else RESIDUAL_MIN)
        block.append(row)
    return block


def residual(size, pair, kind, rng):
    if kind == "random":
        return [[rng.randint(RESIDUAL_MIN, RESIDUAL_MAX) for _ in range(size)] for _ in range(size)]
    if kind == "small":
        return [[rng.randint(-6, 6) for _ in range(size)] for _ in range(size)]
    if kind == "sparse":
        block = [[0] * size for _ in range(size)]
        for _ in range(rng.randint(1, 4)):
            block[rng.randrange(size)][rng.randrange(size)] = rng.randint(RESIDUAL_MIN, RESIDUAL_MAX)
        return block
    if kind == "zero":
        return [[0] * size for _ in range(size)]
    if kind == "max":
        return [[RESIDUAL_MAX] * size for _ in range(size)]
    if kind == "min":
        return [[RESIDUAL_MIN] * size for _ in range(size)]
    if kind == "checker":
        return [[RESIDUAL_MAX if (r + c) % 2 else RESIDUAL_MIN for c in range(size)] for r in range(size)]
    if kind == "extreme":
        return extreme_for(size, pair, rng)
    raise ValueError(kind)


KINDS = ["random", "random", "small", "sparse", "zero", "max", "min", "checker", "extreme", "extreme"]


# PACKING
def beats_of(block, size, width, per_beat=4):
    groups = size // per_beat
    mask = (1 << width) - 1
    words = []
    for row in block:
        for g in range(groups):
            word = 0
            for i in range(per_beat):
                word |= (row[per_beat * g + i] & mask) << (width * i)
            words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--units", type=int, default=360)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    units, res, cost, levels = [], [], [], []
    bank = 0
    largest = 0
    for index in range(args.units):
        size = 16 if index % 2 == 0 else 8
        pair = (index // 2) % 9
        qp = [0, 51][index % 2] if index < 4 else rng.randint(0, 51)
        kind = KINDS[(index // 18) % len(KINDS)] if index < 18 * len(KINDS) else rng.choice(KINDS)
        block = residual(size, pair, kind, rng)
        coefs = ats_model.forward(block, pair, size)
        level_block, rate, dist, last = ats_model.quantize(coefs, qp, size)
        largest = max(largest, max(abs(value) for row in coefs for value in row))

        # The bank usually alternates, as the top assigns it, and now and
        # then a unit reuses the bank of the unit before.
        if rng.random() >= 0.1:
            bank ^= 1
        res_delay = rng.choice([0, 0, 1, 2, 3])
        win_delay = rng.choice([0, 1, 2, 5, 17])
        units.append(pair | (size == 16) << 4 | qp << 5 | bank << 11 | res_delay << 12 | win_delay << 16)
        res += beats_of(block, size, 11)
        cost.append(rate | dist << 14 | last << 38)
        levels += beats_of(level_block, size, 16)

    (out / "count.mem").write_text(f"{args.units:x}\n")
    (out / "units.mem").write_text("".join(f"{word:06x}\n" for word in units))
    (out / "res.mem").write_text("".join(f"{word:011x}\n" for word in res))
    (out / "cost.mem").write_text("".join(f"{word:012x}\n" for word in cost))
    (out / "levels.mem").write_text("".join(f"{word:016x}\n" for word in levels))
    print(f"gen_vectors: {args.units} units, {len(res)} residual beats, largest |C| {largest}")


if __name__ == "__main__":
    main()
