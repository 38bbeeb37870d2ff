#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 32
LEVELS = ['ats_top', 'ats_lane', 'ats_template']
PARTITIONS = {'ats_lane', 'ats_template'}
FIELDS = ['chain', 'position', 'segment', 'module', 'scan_in', 'scan_out', 'flops', 'first_flop', 'last_flop',
          'lockup_latch', 'inverters', 'buffers']

# Cells that a chain passes through: kind, input pin, output pin.
PASS_CELLS = [
    (re.compile(r'^SDFH'), 'flop', 'SI', 'QN'),
    (re.compile(r'^DLL'), 'latch', 'D', 'Q'),
    (re.compile(r'^(BUF|HB)'), 'buffer', 'A', 'Y'),
    (re.compile(r'^(INV|CKINV)'), 'inverter', 'A', 'Y'),
]
INVERTING = {'flop', 'inverter'}


# NETLIST
def plain(name):
    return name.strip().lstrip('\\').strip()


def read_netlist(path):
    """Instances of the one module in a routed netlist, with every pin's nets, most significant first."""
    text = re.sub(r'//[^\n]*', '', Path(path).read_text())
    instances = {}
    for statement in text.split(';'):
        words = statement.split(None, 1)
        if not words or words[0] in ('module', 'input', 'output', 'inout', 'wire', 'endmodule'):
            continue
        if words[0] == 'assign':
            raise SystemExit(f'{path}: assign statements are not handled')
        found = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if found is None:
            continue
        pins = {}
        for pin, connection in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)', found.group(3)):
            connection = connection.strip()
            if connection.startswith('{'):
                pins[pin] = [plain(part) for part in connection.strip('{}').split(',')]
            elif connection:
                pins[pin] = [plain(connection)]
        instances[plain(found.group(2))] = {'cell': found.group(1), 'pins': pins}
    return instances


def pass_rule(cell):
    for pattern, kind, entry, exit in PASS_CELLS:
        if pattern.match(cell):
            return kind, entry, exit
    return None


class Level:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
        self.instances = read_netlist(path)
        self.drivers = {}
        for instance, entry in self.instances.items():
            rule = pass_rule(entry['cell'])
            if rule:
                for net in entry['pins'].get(rule[2], []):
                    self.drivers[net] = (instance, None)
            elif entry['cell'] in PARTITIONS:
                nets = entry['pins'].get('scan_out', [])
                for position, net in enumerate(nets):
                    self.drivers[net] = (instance, len(nets) - 1 - position)
        self.scan_flops = sum(1 for entry in self.instances.values() if pass_rule(entry['cell'])
                              and pass_rule(entry['cell'])[0] == 'flop')


# TRACE
# Each chain is followed backwards from its scan output, since every net
# has one driver while a flop's output also feeds functional logic.
def trace_back(level, net, levels, prefix):
    """Cells from the chain input to net, in shift order, as (owner, instance, kind, entry bit, exit bit)."""
    steps = []
    seen = set()
    while not re.fullmatch(r'scan_in\[\d+\]', net):
        if net in seen:
            raise ValueError(f'{level.name}: the chain loops at net {net}')
        seen.add(net)
        if net not in level.drivers:
            raise ValueError(f'{level.name}: net {net} is not driven by a scan flop, latch, buffer, inverter '
                             f'or partition scan output')
        instance, bit = level.drivers[net]
        entry = level.instances[instance]
        if bit is None:
            kind, pin, exit = pass_rule(entry['cell'])
            steps.append((prefix, instance, kind))
            net = entry['pins'].get(pin, [None])[0]
        else:
            partition = levels[entry['cell']]
            inner = trace_back(partition, f'scan_out[{bit}]', levels, f'{instance}/')
            entered = int(inner.pop(0)[1])
            steps.append((f'{instance}/', bit, 'exit'))
            steps.extend(reversed(inner))
            steps.append((f'{instance}/', entered, 'entry'))
            nets = entry['pins'].get('scan_in', [])
            net = nets[len(nets) - 1 - entered] if entered < len(nets) else None
        if net is None:
            raise ValueError(f'{level.name}: {instance} has no chain input connected')
    steps.append((prefix, net[len('scan_in['):-1], 'input'))
    return list(reversed(steps))


def segments(steps, levels):
    """Splits one chain into runs of one owner: the top's own cells or a partition instance."""
    runs = []
    current = None
    for owner, name, kind in steps[1:]:
        if kind == 'entry':
            instance = owner.rstrip('/')
            current = {'segment': instance, 'module': levels['ats_top'].instances[instance]['cell'],
                       'scan_in': name, 'cells': []}
            runs.append(current)
        elif kind == 'exit':
            current['scan_out'] = name
            current = None
        else:
            if current is None:
                current = {'segment': 'top', 'module': 'ats_top', 'scan_in': '-', 'scan_out': '-', 'cells': []}
                runs.append(current)
            current['cells'].append((owner + name, kind))

    rows = []
    for run in runs:
        flops = [name for name, kind in run['cells'] if kind == 'flop']
        latches = [position for position, (name, kind) in enumerate(run['cells']) if kind == 'latch']
        problems = []
        if flops:
            last_flop = max(position for position, (name, kind) in enumerate(run['cells']) if kind == 'flop')
            if len(latches) != 1 or latches[0] < last_flop:
                problems.append(f'{run["segment"]}: {len(latches)} lockup latches, not one after its last flop')
        elif latches:
            problems.append(f'{run["segment"]}: a lockup latch without flops')
        if run['segment'] == 'top' and not flops:
            run['segment'] = 'top link'
        rows.append({
            'segment': run['segment'], 'module': run['module'],
            'scan_in': run['scan_in'], 'scan_out': run.get('scan_out', '-'),
            'flops': len(flops),
            'first_flop': flops[0] if flops else '-',
            'last_flop': flops[-1] if flops else '-',
            'lockup_latch': run['cells'][latches[0]][0] if latches else '-',
            'inverters': sum(1 for name, kind in run['cells'] if kind == 'inverter'),
            'buffers': sum(1 for name, kind in run['cells'] if kind == 'buffer'),
            'problems': problems,
        })
    return rows


def trace_build(build):
    levels = {}
    for name in LEVELS:
        path = build / name / 'final.v'
        if not path.exists():
            raise SystemExit(f'missing {path}')
        levels[name] = Level(name, path)

    chains = []
    problems = []
    for chain in range(CHAINS):
        try:
            steps = trace_back(levels['ats_top'], f'scan_out[{chain}]', levels, '')
        except ValueError as error:
            problems.append(f'chain {chain}: {error}')
            chains.append([])
            continue
        if steps[0][1] != str(chain):
            problems.append(f'chain {chain}: starts at scan_in[{steps[0][1]}]')
        rows = segments(steps, levels)
        for row in rows:
            problems += [f'chain {chain}: {problem}' for problem in row.pop('problems')]
            if row['module'] in PARTITIONS and row['scan_in'] != row['scan_out']:
                problems.append(f'chain {chain}: {row["segment"]} enters at scan_in[{row["scan_in"]}] '
                                f'and leaves at scan_out[{row["scan_out"]}]')
        chains.append(rows)

    # Every scan flop of a level must lie on exactly one chain, counted once
    # for each partition netlist because its instances share it.
    for name, level in levels.items():
        seen = {}
        for rows in chains:
            for row in rows:
                if row['module'] == name:
                    owner = row['segment'] if name in PARTITIONS else 'top'
                    seen.setdefault(owner, 0)
                    seen[owner] += row['flops']
        for owner, count in seen.items():
            if count != level.scan_flops:
                problems.append(f'{owner}: {count} of the {level.scan_flops} scan flops of {name} are on the chains')
    return levels, chains, problems


# DOCUMENTS
def order_of(rows):
    return [row['segment'] for row in rows if row['segment'] != 'top link']


def chain_summary(rows):
    flops = sum(row['flops'] for row in rows)
    inverters = sum(row['inverters'] for row in rows)
    return flops, inverters, (flops + inverters) % 2 == 1


def write_csv(path, chains):
    with open(path, 'w', newline='') as out:
        writer = csv.DictWriter(out, FIELDS, lineterminator='\n')
        writer.writeheader()
        for chain, rows in enumerate(chains):
            for position, row in enumerate(rows):
                writer.writerow(dict(row, chain=chain, position=position))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def names(order):
    shown = {'top': 'top', 'u_template': 'template'}
    return [shown.get(segment, segment.replace('u_lane', 'lane ')) for segment in order]


def write_rst(path, levels, chains, csv_path):
    order = order_of(chains[0])
    totals = [chain_summary(rows) for rows in chains]
    lengths = [total[0] for total in totals]
    spread = 100 * (max(lengths) - min(lengths)) / min(lengths)
    flow = ', '.join(f'``{segment}``' for segment in order)

    lines = ['Scan map', '========', '']
    lines += wrap(
        'This page is generated by ``scripts/scan_map.py`` from the routed netlists of the build below, '
        'with a CSV file of every segment beside it. Regenerate both after every layout rather than edit them.')
    lines += ['']
    lines += table(['level', 'routed netlist', 'SHA-256, first 12 digits'],
                   [[f'``{name}``', f'``build/{name}/final.v``', level.digest] for name, level in levels.items()])
    lines += ['', 'Chains', '------', '']
    lines += wrap(
        f'Each of the {CHAINS} chains is traced from its scan output back to ``scan_in``, through the top '
        f'and into every partition instance, so the order below is the one that the stitching made. '
        f'Every chain runs ``scan_in[i]``, {flow}, ``scan_out[i]``. Each segment ends in a lockup latch. '
        f'The four lanes share one netlist, so their segments are identical.')
    lines += ['']
    lines += wrap(
        'The ASAP7 scan flops have only an inverting output, so each flop inverts the shifted bit. '
        'The inverter count covers the inverters on the path outside the flops, in the top and in the '
        'partitions. A chain marked inverted delivers the complement of the bit shifted in.')
    lines += ['']
    header = ['chain'] + names(order) + ['total', 'inverters', 'inverted']
    body = []
    for chain, rows in enumerate(chains):
        by_segment = defaultdict(int)
        for row in rows:
            by_segment[row['segment']] += row['flops']
        flops, inverters, inverted = totals[chain]
        body.append([chain] + [by_segment[segment] for segment in order]
                    + [flops, inverters, 'yes' if inverted else 'no'])
    lines += table(header, body)
    lines += ['']
    lines += wrap(
        f'The chains hold {sum(lengths):,} flops and are {min(lengths):,} to {max(lengths):,} flops long, '
        f'{spread:.2f}% apart.')
    lines += ['', 'Levels', '------', '']
    level_rows = []
    for name, level in levels.items():
        segment_lengths = [row['flops'] for rows in chains for row in rows
                           if row['module'] == name and row['segment'] != 'top link']
        instances = sorted({row['segment'] for rows in chains for row in rows if row['module'] == name} - {'top link'})
        level_rows.append([f'``{name}``', ', '.join(instances), f'{level.scan_flops:,}',
                           f'{min(segment_lengths)} to {max(segment_lengths)}'])
    lines += table(['level', 'instances', 'scan flops', 'segment flops'], level_rows)
    lines += ['']
    lines += wrap(
        f'Every scan flop of each level lies on exactly one chain. The first and last flop and the lockup '
        f'latch of every segment, with its inverters and buffers, are listed in ``{csv_path}``. A partition '
        f'instance is written before its own names, as in ``u_lane0/name``. The rows named ``top link`` '
        f'are the buffers of the top between two segments.')
    lines += ['', 'Checking', '--------', '']
    lines += wrap(
        'The scan shift simulation runs every chain through the routed netlists, for the whole top and for '
        'each level alone, and confirms each length and polarity only where every bit comes out as '
        'shifted in. ``scripts/scan_shift.py --stage final --measured FILE`` writes what it confirmed, and '
        '``scripts/scan_map.py --check --measured FILE`` fails on any chain or segment whose length or '
        'polarity differs from this map, or that the simulation did not confirm.')
    path.write_text('\n'.join(lines) + '\n')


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


# CHECK
def read_map(path):
    chains = defaultdict(list)
    with open(path, newline='') as source:
        for row in csv.DictReader(source):
            for field in ('chain', 'position', 'flops', 'inverters', 'buffers'):
                row[field] = int(row[field])
            chains[row['chain']].append(row)
    return chains


def read_measured(path):
    measured = {}
    with open(path, newline='') as source:
        for row in csv.DictReader(source):
            measured[(row['run'], int(row['chain']))] = row
    return measured


def compare(name, measured, flops, inverted):
    if measured is None:
        return [f'{name}: no shift result']
    found = []
    if measured['outcome'] != 'shifted':
        found.append(f'{name}: the shift simulation did not confirm it ({measured["outcome"]})')
    if int(measured['flops']) != flops:
        found.append(f'{name}: the map gives {flops} flops, the shift simulation {measured["flops"]}')
    if (measured['inverted'] == 'yes') != inverted:
        found.append(f'{name}: the map gives {"inverted" if inverted else "not inverted"}, '
                     f'the shift simulation {"inverted" if measured["inverted"] == "yes" else "not inverted"}')
    return found


def check(map_path, measured_path):
    chains = read_map(map_path)
    measured = read_measured(measured_path)
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f'the map holds chains {sorted(chains)}, not 0 to {CHAINS - 1}')
    for chain in range(CHAINS):
        rows = sorted(chains.get(chain, []), key=lambda row: row['position'])
        if not rows:
            continue
        flops, inverters, inverted = chain_summary(rows)
        problems += compare(f'chain {chain}', measured.get(('whole_top', chain)), flops, inverted)

        top = [row for row in rows if row['module'] == 'ats_top']
        top_flops, top_inverters, top_inverted = chain_summary(top)
        problems += compare(f'chain {chain} top segment', measured.get(('ats_top', chain)), top_flops, top_inverted)

        for row in rows:
            if row['module'] in PARTITIONS:
                bit = int(row['scan_in'])
                problems += compare(f'chain {chain} {row["segment"]}', measured.get((row['module'], bit)),
                                    row['flops'], (row['flops'] + row['inverters']) % 2 == 1)

    for problem in problems:
        print(f'problem: {problem}')
    print(f'{CHAINS} chains of {map_path} against {measured_path}')
    print('SCAN MAP PASS' if not problems else 'SCAN MAP FAIL')
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', type=Path, default=ROOT / 'build')
    parser.add_argument('--rst', type=Path, default=ROOT / 'doc/scan_map.rst')
    parser.add_argument('--csv', type=Path, default=ROOT / 'doc/scan_map.csv')
    parser.add_argument('--check', action='store_true', help='compare the map in --csv with the shift results')
    parser.add_argument('--measured', type=Path, help='chains as the scan shift simulation confirmed them')
    arguments = parser.parse_args()

    if arguments.check:
        if arguments.measured is None:
            sys.exit('--check needs --measured')
        return check(arguments.csv, arguments.measured)

    levels, chains, problems = trace_build(arguments.build)
    if not problems and len({tuple(order_of(rows)) for rows in chains}) != 1:
        problems.append('the chains pass the partitions in different orders')
    for problem in problems:
        print(f'problem: {problem}')
    if problems:
        print('SCAN MAP FAIL')
        return 1

    try:
        shown = arguments.csv.resolve().relative_to(ROOT)
    except ValueError:
        shown = arguments.csv.name
    write_csv(arguments.csv, chains)
    write_rst(arguments.rst, levels, chains, shown)
    lengths = [chain_summary(rows)[0] for rows in chains]
    print(f'{CHAINS} chains, {min(lengths)} to {max(lengths)} flops, order {" ".join(order_of(chains[0]))}')
    print(f'wrote {arguments.rst} and {arguments.csv}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
