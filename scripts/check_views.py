#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["ats_lane", "ats_template", "ats_top"]
MODES = ["func", "bist", "select", "shift"]
CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}
OBJECT_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
                  "get_lib_pins", "list"}
UNMATCHED = re.compile(r"^Warning.*(not found|matches nothing)", re.MULTILINE)
SESSION_SECONDS = 1800

# The sign-off's record tolerance on a slack is 2% of the period.
TOLERANCE_OF_PERIOD = 0.02


def kit_liberty(corner):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    tag = CORNERS[corner]
    files = []
    for vt in ["RVT", "LVT", "SLVT"]:
        files += [folder / f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
                  folder / f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib"]
    return files


def instanced_cells(netlist):
    cells = set()
    for line in netlist.open():
        match = re.match(r"\s+([A-Za-z_]\w*)\s+\S+\s*\(", line)
        if match and match.group(1) not in {"input", "output", "inout", "wire", "assign"}:
            cells.add(match.group(1))
    return cells


# Keys of signoff/pending: the first word of each line that is not a comment.
def listed_keys(path):
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


# STAND-ALONE CONSTRAINTS
# Braced words are names, so they are taken out before the file is searched
# for what would need a variable, a proc or another file.
def stand_alone_problems(sdc):
    problems = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare:
            problems.append(f"line {number}: a variable")
        words = re.findall(r"(?:^|\[|;)\s*([A-Za-z_:]\w*)", bare)
        for word in words:
            if word in {"source", "set", "proc", "expr", "foreach", "if", "eval", "namespace"}:
                problems.append(f"line {number}: '{word}'")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in OBJECT_QUERIES:
                problems.append(f"line {number}: '[{query}'")
    return problems


# SIGN-OFF FIGURES
# The last whole sign-off run of the level, which must have judged the
# layout whose GDS the views hold.
def signoff_figures(report_path, level, views):
    report = json.loads(report_path.read_text())
    if report.get("verdict") not in {"PASS", "OPEN", "FAIL"}:
        raise ValueError(f"{report_path}: verdict {report.get('verdict')}, not of a whole run")
    judged = report.get("inputs", {}).get(f"build/{level}/final.gds")
    if judged is None:
        raise ValueError(f"{report_path}: no digest of build/{level}/final.gds")
    digest = hashlib.sha256()
    with (views / f"{level}.gds").open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() != judged:
        raise ValueError(f"{report_path}: judged another layout than {views / (level + '.gds')}")
    return report["figures"]


def run_session(level, mode, corner, views_root, out):
    views = views_root / level
    netlist = views / f"{level}.v"
    cells = instanced_cells(netlist)
    liberty = kit_liberty(corner)
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    liberty += [kit / f"{cell}.lib" for cell in sorted(cells) if cell.startswith("fake")]
    liberty += [views_root / cell / f"{cell}_{corner}.lib" for cell in sorted(cells) if cell in LEVELS]
    missing = [str(path) for path in liberty if not path.exists()]
    if missing:
        return None, f"missing Liberty: {' '.join(missing)}"

    log = out / f"{level}_{mode}_{corner}.log"
    environment = dict(os.environ, LEVEL=level, MODE=mode, VIEW_DIR=str(views),
                       LIBERTY_FILES=" ".join(str(path) for path in liberty))
    try:
        with log.open("w") as stream:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/check_views.tcl")],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return None, f"timed out after {SESSION_SECONDS} s, see {log}"
    except OSError as error:
        return None, f"the timer did not start: {error}"
    text = log.read_text()
    if status != 0 or re.search(r"^Error", text, re.MULTILINE):
        return None, f"session failed (exit {status}), see {log}"
    unmatched = UNMATCHED.findall(text)
    if unmatched:
        return None, f"constraint names that match nothing: {len(unmatched)}, see {log}"
    figures = dict(re.findall(r"^figure (\S+) (\S+)$", text, re.MULTILINE))
    return {name: float(value) for name, value in figures.items()}, str(log)


def main():
    parser = argparse.ArgumentParser(description="Times the hand-off views in fresh sessions against the sign-off.")
    parser.add_argument("--views", default=str(ROOT / "build/views"))
    parser.add_argument("--signoff", default=str(ROOT / "build/signoff"))
    parser.add_argument("--out", default=str(ROOT / "build/check_views"))
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"),
                        help="listed keys: a slack that differs is open there, not failed")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    pending = listed_keys(Path(args.pending))
    views_root = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []

    # FILES
    ready = []
    for level in args.levels:
        views = views_root / level
        wanted = [f"{level}.gds", f"{level}.v", f"{level}.lef", f"{level}.spef"]
        wanted += [f"{level}_{corner}.lib" for corner in CORNERS]
        wanted += [f"{level}.{mode}.sdc" for mode in args.modes]
        missing = [name for name in wanted if not (views / name).is_file()]
        if missing:
            results.append(("FAIL", f"views_{level}_files", f"missing {' '.join(missing)}"))
            continue
        results.append(("PASS", f"views_{level}_files", f"{len(wanted)} files"))

        problems = []
        for mode in args.modes:
            problems += [f"{level}.{mode}.sdc {problem}" for problem in stand_alone_problems(views / f"{level}.{mode}.sdc")]
        if problems:
            results.append(("FAIL", f"views_{level}_stand_alone", "; ".join(problems[:5])))
            continue
        results.append(("PASS", f"views_{level}_stand_alone", "no source, variable or expression"))

        try:
            figures = signoff_figures(Path(args.signoff) / level / "report.json", level, views)
        except (OSError, ValueError, KeyError) as error:
            results.append(("FAIL", f"views_{level}_signoff", str(error)))
            continue
        ready.append((level, figures))

    # FRESH SESSIONS
    # Setup is compared at SS and hold at FF, one session each.
    checks = [(level, figures, mode, side, corner)
              for level, figures in ready for mode in args.modes
              for side, corner in [("setup", "slow"), ("hold", "fast")]]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = list(pool.map(lambda check: run_session(check[0], check[2], check[4], views_root, out), checks))

    for (level, figures, mode, side, corner), (fresh, detail) in zip(checks, sessions):
        key = f"views_{level}_{mode}_{side}"
        signoff_name = f"{side}_slack_{mode}_{CORNERS[corner]}_ns"
        if fresh is None:
            results.append(("FAIL", key, detail))
            continue
        if f"{side}_slack_ps" not in fresh:
            results.append(("FAIL", key, f"no {side} slack in {detail}"))
            continue
        if signoff_name not in figures or "period_ns" not in figures:
            results.append(("FAIL", key, f"no {signoff_name} or period_ns in the sign-off report"))
            continue
        here = fresh[f"{side}_slack_ps"]
        there = figures[signoff_name] * 1000
        tolerance = TOLERANCE_OF_PERIOD * figures["period_ns"] * 1000
        if abs(here - there) <= tolerance:
            verdict = "PASS"
        else:
            verdict = "OPEN" if key in pending else "FAIL"
        results.append((verdict, key, f"{here:.1f} ps here, {there:.1f} ps at sign-off, "
                                      f"{here - there:+.1f} ps of {tolerance:.1f}"))

    for verdict, key, detail in results:
        print(f"{verdict:<5} {key}: {detail}")
    failed = sum(verdict == "FAIL" for verdict, _, _ in results)
    listed = sum(verdict == "OPEN" for verdict, _, _ in results)
    print(f"{len(results) - failed - listed} passed, {failed} failed, {listed} open (listed in pending)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
