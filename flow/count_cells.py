#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by kind, threshold and instance."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_instances(path):
    instances = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def kind(cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith("ats_"):
        return "partition"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("DLL", "DHL")):
        return "latch"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith("TAPCELL"):
        return "tap"
    return "logic"


def threshold(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top-instances", type=int, default=12,
                        help="how many instance groups to list")
    args = parser.parse_args()

    instances = read_instances(args.netlist)
    kinds = collections.Counter(kind(cell) for cell, _ in instances)
    cells = [(cell, name) for cell, name in instances if kind(cell) not in ("macro", "partition")]
    thresholds = collections.Counter(threshold(cell) for cell, _ in cells)
    groups = collections.Counter()
    for cell, name in cells:
        if kind(cell) == "flop" and "." in name:
            groups[name.split(".")[0]] += 1

    total = len(cells)
    print(f"netlist {args.netlist}")
    print(f"cells {total}")
    for name in ("flop", "latch", "clock gate", "logic", "macro", "partition"):
        print(f"  {name:<11} {kinds[name]}")
    for name in ("RVT", "LVT", "SLVT"):
        share = 100.0 * thresholds[name] / total if total else 0.0
        print(f"  {name:<11} {thresholds[name]} ({share:.1f}%)")
    if groups:
        print("flops by instance")
        for name, count in groups.most_common(args.top_instances):
            print(f"  {name:<24} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
