#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "bist", "select", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
PARTITIONS = {"ats_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"], "ats_template": ["u_template"]}
TOP = "ats_top"
REFERENCES = {
    "at_corner_mean": "the register nearest the SS mean for the maximum delays and the one nearest the FF mean "
                      "for the minimum ones",
    "at_mean_arrival": "the register nearest the mean at each corner",
}
SECTIONS = ["RUN", "CLOCK", "CROSSINGS", "INSIDE", "PINS"]
SCENE_FIGURES = ["period_ps", "setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps",
                 "crossing_setup_wns_ps", "crossing_hold_wns_ps"]
ALONE_FIGURES = {"clk_latency": "clk_latency_{}_ps", "clk_spread": "clk_spread_{}_ps",
                 "clk_registers": "clk_registers_{}"}


class Missing(Exception):
    pass


# REPORTS
def read_figures(path, scene):
    if not path.exists():
        raise Missing(f"{path}: no such report")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise Missing(f"{path}: unparsed line '{line}'")
        name = words[0].replace(f"_{scene}", "")
        figures[name] = float(words[1])
    for name in SCENE_FIGURES:
        if name not in figures:
            raise Missing(f"{path}: no figure {name}")
    return figures


def read_sections(path):
    if not path.exists():
        raise Missing(f"{path}: no such report")
    sections = {}
    name = None
    for line in path.read_text().splitlines():
        if re.fullmatch(r"[A-Z]+", line):
            name = line
            sections[name] = []
        elif line.strip() and name:
            sections[name].append(line.split())
    for name in SECTIONS:
        rows = sections.get(name)
        if rows is None:
            raise Missing(f"{path}: no {name} section")
        if len(rows) < 2:
            raise Missing(f"{path}: the {name} section is empty")
    return sections


def table_rows(rows):
    header = rows[0]
    return [dict(zip(header, row[:len(header) - 1] + [" ".join(row[len(header) - 1:])])) for row in rows[1:]]


def read_alone(path, corner):
    if not path.exists():
        raise Missing(f"{path}: no such report")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    found = {}
    for name, pattern in ALONE_FIGURES.items():
        key = pattern.format(corner)
        if key not in figures:
            raise Missing(f"{path}: no figure {key}")
        found[name] = figures[key]
    return found


class Scene:
    def __init__(self, folder, mode, corner):
        self.mode = mode
        self.corner = corner
        name = f"{mode}_{corner}"
        self.figures = read_figures(folder / f"{name}.rpt", name)
        sections = read_sections(folder / f"{name}_levels.rpt")
        self.run = sections["RUN"]
        self.clock = {row["level"]: row for row in table_rows(sections["CLOCK"])}
        self.crossings = table_rows(sections["CROSSINGS"])
        self.inside = {(row["level"], row["side"]): row for row in table_rows(sections["INSIDE"])}
        self.pins = table_rows(sections["PINS"])
        self.period = self.figures["period_ps"]

    def timed(self):
        return next(words[1] for words in self.run if words[0] == "timed")

    def figure(self, name):
        if name not in self.figures:
            raise Missing(f"{self.mode} {self.corner}: no figure {name}")
        return self.figures[name]


# CONSTRAINTS
# The port groups, budgets, driver and load of a partition, read from its
# common constraints. A budget is a number of ps or a share of the period.
def read_constraints(path):
    text = path.read_text()
    groups = {}
    for name, body in re.findall(r"^set (\w+) \[get_ports \{?([^\]}]*)\}?\]", text, re.MULTILINE):
        groups[name] = {"patterns": body.split(), "rest": None}
    for name, kind, other in re.findall(
            r"^set (\w+) \[delete_from_list \[all_(inputs|outputs)[^\]]*\] \$(\w+)\]", text, re.MULTILINE):
        groups[name] = {"patterns": None, "rest": (kind, other)}
    budgets = {}
    for command, side, value, name in re.findall(
            r"^set_(input|output)_delay \S+ -(max|min) (\[expr \{[0-9.]+ \* \$period\}\]|[0-9.]+) \$(\w+)",
            text, re.MULTILINE):
        share = re.search(r"([0-9.]+) \* \$period", value)
        budgets.setdefault(name, {"direction": command})[side] = \
            ("share", float(share.group(1))) if share else ("ps", float(value))
    driver = re.search(r"^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]", text, re.MULTILINE)
    load = re.search(r"^set_load ([0-9.]+) \[all_outputs\]", text, re.MULTILINE)
    reference = re.search(r"^set outside_max \[(\w+) clk max\]", text, re.MULTILINE)
    if not budgets or not driver or not load or not reference:
        raise Missing(f"{path}: no port budgets, driver, load or reference found")
    for name in budgets:
        if name not in groups:
            raise Missing(f"{path}: the budget of {name} names no port group")
    if reference.group(1) not in REFERENCES:
        raise Missing(f"{path}: the budgets count from {reference.group(1)}, which is not described")
    return groups, budgets, f"{driver.group(1)} ({driver.group(2)})", float(load.group(1)), reference.group(1)


def group_of(pin, way, groups, budgets):
    direction = "input" if way == "in" else "output"
    for name, group in groups.items():
        if group["patterns"] and budgets.get(name, {}).get("direction") == direction:
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in group["patterns"]):
                return name
    for name, group in groups.items():
        if group["rest"] and group["rest"][0] == direction + "s":
            return name
    raise Missing(f"no port group for {way} pin {pin}")


def interface_of(pin):
    return re.sub(r"\[\d+\]$", "", pin).split("_")[0] + "_*"


# FORMATTING
# A level's file is named from its level's folder on, wherever the build
# folder was.
def shown(path):
    parts = Path(os.path.normpath(path)).parts
    if len(parts) > 2 and parts[-2] in [*PARTITIONS, TOP]:
        return "/".join(parts[-2:])
    return os.path.normpath(path)


def number(value):
    return "none" if value is None else f"{value:.1f}"


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def worst(values):
    present = [value for value in values if value[0] is not None]
    return min(present, key=lambda value: value[0]) if present else (None, "")


def slack(text):
    return None if text in ("-", "none") else float(text)


# EXCERPT
def write_excerpt(path, scenes, alone, layouts, modes, setup_corner, hold_corner):
    first = scenes[(modes[0], setup_corner)]
    times = sorted(scene.timed() for scene in scenes.values())
    reads = sorted({(shown(words[1]), *words[2:4])
                    for scene in scenes.values() for words in scene.run if words[0] == "read"})
    out = []
    out.append("Flat timing\n===========\n")
    out.append("The whole design is timed flat from the routed netlist and extracted parasitics of every level, "
               "with the partition's netlist and wires under each of its copies. There is one session for each "
               "mode and corner, and the top's port budgets count from the clock arrival at its own registers, "
               "as in its own sign-off. This file is generated by ``scripts/flat_summary.py`` from the reports "
               "of ``make flat-timing``, so it is regenerated rather than edited.\n")
    out.append("Run\n---\n")
    out.append(f"The sessions ran from {times[0]} to {times[-1]} on layouts built at {layouts}. "
               "They read these files:\n")
    out.append(table(["file", "bytes", "modified (UTC)"], reads) + "\n")

    out.append("Slack\n-----\n")
    out.append("Slack is in ps. Crossings are the paths between levels. A negative TNS counts every failing "
               "endpoint once.\n")
    rows = []
    for (mode, corner), scene in scenes.items():
        figures = scene.figures
        rows.append([mode, CORNERS[corner], number(figures["setup_wns_ps"]), number(figures["setup_tns_ps"]),
                     int(figures["setup_failing"]), number(figures["hold_wns_ps"]),
                     number(figures["crossing_setup_wns_ps"]), number(figures["crossing_hold_wns_ps"])])
    out.append(table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "crossing setup",
                      "crossing hold"], rows) + "\n")

    out.append("Worst paths between levels\n--------------------------\n")
    rows = []
    for (mode, corner), scene in scenes.items():
        for side, check in (("max", "setup"), ("min", "hold")):
            candidates = [row for row in scene.crossings if row["side"] == side]
            row = min(candidates, key=lambda row: float(row["slack_ps"]))
            rows.append([mode, CORNERS[corner], check, row["slack_ps"], f"{row['from']} to {row['to']}",
                         f"``{row['startpoint']}``", f"``{row['endpoint']}``"])
    out.append(table(["mode", "corner", "check", "slack", "levels", "startpoint", "endpoint"], rows) + "\n")

    out.append("Worst paths inside each level\n-----------------------------\n")
    out.append(f"Setup is at {CORNERS[setup_corner]} and hold at {CORNERS[hold_corner]}. A path inside the top "
               "may start or end at one of its ports.\n")
    levels = list(first.clock)
    header = ["level"] + [f"{mode} {check}" for mode in modes for check in ("setup", "hold")]
    rows = []
    for level in levels:
        row = [level]
        for mode in modes:
            for side, corner in (("max", setup_corner), ("min", hold_corner)):
                found = scenes[(mode, corner)].inside.get((level, side))
                row.append(found["slack_ps"] if found else "none")
        rows.append(row)
    out.append(table(header, rows) + "\n")
    rows = []
    for level in levels:
        for side, corner, check in (("max", setup_corner, "setup"), ("min", hold_corner, "hold")):
            found = scenes[(modes[0], corner)].inside.get((level, side))
            if found:
                rows.append([level, check, found["slack_ps"], f"``{found['startpoint']}``",
                             f"``{found['endpoint']}``"])
    out.append(f"The worst paths of the {modes[0]} mode:\n")
    out.append(table(["level", "check", "slack", "startpoint", "endpoint"], rows) + "\n")

    out.append("Crossing skew\n-------------\n")
    out.append("For each pair of levels, the worst path at each corner is given with the clock arrival at its "
               "launching and capturing register, as the check takes them (late launch and early capture for "
               "setup, the reverse for hold). Skew is the capture less the launch, so a negative skew costs "
               "setup and a positive one costs hold. CRPR is the pessimism removed on the common part of the "
               f"two trees. The figures are of the {modes[0]} mode, and every mode's are in its levels "
               "report.\n")
    direct = sorted({(row["from"], row["to"]) for scene in scenes.values() for row in scene.crossings
                     if "top" not in (row["from"], row["to"])})
    if not direct:
        out.append("No path runs straight from one partition to another in any mode.\n")
    for corner in (setup_corner, hold_corner):
        scene = scenes[(modes[0], corner)]
        groups = sorted({(row["from"], row["to"]) for row in scene.crossings})
        rows = []
        for pair in groups:
            row = [f"{pair[0]} to {pair[1]}"]
            for side in ("max", "min"):
                found = [entry for entry in scene.crossings if (entry["from"], entry["to"]) == pair
                         and entry["side"] == side]
                if found:
                    entry = found[0]
                    row += [entry["endpoints"], entry["slack_ps"], entry["launch_ps"], entry["capture_ps"],
                            entry["skew_ps"], entry["crpr_ps"]]
                else:
                    row += ["0", "none", "", "", "", ""]
            rows.append(row)
        out.append(f"At {CORNERS[corner]}:\n")
        out.append(table(["levels", "setup ends", "slack", "launch", "capture", "skew", "CRPR",
                          "hold ends", "slack", "launch", "capture", "skew", "CRPR"], rows) + "\n")

    out.append("Clock insertion delay\n---------------------\n")
    out.append("The arrival of clk at the flops of each level, in ps, midway between early and late. Macros "
               "and clock gates are left out. The flat figures are of the "
               f"{modes[0]} mode, and a level timed alone gives its mean and spread.\n")
    rows = []
    for level in levels:
        row = [level, first.clock[level]["registers"]]
        for corner in (setup_corner, hold_corner):
            clock = scenes[(modes[0], corner)].clock[level]
            row += [clock["min_ps"], clock["max_ps"], clock["mean_ps"]]
        rows.append(row)
    out.append(table(["level (flat)", "flops", f"{CORNERS[setup_corner]} min", "max", "mean",
                      f"{CORNERS[hold_corner]} min", "max", "mean"], rows) + "\n")
    rows = []
    for name, corners in alone.items():
        row = [name, int(corners[setup_corner]["clk_registers"])]
        for corner in (setup_corner, hold_corner):
            row += [number(corners[corner]["clk_latency"]), number(corners[corner]["clk_spread"])]
        rows.append(row)
    out.append(table(["level (alone)", "flops", f"{CORNERS[setup_corner]} mean", "spread",
                      f"{CORNERS[hold_corner]} mean", "spread"], rows) + "\n")
    path.write_text("\n".join(out))


# BUDGETS
def write_budgets(path, scenes, alone, constraints_dir, layouts, modes, setup_corner, hold_corner):
    times = sorted(scene.timed() for scene in scenes.values())
    out = []
    out.append("Partition budgets\n=================\n")
    out.append("Each partition is timed alone against budgets at its ports, and the top must deliver every "
               "crossing inside them. Every partition pin is registered, so a budget covers the top's wire "
               "and whatever the other side of the crossing spends. This document is generated by "
               "``scripts/flat_summary.py`` from the partitions' constraints and from the flat timing of "
               f"{times[0][:10]} on layouts built at {layouts}, so it is regenerated rather than edited.\n")

    out.append("Budgets\n-------\n")
    constraints = {partition: read_constraints(constraints_dir / f"{partition}.common.tcl")
                   for partition in PARTITIONS}
    described = sorted({REFERENCES[found[4]] for found in constraints.values()})
    out.append("A budget counts from the mean clock arrival of the partition's own registers, which is "
               f"{' or '.join(described)}. Inputs give the latest and earliest arrival after that edge, outputs the time "
               "that the outside takes after the pin. The share is of the period of the mode in which the "
               "group carries data. The reference column gives the mean arrival in the partition's own "
               "layout, at SS and FF.\n")
    rows = []
    usage = {}
    for partition, copies in PARTITIONS.items():
        groups, budgets, driver, load, _ = constraints[partition]
        references = "{} / {}".format(number(alone[partition][setup_corner]["clk_latency"]),
                                      number(alone[partition][hold_corner]["clk_latency"]))
        members = {}
        for scene in scenes.values():
            for pin in scene.pins:
                if pin["copy"] in copies:
                    name = group_of(pin["pin"], pin["way"], groups, budgets)
                    members.setdefault(name, set()).add(pin["pin"])
        for name, budget in budgets.items():
            if name not in members:
                rows.append([partition, name, 0, "none", "", "", "", "", "", references, ""])
                continue
            timed = [mode for mode in modes if any(
                pin["copy"] in copies and pin["pin"] in members[name] and slack(pin["setup_ps"]) is not None
                for pin in scenes[(mode, setup_corner)].pins)]
            if not timed:
                raise Missing(f"{partition}: the group {name} is timed in no mode")
            period = scenes[(timed[0], setup_corner)].period
            cells = []
            for side in ("max", "min"):
                kind, value = budget[side]
                ps = value * period if kind == "share" else value
                cells += [number(ps), f"{100 * ps / period:.0f}%"]
            outside = f"driver {driver}" if budget["direction"] == "input" else f"load {load:g} fF"
            rows.append([partition, name, len(members[name]), timed[0], f"{period:g}", *cells, references, outside])
            usage[(partition, name)] = (members[name], timed)
    out.append(table(["partition", "group", "pins", "mode", "period", "max", "share", "min", "share",
                      "reference", "outside"], rows) + "\n")
    shares = {(row[0], row[1]): float(row[6].rstrip("%")) for row in rows if row[6]}
    for partition in PARTITIONS:
        arrive = shares.get((partition, "data_inputs"))
        leave = shares.get((partition, "data_outputs"))
        if arrive is not None and leave is not None:
            out.append(f"The data inputs of {partition} arrive by {arrive:.0f}% of the period and its data "
                       f"outputs leave by {100 - leave:.0f}%. A crossing between two partitions with such "
                       f"budgets leaves {arrive + leave - 100:.0f}% of the period to the top.\n")

    out.append("Slack of the paths through each group\n-------------------------------------\n")
    out.append(f"The worst flat slack, in ps, of the paths through the group's pins, setup at "
               f"{CORNERS[setup_corner]} and hold at {CORNERS[hold_corner]}, over every copy and every mode "
               "in which the group is timed. Data groups are split by interface. The slack is of the whole "
               "crossing, so it is what the two sides' budgets and the top's wire leave as built.\n")
    rows = []
    for (partition, name), (members, timed) in usage.items():
        interfaces = sorted({interface_of(pin) for pin in members})
        if name.startswith("scan"):
            interfaces = [None]
        for interface in interfaces:
            pins = [pin for pin in members if interface is None or interface_of(pin) == interface]
            row = [partition, name, interface or ", ".join(sorted({interface_of(pin) for pin in pins})), len(pins)]
            for field, corner in (("setup_ps", setup_corner), ("hold_ps", hold_corner)):
                found = worst([(slack(pin[field]), f"{pin['copy']} {mode}")
                               for mode in timed for pin in scenes[(mode, corner)].pins
                               if pin["copy"] in PARTITIONS[partition] and pin["pin"] in pins])
                row += [number(found[0]), found[1]]
            rows.append(row)
    out.append(table(["partition", "group", "ports", "pins", "setup", "where", "hold", "where"], rows) + "\n")

    out.append("One lane constraint set in four placements\n------------------------------------------\n")
    out.append("Every lane copy is timed with the same constraints. The worst crossing into and out of each "
               f"copy, setup at {CORNERS[setup_corner]} and hold at {CORNERS[hold_corner]}, over every mode, "
               "with the mode that gives it, and the mean clock arrival at the copy's flops in the flat design:\n")
    rows = []
    for copy in PARTITIONS["ats_lane"] + PARTITIONS["ats_template"]:
        row = [copy]
        for way in ("in", "out"):
            for check, corner in (("setup", setup_corner), ("hold", hold_corner)):
                found = worst([(scenes[(mode, corner)].figure(f"crossing_{way}_{check}_{copy}_ps"), mode)
                               for mode in modes])
                row += [f"{number(found[0])} ({found[1]})"]
        for side, corner in (("max", setup_corner), ("min", hold_corner)):
            found = worst([(slack(scenes[(mode, corner)].inside[(copy, side)]["slack_ps"]), mode)
                           for mode in modes if (copy, side) in scenes[(mode, corner)].inside])
            row += [f"{number(found[0])} ({found[1]})" if found[0] is not None else "none"]
        for corner in (setup_corner, hold_corner):
            row.append(scenes[(modes[0], corner)].clock[copy]["mean_ps"])
        rows.append(row)
    out.append(table(["copy", "in setup", "in hold", "out setup", "out hold", "inside setup", "inside hold",
                      f"clock {CORNERS[setup_corner]}", f"clock {CORNERS[hold_corner]}"], rows) + "\n")
    top = [scenes[(modes[0], corner)].clock["top"]["mean_ps"] for corner in (setup_corner, hold_corner)]
    out.append(f"The top's own flops have a mean clock arrival of {top[0]} ps at {CORNERS[setup_corner]} and "
               f"{top[1]} ps at {CORNERS[hold_corner]}, and the top's port budgets count from them.\n")
    lanes = [row for row in rows if row[0].startswith("u_lane")]
    met = all(not cell.startswith("-") for row in lanes for cell in row[1:5])
    out.append("Every lane copy meets its crossings in this run.\n" if met else
               "At least one lane copy misses a crossing in this run.\n")
    for row in lanes:
        for cell, check, corner in ((row[5], "setup", setup_corner), (row[6], "hold", hold_corner)):
            if cell.startswith("-"):
                out.append(f"Inside {row[0]}, {check} misses by {cell.split()[0][1:]} ps at {CORNERS[corner]}, "
                           "although the copies share one netlist and its parasitics. The copies differ only in "
                           "the clock that the top delivers to them.\n")
    path.write_text("\n".join(out))


# VERDICT
# Every session's worst setup and hold slack, as its report writes it. A
# miss fails unless signoff/pending has a row under its key that gives
# that same figure, so a row stops covering a miss once the miss changes.
def pending_rows(path):
    if not path.exists():
        return {}
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            rows[words[0]] = " ".join(words[1:])
    return rows


def judge(folder, sessions, pending):
    rows = pending_rows(pending)
    results = []
    for session in sessions:
        figures = read_figures(folder / f"{session}.rpt", session)
        for check in ("setup", "hold"):
            for name in (f"{check}_wns_ps", f"{check}_failing"):
                if name not in figures:
                    raise Missing(f"{session}.rpt: no figure {name}")
            key = f"flat_timing_{session}_{check}"
            slack_ps = f"{figures[f'{check}_wns_ps']:.1f}"
            failing = int(figures[f"{check}_failing"])
            if float(slack_ps) >= 0 and failing == 0:
                results.append(("PASS", key, f"{slack_ps} ps"))
                continue
            detail = f"{slack_ps} ps on {failing} endpoint{'s' if failing != 1 else ''}"
            if key not in rows:
                results.append(("FAIL", key, detail))
            elif not re.search(rf"(?<![\w.+-]){re.escape(slack_ps)}(?![\w.])", rows[key]):
                results.append(("FAIL", key, f"{detail}, listed in pending without this figure"))
            else:
                results.append(("OPEN", key, f"{detail} (listed in pending)"))
    for verdict, key, detail in results:
        print(f"{verdict:<5} {key}: {detail}")
    failed = sum(verdict == "FAIL" for verdict, _, _ in results)
    listed = sum(verdict == "OPEN" for verdict, _, _ in results)
    print(f"{len(results) - failed - listed} passed, {failed} failed, {listed} open (listed in pending)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing, or writes its excerpt and the "
                                                 "partition budgets.")
    parser.add_argument("--flat", required=True, help="folder of the flat timing reports")
    parser.add_argument("--check", action="store_true", help="judge the slack of each session in --sessions")
    parser.add_argument("--sessions", nargs="+", help="sessions to judge, as MODE_CORNER")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--levels", help="folder of the levels' own reports (default: the flat folder's parent)")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--layouts", help="commit at which the layouts were built")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--excerpt")
    parser.add_argument("--budgets")
    args = parser.parse_args()
    flat = Path(args.flat)
    if args.check:
        if not args.sessions:
            parser.error("--check needs --sessions")
        try:
            return judge(flat, args.sessions, Path(args.pending))
        except Missing as problem:
            print(f"flat_summary: {problem}")
            return 1
    if not (args.layouts and args.excerpt and args.budgets):
        parser.error("--layouts, --excerpt and --budgets are needed unless --check is given")
    levels = Path(args.levels) if args.levels else flat.parent
    try:
        scenes = {(mode, corner): Scene(flat, mode, corner) for mode in args.modes for corner in CORNERS}
        alone = {level: {corner: read_alone(levels / level / f"final_{corner}.rpt", corner) for corner in CORNERS}
                 for level in PARTITIONS}
        alone[TOP] = {corner: read_alone(levels / TOP / "final.rpt", corner) for corner in CORNERS}
        write_excerpt(Path(args.excerpt), scenes, alone, args.layouts, args.modes, "slow", "fast")
        write_budgets(Path(args.budgets), scenes, alone, Path(args.constraints), args.layouts, args.modes,
                      "slow", "fast")
    except Missing as problem:
        print(f"flat_summary: {problem}")
        return 1
    print(f"flat_summary: wrote {args.excerpt} and {args.budgets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
