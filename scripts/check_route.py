#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGE_LOGS = ["floorplan", "scan_swap", "global_place", "scan_stitch", "detail_place",
              "clock_tree", "global_route", "detail_route", "final"]
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")
# Stages after the detailed route that some levels take: each routes again.
ECO_STAGES = ["eco", "hold"]
SLVT_LIMIT_PCT = 28.0


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line '{line}'")
        figures[words[0]] = float(words[1])
    return figures


# GLOBAL ROUTE
# Overflow is read from the congestion report of the last global route,
# written after repair: every gcell edge whose usage is over its capacity
# after the layer adjustment, and by how many tracks.
def read_overflow(path):
    text = path.read_text()
    entries = re.findall(r"^violation type: (Horizontal|Vertical) congestion", text, re.MULTILINE)
    amounts = [int(value) for value in re.findall(r"congestion:(\d+)", text)]
    if len(entries) != len(amounts):
        raise ValueError(f"{path}: {len(entries)} entries, {len(amounts)} amounts")
    return float(sum(amounts)), len(entries)


def listed_keys(path):
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Judges a routed level's stage reports.")
    parser.add_argument("level")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    args = parser.parse_args()
    folder = Path(args.build) / args.level
    pending = listed_keys(Path(args.pending))
    results = []

    def judge(item, value, good, detail):
        key = f"route_{args.level}_{item}"
        if value is None:
            verdict = "OPEN" if key in pending else "FAIL"
            results.append((verdict, key, f"not read: {detail}"))
            return
        if good(value):
            verdict = "PASS"
        else:
            verdict = "OPEN" if key in pending else "FAIL"
        results.append((verdict, key, f"{value:g} {detail}"))

    def figure(figures, name):
        return figures.get(name) if figures is not None else None

    final = None
    try:
        final = read_figures(folder / "final.rpt")
    except (OSError, ValueError) as error:
        print(f"final report: {error}")
    route = None
    try:
        route = read_figures(folder / "detail_route.rpt")
    except (OSError, ValueError) as error:
        print(f"detailed route report: {error}")
    # A level that takes the timing or the hold ECO is routed again there,
    # so their router violations count as well.
    ecos = {}
    for stage in ECO_STAGES:
        if (folder / f"{stage}.rpt").exists():
            try:
                ecos[stage] = read_figures(folder / f"{stage}.rpt")
            except (OSError, ValueError) as error:
                print(f"{stage} report: {error}")
                ecos[stage] = None
    overflow = None
    edges = 0
    try:
        overflow, edges = read_overflow(folder / "congestion_repair.rpt")
    except (OSError, ValueError) as error:
        print(f"global route: {error}")

    # CONSTRAINTS
    unmatched = []
    missing_logs = []
    for stage in STAGE_LOGS:
        log = folder / f"{stage}.log"
        if not log.exists():
            missing_logs.append(log.name)
            continue
        unmatched += [f"{log.name}: {line.strip()}" for line in log.read_text(errors="replace").splitlines()
                      if UNMATCHED.search(line)]
    for stage in ECO_STAGES:
        log = folder / f"{stage}.log"
        if log.exists():
            unmatched += [f"{log.name}: {line.strip()}" for line in log.read_text(errors="replace").splitlines()
                          if UNMATCHED.search(line)]
    for line in unmatched[:10]:
        print(line)
    judge("unmatched_constraints", None if missing_logs else float(len(unmatched)), lambda v: v == 0,
          f"constraint lines that match nothing (missing logs: {' '.join(missing_logs)})" if missing_logs
          else "constraint lines that match nothing")
    judge("unconstrained_endpoints", figure(final, "unconstrained_endpoints"), lambda v: v == 0,
          "endpoints that no mode constrains")

    # LAYOUT
    judge("overflow", overflow, lambda v: v == 0, f"tracks of global route overflow on {edges} gcell edges")
    violations = figure(route, "router_violations")
    for stage, figures in ecos.items():
        extra = figure(figures, "router_violations")
        violations = None if violations is None or extra is None else violations + extra
    judge("router_violations", violations, lambda v: v == 0,
          "violations left by detailed routing and the ECO stages")
    judge("unrouted_nets", figure(final, "unrouted_nets"), lambda v: v == 0, "signal nets without wires")
    judge("unconnected_supply", figure(final, "unconnected_supply_pins"), lambda v: v == 0,
          "supply pins on no net")
    judge("unplaced_instances", figure(final, "unplaced_instances"), lambda v: v == 0, "instances not placed")
    judge("slvt", figure(final, "slvt_pct"), lambda v: v <= SLVT_LIMIT_PCT,
          f"percent of cells SLVT (at most {SLVT_LIMIT_PCT:g})")

    # TIMING
    # Setup and hold of every mode and corner, on the extracted wires, with
    # the port paths counted from the registers that sign-off takes on them.
    judge("setup", figure(final, "signoff_ref_setup_wns_ps"), lambda v: v >= 0,
          "ps worst setup slack, ports counted as sign-off counts them")
    judge("hold", figure(final, "signoff_ref_hold_wns_ps"), lambda v: v >= 0,
          "ps worst hold slack, ports counted as sign-off counts them")

    for verdict, key, detail in results:
        print(f"{verdict:5} {key}: {detail}")
    failed = [key for verdict, key, _ in results if verdict == "FAIL"]
    print(f"{len(failed)} failed, {sum(v == 'OPEN' for v, _, _ in results)} open (listed in pending)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
