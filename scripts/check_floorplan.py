#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHOWN = 12

# FLOORPLAN RULES
# Utilization counts cells, taps and macros over the core. The placed
# design may sit up to UTILIZATION_BELOW under the target (logic removed
# in optimization) and up to UTILIZATION_ABOVE over it (port buffers and
# repair before the clock tree).
LEVELS = {
    "ats_lane": {"utilization": 0.62, "signal_layer": 5, "pin_edge": "east"},
    "ats_template": {"utilization": 0.60, "signal_layer": 6},
    "ats_top": {"signal_layer": 7, "keepout_um": 25.0, "channel_um": 12.0,
                "partitions": ["ats_lane", "ats_template"], "facing": "ats_template",
                "pin_sides": [("ip_*", "west"), ("ec_*", "east"), ("reg_*", "north"), ("scan_*", "north"),
                              ("test_mode", "north"), ("clk", "north"), ("rst_n", "north")]},
}
UTILIZATION_BELOW = 0.02
UTILIZATION_ABOVE = 0.08
MACRO_PATTERN = re.compile(r"^(fakeram|fakeregfile)")
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
PIN_ROOM_UM = 2.0                       # free core beside a macro's pin edge
EDGE_TOLERANCE_UM = 0.5


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}                    # name: list of (layer, x1, y1, x2, y2)


def read_lefs(paths):
    masters, sites, vias, widths = {}, {}, {}, {}
    blocks = {"MACRO", "LAYER", "VIA", "VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING"}
    for path in paths:
        stack = []
        for line in Path(path).read_text(errors="replace").splitlines():
            for statement in line.split("#")[0].split(";"):
                words = statement.split()
                if not words:
                    continue
                key = words[0]
                kind, name = stack[-1] if stack else (None, None)
                if key == "END":
                    target = words[1] if len(words) > 1 else None
                    while stack:
                        closed = stack.pop()
                        if target is None or closed[1] == target or closed[0] == target:
                            break
                elif kind is None and key in blocks:
                    stack.append((key, words[1] if len(words) > 1 else key))
                    if key == "MACRO":
                        masters[words[1]] = Master(words[1])
                    elif key == "VIA":
                        vias[words[1]] = set()
                elif kind == "LAYER" and key == "WIDTH" and len(words) == 2:
                    widths.setdefault(name, float(words[1]))
                elif kind == "VIA" and key == "LAYER":
                    vias[name].add(words[1])
                elif kind == "SITE" and key == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                elif kind == "MACRO":
                    master = masters[name]
                    if key == "CLASS":
                        master.kind = " ".join(words[1:])
                    elif key == "SIZE":
                        master.width, master.height = float(words[1]), float(words[3])
                    elif key in ("PIN", "OBS"):
                        stack.append((key, words[1] if len(words) > 1 else key))
                        if key == "PIN":
                            master.pins.setdefault(words[1], [])
                elif kind == "PIN" and key == "PORT":
                    stack.append(("PORT", name))
                elif kind == "PORT" and key == "LAYER":
                    layer = words[1]
                elif kind == "PORT" and key == "RECT":
                    numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                    master = masters[next(entry[1] for entry in stack if entry[0] == "MACRO")]
                    master.pins[name].append((layer, *numbers[:4]))
    return masters, sites, vias, widths


# DEF

class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []                    # (x1, y1, x2, y2)
        self.components = []              # (name, master, x, y, orient, status)
        self.pins = []                    # (name, use, layer, x1, y1, x2, y2)
        self.blockages = []               # (kind, layer, x1, y1, x2, y2)
        self.wires = []                   # (net, special, layer, x1, y1, x2, y2)
        self.vias = {}                    # name: set of layers


def statements(path):
    """(section, tokens) for every statement of the DEF, one at a time."""
    section = None
    tokens = []
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not tokens and words[0] == "END" and len(words) > 1:
                section = None
                continue
            if not tokens and section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS",
                                                               "BLOCKAGES", "VIAS"):
                section = words[0]
                continue
            tokens += words
            if tokens[-1].endswith(";") or ";" in words:
                yield section, tokens
                tokens = []


def points_of(tokens):
    """Coordinates in '( x y )' groups, in order."""
    found = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            found.append(tokens[index + 1:close])
            index = close + 1
        else:
            index += 1
    return found


def read_def(path, lef_vias, widths):
    layout = Layout()
    layout.vias = {name: set(layers) for name, layers in lef_vias.items()}
    scale = lambda value: float(value) / layout.units
    for section, tokens in statements(path):
        if section is None:
            if tokens[0] == "UNITS":
                layout.units = float(tokens[3])
            elif tokens[0] == "DIEAREA":
                corners = [(scale(x), scale(y)) for x, y in (point[:2] for point in points_of(tokens))]
                xs, ys = [x for x, _ in corners], [y for _, y in corners]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif tokens[0] == "ROW":
                layout.rows.append(tokens)
            continue
        if tokens[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            for index, word in enumerate(tokens):
                if word in ("PLACED", "FIXED", "COVER"):
                    layout.components.append((name, master, scale(tokens[index + 2]), scale(tokens[index + 3]),
                                              tokens[index + 5], word))
                    break
        elif section == "PINS":
            read_pin(layout, tokens, scale)
        elif section == "BLOCKAGES":
            kind = tokens[1]
            layer = tokens[2] if kind == "LAYER" else None
            for index, word in enumerate(tokens):
                if word == "RECT":
                    (x1, y1), (x2, y2) = [(scale(point[0]), scale(point[1])) for point in points_of(tokens[index + 1:index + 9])]
                    layout.blockages.append((kind, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif section == "VIAS":
            layers = set()
            for index, word in enumerate(tokens):
                if word in ("RECT", "POLYGON"):
                    layers.add(tokens[index + 1])
                elif word == "LAYERS":
                    layers.update(tokens[index + 1:index + 4])
            layout.vias[tokens[1]] = layers
        elif section in ("NETS", "SPECIALNETS"):
            read_routing(layout, tokens, section == "SPECIALNETS", scale, widths)
    return layout


def read_pin(layout, tokens, scale):
    name = tokens[1]
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    layer = shape = place = orient = None
    for index, word in enumerate(tokens):
        if word == "LAYER" and shape is None:
            layer = tokens[index + 1]
            corners = points_of(tokens[index + 2:index + 10])
            shape = [scale(value) for point in corners[:2] for value in point[:2]]
        elif word in ("PLACED", "FIXED", "COVER") and place is None:
            place = (scale(tokens[index + 2]), scale(tokens[index + 3]))
            orient = tokens[index + 5]
    if place is None or shape is None:
        return
    x1, y1, x2, y2 = shape
    corners = [turn(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
    xs = [place[0] + x for x, _ in corners]
    ys = [place[1] + y for _, y in corners]
    layout.pins.append((name, use, layer, min(xs), min(ys), max(xs), max(ys)))


def turn(x, y, orient):
    """A pin shape's offset turned by the pin's orientation."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}.get(orient, (x, y))


def read_routing(layout, tokens, special, scale, widths):
    net = tokens[1]
    index = 0
    layer = None
    width = 0.0
    last = None
    keywords = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
    while index < len(tokens):
        word = tokens[index]
        if word in keywords or word == "SHIELD":
            index += 2 if word == "SHIELD" else 1
            layer = tokens[index]
            index += 1
            width = widths.get(layer, 0.0)
            if special and index < len(tokens) and re.match(r"^\d+$", tokens[index]):
                width = scale(tokens[index])
                index += 1
            last = None
        elif word == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON") and special:
            shape_layer = tokens[index + 2]
            corners = points_of(tokens[index + 3:index + 30])
            xs = [scale(point[0]) for point in corners]
            ys = [scale(point[1]) for point in corners]
            layout.wires.append((net, special, shape_layer, min(xs), min(ys), max(xs), max(ys)))
            index += 3
            layer = None
        elif word == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "+":
            layer = None
            index += 1
        elif word == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else scale(values[0])
            y = last[1] if values[1] == "*" else scale(values[1])
            if last is not None:
                half = width / 2
                layout.wires.append((net, special, layer, min(last[0], x) - half, min(last[1], y) - half,
                                     max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            index = close + 1
        elif word == "RECT" and layer is not None and last is not None:
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = [scale(value) for value in tokens[index + 2:close]]
            layout.wires.append((net, special, layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index = close + 1
        elif word in ("MASK", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
            index += 2
        elif layer is not None and last is not None and re.match(r"^[A-Za-z_]", word) and word not in ("TAPER", "N", "S", "E", "W", "FN", "FS", "FE", "FW", "DO", "BY", "STEP"):
            layers = layout.vias.get(word) or guess_via(word)
            for via_layer in layers:
                layout.wires.append((net, special, via_layer, last[0], last[1], last[0], last[1]))
            metals = [name for name in layers if name != layer and re.match(r"^M\d+$", name)]
            if metals:
                layer = metals[0]
                width = widths.get(layer, width) if not special else width
            index += 1
        else:
            index += 1


def guess_via(name):
    match = re.search(r"(\d)(\d)", name)
    return {f"M{match.group(1)}", f"M{match.group(2)}"} if match else {name}


def metal(layer):
    match = re.match(r"^M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


# GEOMETRY

def box_of(component, masters):
    name, master_name, x, y, orient, _ = component
    master = masters.get(master_name)
    if master is None:
        return None
    width, height = master.width, master.height
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def place_point(px, py, master, component):
    """A point of the master in the layout, by the component's orientation."""
    _, _, x, y, orient, _ = component
    w, h = master.width, master.height
    offset = {"N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
              "W": (h - py, px), "E": (py, w - px), "FW": (py, px), "FE": (h - py, w - px)}[orient]
    return x + offset[0], y + offset[1]


def overlap(one, other):
    return (min(one[2], other[2]) - max(one[0], other[0]) > 1e-6 and
            min(one[3], other[3]) - max(one[1], other[1]) > 1e-6)


def nearest_edge(x, y, box):
    distances = {"west": abs(x - box[0]), "east": abs(box[2] - x), "south": abs(y - box[1]), "north": abs(box[3] - y)}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


# CHECKS

def check_utilization(layout, masters, sites, rule, settings, problems, notes):
    target = rule.get("utilization")
    core = core_of(layout, sites)
    used = 0.0
    for component in layout.components:
        master = masters.get(component[1])
        if master is None:
            continue
        if "SPACER" in master.kind or re.match(r"^(FILL|DECAP)", master.name):
            continue
        used += master.width * master.height
    if core is None:
        problems.append("utilization: the DEF has no rows, so the core is unknown")
        return
    share = used / area(core)
    notes.append(f"utilization {100 * share:.1f}% ({used:.0f} um2 of cells, taps and macros over a core of {area(core):.0f} um2)")
    if target is None:
        return
    planned = settings.get("core_utilization")
    if planned is not None and abs(float(planned) - target) > 0.005:
        problems.append(f"utilization: the flow sizes the core for {100 * float(planned):.0f}%, the plan asks {100 * target:.0f}%")
    if not target - UTILIZATION_BELOW <= share <= target + UTILIZATION_ABOVE:
        problems.append(f"utilization: {100 * share:.1f}%, outside {100 * (target - UTILIZATION_BELOW):.0f}% to "
                        f"{100 * (target + UTILIZATION_ABOVE):.0f}% (target {100 * target:.0f}%)")


def core_of(layout, sites):
    boxes = []
    for tokens in layout.rows:
        site, x, y = tokens[2], float(tokens[3]) / layout.units, float(tokens[4]) / layout.units
        count_x = int(tokens[tokens.index("DO") + 1]) if "DO" in tokens else 1
        count_y = int(tokens[tokens.index("BY") + 1]) if "BY" in tokens else 1
        step = [float(value) / layout.units for value in tokens[tokens.index("STEP") + 1:tokens.index("STEP") + 3]] \
            if "STEP" in tokens else [0.0, 0.0]
        site_width, site_height = sites.get(site) or (step[0], step[1])
        width = count_x * (step[0] or site_width)
        height = count_y * (step[1] or site_height) if count_y > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_keepout(layout, masters, rule, problems, notes):
    size = rule.get("keepout_um")
    if size is None:
        return
    die = layout.die
    keepout = (die[2] - size, die[3] - size, die[2], die[3])
    for component in layout.components:
        box = box_of(component, masters)
        if box and overlap(box, keepout):
            problems.append(f"keep-out: cell {component[0]} ({component[1]}) lies in the {size:g} um north-east corner")
    for name, use, layer, *box in layout.pins:
        if overlap(box, keepout):
            problems.append(f"keep-out: pin {name} on {layer} lies in the north-east corner")
    for net, special, layer, *box in layout.wires:
        if overlap(box, keepout) or (box[0] == box[2] and keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3]):
            kind = "power" if special else "wire"
            problems.append(f"keep-out: {kind} of {net} on {layer} crosses the north-east corner")
    covered = {layer for kind, layer, *box in layout.blockages if kind == "LAYER" and overlap(box, keepout)}
    placement = any(kind == "PLACEMENT" and overlap(box, keepout) for kind, _, *box in layout.blockages)
    if not placement:
        notes.append("keep-out: no placement blockage covers the north-east corner")
    if covered:
        notes.append(f"keep-out: routing blockages on {', '.join(sorted(covered, key=metal))}")


def partitions_of(layout, masters, rule):
    names = rule.get("partitions", [])
    return [(component, box_of(component, masters)) for component in layout.components
            if component[1] in names and box_of(component, masters)]


def check_channels(layout, masters, rule, problems, notes):
    limit = rule.get("channel_um")
    if limit is None:
        return
    blocks = partitions_of(layout, masters, rule)
    for index, (one, first) in enumerate(blocks):
        for other, second in blocks[index + 1:]:
            if overlap(first, second):
                problems.append(f"channels: partitions {one[0]} and {other[0]} overlap")
                continue
            for axis in (0, 1):
                across = 1 - axis
                shared = min(first[across + 2], second[across + 2]) - max(first[across], second[across])
                if shared <= 1e-6:
                    continue
                low, high = (first, second) if first[axis] < second[axis] else (second, first)
                gap = high[axis] - low[axis + 2]
                if gap < -1e-6:
                    continue
                strip = [0.0] * 4
                strip[axis], strip[axis + 2] = low[axis + 2], high[axis]
                strip[across] = max(first[across], second[across])
                strip[across + 2] = min(first[across + 2], second[across + 2])
                between = [third[0] for third, box in blocks if third not in (one, other) and overlap(box, strip)]
                if between:
                    continue
                notes.append(f"channel {one[0]} to {other[0]}: {gap:.2f} um")
                if gap > limit + 1e-6:
                    problems.append(f"channels: {gap:.2f} um between {one[0]} and {other[0]}, at most {limit:g} um")


def check_pin_sides(layout, rule, problems, notes):
    die = layout.die
    sides = rule.get("pin_sides")
    edge_rule = rule.get("pin_edge")
    if not sides and not edge_rule:
        return
    counted = 0
    for name, use, layer, x1, y1, x2, y2 in layout.pins:
        if use in ("POWER", "GROUND"):
            continue
        counted += 1
        edge, distance = nearest_edge((x1 + x2) / 2, (y1 + y2) / 2, die)
        wanted = edge_rule or next((side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            problems.append(f"pin sides: {name} has no side rule")
        elif distance > EDGE_TOLERANCE_UM + max(x2 - x1, y2 - y1):
            problems.append(f"pin sides: {name} is {distance:.2f} um inside the die, not on an edge")
        elif edge != wanted:
            problems.append(f"pin sides: {name} is on the {edge} edge, the plan puts it {wanted}")
    notes.append(f"pin sides: {counted} signal pins")


def check_partition_pins(layout, masters, rule, problems, notes):
    facing = rule.get("facing")
    if not facing:
        return
    blocks = partitions_of(layout, masters, rule)
    target = next((box for component, box in blocks if component[1] == facing), None)
    if target is None:
        if blocks:
            problems.append(f"partition pins: no {facing} instance to face")
        return
    for component, box in blocks:
        if component[1] == facing:
            continue
        master = masters[component[1]]
        signal = {pin: shapes for pin, shapes in master.pins.items() if shapes and pin not in ("VDD", "VSS")}
        if not signal:
            notes.append(f"partition pins: the view of {component[1]} has no pin shapes, so {component[0]} is not judged")
            continue
        middle = (box[0] + box[2]) / 2
        wanted = "east" if middle < (target[0] + target[2]) / 2 else "west"
        wrong = []
        for pin, shapes in signal.items():
            _, x1, y1, x2, y2 = shapes[0]
            x, y = place_point((x1 + x2) / 2, (y1 + y2) / 2, master, component)
            edge, _ = nearest_edge(x, y, box)
            if edge != wanted:
                wrong.append(f"{pin} ({edge})")
        if wrong:
            problems.append(f"partition pins: {component[0]} ({component[4]}) has {len(wrong)} pins off its {wanted} edge, "
                            f"which faces {facing}: {', '.join(sorted(wrong)[:4])}")
        else:
            notes.append(f"partition pins: {component[0]} ({component[4]}) has all {len(signal)} on its {wanted} edge")


def check_macros(layout, masters, sites, problems, notes):
    core = core_of(layout, sites)
    obstacles = [box_of(component, masters) for component in layout.components
                 if masters.get(component[1]) and masters[component[1]].kind.startswith("BLOCK")]
    count = 0
    for component in layout.components:
        if not MACRO_PATTERN.match(component[1]):
            continue
        count += 1
        name, master_name, _, _, orient, _ = component
        if orient not in MACRO_ORIENTS:
            problems.append(f"macros: {name} is {orient}; its pins face the logic only as "
                            f"{' or '.join(f'{value} ({key})' for key, value in MACRO_ORIENTS.items())}")
            continue
        master = masters.get(master_name)
        if master is None or core is None:
            continue
        box = box_of(component, masters)
        centres = [place_point((x1 + x2) / 2, (y1 + y2) / 2, master, component)
                   for shapes in master.pins.values() for _, x1, y1, x2, y2 in shapes[:1]]
        if not centres:
            continue
        edges = [nearest_edge(x, y, box)[0] for x, y in centres]
        edge = max(set(edges), key=edges.count)
        room = {"west": (box[0] - PIN_ROOM_UM, box[1], box[0], box[3]),
                "east": (box[2], box[1], box[2] + PIN_ROOM_UM, box[3]),
                "south": (box[0], box[1] - PIN_ROOM_UM, box[2], box[1]),
                "north": (box[0], box[3], box[2], box[3] + PIN_ROOM_UM)}[edge]
        inside = (max(room[0], core[0]), max(room[1], core[1]), min(room[2], core[2]), min(room[3], core[3]))
        blocked = sum(area((max(room[0], other[0]), max(room[1], other[1]), min(room[2], other[2]), min(room[3], other[3])))
                      for other in obstacles if other and other != box and overlap(other, room))
        free = (area(inside) - blocked) / area(room)
        if free < 0.9:
            problems.append(f"macros: the pins of {name} face {edge}, where {100 * (1 - free):.0f}% of the "
                            f"{PIN_ROOM_UM:g} um beside them is outside the core or under another macro")
    notes.append(f"macros: {count} SRAMs")


def check_layers(layout, rule, settings, problems, notes):
    limit = rule["signal_layer"]
    planned = settings.get("signal_layers")
    if planned:
        top = max(metal(layer) for layer in re.findall(r"M\d+", planned))
        if top > limit:
            problems.append(f"layers: the flow routes signals up to M{top}, the level stops at M{limit}")
    high = {}
    for net, special, layer, *_ in layout.wires:
        if not special and metal(layer) > limit:
            high.setdefault(layer, net)
    for name, use, layer, *_ in layout.pins:
        if use not in ("POWER", "GROUND") and metal(layer) > limit:
            high.setdefault(layer, f"pin {name}")
    for layer, example in sorted(high.items()):
        problems.append(f"layers: signal routing on {layer} ({example}), the level stops at M{limit}")
    routed = {layer for _, special, layer, *_ in layout.wires if not special}
    routed = sorted((layer for layer in routed if metal(layer)), key=metal)
    notes.append(f"layers: signals on {', '.join(routed) or 'no routed layer yet'}")


def read_settings(path):
    settings = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*(;.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def default_lefs(level):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    files = [platform / "asap7_tech_1x_201209.lef"]
    files += sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    files += sorted(platform.glob("fakeram*.lef")) + sorted(platform.glob("fakeregfile*.lef"))
    for partition in LEVELS[level].get("partitions", []):
        files += [ROOT / "build" / partition / "abstract.lef", ROOT / "build" / partition / f"{partition}.lef"]
    return [str(path) for path in files if path.exists()]


def main():
    parser = argparse.ArgumentParser(description="floorplan rules on a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--lef", action="append", help="LEF file (default: the ASAP7 views and the partitions' abstracts)")
    parser.add_argument("--settings", help="the flow's settings (default: flow/LEVEL/settings.tcl)")
    arguments = parser.parse_args()

    rule = LEVELS[arguments.level]
    masters, sites, lef_vias, widths = read_lefs(arguments.lef or default_lefs(arguments.level))
    settings = read_settings(arguments.settings or ROOT / "flow" / arguments.level / "settings.tcl")
    layout = read_def(arguments.def_file, lef_vias, widths)
    if layout.die is None:
        sys.exit(f"{arguments.def_file}: no DIEAREA")
    missing = sorted({component[1] for component in layout.components if component[1] not in masters})
    problems, notes = [], []
    if missing:
        problems.append(f"views: no LEF for {', '.join(missing[:6])}")

    check_utilization(layout, masters, sites, rule, settings, problems, notes)
    check_keepout(layout, masters, rule, problems, notes)
    check_channels(layout, masters, rule, problems, notes)
    check_pin_sides(layout, rule, problems, notes)
    check_partition_pins(layout, masters, rule, problems, notes)
    check_macros(layout, masters, sites, problems, notes)
    check_layers(layout, rule, settings, problems, notes)

    die = layout.die
    print(f"{arguments.level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(layout.components)} components")
    for line in notes:
        print(f"  {line}")
    for line in problems[:SHOWN]:
        print(f"  {line}")
    if len(problems) > SHOWN:
        print(f"  ... and {len(problems) - SHOWN} more")
    print(f"{'FAIL' if problems else 'PASS'}: {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
