#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys
from pathlib import Path

MACRO_PATTERN = re.compile(r"^(fakeram|fakeregfile)")
CLOCK_PINS = {"clk", "rclk", "wclk"}
MAX_CONE_CELLS = 3
MAX_CONE_DEPTH = 2
SHOWN = 12

# Macros each level must hold.
EXPECTED = {
    "ats_lane": {"fakeregfile_64x64": 4},
    "ats_template": {"fakeram_256x128": 4, "fakeram7_256x32": 4, "fakeram_32x46": 4},
    "ats_top": {"fakeregfile_32x46": 8},
}

LIBERTY_GROUPS = ["AO_RVT_SS_nldm_211120.lib.gz", "INVBUF_RVT_SS_nldm_220122.lib.gz",
                  "OA_RVT_SS_nldm_211120.lib.gz", "SIMPLE_RVT_SS_nldm_211120.lib.gz",
                  "SEQ_RVT_SS_nldm_220123.lib"]
MACRO_NAMES = ["fakeram_256x128", "fakeram7_256x32", "fakeram_32x46", "fakeregfile_64x64", "fakeregfile_32x46"]


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = set()
        self.outputs = {}                 # pin: function text or None
        self.clocks = set()


def default_liberty():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(home) / "platforms/asap7/lib/NLDM"
    files = [folder / f"asap7sc7p5t_{group}" for group in LIBERTY_GROUPS]
    files += [folder / f"{name}.lib" for name in MACRO_NAMES]
    return [str(path) for path in files if path.exists()]


def read_liberty(paths):
    cells = {}
    head = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = pin = None
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                opened = line.count("{")
                closed = line.count("}")
                if opened:
                    match = head.match(line)
                    group, name = (match.group(1), match.group(2).strip()) if match else ("", "")
                    stack.append(group)
                    if group == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif group in ("pin", "bus") and cell and len(stack) == 3:
                        pin = name
                    elif group in ("ff", "latch", "memory") and cell and len(stack) == 3:
                        cell.kind = {"ff": "register", "latch": "latch", "memory": "macro"}[group]
                    opened -= 1
                    stack.extend([""] * opened)
                elif cell and pin and len(stack) == 3:
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if key == "direction":
                            (cell.inputs.add(pin) if value == "input" else cell.outputs.setdefault(pin, None))
                        elif key == "function":
                            cell.outputs[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
                elif cell and len(stack) == 2 and "clock_gating_integrated_cell" in line:
                    cell.kind = "clock_gate"
                for _ in range(closed):
                    if stack:
                        group = stack.pop()
                        if len(stack) == 2:
                            pin = None
                        if len(stack) == 1:
                            cell = None
    for cell in cells.values():
        classify(cell)
    return cells


def classify(cell):
    if MACRO_PATTERN.match(cell.name):
        cell.kind = "macro"
    if cell.kind != "logic":
        return
    if not cell.inputs and cell.outputs:
        cell.kind = "tie"
        return
    if len(cell.inputs) == 1 and len(cell.outputs) == 1:
        source = next(iter(cell.inputs))
        text = re.sub(r"[\s()]", "", next(iter(cell.outputs.values())) or "")
        if text == source:
            cell.kind = "buffer"
        elif text in (f"!{source}", f"{source}'"):
            cell.kind = "inverter"


FUNCTIONS = {}


def function_of(text):
    """A Liberty function as a Python callable over a dict of pin values."""
    if text not in FUNCTIONS:
        FUNCTIONS[text] = parse_function(text)
    return FUNCTIONS[text]


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: not inner(values)
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = (lambda constant: lambda values: constant)(token == "1")
        else:
            node = (lambda name: lambda values: values[name])(token)
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: not inner(values))(node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = (lambda left, right: lambda values: left(values) and right(values))(node, right)
        return node

    def expression():
        node = product()
        while peek() in ("+", "|", "^"):
            operator = take()
            right = product()
            if operator == "^":
                node = (lambda left, right: lambda values: left(values) != right(values))(node, right)
            else:
                node = (lambda left, right: lambda values: left(values) or right(values))(node, right)
        return node

    return expression()


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                   # names in header order
        self.directions = {}              # name: input, output, inout
        self.ranges = {}                  # name: (msb, lsb)
        self.assigns = []                 # (lhs expression, rhs expression)
        self.instances = []               # (type, name, connections dict or list)
        self.supplies = {}


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(Path(path).read_text(errors="replace"))
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                module, position = parse_module(tokens, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse_module(tokens, position):
    module = Module(clean(tokens[position]))
    position += 1
    if tokens[position] == "#":
        position = skip_group(tokens, position + 1)
    if tokens[position] == "(":
        end = skip_group(tokens, position)
        header = tokens[position + 1:end - 1]
        position = end
        if any(word in ("input", "output", "inout") for word in header):
            for statement in split_top(header, ","):
                declare(module, statement, ansi=True)
        else:
            module.ports = [clean(word) for word in header if word != ","]
    position += 1                        # ;
    while tokens[position] != "endmodule":
        end = position
        depth = 0
        while depth or tokens[end] != ";":
            if tokens[end] in ("(", "{", "["):
                depth += 1
            elif tokens[end] in (")", "}", "]"):
                depth -= 1
            end += 1
        statement = tokens[position:end]
        position = end + 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "logic", "supply0", "supply1"):
            declare(module, statement)
        elif keyword == "assign":
            for pair in split_top(statement[1:], ","):
                equals = pair.index("=")
                module.assigns.append((pair[:equals], pair[equals + 1:]))
        elif keyword in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
            continue
        else:
            module.instances.append(parse_instance(statement))
    return module, position + 1


def skip_group(tokens, position):
    depth = 0
    while True:
        if tokens[position] in "([{":
            depth += 1
        elif tokens[position] in ")]}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1


def split_top(tokens, separator):
    parts, current, depth = [], [], 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == separator and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    if current:
        parts.append(current)
    return parts


def declare(module, statement, ansi=False):
    direction = None
    span = None
    words = list(statement)
    while words:
        word = words.pop(0)
        if word in ("input", "output", "inout"):
            direction = word
        elif word in ("supply0", "supply1"):
            direction = word
        elif word in ("wire", "reg", "logic", "tri", "signed"):
            continue
        elif word == "[":
            close = words.index("]")
            bounds = [int(value) for value in words[:close] if value != ":"]
            span = (bounds[0], bounds[-1])
            words = words[close + 1:]
        elif word == ",":
            continue
        else:
            name = clean(word)
            if span:
                module.ranges[name] = span
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            elif direction in ("supply0", "supply1"):
                module.supplies[name] = direction == "supply1"


def parse_instance(statement):
    kind = clean(statement[0])
    position = 1
    if statement[position] == "#":
        position = skip_group(statement, position + 1)
    name = clean(statement[position])
    position += 1
    if statement[position] == "[":
        position = statement.index("]", position) + 1
    body = statement[position + 1:-1]
    if body and body[0] == ".":
        connections = {}
        for part in split_top(body, ","):
            pin = clean(part[1])
            connections[pin] = part[3:-1]
        return kind, name, connections
    return kind, name, split_top(body, ",")


def bits_of(module, expression, prefix, constants):
    """The expression's bits, most significant first, as global names."""
    tokens = list(expression)
    if not tokens:
        return []
    if tokens[0] == "{":
        inner = tokens[1:-1]
        if len(inner) > 1 and inner[0].isdigit() and inner[1] == "{":
            count = int(inner[0])
            return bits_of(module, inner[1:], prefix, constants) * count
        found = []
        for part in split_top(inner, ","):
            found += bits_of(module, part, prefix, constants)
        return found
    first = tokens[0]
    if "'" in first:
        width, _, rest = first.partition("'")
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].replace("_", "")
        bits_per = {"b": 1, "o": 3, "h": 4}.get(base)
        if bits_per:
            text = "".join(format(int(digit, 16), f"0{bits_per}b") if digit.lower() not in "xz?" else digit * bits_per
                           for digit in digits)
        else:
            text = format(int(digits), "b")
        width = int(width) if width else len(text)
        text = text.rjust(width, "0")[-width:]
        return [constants(character) for character in text]
    if first[0].isdigit():
        return [constants(character) for character in format(int(first), "032b")]
    name = clean(first)
    if name in module.supplies:
        return [constants("1" if module.supplies[name] else "0")]
    if len(tokens) > 1 and tokens[1] == "[":
        numbers = [int(value) for value in tokens[2:-1] if value != ":"]
        high, low = numbers[0], numbers[-1]
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
    return [f"{prefix}{name}"]


class Design:
    """A flattened netlist: leaf instances, and each net's drivers and loads."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = {}
        self.instances = {}               # path: (cell type, {pin bit: net})
        self.undriven_count = 0
        self.top = modules[top]
        for port in self.top.ports:
            for bit in bits_of(self.top, [port], "", self.constant):
                self.find(bit)
        self.flatten(modules, self.top, "")
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for port in self.top.ports:
            for bit in bits_of(self.top, [port], "", self.constant):
                net = self.find(bit)
                if self.top.directions.get(port) == "input":
                    self.drivers[net].append(("port", bit))
                else:
                    self.loads[net].append(("port", bit))
        for path, (kind, pins) in self.instances.items():
            cell = self.lookup(kind)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                net = self.find(net)
                if cell and base in cell.outputs:
                    self.drivers[net].append((path, pin))
                elif cell and base in cell.inputs:
                    self.loads[net].append((path, pin))
                else:
                    self.loads[net].append((path, pin))
        for value in "01":
            self.drivers[self.find(f"$const{value}")].append(("const", value))

    def constant(self, character):
        if character in "01":
            return f"$const{character}"
        self.undriven_count += 1
        return f"$undriven{self.undriven_count}"

    def find(self, net):
        root = net
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            if other.startswith("$const"):
                one, other = other, one
            self.parent[other] = one

    def lookup(self, kind):
        if kind in self.cells:
            return self.cells[kind]
        return self.cells.get(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", kind))

    def flatten(self, modules, module, prefix):
        for left, right in module.assigns:
            for one, other in zip(bits_of(module, left, prefix, self.constant)[::-1],
                                  bits_of(module, right, prefix, self.constant)[::-1]):
                self.join(one, other)
        for kind, name, connections in module.instances:
            path = f"{prefix}{name}"
            if kind in modules:
                child = modules[kind]
                pairs = connections.items() if isinstance(connections, dict) else zip(child.ports, connections)
                for port, expression in pairs:
                    outer = bits_of(module, expression, prefix, self.constant)
                    inner = bits_of(child, [port], f"{path}/", self.constant)
                    for one, other in zip(outer[::-1], inner[::-1]):
                        self.join(one, other)
                self.flatten(modules, child, f"{path}/")
                continue
            pins = {}
            for pin, expression in connections.items() if isinstance(connections, dict) else []:
                nets = bits_of(module, expression, prefix, self.constant)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            for net in pins.values():
                self.find(net)
            self.instances[path] = (kind, pins)

    def kind(self, path):
        if path in ("port", "const"):
            return path
        cell = self.lookup(self.instances[path][0])
        if cell:
            return cell.kind
        return "macro" if MACRO_PATTERN.match(self.instances[path][0]) else "unknown"

    def input_nets(self, path):
        kind, pins = self.instances[path]
        cell = self.lookup(kind)
        return {pin: self.find(net) for pin, net in pins.items() if cell and pin.split("[")[0] in cell.inputs}

    def output_nets(self, path):
        kind, pins = self.instances[path]
        cell = self.lookup(kind)
        return {pin: self.find(net) for pin, net in pins.items() if cell and pin.split("[")[0] in cell.outputs}


# RULES

def driver_of(design, net):
    drivers = design.drivers.get(net, [])
    if len(drivers) != 1:
        return None, None
    return drivers[0]


def look_back(design, net):
    """(net, driver, inverted) past buffers and inverters."""
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        path, pin = driver_of(design, net)
        if path is None or design.kind(path) not in ("buffer", "inverter"):
            return net, (path, pin), inverted
        inverted ^= design.kind(path) == "inverter"
        net = next(iter(design.input_nets(path).values()))
    return net, (None, None), inverted


# A mux level is the cone of logic cells between a macro pin and the first
# registers behind it, with buffers and inverters looked through. It counts
# as one level when it holds at most three cells, at most two of them in
# series, and its output is a 2:1 selection (see is_mux). That admits AO22
# or OAI22 with an inverted select, AOI22 with an inverter after it, three
# NAND2 cells, and a mux with a constant arm (AND2, OR2), at any polarity.
def cone_of(design, path, depth, cone, leaves):
    """Adds the logic cell and those behind it; returns a problem or None."""
    if len(cone) >= MAX_CONE_CELLS and path not in cone:
        return f"more than {MAX_CONE_CELLS} logic cells before the pin"
    cone.add(path)
    for pin, net in design.input_nets(path).items():
        _, (source, source_pin), _ = look_back(design, net)
        kind = "undriven" if source is None else design.kind(source)
        if kind == "logic":
            if depth >= MAX_CONE_DEPTH:
                return f"more than {MAX_CONE_DEPTH} logic cells in series (behind {path})"
            problem = cone_of(design, source, depth + 1, cone, leaves)
            if problem:
                return problem
        elif kind == "register":
            leaves.add(source)
        elif kind not in ("tie", "const"):
            return f"{path} pin {pin} comes from {describe(design, source, source_pin, kind)}, not a register"
    return None


def describe(design, path, pin, kind):
    if kind == "undriven":
        return "no single driver"
    if path == "port":
        return f"input port {pin}"
    return f"{kind} {path} ({design.instances[path][0]})"


def value_of(design, net, assignment, memo):
    net, (path, pin), inverted = look_back(design, net)
    kind = design.kind(path)
    if kind == "const":
        value = pin == "1"
    elif kind == "tie":
        value = function_of(design.lookup(design.instances[path][0]).outputs[pin.split("[")[0]] or "0")({})
    elif kind == "register":
        value = assignment[path] != pin.startswith("QN")
    else:
        key = (path, pin)
        if key not in memo:
            cell = design.lookup(design.instances[path][0])
            inputs = {name.split("[")[0]: value_of(design, source, assignment, memo)
                      for name, source in design.input_nets(path).items()}
            memo[key] = bool(function_of(cell.outputs[pin.split("[")[0]])(inputs))
        value = memo[key]
    return value != inverted


def is_mux(table, count):
    """Whether a truth table over count leaves is a 2:1 selection.

    It is when, for some leaf s, both halves of the function (s = 0 and
    s = 1) are a leaf, its complement or a constant, and not both the same
    leaf. A leaf is a register output or a tie.
    """
    def support(rows, names):
        return [index for index in names
                if any(rows[row] != rows[row ^ (1 << index)] for row in range(1 << count))]

    def single(rows, names):
        """The leaf that the rows follow, -1 for a constant, None otherwise."""
        used = support(rows, names)
        if not used:
            return -1
        if len(used) == 1:
            return used[0]
        return None

    names = list(range(count))
    used = support(table, names)
    if len(used) <= 1:
        return True
    if len(used) > 3:
        return False
    for select in used:
        halves = []
        for level in (0, 1):
            rows = [table[(row & ~(1 << select)) | (level << select)] for row in range(1 << count)]
            halves.append(single(rows, [index for index in names if index != select]))
        if None in halves:
            continue
        if halves[0] == halves[1] and halves[0] != -1:
            continue
        return True
    return False


def check_inputs(design, path, problems):
    kind, pins = design.instances[path]
    cell = design.lookup(kind)
    checked = 0
    for pin, net in sorted(pins.items()):
        base = pin.split("[")[0]
        if base in CLOCK_PINS or (cell and base in cell.clocks):
            continue
        if cell and base not in cell.inputs:
            continue
        if not cell and not base.endswith("_in"):
            continue
        checked += 1
        start, (source, source_pin), _ = look_back(design, design.find(net))
        source_kind = "undriven" if source is None else design.kind(source)
        if source_kind in ("register", "tie", "const"):
            continue
        if source_kind != "logic":
            problems.append(f"{path}/{pin}: comes from {describe(design, source, source_pin, source_kind)}, not a register")
            continue
        cone, leaves = set(), set()
        problem = cone_of(design, source, 1, cone, leaves)
        if problem:
            problems.append(f"{path}/{pin}: {problem}")
            continue
        order = sorted(leaves)
        table = []
        for row in range(1 << len(order)):
            assignment = {leaf: bool(row >> index & 1) for index, leaf in enumerate(order)}
            table.append(value_of(design, start, assignment, {}))
        if not is_mux(table, len(order)):
            problems.append(f"{path}/{pin}: the cells before it ({', '.join(sorted(cone))}) are no 2:1 mux of "
                            f"{', '.join(order) or 'constants'}")
    return checked


def check_outputs(design, path, problems):
    kind, pins = design.instances[path]
    cell = design.lookup(kind)
    checked = 0
    for pin, net in sorted(pins.items()):
        base = pin.split("[")[0]
        if (cell and base not in cell.outputs) or (not cell and not base.endswith("_out")):
            continue
        checked += 1
        waiting, seen = [design.find(net)], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_pin in design.loads.get(net, []):
                kind = design.kind(load)
                if kind == "buffer":
                    waiting += design.output_nets(load).values()
                elif kind == "register" and load_pin == "D":
                    continue
                elif load == "port":
                    problems.append(f"{path}/{pin}: reaches output port {load_pin}")
                else:
                    problems.append(f"{path}/{pin}: reaches {load_pin} of {kind} {load} ({design.instances[load][0]})")
    return checked


def main():
    parser = argparse.ArgumentParser(description="SRAM pin rules on a gate-level netlist")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the ASAP7 RVT SS views and the macros)")
    parser.add_argument("--no-count", action="store_true", help="skip the level's macro count")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty or default_liberty())
    if not cells:
        sys.exit("no Liberty cells read; set FLOW_HOME or give --liberty")
    modules = read_netlists(arguments.netlist)
    used = {kind for module in modules.values() for kind, _, _ in module.instances}
    top = arguments.top or next((name for name in modules if name not in used), None)
    if top not in modules:
        sys.exit(f"top module {top} not found")
    design = Design(modules, top, cells)

    macros = sorted(path for path in design.instances if design.kind(path) == "macro")
    problems = []
    counts = collections.Counter(design.instances[path][0] for path in macros)
    expected = EXPECTED.get(top, {}) if not arguments.no_count else {}
    for name, count in sorted(expected.items()):
        if counts.get(name, 0) != count:
            problems.append(f"{top}: {counts.get(name, 0)} {name} macros, the level needs {count}")
    inputs = outputs = 0
    for path in macros:
        inputs += check_inputs(design, path, problems)
        outputs += check_outputs(design, path, problems)

    print(f"{top}: {len(macros)} macros ({', '.join(f'{count} {name}' for name, count in sorted(counts.items()))}), "
          f"{inputs} input pins and {outputs} read data pins checked")
    for line in problems[:SHOWN]:
        print(f"  {line}")
    if len(problems) > SHOWN:
        print(f"  ... and {len(problems) - SHOWN} more")
    print(f"{'FAIL' if problems else 'PASS'}: {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
