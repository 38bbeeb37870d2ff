#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7/verilog/stdcell'
CYCLE_LIMIT = 40000
MARCH = ['w0', 'up r0 w1', 'up r1 w0', 'down r0 w1', 'down r1 w0', 'r0']
OPERATIONS = sum(1 for element in MARCH for operation in element.split() if operation[0] in 'rw')
PARTITIONS = {'ats_lane', 'ats_template'}


# RTL SOURCES
def package():
    """Integer and register-address parameters of the package."""
    values = {}
    text = (ROOT / 'rtl/ats_pkg.sv').read_text()
    for name, value in re.findall(r'parameter\s+int\s+(\w+)\s*=\s*(\d+)\s*;', text):
        values[name] = int(value)
    for name, width, value in re.findall(r'parameter\s+logic\s*\[7:0\]\s*(REG_\w+)\s*=\s*(\d+)\'h([0-9A-Fa-f]+)', text):
        values[name] = int(value, 16)
    return values


def evaluate(expression, values):
    expression = expression.strip()
    for name in sorted(values, key=len, reverse=True):
        expression = re.sub(rf'\b{name}\b', str(values[name]), expression)
    if not re.fullmatch(r'[\d\s+\-*/()]+', expression):
        raise SystemExit(f'cannot evaluate {expression!r}')
    return int(eval(expression))


def port_widths(text, values):
    widths = {}
    for vector, high, low, name in re.findall(
            r'(?:input|output)\s+logic\s*(\[([^:\]]+):([^\]]+)\])?\s*(\w+)', text):
        widths[name] = evaluate(high, values) - evaluate(low, values) + 1 if vector else 1
    return widths


def register_fields(values):
    """Registers read from signals, each as a list of (signal, bit) from bit 0 up, None for a constant bit.
    A register read from a parameter, such as the identity, is left out."""
    text = (ROOT / 'rtl/ats_top_reg_back.sv').read_text()
    widths = port_widths(text, values)
    registers = {}
    for name, expression in re.findall(r'^\s*(REG_\w+)\s*:\s*read_value\s*=\s*(.+?);', text, re.M):
        parts = expression.strip()
        parts = parts[1:-1].split(',') if parts.startswith('{') else [parts]
        bits = []
        for part in reversed([part.strip() for part in parts]):
            constant = re.fullmatch(r"(\d+)'[dhb][0-9a-fA-F_]+", part)
            ranged = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', part)
            single = re.fullmatch(r'(\w+)\[(\d+)\]', part)
            if constant:
                bits += [None] * int(constant.group(1))
            elif ranged:
                bits += [(ranged.group(1), bit) for bit in range(int(ranged.group(3)), int(ranged.group(2)) + 1)]
            elif single:
                bits.append((single.group(1), int(single.group(2))))
            elif part in widths:
                bits += [(part, bit) for bit in range(widths[part])]
            else:
                break
        else:
            registers[name] = bits
    return registers


def drain_cycles(values):
    text = (ROOT / 'rtl/ats_top_bist.sv').read_text()
    found = re.search(r'localparam\s+int\s+DRAIN_CYCLES\s*=\s*([^;]+);', text)
    if found is None:
        raise SystemExit('ats_top_bist.sv: no DRAIN_CYCLES')
    return evaluate(found.group(1), values)


# ELABORATION
# The macros and the few kit cells that the RTL instantiates enter as black
# boxes, so no path runs through a macro from its write data to its read data.
def macro_ports():
    macros = {}
    for model in sorted((ROOT / 'tb/models').glob('*.sv')):
        ports = re.findall(r'(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)', model.read_text())
        macros[model.stem] = [(direction, int(high) - int(low) + 1 if high else 1, name)
                              for direction, high, low, name in ports]
    return macros


def black_boxes(macros):
    lines = []
    for name, ports in macros.items():
        declared = ', '.join(f'{direction} [{width - 1}:0] {port}' for direction, width, port in ports)
        lines.append(f'(* blackbox *) module {name} ({declared});\nendmodule')
    cells = set()
    for source in (ROOT / 'rtl').glob('*.sv'):
        cells |= set(re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s', source.read_text(), re.M))
    models = '\n'.join(path.read_text() for path in sorted(KIT.glob('asap7sc7p5t_*.v')))
    for cell in sorted(cells):
        found = re.search(rf'^module {cell} \([^)]*\);(.*?)^endmodule', models, re.M | re.S)
        if found is None:
            raise SystemExit(f'no model of {cell} in {KIT}')
        declared = []
        for direction in ('input', 'output'):
            for group in re.findall(rf'^\s*{direction}\s+([^;]+);', found.group(1), re.M):
                declared += [f'{direction} {port.strip()}' for port in group.split(',')]
        lines.append(f'(* blackbox *) module {cell} ({", ".join(declared)});\nendmodule')
    return '\n'.join(lines) + '\n'


def elaborate(work, macros):
    work.mkdir(parents=True, exist_ok=True)
    (work / 'black_boxes.sv').write_text(black_boxes(macros))
    design = json.loads((ROOT / 'design.json').read_text())
    sources = ' '.join(str(ROOT / name) for name in design['files'])
    script = work / 'elaborate.ys'
    script.write_text(
        f'read_slang -D SYNTHESIS --ignore-assertions --top {design["top"]} {sources} {work / "black_boxes.sv"}\n'
        f'hierarchy -top {design["top"]}\n'
        'proc\n'
        'flatten\n'
        'opt_clean\n'
        f'write_json {work / "flat.json"}\n')
    completed = subprocess.run(['yosys', '-q', '-l', str(work / 'elaborate.log'), '-s', str(script)],
                               env=dict(os.environ, TMPDIR='/tmp'), capture_output=True, text=True)
    if completed.returncode != 0:
        sys.exit(f'elaboration failed, see {work / "elaborate.log"}')
    return json.loads((work / 'flat.json').read_text())['modules'][design['top']]


# DATA FLOW
# Edges cost 0 where a bit is carried or combined as data, and 1 where it
# only selects (a mux select, a shift amount, a memory address). A macro's
# fail bit is the one that its read data reaches at the least cost. The
# 32x46 wrappers compare inside an if, so theirs costs 1, and every other
# fail bit costs at least 2 by way of the controller's state.
SELECT_PORTS = {'S', 'B_shift', 'EN', 'ADDR', 'SRST', 'ARST', 'CLR', 'SET', 'CLK'}
BITWISE = {'$and', '$or', '$xor', '$xnor', '$not', '$pos', '$dff', '$bwmux', '$mux', '$pmux', '$bmux'}
SHIFTS = {'$shift', '$shiftx', '$shl', '$shr', '$sshl', '$sshr'}


def data_flow(module):
    edges = defaultdict(list)

    def edge(source, target, cost=0):
        if not isinstance(source, str):
            edges[source].append((target, cost))

    writes = defaultdict(list)
    reads = defaultdict(list)
    for name, cell in module['cells'].items():
        kind = cell['type']
        pins = cell['connections']
        if not kind.startswith('$'):
            continue
        if kind == '$memwr_v2':
            writes[cell['parameters']['MEMID']].append(pins)
            continue
        if kind == '$memrd_v2':
            reads[cell['parameters']['MEMID']].append(pins)
            continue
        directions = cell['port_directions']
        outputs = [bit for pin, bits in pins.items() if directions[pin] == 'output' for bit in bits]
        node = ('cell', name)
        if kind in BITWISE:
            width = len(outputs)
            for pin in ('A', 'B', 'D'):
                for position, bit in enumerate(pins.get(pin, [])):
                    if kind in ('$pmux', '$bmux') or position < width:
                        edge(bit, outputs[position % width])
            selects = [bit for pin, bits in pins.items() if directions[pin] == 'input'
                       and pin not in ('A', 'B', 'D', 'CLK') for bit in bits]
            for bit in selects:
                edge(bit, node, 1)
            if selects:
                for bit in outputs:
                    edges[node].append((bit, 0))
            continue
        for pin, bits in pins.items():
            if directions[pin] != 'input':
                continue
            cost = 1 if (pin in SELECT_PORTS or (kind in SHIFTS and pin == 'B')) else 0
            for bit in bits:
                edge(bit, node, cost)
        for bit in outputs:
            edges[node].append((bit, 0))

    for memory, ports in writes.items():
        for write in ports:
            node = ('memory', memory)
            for bit in write['DATA']:
                edge(bit, node)
            for bit in write['ADDR'] + write['EN']:
                edge(bit, node, 1)
        for read in reads[memory]:
            node = ('read', memory, id(read))
            edges[('memory', memory)].append((node, 0))
            for bit in read['ADDR'] + read.get('EN', []):
                edge(bit, node, 1)
            for bit in read['DATA']:
                edges[node].append((bit, 0))
    return edges


def nearest(edges, sources, targets):
    """Targets reached at the least cost from the sources, and that cost."""
    cost = {source: 0 for source in sources}
    queue = deque(sources)
    best = None
    found = []
    while queue:
        node = queue.popleft()
        here = cost[node]
        if best is not None and here > best:
            break
        if node in targets:
            if best is None:
                best = here
            if here == best and targets[node] not in found:
                found.append(targets[node])
        for onward, step in edges.get(node, ()):
            if cost.get(onward, here + step + 1) > here + step:
                cost[onward] = here + step
                (queue.appendleft if step == 0 else queue.append)(onward)
    return sorted(found), best


# NETLISTS
def layout_names(build):
    """Macro instance names of the routed netlists, the partitions' behind their instance in the top."""
    netlists = {}
    for level in ['ats_top', 'ats_lane', 'ats_template']:
        path = build / level / 'final.v'
        if not path.exists():
            raise SystemExit(f'missing {path}')
        netlists[level] = path.read_text()
    pattern = r'^\s*(\w+)\s+\\?(\S+)\s*\('
    names = {}
    partitions = {}
    for cell, name in re.findall(pattern, netlists['ats_top'], re.M):
        if cell in PARTITIONS:
            partitions[name] = cell
        elif cell.startswith('fake'):
            names[name] = (name, cell)
    for instance, cell in partitions.items():
        for macro, name in re.findall(pattern, netlists[cell], re.M):
            if macro.startswith('fake'):
                names[f'{instance}.{name}'] = (f'{instance}/{name}', macro)
    return names


# MAP
def build_map(arguments):
    values = package()
    macros = macro_ports()
    module = elaborate(arguments.work, macros)
    registers = register_fields(values)

    # The fail bits are the signal behind BIST_FAIL_LO on the register port.
    reg_back = re.search(r'^\s*ats_top_reg_back\s+(\w+)', (ROOT / 'rtl/ats_top.sv').read_text(), re.M).group(1)
    if not registers.get('REG_BIST_FAIL_LO'):
        sys.exit('ats_top_reg_back.sv: BIST_FAIL_LO is not read from a signal')
    fail_signal = registers['REG_BIST_FAIL_LO'][0][0]
    first_signal = 'bist_first_macro'
    net = module['netnames'].get(f'{reg_back}.{fail_signal}')
    if net is None:
        sys.exit(f'no net {reg_back}.{fail_signal} in the elaborated design')
    targets = {bit: position for position, bit in enumerate(net['bits'])}

    fail_field = {}
    first_field = {}
    for register, bits in registers.items():
        for position, entry in enumerate(bits):
            if entry and entry[0] == fail_signal:
                fail_field[entry[1]] = (register, position)
            if entry and entry[0] == first_signal:
                first_field.setdefault(register, []).append(position)
    if len(first_field) != 1:
        sys.exit(f'{first_signal} is read in {len(first_field)} registers, not one')
    first_register, first_bits = next(iter(first_field.items()))

    depths = {}
    for name in values:
        found = re.fullmatch(r'BIST_GROUP_(\d+)', name)
        if found:
            depths[int(found.group(1))] = values[name]

    edges = data_flow(module)
    layout = layout_names(arguments.build)
    problems = []
    rows = []
    for name, cell in sorted(module['cells'].items()):
        if cell['type'] not in macros:
            continue
        ports = {port: width for direction, width, port in macros[cell['type']]}
        output = next(port for direction, width, port in macros[cell['type']] if direction == 'output')
        address = next(port for port in ('addr_in', 'raddr_in') if port in ports)
        words = 1 << ports[address]
        found, cost = nearest(edges, cell['connections'][output], targets)
        if len(found) != 1:
            problems.append(f'{name}: its read data reaches fail bits {found} at cost {cost}')
            continue
        number = found[0]
        if number not in fail_field:
            problems.append(f'{name}: fail bit {number} is not readable on the register port')
            continue
        if words not in depths:
            problems.append(f'{name}: no depth group of {words} words')
            continue
        if name not in layout:
            problems.append(f'{name}: not in the routed netlists')
            continue
        register, position = fail_field[number]
        rows.append({'number': number, 'instance': name, 'layout': layout[name][0], 'macro': cell['type'],
                     'words': words, 'group': depths[words], 'register': register, 'bit': position,
                     'address': values[register]})

    numbers = sorted(row['number'] for row in rows)
    if numbers != list(range(values['MACRO_COUNT'])):
        problems.append(f'the macros take fail bits {numbers}, not 0 to {values["MACRO_COUNT"] - 1} once each')

    groups = {}
    for group_words, group in depths.items():
        members = [row for row in rows if row['group'] == group]
        groups[group] = {'words': group_words, 'macros': len(members), 'cycles': group_words * OPERATIONS}
    # BIST_CYCLES counts the settle, March, drain and settle phases, and is
    # latched on the last settle edge before that edge is counted.
    total = values['BIST_SETTLE'] + sum(group['cycles'] for group in groups.values()) \
        + drain_cycles(values) + values['BIST_SETTLE'] - 1
    first = {'register': first_register, 'address': values[first_register],
             'low': min(first_bits), 'high': max(first_bits)}
    fields = []
    for register in sorted({row['register'] for row in rows}, key=lambda name: values[name]):
        members = [row for row in rows if row['register'] == register]
        fields.append([register_name(register), f'0x{values[register]:02X}',
                       f'{max(row["bit"] for row in members)}:{min(row["bit"] for row in members)}',
                       f'fail bits of macros {min(row["number"] for row in members)} to '
                       f'{max(row["number"] for row in members)}'])
    fields.append([register_name(first_register), f'0x{values[first_register]:02X}',
                   f'{first["high"]}:{first["low"]}', 'number of the first failing macro'])
    return sorted(rows, key=lambda row: row['number']), groups, total, fields, problems


# DOCUMENT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def wrap(text, width=76):
    lines = []
    line = ''
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f'{line} {word}' if line else word
    return lines + [line]


def register_name(register):
    return register[len('REG_'):]


def write_rst(path, rows, groups, total, fields):
    lines = ['BIST map', '========', '']
    lines += wrap(
        'This page is generated by ``scripts/bist_map.py`` from the RTL, with every instance found in the '
        'routed netlists (``build/LEVEL/final.v``). Regenerate it after an RTL change rather than edit it.')
    lines += ['']
    lines += wrap(
        f'The controller at the top runs March C- ({"; ".join(MARCH)}) on all {len(rows)} macros, one '
        f'operation a cycle, so each word takes {OPERATIONS} cycles. The macros of one depth run together '
        f'as a group, and the groups run one after the other. Each macro has one sticky fail bit, found '
        f'by following its read data through the RTL to the fail bits that the register port reads.')
    lines += ['', 'Register port', '-------------', '']
    lines += wrap(
        'A failing macro sets its bit in a fail register. The first-failure register gives the '
        'lowest-numbered macro of those whose fail bits rose first, so a macro that fails alone reads '
        'there as its own number.')
    lines += ['']
    lines += table(['register', 'address', 'bits', 'reads'], fields)
    lines += ['', 'Macros', '------', '']
    lines += wrap(
        'The instance is the RTL path, as the fault runs name it. In the layout the partition instance '
        'is a level of its own (``u_lane0/g_ram[0].u_ram.u_ram``). The value is what the fail register '
        'reads when that macro alone fails.')
    lines += ['']
    body = []
    for row in rows:
        value = 1 << row['bit']
        body.append([row['number'], f'``{row["instance"]}``', row['macro'], row['group'],
                     f'{register_name(row["register"])} (0x{row["address"]:02X})', row['bit'], f'0x{value:08X}',
                     row['number']])
    lines += table(['number', 'instance', 'macro', 'group', 'fail register', 'bit', 'value', 'BIST_FIRST'], body)
    lines += ['', 'Groups', '------', '']
    body = [[group, info['words'], info['macros'], f'{info["cycles"]:,}'] for group, info in sorted(groups.items())]
    lines += table(['group', 'words', 'macros', 'March C- cycles'], body)
    lines += ['']
    lines += wrap(
        f'A whole run reads {total:,} cycles in BIST_CYCLES, against the limit of {CYCLE_LIMIT:,} in the '
        f'specification. The settle intervals around the select change and the drain of the last reads '
        f'add to the March cycles of the groups.')
    lines += ['', 'Checking', '--------', '']
    lines += wrap(
        'The fault runs put a stuck bit into each macro in turn and read the BIST registers. '
        '``scripts/bist_faults.py --results FILE`` writes what every run read, and '
        '``scripts/bist_map.py --check --results FILE`` fails where a run reads another fail bit, value, '
        'first macro or cycle count than this map gives, where a run did not finish, and where a macro '
        'has no run.')
    path.write_text('\n'.join(lines) + '\n')


# CHECK
def read_map(path):
    rows = {}
    total = None
    first = None
    for line in path.read_text().splitlines():
        found = re.match(r'^(\d+)\s+``(\S+)``\s+(\w+)\s+(\d+)\s+(\w+) \(0x([0-9A-F]{2})\)\s+(\d+)'
                         r'\s+0x([0-9A-F]{8})\s+(\d+)$', line)
        if found:
            rows[found.group(2)] = {'number': int(found.group(1)), 'register': found.group(5),
                                    'value': int(found.group(8), 16), 'first': int(found.group(9))}
        found = re.match(r'^BIST_FIRST\s+0x[0-9A-F]{2}\s+(\d+):(\d+)\s', line)
        if found:
            first = (int(found.group(1)), int(found.group(2)))
        found = re.search(r'reads ([\d,]+) cycles in BIST_CYCLES', line)
        if found:
            total = int(found.group(1).replace(',', ''))
    return rows, total, first


def check(map_path, results_path):
    rows, total, first = read_map(map_path)
    problems = []
    if len(rows) != 36:
        problems.append(f'the map lists {len(rows)} macros, not 36')
    if total is None:
        problems.append('the map gives no cycle count')
    if first is None:
        problems.append('the map gives no first-failure field')
    seen = set()
    with open(results_path, newline='') as source:
        for result in csv.DictReader(source):
            instance = result['instance']
            if result['status'] == '-':
                problems.append(f'{result["run"]}: the fault run did not finish')
                continue
            if total is not None and int(result['cycles']) != total:
                problems.append(f'{result["run"]}: the map gives {total} cycles, the run {result["cycles"]}')
            if instance == '-':
                continue
            if instance not in rows:
                problems.append(f'{instance}: faulted in a run but not in the map')
                continue
            seen.add(instance)
            row = rows[instance]
            words = {'BIST_FAIL_LO': int(result['fail_lo'], 16), 'BIST_FAIL_HI': int(result['fail_hi'], 16)}
            for register, word in words.items():
                expected = row['value'] if register == row['register'] else 0
                if word != expected:
                    problems.append(f'{instance}: the map gives {register} 0x{expected:08X}, '
                                    f'the fault run read 0x{word:08X}')
            word = int(result['first'], 16)
            if first is not None:
                high, low = first
                macro = (word >> low) & ((1 << (high - low + 1)) - 1)
                if not word >> 31 or macro != row['first']:
                    problems.append(f'{instance}: the map gives BIST_FIRST {row["first"]}, the fault run read '
                                    f'macro {macro} in BIST_FIRST (0x{word:08X})')
    for instance in sorted(set(rows) - seen):
        problems.append(f'{instance}: no fault run')

    for problem in problems:
        print(f'problem: {problem}')
    print(f'{len(rows)} macros of {map_path} against {results_path}')
    print('BIST MAP PASS' if not problems else 'BIST MAP FAIL')
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', type=Path, default=ROOT / 'build')
    parser.add_argument('--rst', type=Path, default=ROOT / 'doc/bist_map.rst')
    parser.add_argument('--work', type=Path, help='folder for the elaborated design (a temporary one if not given)')
    parser.add_argument('--check', action='store_true', help='compare the map in --rst with the fault runs')
    parser.add_argument('--results', type=Path, help='register values that the fault runs read')
    arguments = parser.parse_args()

    if arguments.check:
        if arguments.results is None:
            sys.exit('--check needs --results')
        return check(arguments.rst, arguments.results)

    with tempfile.TemporaryDirectory() as temporary:
        if arguments.work is None:
            arguments.work = Path(temporary)
        rows, groups, total, fields, problems = build_map(arguments)
    for problem in problems:
        print(f'problem: {problem}')
    if problems:
        print('BIST MAP FAIL')
        return 1
    write_rst(arguments.rst, rows, groups, total, fields)
    print(f'{len(rows)} macros in {len(groups)} groups, {total} cycles; wrote {arguments.rst}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
