#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 32
PARTITIONS = {'ats_lane', 'ats_template'}
LINK_ORDER = ['u_lane0', 'u_lane2', 'u_template', 'u_lane3', 'u_lane1']
BALANCE_LIMIT = 0.10

# Cells that a chain passes through: input pin, output pin, whether it inverts.
PASS_CELLS = [
    (re.compile(r'^SDFH'), 'SI', 'QN', True),
    (re.compile(r'^DLL'), 'D', 'Q', False),
    (re.compile(r'^(BUF|HB)'), 'A', 'Y', False),
    (re.compile(r'^(INV|CKINV)'), 'A', 'Y', True),
]


# NETLIST
def clean(name):
    return name.strip().lstrip('\\').strip()


def read_netlist(path):
    """Modules of a flat netlist: ports, and every instance's pin connections by bit."""
    modules = {}
    module = None
    text = re.sub(r'//[^\n]*', '', Path(path).read_text())
    for statement in text.split(';'):
        statement = statement.strip()
        if statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
            module = None
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == 'module':
            name = statement.split(None, 2)[1].split('(')[0]
            module = modules[name] = {'ports': {}, 'instances': {}}
        elif head in ('input', 'output', 'inout'):
            found = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)', statement)
            width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else None
            module['ports'][clean(found.group(5))] = (found.group(1), width)
        elif head in ('wire', 'assign'):
            if head == 'assign':
                raise SystemExit(f'{path}: assign statements are not handled: {statement[:80]}')
        else:
            found = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if found is None:
                continue
            pins = {}
            for pin, connection in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', found.group(3)):
                connection = connection.strip()
                if connection.startswith('{'):
                    nets = [clean(part) for part in connection.strip('{}').split(',')]
                    width = len(nets)
                    for position, net in enumerate(nets):
                        pins[(pin, width - 1 - position)] = net
                elif connection:
                    pins[(pin, None)] = clean(connection)
            module['instances'][clean(found.group(2))] = {'cell': found.group(1), 'pins': pins}
    return modules


# TRACE
def pass_rule(cell):
    for pattern, entry, exit, inverts in PASS_CELLS:
        if pattern.match(cell):
            return entry, exit, inverts
    return None


def trace(module, follow_partitions):
    """Follows each chain from scan_in[i] to scan_out[i] through flops, latches,
    buffers and inverters, and at the top through the partitions' scan pins."""
    sinks = defaultdict(list)
    for name, instance in module['instances'].items():
        rule = pass_rule(instance['cell'])
        for (pin, bit), net in instance['pins'].items():
            if rule and pin == rule[0]:
                sinks[net].append((name, pin, bit))
            elif instance['cell'] in PARTITIONS and pin == 'scan_in':
                sinks[net].append((name, pin, bit))

    chains = []
    for chain in range(CHAINS):
        net = f'scan_in[{chain}]'
        record = {'flops': 0, 'inverters': 0, 'latches': 0, 'links': [], 'problems': [], 'inverted': False,
                  'members': []}
        visited = set()
        while net != f'scan_out[{chain}]':
            if net in visited:
                record['problems'].append(f'loop at {net}')
                break
            visited.add(net)
            options = sinks.get(net, [])
            onward = []
            for name, pin, bit in options:
                instance = module['instances'][name]
                if instance['cell'] in PARTITIONS:
                    onward.append((name, 'scan_out', bit, None))
                else:
                    entry, exit, inverts = pass_rule(instance['cell'])
                    onward.append((name, exit, None, inverts))
            # Buffers and inverters on a flop's output can also feed logic
            # only, so a branch counts when it leads on to the chain.
            leading = [step for step in onward if step[3] is None or leads_on(module, sinks, step, chain)]
            if len(leading) != 1:
                record['problems'].append(f'{len(leading)} ways on from {net}')
                break
            name, exit, bit, inverts = leading[0]
            cell = module['instances'][name]['cell']
            if cell in PARTITIONS:
                record['links'].append((name, bit))
                if bit != chain:
                    record['problems'].append(f'enters {name} at scan_in[{bit}]')
                if not follow_partitions:
                    record['problems'].append(f'reaches partition {name}')
                    break
            elif cell.startswith('SDFH'):
                record['flops'] += 1
                record['members'].append(name)
            elif cell.startswith('DLL'):
                record['latches'] += 1
            elif inverts:
                record['inverters'] += 1
            if inverts:
                record['inverted'] = not record['inverted']
            net = module['instances'][name]['pins'].get((exit, bit))
            if net is None:
                record['problems'].append(f'{name}.{exit} is not connected')
                break
        chains.append(record)
    return chains


def leads_on(module, sinks, step, chain, depth=0):
    """Whether a buffer or inverter output reaches a scan pin or scan_out[chain]."""
    name, exit, bit, inverts = step
    instance = module['instances'][name]
    if instance['cell'].startswith(('SDFH', 'DLL')):
        return True
    net = instance['pins'].get((exit, bit))
    if net is None or depth > 20:
        return False
    if net == f'scan_out[{chain}]':
        return True
    for onward, pin, onward_bit in sinks.get(net, []):
        cell = module['instances'][onward]['cell']
        if cell in PARTITIONS or cell.startswith(('SDFH', 'DLL')):
            return True
        rule = pass_rule(cell)
        if leads_on(module, sinks, (onward, rule[1], None, rule[2]), chain, depth + 1):
            return True
    return False


# STUBS
# The shift runs on stubs of the SRAMs, because in shift mode their enables
# toggle with the shifted data and the models stop on a read and write of
# one word, which no shifted bit depends on.
def model_ports(path):
    ports = {}
    for direction, vector, high, low, name in re.findall(
            r'(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)', path.read_text()):
        ports[name] = (direction, int(high) - int(low) + 1 if vector else None)
    return ports


def write_stub(module_name, ports, path):
    """A module that joins scan_in to scan_out, where it has them, and drives its other outputs low."""
    lines = [f'module {module_name} (']
    declarations = []
    for name, (direction, width) in ports.items():
        vector = f'[{width - 1}:0] ' if width else ''
        declarations.append(f'  {direction} logic {vector}{name}')
    lines.append(',\n'.join(declarations))
    lines.append(');')
    for name, (direction, width) in ports.items():
        if direction != 'output':
            continue
        lines.append(f'  assign {name} = ' + ('scan_in;' if name == 'scan_out' else "'0;"))
    lines.append('endmodule')
    path.write_text('\n'.join(lines) + '\n')


# SIMULATION
def simulate(name, top, netlists, extra, chains, work, threads):
    run_dir = work / name
    run_dir.mkdir(parents=True, exist_ok=True)
    words = []
    for record in chains:
        words.append(f'{record["flops"] * 2 + int(record["inverted"]):08x}')
    (run_dir / 'chains.mem').write_text('\n'.join(words) + '\n')
    defines = [f'+define+DUT={top}'] + (['+define+TEST_MODE_PORT'] if top == 'ats_top' else [])
    sources = [str(path) for path in netlists + extra] + [str(ROOT / 'tb/scan_tb.sv')]
    command = [str(ROOT / 'tools/simulate.sh'), str(run_dir), 'scan_tb', *defines,
               f'+chains={run_dir / "chains.mem"}', *sources]
    environment = dict(os.environ, NUM_THREADS=str(threads))
    completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)
    log = completed.stdout + completed.stderr
    (run_dir / 'scan.log').write_text(log)
    passed = completed.returncode == 0 and 'SCAN SHIFT PASS' in log
    return passed, [line for line in log.splitlines() if line.startswith('chain ')]


def write_measured(path, runs):
    """Each run's chains as the shift confirmed them: length, polarity and whether every bit came out as shifted in."""
    rows = ['run,chain,flops,inverted,outcome']
    for name, line in runs:
        found = re.match(r'chain (\d+): (\d+) flops, (inverted|not inverted), (.*)$', line)
        if found:
            outcome = 'shifted' if found.group(4).endswith('as shifted in') else 'wrong'
            inverted = 'yes' if found.group(3) == 'inverted' else 'no'
            rows.append(f'{name},{found.group(1)},{found.group(2)},{inverted},{outcome}')
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text('\n'.join(rows) + '\n')


def balance(lengths):
    return (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float('inf')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', type=Path, default=ROOT / 'build')
    parser.add_argument('--stage', default='place', help='database stage to read (build/LEVEL/STAGE.odb)')
    parser.add_argument('--work', type=Path, default=ROOT / 'build/verif/scan')
    parser.add_argument('--threads', type=int, default=int(os.environ.get('NUM_THREADS', 4)))
    parser.add_argument('--no-sim', action='store_true', help='trace the chains only')
    parser.add_argument('--measured', type=Path, help='write the chains that each shift run confirmed to this CSV')
    parser.add_argument('--fault-se', nargs=2, metavar=('LEVEL', 'CHAIN'),
                        help='tie low the scan enable of one flop of that chain, in the netlist copy')
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    problems = []

    # NETLISTS FROM THE DATABASES
    netlists = {}
    modules = {}
    for level in ['ats_lane', 'ats_template', 'ats_top']:
        database = arguments.build / level / f'{arguments.stage}.odb'
        if not database.exists():
            sys.exit(f'missing {database}')
        netlists[level] = work / 'netlist' / f'{level}.v'
        subprocess.run([str(ROOT / 'tools/write_netlist.sh'), str(database), str(netlists[level])],
                       cwd=ROOT, check=True)
        modules[level] = read_netlist(netlists[level])[level]

    if arguments.fault_se:
        level, chain = arguments.fault_se[0], int(arguments.fault_se[1])
        members = trace(modules[level], level == 'ats_top')[chain]['members']
        victim = members[len(members) // 2]
        text = netlists[level].read_text()
        start = text.index(f' \\{victim} ' if f'\\{victim} ' in text else f' {victim} ')
        pin = text.index('.SE(', start)
        text = text[:pin] + ".SE(1'b0" + text[text.index(')', pin):]
        netlists[level].write_text(text)
        modules[level] = read_netlist(netlists[level])[level]
        print(f'fault: scan enable of {victim} ({level} chain {chain}, flop {len(members) // 2}) tied low')

    # CHAINS
    traced = {level: trace(modules[level], level == 'ats_top') for level in modules}
    for level, chains in traced.items():
        for chain, record in enumerate(chains):
            for problem in record['problems']:
                problems.append(f'{level} chain {chain}: {problem}')
        for chain, record in enumerate(chains):
            if record['latches'] != 1:
                problems.append(f'{level} chain {chain}: {record["latches"]} lockup latches, not one')
        scan_flops = sum(1 for instance in modules[level]['instances'].values() if instance['cell'].startswith('SDFH'))
        on_chains = sum(record['flops'] for record in chains)
        if on_chains != scan_flops:
            problems.append(f'{level}: {on_chains} of its {scan_flops} scan flops are on the chains')
        # Timing repair may leave inverter pairs on a link, which keep the
        # polarity that the flop count gives.
        inverters = sum(record['inverters'] for record in chains)
        odd = [chain for chain, record in enumerate(chains) if record['inverters'] % 2]
        if odd:
            print(f'{level}: an odd number of inverters on chains {odd}, which changes their polarity')
        elif inverters:
            print(f'{level}: {inverters} inverters on the chains, an even number on each')
        if level == 'ats_top':
            for chain, record in enumerate(chains):
                order = [name for name, bit in record['links']]
                if order != LINK_ORDER:
                    problems.append(f'ats_top chain {chain} links {order}, not {LINK_ORDER}')

    whole = []
    for chain in range(CHAINS):
        top = traced['ats_top'][chain]
        lane = traced['ats_lane'][chain]
        template = traced['ats_template'][chain]
        whole.append({'flops': top['flops'] + 4 * lane['flops'] + template['flops'],
                      'inverted': top['inverted'] ^ template['inverted'],
                      'problems': []})

    print(f'{"chain":>5} {"top":>5} {"lane":>5} {"template":>8} {"whole":>6}  inverted (top, lane, template, whole)')
    for chain in range(CHAINS):
        records = [traced['ats_top'][chain], traced['ats_lane'][chain], traced['ats_template'][chain], whole[chain]]
        flags = ', '.join('yes' if record['inverted'] else 'no' for record in records)
        print(f'{chain:>5} {records[0]["flops"]:>5} {records[1]["flops"]:>5} {records[2]["flops"]:>8} '
              f'{records[3]["flops"]:>6}  {flags}')

    print()
    for level, chains in list(traced.items()) + [('whole top', whole)]:
        lengths = [record['flops'] for record in chains]
        spread = max(lengths) - min(lengths)
        print(f'{level:<13} {sum(lengths):>7} flops, chains {min(lengths)} to {max(lengths)} '
              f'({100 * balance(lengths):.2f}% apart)')
        if level in modules and spread > 1:
            problems.append(f'{level}: segments differ by {spread} flops, more than one')
        if balance(lengths) > BALANCE_LIMIT:
            problems.append(f'{level}: chains {100 * balance(lengths):.2f}% apart, above 10%')
    print('lanes: one netlist serves all four instances, so their segments are identical')

    # SHIFT SIMULATION
    measured = []
    if not arguments.no_sim and not problems:
        stubs = work / 'stubs'
        stubs.mkdir(parents=True, exist_ok=True)
        for partition in PARTITIONS:
            write_stub(partition, read_netlist(netlists[partition])[partition]['ports'], stubs / f'{partition}.v')
        macros = []
        for model in sorted((ROOT / 'tb/models').glob('*.sv')):
            macros.append(stubs / f'{model.stem}.v')
            write_stub(model.stem, model_ports(model), macros[-1])
        runs = [
            ('ats_lane', 'ats_lane', [netlists['ats_lane']], macros, traced['ats_lane']),
            ('ats_template', 'ats_template', [netlists['ats_template']], macros, traced['ats_template']),
            ('ats_top', 'ats_top', [netlists['ats_top']], macros + [stubs / 'ats_lane.v', stubs / 'ats_template.v'],
             traced['ats_top']),
            ('whole_top', 'ats_top', [netlists['ats_top'], netlists['ats_lane'], netlists['ats_template']], macros,
             whole),
        ]
        print()
        for name, top, sources, extra, chains in runs:
            passed, lines = simulate(name, top, sources, extra, chains, work, arguments.threads)
            measured += [(name, line) for line in lines]
            wrong = [line for line in lines if 'wrong' in line]
            print(f'shift {name:<13} {"pass" if passed else "FAIL"}: {len(lines) - len(wrong)} of {CHAINS} chains '
                  f'as shifted in (log in {work / name / "scan.log"})')
            for line in wrong[:8]:
                print(f'  {line}')
            if not passed:
                problems.append(f'shift simulation of {name} failed')

    if arguments.measured:
        write_measured(arguments.measured, measured)

    print()
    for problem in problems:
        print(f'problem: {problem}')
    print('SCAN PASS' if not problems else 'SCAN FAIL')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
